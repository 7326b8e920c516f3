DRC draws of release 1.4
========================

Release 1.4 has a new GDS (flow run F76, ``4a74c7d4...``). The drc deck
checks a die of this size in 128 of its 637 windows of 10 um, drawn with a
weight on wire density. Besides the default draw of sign-off run 15, twelve
seeded draws ran on the same GDS, which the scratch build of F76 and sign-off
run 15 both wrote bit for bit. They ran two at a time on 5 threads each,
each with its own output folder, while sign-off run 15 and CI ran beside
them:

.. code-block:: sh

   signoff run signoff/fps_engine.toml --only drc --seed N -j 5 --out DRAW_N   # N = 1 to 12
   $PYTHON_EXE scripts/drc_windows.py --map RUN15/drc DRAW_1/drc ... DRAW_12/drc

============ ======= =========== ====================== ===== ==============
Draw         Verdict Windows new Stock markers (rules)  Time  Run
============ ======= =========== ====================== ===== ==============
default      PASS    128         62,039 (11)            --    sign-off 15
seed 1       PASS    83          65,756 (12)            14 m  draw
seed 2       PASS    53          63,482 (12)            13 m  draw
seed 3       PASS    32          63,569 (12)            13 m  draw
seed 4       PASS    18          62,506 (12)            13 m  draw
seed 5       PASS    24          61,965 (12)            13 m  draw
seed 6       PASS    8           64,602 (12)            14 m  draw
seed 7       PASS    10          64,144 (12)            13 m  draw
seed 8       PASS    8           65,208 (12)            13 m  draw
seed 9       PASS    7           62,754 (12)            16 m  draw
seed 10      PASS    8           61,979 (12)            16 m  draw
seed 11      PASS    8           64,145 (11)            15 m  draw
seed 12      PASS    10          62,970 (12)            14 m  draw
all thirteen PASS    397 of 637
============ ======= =========== ====================== ===== ==============

"Windows new" counts the windows that no earlier row drew. Every draw
passed, so no marker lies outside the stock rules and no pending row is
opened. The stock rules are those of release 1.3.1's draws: GATE.S.1,
LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1,
V4.M5.AUX.2, V5.M6.AUX.2 and V7.M8.AUX.2. The default draw and seed 11 drew
no window with a GATE.S.1 marker.

Each seeded draw after the fifth added 7 to 10 windows. The 240 windows that
were never drawn lie mostly over the macro row, as in release 1.3.1's
draws. The map places each checked window by the middle of its small shapes
on the die's grid of 49 by 13 windows, north row first. It is approximate,
because the deck's own window edges are not known to the script, and it puts
the 397 windows on 360 places:

.. code-block:: text

   ....###...###.##.......#.......##...###..........
   .#..###...###.##.......##......##...###...#.#....
   ....###...###.##.......##......##...###...###..#.
   ....###...###.##.......#.......#....###...###..#.
   ....###...###.##.......##......##....##...###....
   ....###...###.##.......##......###..###...###....
   ....###...###.##.......##......####.###...###..##
   #...###...###.##.......#.......####.###...###..##
   ##..###...###.##.......##......####.###...###..##
   .#####.##########################################
   #################################################
   ################################################.
   ..#########..###################################.

The default draw's folder is the release run's, which drew the same 128
windows as sign-off run 15. The leakage recovery changed the implant layers
of 7,950 cells, and the deck checks no implant width or spacing.
