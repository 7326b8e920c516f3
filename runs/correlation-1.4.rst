Flow against sign-off on release 1.4
====================================

From release 1.4 on, every routed stage of the flow times sign-off's
extraction of its own DEF (*fps_engine plan*, Extraction of the routed
stages), so the flow's final report and sign-off read the same wires, and
only their timers differ. This record compares them on the final database
of flow run F76, which sign-off run 15 rebuilt bit for bit.

Worst slack
-----------

The flow's final report is ``6_final.timing`` (``flow/stage_timing.tcl``,
the router's timer with both corners loaded). Sign-off's figures are those
of its slack check in sign-off run 15.

========================= ================ ================= ==========
Figure                    Flow's report    Sign-off          Apart
========================= ================ ================= ==========
setup at SS, functional   +22.0 ps         +21.7 ps          0.3 ps
hold at FF, functional    +9.1 ps          +9.0 ps           0.1 ps
========================= ================ ================= ==========

Release 1.3.1 read 10.2 ps apart at SS, because its flow timed the router's
own extraction (*Extraction correlation of release 1.3*).

Every endpoint
--------------

The path check wrote the slack of every endpoint of the functional mode in
each timer, one corner and side at a time, on the same SPEF
(``6_final.signoff.spef``), and ``scripts/slack_compare.py`` compared the
tables. "Lower" counts the endpoints that the router's timer reads more than
1 ps under sign-off's timer.

======= ===== ========== =========== ====== ====== ===============================================
Corner  Side  Router     Sign-off's  Lower  Higher Largest difference
                         timer
======= ===== ========== =========== ====== ====== ===============================================
SS      setup +22.13 ps  +21.70 ps   1,722  78     -26.0 ps at ``u_bank_x`` ``addr_in[0]``
TT      setup +90.74 ps  +91.65 ps   1,543  11     -19.3 ps at ``u_bank_x`` ``addr_in[0]``
TT      hold  +15.44 ps  +15.47 ps   4,747  0      -60.4 ps at lane 4's ``partial_sum[1]``
FF      hold  +9.08 ps   +8.99 ps    3,852  0      -46.3 ps at lane 4's ``partial_sum[1]``
======= ===== ========== =========== ====== ====== ===============================================

The worst endpoints agree within 0.9 ps. The tables hold 45,165 setup and
45,083 hold endpoints at each corner, all in both timers. As on release
1.3.1, the router's timer reads a few thousand endpoints lower, most at hold,
where its term for inputs that switch together adds delay to the early
arrival of a gate that one net reaches on two inputs (*Timing reading of
release 1.2.2*). It reads no endpoint more than 6.6 ps higher, so repairing
by it keeps margin at sign-off.

Commands
--------

.. code-block:: sh

   # every endpoint at one corner and side, in the router's timer and then in sign-off's;
   # ROUTER is the router's command line of run_check_script (tools/backend_tools.mk), on 1 thread
   CHECK_DEF=build/fps_engine/6_final.def CHECK_SPEF=build/fps_engine/6_final.signoff.spef \
       CHECK_SDC=constraints/fps_engine.func.sdc CHECK_CORNER=SS CHECK_SIDE=max \
       CHECK_SEQ_DIR=build/fps_engine/lib CHECK_TABLE=max_SS_router.tsv \
       $ROUTER scripts/path_slack.tcl
   # ... the same with openroad -no_splash -no_init for max_SS_signoff.tsv, and for
   # TT (max and min) and FF (min)
   python3 scripts/slack_compare.py max_SS_signoff.tsv max_SS_router.tsv

The tables ran on the scratch build of flow run F76, whose final DEF and
SPEF equal those of sign-off run 15 (``f8d6572f...``).

Not checked
-----------

The shift mode's endpoints were not compared; its worst hold at FF is in
sign-off's slack check. Neither timer was compared with a circuit
simulator, and neither extraction with a field solver.
