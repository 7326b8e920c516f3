Release run of 1.3
==================

``signoff run signoff/fps_engine_eco1.toml --release -j 8`` ran in the
clean checkout of commit 9fc59b9 right after sign-off run 13 (*Sign-off run
13*), on the build that run had made from the committed files (flow run
F61, ECO 1 and the hand-off views), with ``runs/signoff.csv`` as sign-off
run 13 wrote it. It took 1,189 s (20 minutes). ``signoff/pending`` was
empty.

Verdict: SIGNOFF PASS, 31 checks passed, 3 not applicable (antenna, levels,
faults).

.. code-block:: text

   PASS  lock, rebuilt (6 of 6), size, placement, coverage, structure, bench (16 of 16), grid,
         design, crossings, equiv, electrical (13 of 13), parasitics, slack (36 of 36), corners,
         macros, frozen (25 of 25), lvs, rtl, gatesim (24 of 24), routing, ir, mutants, power, drc,
         exceptions, constrained (19 of 19), clocks (16 of 16), sdc (21 of 21), goals (12 of 12),
         record (18 of 18)
   PASS  coverage     3 of 3 items passed, 190 s
         lines 100 % (at least 90), 748 of 748; branches 100 % (at least 90), 336 of 336
   PASS  mutants      2 of 2 items passed, 1111 s
         all      100 % (at least 85), 30 of 30 caught (4 others proved equivalent, 1 set aside)
         control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1176 s
         note: the deck ran on 128 of the die's 637 windows; --seed draws others
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fps_engine_eco1: 31 passed; not applicable: antenna, levels, faults

The figures equal sign-off run 13's: power 104.82 mW, setup +18.9 ps and
hold +8.6 ps (worst of both modes and every corner), register clock slew
47.6 ps at TT, static drop 0.79% on ``VDD`` and 0.81% on ``VSS``, die
58,525 um2, loop latency 12 cycles, 74,148 cells after synthesis. The frozen
check again found only the 10,916 cells resized. The record check compared
the figures with ``runs/signoff.csv``.

``make handoff`` in the same build then wrote the hand-off files, whose
sums *Release notes of fps_engine* (Release 1.3) lists. The LEF and both
SDC files equal release 1.2.2's byte for byte, and the three Liberty views
equal those committed in ``views/``.

The drc deck drew the same 128 windows as sign-off run 13 (the default
seed). *DRC draws of release 1.3* gives the four further draws.
