DRC draws of release 1.3.1
==========================

Release 1.3.1 keeps ECO 1's GDS (``17fd50ea...``). The drc deck checks a
die of this size in 128 of its 637 windows of 10 um, drawn with a weight on
wire density, and the five draws of *DRC draws of release 1.3* checked 320
windows. Eight more draws ran on the same GDS, two at a time on 6 threads
each, each with its own output folder:

.. code-block:: sh

   signoff run signoff/fps_engine_eco1.toml --only drc --seed N -j 6 --out DRAW_N   # N = 5 to 12
   $PYTHON_EXE scripts/drc_windows.py --map RUN13/drc DRAW_1/drc ... DRAW_12/drc

============ ======= =========== ====================== ===== ==============
Draw         Verdict Windows new Stock markers (rules)  Time  Run
============ ======= =========== ====================== ===== ==============
default      PASS    128         63,448 (11)            --    sign-off 13
seeds 1 to 4 PASS    192         64,208 to 67,569 (12)  11 m  release 1.3
seed 5       PASS    22          63,035 (12)            10 m  draw
seed 6       PASS    8           66,489 (12)            11 m  draw
seed 7       PASS    10          65,185 (12)            11 m  draw
seed 8       PASS    7           66,231 (12)            11 m  draw
seed 9       PASS    8           62,724 (12)            11 m  draw
seed 10      PASS    7           63,765 (12)            11 m  draw
seed 11      PASS    9           64,892 (11)            11 m  draw
seed 12      PASS    10          64,341 (12)            11 m  draw
all thirteen PASS    401 of 637
============ ======= =========== ====================== ===== ==============

"Windows new" counts the windows that no earlier row drew. Every draw
passed, so no marker lies outside the stock rules and no pending row is
opened. The stock rules are the twelve of the earlier seeded draws:
GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5,
V0.S.1, V4.M5.AUX.2, V5.M6.AUX.2 and V7.M8.AUX.2. Seed 11 drew no window
with a GATE.S.1 marker, and the other seeds drew 22 to 88.

After seed 5 each draw added 7 to 10 windows, against 22 to 83 for each of
the first five, so more seeds now add little. The 236 windows that were
never drawn lie mostly over the macro row. The map below places each
checked window by the middle of its small shapes on the die's grid of
49 by 13 windows, north row first. It is approximate, because the deck's
own window edges are not known to the script, and it puts the 401 windows on
361 places:

.. code-block:: text

   ....###...###.##.......#.......##...###..........
   .#..###...###.##.......##......##...###...#.#....
   ....###...###.##.......##......##...###...###..#.
   ....###...###.##.......#.......#....###...###..#.
   ....###...###.##.......##......##...###...###....
   ....###...###.##.......##......###..###...###....
   ....###...###.##.......##......####.###...###..##
   #...###...###.##.......#.......####.###...###..##
   ##..###...###.##.......##......####.###...###..##
   .#####.##########################################
   #################################################
   ################################################.
   ..#########..###################################.

The four rows of logic under the macros are nearly all checked. Above them
the checked windows are the channels between the macros, where the pins and
their wires lie. The macros are black boxes with only their LEF pins, so a
window over one holds few shapes and the density weight seldom draws it.

Not checked: 236 windows, most of them over the macros and a few at the
west and east ends of the macro row. The deck checks no implant width or
spacing, so the abutments of LVT, SLVT and RVT cells that ECO 1 made are not
checked by any draw. The seeded draws were not run on release 1.2.2's GDS,
so their stock markers have no earlier figure to compare with.
