Sign-off run 6: flow run F9 from a clean checkout
=================================================

The sixth whole sign-off run is ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone of commit 212eaf1, with an empty build folder. It built the
layout from the committed files (synthesis to GDS, 8 threads), the hand-off
views, then ran the sign-off command on 8 cores and the project's own
checks. The whole target took 2,704 s (45 minutes), of which the sign-off
command about 24 minutes, and wrote ``runs/signoff.csv``. The rebuilt
layout equals flow run F9: the final DEF and netlist have the same SHA-256
as F9's in the working build.

Verdict: SIGNOFF PASS, 29 checks passed, 5 not applicable (frozen,
antenna, levels, faults, record).

.. code-block:: text

   PASS  lock, rebuilt (6 of 6), size, bench (16 of 16), coverage, structure, placement, design,
         grid, crossings, equiv, lvs, parasitics, electrical, slack (36 of 36), corners, rtl, power,
         macros, ir, exceptions, constrained, clocks, sdc, routing, gatesim (24 of 24), drc,
         mutants, goals
   PASS  drc          3 of 3 items passed, 1446 s
         note: the deck ran on 130 of the die's 650 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
         note: survivor 16 (all): rtl/fps_ring_node.sv:274: '!ring_reset && !discard_check &&
               snapshot_seen' stuck at 1, in the logic of u_ring_node.snapshot_capture
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fps_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures: setup +16.8 ps (func, SS, ``out_ready`` to the FIFO occupancy),
outputs +61.0 ps (SS, ``out_data``), hold +9.7 ps (FF) and +25.4 ps (SS) in
both modes, shift setup +4,776 ps, power 121.1 mW (macros 53.2 mW), static
drop 0.96% (6.75 mV) on VDD and 0.87% (6.07 mV) on VSS, cell area 17,738
um2, wire length 994 mm with none on M1, 77,241 logic cells, drc 0 markers
beyond the stock rules, mutants 29 of 30 and 20 of 20, coverage 100% of
lines and branches, loop latency 12 cycles, die 60,634 um2 against the goal
of 60,700. The mean arrival of ``clk`` at the registers is 524 ps at SS,
394 ps at TT and 320 ps at FF.

The project's own checks passed 13 of 13: skew 45.1 / 34.9 / 29.4 ps at
SS/TT/FF, utilization 70.8% (61.8% at the floorplan), SLVT 12.4%, outline
4.000, 32 chains of 662 or 663 flip-flops (0.2%), scan flush 21,499 bits
with none wrong, no unknown control after reset, clock slew within the
limit at every corner. The path check on this run's SS parasitics read
broadcast +25.2, stall +86.9, macro read +57.3, argmax +49.4, input ports
+14.5 (output stream) and output ports +6.0 ps (``out_data``); by port
group, load stream +42.8 in and +86.3 out, output stream +14.5 in and +6.0
out, ring +4,737.0 in and +4,714.5 out.

What went unchecked: the drc deck ran on 130 of the die's 650 windows.
``signoff/pending`` is empty.
