Release run of 1.4
==================

``signoff run signoff/fps_engine.toml --release -j 8`` ran in the clean
checkout of commit 4b8a93e right after sign-off run 15 (*Sign-off run 15*),
on the build that run had made from the committed files (flow run F76 and
the hand-off views), with ``runs/signoff.csv`` as sign-off run 15 left it.
It took 1,341 s (22 minutes), beside the last two drc draws.
``signoff/pending`` was empty in that commit.

Verdict: SIGNOFF PASS, 30 checks passed, 4 not applicable (frozen, antenna,
levels, faults).

.. code-block:: text

   PASS  rebuilt (6 of 6), lock, size, placement, structure, grid, design, crossings, coverage,
         equiv, bench (16 of 16), parasitics, electrical (13 of 13), slack (36 of 36), corners,
         lvs, rtl, power, macros (15 of 15), ir, clocks (16 of 16), exceptions,
         constrained (19 of 19), sdc (21 of 21), gatesim (24 of 24), routing, drc, mutants,
         goals (12 of 12), record (18 of 18)
   PASS  coverage     lines 100 % (at least 90), 748 of 748; branches 100 % (at least 90), 336 of 336
   PASS  mutants      all      100 % (at least 85), 30 of 30 caught (4 others proved equivalent, 1 set aside)
                      control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  record       18 of 18 items passed
   SIGNOFF PASS fps_engine: 30 passed; not applicable: frozen, antenna, levels, faults

The figures equal sign-off run 15's: power 103.91 mW, setup +21.7 ps and
hold +9.0 ps (worst of both modes and every corner), register clock slew
49.4 ps at TT, static drop 0.79% on ``VDD`` and 0.80% on ``VSS``, die
58,525 um2, loop latency 12 cycles, 74,148 cells after synthesis, and the
record check compared 18 figures with ``runs/signoff.csv``.

``make handoff`` in the same build then wrote the hand-off files, whose
sizes and sums *Release notes of fps_engine* lists (Release 1.4). The LEF
equals release 1.3.1's byte for byte.

The drc deck drew the same 128 windows as sign-off run 15 (the default
seed), with 62,039 stock markers in 11 rules. *DRC draws of release 1.4*
gives the twelve further draws.

CI ran ``.ci/run`` in a clean clone of commit e95d6f8 with an empty home
folder and passed: 15 steps passed, none failed, in 1,981 s (33 minutes).
Its ``make finish`` rebuilt flow run F76's DEF and GDS with the sums above.
The commits after e95d6f8 change documents only.
