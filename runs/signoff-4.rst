Sign-off run 4: flow run F6
===========================

The fourth whole sign-off run read the database of flow run F6 (commit
12d047e: the new grid, port buffers, the shift hold repair and a placement
density of 0.70) from a separate work tree of that commit, whose build
folder the flow had filled. ``make signoff SIGNOFF_FLAGS=--record`` took 28
minutes on 8 cores, its hand-off views included. The work tree had no copy
of the locked files beside it, so lock was not applicable, and the
configuration did not list the views yet.

Verdict: SIGNOFF FAIL, 25 checks passed. ir failed only on its pending row,
which had nothing left under it and is removed. drc failed on one rule:

.. code-block:: text

   FAIL  drc   rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction
               perpendicular to the M1 length' at (419.41, 26.05) in fps_engine, (137.13, 17.41) in fps_engine
               note: the deck ran on 130 of the die's 650 windows
   FAIL  ir    pending/*: nothing fails under the pending row fps_engine:ir: remove the row
               drop VSS 0.95% (6.62 mV), VDD 0.95% (6.65 mV)

Each marker lies on the M1 pin of a cell (``OR2x2_ASAP7_75t_SL`` and
``AO21x1_ASAP7_75t_L``, both mirrored) where the router's own M1 segments,
0.018 um wide, overlap the pin beside one of the cell's V0 cuts, so that
the merged M1 no longer ends flush with the cut on two opposite sides.

Figures: setup +3.4 ps (func, SS), hold +3.4 ps (func, FF), +18.3 ps
(SS), power 118.8 mW, static drop 0.95% on each rail, cell area 17,125 um2,
wire length 936 mm, 77,241 logic cells, mutants 29 of 30 and 20 of 20,
coverage 100% of lines and branches, loop latency 12 cycles.

The project's own checks passed 13 of 13: skew 49.3 / 36.7 / 30.7 ps at
SS/TT/FF, utilization 69.7% (61.8% at the floorplan), SLVT 13.3%, outline
4.000, chains within 0.2%, broadcast +15.5 ps, stall +82.4 ps, scan flush
21,499 bits with none wrong, no unknown control after reset.
