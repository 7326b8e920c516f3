Sign-off run 5: flow run F7
===========================

The fifth whole sign-off run read the database of flow run F7 (commit
dad9018, placement density 0.60) through ``make signoff
SIGNOFF_FLAGS=--record`` in a separate work tree of commit 264354c, whose
build folder held F7 and its hand-off views; the commits between change no
input of the flow. It took 28 minutes on 8 cores and wrote
``runs/signoff.csv``.

Verdict: SIGNOFF FAIL, 28 checks passed, drc failed.

.. code-block:: text

   PASS  lock, rebuilt (6 of 6), size, design, bench (16 of 16), coverage, structure, placement, grid,
         crossings, equiv, lvs, macros, parasitics, electrical, slack (36 of 36), corners, power, rtl,
         exceptions, constrained, clocks, sdc, gatesim (24 of 24), ir, routing, mutants, goals
   FAIL  drc   rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction
               perpendicular to the M1 length' at (212.95, 19.30) in fps_engine, (373.19, 52.24) in fps_engine
               note: the deck ran on 130 of the die's 650 windows

Figures: setup +2.8 ps (func, SS, ``out_ready`` to the FIFO occupancy),
hold +10.2 ps (FF) and +24.9 ps (SS) in both modes, shift setup +4,768 ps,
power 121.0 mW, static drop 0.96% (6.7 mV) on VDD and 0.85% (6.0 mV) on VSS,
cell area 17,741 um2, wire length 996 mm, 77,241 logic cells, mutants 29 of
30 and 20 of 20, coverage 100% of lines and branches, loop latency 12
cycles, die 60,634 um2 against the goal of 60,700.

The project's own checks passed 13 of 13: skew 42.9 / 32.5 / 28.9 ps at
SS/TT/FF, utilization 70.8% (61.8% at the floorplan), SLVT 12.1%, outline
4.000, 32 chains of 662 or 663 flip-flops (0.2%), scan flush 21,499 bits
with none wrong, no unknown control after reset. The path check on the
sign-off parasitics, with the constraints read after them (commit after
264354c), read broadcast +31.4, stall +75.1, macro read +51.3, argmax
+61.7, input ports +3.3 and output ports +19.3 ps.

The drc markers are of the same kind as in run 4, at other places: they lie
on cell pins where the router's M1 segments overlap the pin beside a V0
cut. The item stays in ``signoff/pending``.
