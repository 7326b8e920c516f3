Sign-off run 8: flow run F20 from a clean checkout
==================================================

The eighth whole sign-off run is ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone of commit 70bedf4, with an empty build folder. It built the
layout from the committed files (synthesis to GDS, 8 threads), the hand-off
views, then ran the sign-off command on 8 cores and the project's own
checks. The whole target took 2,783 s (46 minutes), of which the sign-off
command about 26 minutes, and wrote ``runs/signoff.csv``. The rebuilt
layout equals flow run F20: the final DEF and netlist have the same SHA-256
as F20's in the working build.

Verdict: SIGNOFF PASS, 29 checks passed, 5 not applicable (frozen,
antenna, levels, faults, record).

.. code-block:: text

   PASS  lock, rebuilt (6 of 6), size, coverage, placement, bench (16 of 16), structure, grid,
         design, crossings, equiv, lvs, electrical (13 of 13), parasitics, slack (36 of 36),
         corners, rtl, power, macros, gatesim (24 of 24), ir, exceptions, constrained,
         clocks (16 of 16), sdc, routing, mutants, drc, goals
   PASS  drc          3 of 3 items passed, 1577 s
         note: the deck ran on 128 of the die's 637 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1521 s
         note: survivor 16 (all): rtl/fps_ring_node.sv:274: '!ring_reset && !discard_check &&
               snapshot_seen' stuck at 1, in the logic of u_ring_node.snapshot_capture
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fps_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures: power 104.6 mW on the workload (121.1 mW in release 1.0), setup
+10.8 ps at SS, hold +11.1 ps, cell area 16,849 um2, wire length 989 mm,
74,148 cells after synthesis, die 58,525 um2 (483.84 x 120.96 um) against
the goal of 60,700, loop latency 12 cycles, drc 0 markers beyond the stock
rules. The clock network draws 11.9 mW (29.2 mW in release 1.0),
the flip-flops 22.8 mW and the data logic 16.8 mW. The static drop is 0.81%
(5.68 mV) on each rail. The mean arrival of ``clk`` at the registers is
560 ps at SS, 423 ps at TT and 346 ps at FF, and the worst register clock
pin reads 54.1 ps at TT against sign-off's 60 ps.

The project's own checks passed 16 of 16: skew 54.4 / 42.9 / 38.8 ps at
SS/TT/FF, utilization 71.8% (62.7% at the floorplan), SLVT 14.0%, outline
4.000, 32 chains within 0.2%, scan flush 21,499 bits with none wrong, no
unknown control after reset, clock slew on every tree pin 70.0 / 64.7 /
63.1 ps at SS/TT/FF in both modes against the 80 ps limit. The path check
on this run's SS parasitics read broadcast +32.1, stall +78.8, macro read
+28.6, argmax +40.6, input ports +12.0 (output stream) and output ports
+67.3 ps; by port group, load stream +39.8 in and +195.3 out, output stream
+12.0 in and +79.5 out, ring +4,715.5 in and +4,643.2 out.

What went unchecked: the drc deck ran on 128 of the die's 637 windows; two
more draws are in ``release-1.1.rst``. ``signoff/pending`` is empty.
