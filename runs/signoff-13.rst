Sign-off run 13: ECO 1 on flow run F61
======================================

The thirteenth whole sign-off run is ``make signoff SIGNOFF_FLAGS=--record``
in a fresh clone of commit 9fc59b9, with an empty build folder. The run
built flow run F61 from the committed files (synthesis to GDS, 8 threads),
checked its final database and DEF against ``eco/eco1_start.sha256``, ran
ECO 1 on that database, built the hand-off views from ECO 1's layout, and
then ran the sign-off command on ECO 1's configuration
(``signoff/fps_engine_eco1.toml``, 8 cores) and the project's own checks.
The whole target took 2,510 s (42 minutes) and wrote 16 rows for
``fps_engine_eco1`` to ``runs/signoff.csv``. The rebuilt F61 equals release
1.2.2 bit for bit (final database ``44be9d79...``, DEF ``61b8fa07...``), and
ECO 1's GDS (``17fd50ea...``) and DEF (``4bd147be...``) equal those of the
working build in which ECO 1 was made.

Verdict: SIGNOFF PASS, 30 checks passed, 4 not applicable (antenna, levels,
faults, and record, whose first run writes the figures).

.. code-block:: text

   PASS  rebuilt (6 of 6), lock, size, placement, design, grid, structure, coverage, crossings,
         bench (16 of 16), parasitics, electrical (13 of 13), slack (36 of 36), corners, equiv,
         frozen (25 of 25), lvs, rtl, exceptions, clocks (16 of 16), constrained (19 of 19),
         sdc (21 of 21), power, macros, routing, gatesim (24 of 24), ir, mutants, drc, goals (12 of 12)
   PASS  frozen       25 of 25 items passed, 326 s
         figures: cells_added 0, cells_removed 0, cells_resized 10916, cells_moved 0, nets_rerouted 0
   PASS  drc          3 of 3 items passed, 1224 s
         note: the deck ran on 128 of the die's 637 windows; --seed draws others
         note: 63448 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  goals        12 of 12 items passed, 0 s
         power_mw 104.82 (at most 104.9), setup_slack_ns 0.018943 (at least 0.0185),
         hold_slack_ns 0.008638 (at least 0.008)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: power_mw=104.82 setup_slack_ns=0.018943 hold_slack_ns=0.008638 cell_area_um2=16913
            wire_length_um=1.0072e+06 loop_latency_cycles=12 synth_cells=74148
   SIGNOFF PASS fps_engine_eco1: 30 passed; not applicable: antenna, levels, faults, record

The frozen check compared ECO 1's layout with F61's final DEF. The ports,
pins, pin order, outline, placement, clock tree and logic, and every wire,
via and fill shape from M1 to M9 and V1 to V9, are unchanged, and 10,916
cells changed master.

Figures against release 1.2.2 (sign-off run 12):

================================ ================== ==================
Figure                           Run 12 (F61)       Run 13 (ECO 1)
================================ ================== ==================
power on the workload            105.52 mW          104.82 mW
leakage                          1.93 mW            1.81 mW
setup at SS                      +19.0 ps           +18.9 ps
hold at FF, both modes           +8.6 ps            +8.6 ps
register clock slew, TT          47.6 ps            47.6 ps
static drop, VDD / VSS           0.79% / 0.82%      0.79% / 0.81%
SLVT share (own)                 13.6%              3.3%
skew, SS / TT / FF (own)         42.1 / 37.9 / 35.4 unchanged
clock slew, tree pins (own)      73.8 / 58.8 / 55.4 unchanged
================================ ================== ==================

The project's own checks passed 20 of 20: skew, clock slew, utilization
(71.9%, 62.7% at the floorplan), outline, footprint (0 differences),
decap (56,855 cells, 11,034.1 um2), 32 chains within 0.2%, spares (714 in
21 clusters, 514 channel registers beyond 50 um), scan flush (21,499 bits,
none wrong), no unknown control after reset, and ECO 1's start (2 sums).
The path check read each class in both timers and judged it on ECO 1's
floors:

============== ============== ================ ======== =====
Class          Router's timer Sign-off's timer Stricter Floor
============== ============== ================ ======== =====
broadcast      +30.7          +35.5            +30.7    29.6
stall          +45.0          +45.0            +45.0    40
macro read     +31.7          +31.8            +31.7    30.4
argmax         +27.1          +27.8            +27.1    26.2
input ports    +18.4          +18.9            +18.4    17.5
output ports   +83.8          +83.2            +83.2    40
============== ============== ================ ======== =====

What went unchecked in this run: the drc deck ran on the default 128 of the
637 windows, the same that sign-off run 12 drew, with the same 63,448 stock
markers in the same 11 rules. Four more draws followed (*DRC draws of
release 1.3*). ``report.json`` and the mutant table were copied before the
release run started.
