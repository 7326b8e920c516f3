Sign-off run 11: flow run F61 from a clean checkout
===================================================

The eleventh whole sign-off run is ``make signoff SIGNOFF_FLAGS=--record``
in a fresh clone of commit 0e25c19, with an empty build folder. It built the
layout from the committed files (synthesis to GDS, 8 threads), the hand-off
views, then ran the sign-off command on 8 cores and the project's own
checks. The whole target took 2,737 s (46 minutes) and wrote
``runs/signoff.csv``. The rebuilt layout is flow run F61: its final DEF and
GDS equal those of F61 in the working build bit for bit, and sign-off read
the same power, setup and hold as the partial sign-off of F61. Global
routing printed no gcell edge over capacity, and each of the four routed
passes printed none after its reroutes (the first pass's update had left 4
edges, the second's 2).

Verdict: SIGNOFF PASS, 29 checks passed, 5 not applicable (frozen, antenna,
levels, faults, record).

.. code-block:: text

   PASS  rebuilt, lock, placement, size, coverage, grid, structure, design, crossings,
         bench (16 of 16), equiv, parasitics, electrical (13 of 13), slack (36 of 36), corners,
         lvs, rtl, macros, power, exceptions, constrained, clocks (16 of 16), sdc,
         gatesim (24 of 24), ir, routing, drc, mutants, goals (9 of 9)
   PASS  drc          3 of 3 items passed, 1479 s
         note: the deck ran on 128 of the die's 637 windows; --seed draws others
         note: 63448 markers lie in 11 rules that stock blocks break too, and are not judged
   figures: power_mw=105.52 setup_slack_ns=0.018998 hold_slack_ns=0.008638 cell_area_um2=16913
            wire_length_um=1.0072e+06 loop_latency_cycles=12 synth_cells=74148
   SIGNOFF PASS fps_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures: power 105.5 mW on the workload against the goal of 109 mW
(104.2 mW in release 1.2), setup +19.0 ps at SS against the goal of +10 ps,
hold +8.6 ps at FF (both modes) against +5 ps, worst register clock pin
47.6 ps at TT against the project's 50 ps (``clock_slew_ps``), mean arrival
of ``clk`` at the registers 593, 449 and 366 ps at SS, TT and FF, static
drop 0.79% on ``VDD`` and 0.82% on ``VSS``, cell area 16,913 um2, wire
length 1,007 mm, die 483.84 x 120.96 um, loop latency 12 cycles, drc 0
markers beyond the stock rules, mutants 29 of 30 and 20 of 20.

The project's own checks passed 19 of 19: skew 42.1 / 37.9 / 35.4 ps at
SS/TT/FF (limit 50), clock slew on every tree pin 73.8 / 58.8 / 55.4 ps in
both modes (limit 80), footprint 0 differences, spares 714 cells in 21
clusters with 514 registers in the pin channels beyond 50 um (the farthest
89.0 um in the load channel, 44.8 um outside the channels), decap 56,855
cells of 11,034.1 um2, utilization 71.9% (62.7% at the floorplan), SLVT
13.6%, outline 4.000, 32 chains within 0.2%, scan flush 21,499 bits with
none wrong, no unknown control after reset. The path check read broadcast
+30.6, stall +59.1, macro read +31.4, argmax +27.2, input ports +18.5 and
output ports +83.7 ps.

Power by group against release 1.2 (``scripts/power_groups.py`` on both
runs' instance tables, with each run's final netlist):

============================== ========= ========== ==========
Group                          1.2 (mW)  1.2.1 (mW) Difference
============================== ========= ========== ==========
trunk and H-tree               0.38      0.38       -0.01
tap trees (builder)            5.56      5.55       -0.01
tap delay buffers              0.13      0.13       +0.00
clock gates                    1.53      1.54       +0.00
buffers behind gates           4.67      4.67       -0.00
builder trees behind gates     0.16      0.16       +0.00
flip-flops                     22.76     23.19      +0.43
data logic                     15.83     16.72      +0.89
macros, Liberty                24.13     24.13      +0.00
total                          104.20    105.52     +1.32
============================== ========= ========== ==========

The clock network draws what release 1.2's did: the trees and drivers are
the same number of cells, and the shared gates that the routed balance sized stay
within ICGx2 to ICGx5. The flip-flops and the data logic draw 1.3 mW more;
the SLVT share rose from 8.3% to 13.6% in the repair of the routed passes,
and which paths took it was not traced.

What went unchecked: the drc deck ran on 128 of the die's 637 windows. The
decap cells have no timing or power view, so no figure counts them. The
register clock slew above is sign-off's clock check; the timing script
outside the repository read the same worst pin (47.6 ps).
