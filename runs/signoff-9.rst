Sign-off run 9: flow run F38 from a clean checkout
==================================================

The ninth whole sign-off run is ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone of commit 3d81f50, with an empty build folder. It built the
layout from the committed files (synthesis to GDS, 8 threads), the hand-off
views, then ran the sign-off command on 8 cores and the project's own
checks. The whole target took 3,043 s (51 minutes) and wrote
``runs/signoff.csv``. The rebuilt layout equals flow run F38: the final DEF
and netlist have the same SHA-256 as F38's in the working build.

Verdict: SIGNOFF FAIL, 28 checks passed, 5 not applicable (frozen, antenna,
levels, faults, record), failed: goals.

.. code-block:: text

   PASS  rebuilt, lock, size, placement, coverage, structure, grid, design, bench (16 of 16),
         crossings, equiv, parasitics, electrical (13 of 13), macros, slack (36 of 36), corners,
         lvs, rtl, power, routing, exceptions, constrained, clocks (16 of 16), sdc,
         gatesim (24 of 24), ir, drc, mutants
   PASS  drc          3 of 3 items passed, 1418 s
         note: the deck ran on 128 of the die's 637 windows; --seed draws others
         note: 59773 markers lie in 11 rules that stock blocks break too, and are not judged
   FAIL  goals        8 of 9 items passed, 0 s
         fail power_mw: 112.71 (at most 109)
   SIGNOFF FAIL fps_engine: 28 passed; failed: goals

Figures: power 112.7 mW on the workload against the goal of 109 mW
(104.6 mW in release 1.1), setup +4.7 ps at SS, hold +8.9 ps at FF (both
modes), worst register clock pin 38.3 ps at TT against the project's 50 ps
(``clock_slew_ps``), mean arrival of ``clk`` at the registers 654, 492 and
399 ps at SS, TT and FF, static drop 0.73% (5.11 mV), cell area 17,541 um2,
wire length 1,158 mm, utilization 73.1%, die 483.84 x 120.96 um, loop latency
12 cycles, drc 0 markers beyond the stock rules.

The project's own checks passed 19 of 19: skew 34.8 / 27.6 / 26.8 ps at
SS/TT/FF (limit 50), clock slew on every tree pin 70.3 / 65.2 / 63.4 ps in
both modes (limit 80), footprint 0 differences, spares 850 cells in 25
clusters with 518 registers in the pin channels beyond 50 um, decap 56,378
cells of 10,312 um2, utilization 73.1% (62.7% at the floorplan), SLVT
16.6%, outline 4.000, 32 chains within 0.2%, scan flush 21,499 bits with
none wrong, no unknown control after reset. The path check read broadcast
+25.3, stall +71.3, macro read +8.7, argmax +18.8, input ports +5.4 and
output ports +77.0 ps.

Power by group against release 1.1 (``scripts/power_groups.py`` on both
runs' instance tables):

============================== ========= ========= ==========
Group                          1.1 (mW)  1.2 (mW)  Difference
============================== ========= ========= ==========
tap trees (builder)            5.14      9.51      +4.37
clock gates                    1.43      2.41      +0.97
tap delay buffers              0.06      0.17      +0.11
buffers behind gates           4.70      4.54      -0.15
flip-flops                     22.78     23.23     +0.45
data logic                     16.80     18.59     +1.79
macros, Liberty                24.13     24.61     +0.48
total                          104.63    112.71    +8.07
============================== ========= ========= ==========

Cause: the 60 um gate groups took the gates from 891 to 1,540, and the tap
trees that drive their clock pins every cycle from 407 to 906 buffers. The
100 spare flip-flops add 0.1 mW, the data logic 1.8 mW (repair and hold
buffers of the new layout). The power goal is not a margin bar that may go
back, so release 1.2 is not signed off on this run. Flow run F39 cut the
gate groups at 80 um and read 108.95 mW, but 51.8 ps of skew at SS and
-3.0 ps of setup (``runs/clock-1.2.rst``).

What went unchecked: the drc deck ran on 128 of the die's 637 windows.
