Sign-off run 12: flow run F61 with the handshake bench
======================================================

The twelfth whole sign-off run is ``make signoff SIGNOFF_FLAGS=--record``
in a fresh clone of commit 5729670, with an empty build folder. That commit
adds the command handshake to the model and the bench and changes no RTL,
constraint or flow file. The run built the layout from the committed files
(synthesis to GDS, 8 threads) and the hand-off views, then ran the sign-off
command on 8 cores and the project's own checks. The whole target took
2,916 s (49 minutes) and wrote ``runs/signoff.csv``, whose 16 figures equal
those of sign-off run 11, so the file did not change. The rebuilt layout is
flow run F61: its final DEF (``61b8fa07...``) and GDS (``f013a00c...``)
equal those of release 1.2.1 bit for bit.

Verdict: SIGNOFF PASS, 29 checks passed, 5 not applicable (frozen, antenna,
levels, faults, record).

.. code-block:: text

   PASS  lock, rebuilt (6 of 6), size, placement, structure, coverage, grid, design,
         bench (16 of 16), crossings, equiv, parasitics, electrical (13 of 13), slack (36 of 36),
         corners, macros, lvs, rtl, power, ir, gatesim (24 of 24), routing, exceptions,
         constrained (19 of 19), clocks (16 of 16), sdc (21 of 21), drc, mutants, goals (9 of 9)
   PASS  gatesim      24 of 24 items passed, 1049 s
   PASS  drc          3 of 3 items passed, 1416 s
         note: the deck ran on 128 of the die's 637 windows; --seed draws others
         note: 63448 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1428 s
   figures: power_mw=105.52 setup_slack_ns=0.018998 hold_slack_ns=0.008638 cell_area_um2=16913
            wire_length_um=1.0072e+06 loop_latency_cycles=12 synth_cells=74148
   SIGNOFF PASS fps_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

The layout figures are those of sign-off run 11: power 105.5 mW on the
workload, setup +19.0 ps at SS, hold +8.6 ps at FF in both modes, cell area
16,913 um2, wire length 1,007 mm, loop latency 12 cycles. The project's own
checks passed 19 of 19 with the figures of run 11: skew 42.1 / 37.9 / 35.4
ps at SS/TT/FF, clock slew on every tree pin 73.8 / 58.8 / 55.4 ps, SLVT
13.6%, utilization 71.9% (62.7% at the floorplan), footprint 0 differences,
spares 714 in 21 clusters with 514 channel registers beyond 50 um, decap
56,855 cells of 11,034.1 um2, 32 chains within 0.2%, scan flush 21,499 bits
with none wrong, no unknown control after reset. The path check read
broadcast +30.6, stall +59.1, macro read +31.4, argmax +27.2, input ports
+18.5 and output ports +83.7 ps.

What the new bench changed: the bench's 12 runs and the gate-level bench's
24 (both netlists, three random starts and all ones) pass with the 24
command cases in the ``back_to_back`` run. The mutant check now catches the
ring node's snapshot capture mutant, which survived in run 11, through
``back_to_back``; the release run that followed gives the counts.

What went unchecked: the drc deck ran on 128 of the die's 637 windows. The
release run that followed empties the sign-off folder, and it started
before this run's ``report.json`` and mutant table were copied, so the
lines above come from the run's log, and the mutant counts and the register
clock slew of this build come from the release run (*Release run of
1.2.2*).
