Sign-off run 10: flow run F52 from a clean checkout
===================================================

The tenth whole sign-off run is ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone of commit 6d87965, with an empty build folder. It built the
layout from the committed files (synthesis to GDS, 8 threads), the hand-off
views, then ran the sign-off command on 8 cores and the project's own
checks. The whole target took 2,438 s (41 minutes) and wrote
``runs/signoff.csv``. The rebuilt layout is flow run F52: its final stage
read the same setup and hold as F52 in the working build (+11.5 ps at SS,
+9.3 ps at FF in the flow's own timing), and sign-off read the same power,
setup and hold as the partial sign-off of F52.

Verdict: SIGNOFF PASS, 29 checks passed, 5 not applicable (frozen, antenna,
levels, faults, record).

.. code-block:: text

   PASS  rebuilt, lock, placement, size, coverage, grid, structure, design, crossings,
         bench (16 of 16), equiv, parasitics, electrical (13 of 13), slack (36 of 36), corners,
         lvs, rtl, macros, power, exceptions, constrained, clocks (16 of 16), sdc,
         gatesim (24 of 24), ir, routing, drc, mutants, goals (9 of 9)
   PASS  drc          3 of 3 items passed, 1188 s
         note: the deck ran on 128 of the die's 637 windows; --seed draws others
         note: 62932 markers lie in 11 rules that stock blocks break too, and are not judged
   figures: power_mw=104.2 setup_slack_ns=0.018998 hold_slack_ns=0.009422 cell_area_um2=16790
            wire_length_um=1.0092e+06 loop_latency_cycles=12 synth_cells=74148
   SIGNOFF PASS fps_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures: power 104.2 mW on the workload against the goal of 109 mW
(112.7 mW in sign-off run 9, 104.6 mW in release 1.1), setup +19.0 ps at SS
against the goal of +10 ps, hold +9.4 ps at FF (both modes) against +5 ps,
worst register clock pin 47.0 ps at TT against the project's 50 ps
(``clock_slew_ps``), mean arrival of ``clk`` at the registers 586, 440 and
357 ps at SS, TT and FF, static drop 0.77% on ``VDD`` and 0.88% on ``VSS``,
cell area 16,790 um2, wire length 1,009 mm, die 483.84 x 120.96 um, loop
latency 12 cycles, drc 0 markers beyond the stock rules, mutants 29 of 30
and 20 of 20.

The project's own checks passed 19 of 19: skew 42.5 / 37.1 / 34.6 ps at
SS/TT/FF (limit 50), clock slew on every tree pin 76.9 / 67.4 / 63.5 ps in
both modes (limit 80), footprint 0 differences, spares 714 cells in 21
clusters with 513 registers in the pin channels beyond 50 um (the farthest
89.0 um in the load channel, 44.8 um outside the channels), decap 57,451
cells of 11,141.9 um2, utilization 71.7% (62.7% at the floorplan), SLVT
8.3%, outline 4.000, 32 chains within 0.2%, scan flush 21,499 bits with
none wrong, no unknown control after reset. The path check read broadcast
+22.3, stall +52.7, macro read +26.0, argmax +18.5, input ports +20.1 and
output ports +71.1 ps.

Power by group against release 1.1 (``scripts/power_groups.py`` on both
runs' instance tables, with each run's final netlist):

============================== ========= ========= ==========
Group                          1.1 (mW)  1.2 (mW)  Difference
============================== ========= ========= ==========
trunk and H-tree               0.40      0.38      -0.01
tap trees (builder)            5.14      5.56      +0.42
tap delay buffers              0.06      0.13      +0.07
clock gates                    1.43      1.53      +0.10
buffers behind gates           4.70      4.67      -0.02
builder trees behind gates     0.16      0.16      +0.00
flip-flops                     22.78     22.76     -0.02
data logic                     16.80     15.83     -0.98
macros, Liberty                24.13     24.13     +0.00
total                          104.63    104.20    -0.43
============================== ========= ========= ==========

The clock gates are back near release 1.1's count (901 against 891), and the
gates whose groups span over 80 um drive one buffer for each 60 um part
(1,082 buffers behind gates against 794). The data logic draws 1.0 mW less
than release 1.1's on the same placement, and 2.8 mW less than sign-off run
9's, whose placement had 17% more wire. The 84 spare flip-flops are counted
with the flip-flops.

Global routing of this layout ended with one gcell edge a track over its
adjusted capacity (``runs/clock-1.2.rst``); sign-off's routing and drc
checks read the detailed routes clean.

What went unchecked: the drc deck ran on 128 of the die's 637 windows. The
decap cells have no timing or power view, so no figure counts them.
