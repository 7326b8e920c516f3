Sign-off run 7: flow run F14 from a clean checkout
==================================================

The seventh whole sign-off run is ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone of commit fd35384, with an empty build folder. It rebuilt flow
run F14, the first layout with the regrouped clock gates, and ran the
sign-off command on 8 cores and the project's own checks. The whole target
took 2,256 s (38 minutes).

Verdict: SIGNOFF FAIL, 28 checks passed, 1 failed, 5 not applicable (frozen,
antenna, levels, faults, record).

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1043 s
         fail slew/func/TT: 61.325 ps (at most 60), u_compaction.g_buffer[0].g_slot[13].stored[37]$_DFFE_PP_/CLK;
              5 of 21190 pins over
         fail slew/shift/TT: 61.325 ps (at most 60), the same pins
   figures: power_mw=104.63 setup_slack_ns=0.011658 hold_slack_ns=0.011097

Every other check passed: power 104.6 mW, setup +11.7 ps at SS, hold +11.1
ps, electrical, slack, drc and mutants among them. The project's own checks
passed 16 of 16: skew 54.4 / 42.9 / 38.8 ps at SS/TT/FF, utilization 71.8%
(62.7% at the floorplan), SLVT 14.0%, clock slew on every tree pin 72.0 /
64.7 / 63.1 ps against the 80 ps limit, path classes broadcast +32.9, stall
+79.5, macro read +29.4, argmax +41.5 ps.

Cause: the five pins are the far registers of one gated group of the
compaction unit's slots, driven by one BUFx16f at the group's centre. The
clock tree stage sizes each gated driver on estimated wires, and this one was
already at the largest size. The first functional routed pass now reads the
drivers on the routed wires and splits such a driver in two (``power-1.1.rst``,
flow run F20). The run's folder was reused for sign-off run 8, so only its
log lines above remain.
