Release run of 1.3.1
====================

``signoff run signoff/fps_engine_eco1.toml --release -j 8`` ran in the
clean checkout of commit a4a432f right after sign-off run 14 (*Sign-off run
14*), on the build that run had made from the committed files (flow run
F61, ECO 1 and the hand-off views), with ``runs/signoff.csv`` as sign-off
run 14 left it. It took 1,228 s (20 minutes). ``signoff/pending`` was empty.

Verdict: SIGNOFF PASS, 31 checks passed, 3 not applicable (antenna, levels,
faults).

.. code-block:: text

   PASS  lock, rebuilt (6 of 6), placement, size, grid, structure, design, crossings, equiv,
         bench (16 of 16), parasitics, electrical (13 of 13), slack (36 of 36), coverage, corners,
         frozen (25 of 25), lvs, macros, rtl, power, exceptions, constrained (19 of 19),
         clocks (16 of 16), sdc (21 of 21), ir, gatesim (24 of 24), routing, mutants, drc,
         goals (12 of 12), record (18 of 18)
   PASS  coverage     3 of 3 items passed, 231 s
         lines 100 % (at least 90), 748 of 748; branches 100 % (at least 90), 336 of 336
   PASS  mutants      2 of 2 items passed, 1196 s
         all      100 % (at least 85), 30 of 30 caught (4 others proved equivalent, 1 set aside)
         control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fps_engine_eco1: 31 passed; not applicable: antenna, levels, faults

The figures equal sign-off run 14's and release 1.3's: power 104.82 mW,
setup +18.9 ps and hold +8.6 ps (worst of both modes and every corner),
register clock slew 47.6 ps at TT, static drop 0.79% on ``VDD`` and 0.81%
on ``VSS``, die 58,525 um2, loop latency 12 cycles, 74,148 cells after
synthesis. The frozen check again found only the 10,916 cells resized, and
the record check compared the figures with ``runs/signoff.csv``.

``make handoff`` in the same build then wrote the hand-off files. The GDS,
the netlist, the LEF, the three Liberty views and both SDC files equal
release 1.3's byte for byte (*Release notes of fps_engine*, Release 1.3).
The three SPEF files differ from release 1.3's in their date line alone
(``a0a26d00...``).

The drc deck drew the same 128 windows as sign-off run 14 (the default
seed). *DRC draws of release 1.3.1* gives the eight further draws.
