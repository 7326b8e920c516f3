SLVT trace of release 1.2.1
===========================

Release 1.2.1 (flow run F61) has 14,418 SLVT cells among the 106,330 cells
of the function (13.6%), against 8,819 of 106,146 (8.3%) in release 1.2
(flow run F52), and sign-off's workload power rose from 104.20 to 105.52 mW.
This record traces which stage of the flow chose the extra cells, which units
and path classes hold them, and what setup each class would lose with them at
LVT. Nothing in the flow, the RTL or the layout changed. The SLVT share is
counted as the project's own SLVT check counts it (no fill, decap, tap or spare cells).

The two builds share their placement and clock tree: ``4_cts.def`` of F52
and F61 are equal bit for bit. Of the 96,421 cells that both builds carry
from the clock tree stage on, 6,608 are SLVT in F61 alone and 1,015 in F52
alone. The cells that the later stages added hold 300 SLVT cells in F61 and
331 in F52. The rise is therefore a change of threshold voltage on cells
that both layouts have, not new buffers.

Which stage chose them
----------------------

A cell counts for the stage after which its master stays SLVT up to the
final database. The masters come from each stage's saved DEF, and the power
is each cell's total in sign-off's instance power table at TT on the
workload (sign-off run 11 for F61, the release run of release 1.2 for
F52).

========= =========== =========== ============== ==============
Stage     SLVT at end SLVT at end Chosen, F52    Chosen, F61
          of F52      of F61      (cells, mW)    (cells, mW)
========= =========== =========== ============== ==============
3_place   8,236       8,236       3,500 (3.854)  3,434 (4.187)
4_cts     6,562       6,562       2,346 (1.490)  2,321 (1.579)
5_1_grt   8,623       14,200      2,777 (1.270)  8,444 (3.100)
5_2_route 8,623       14,200      0              0
5_3_eco   8,819       14,199      196 (0.082)    0
5_4_eco   8,819       14,385      0              186 (0.084)
5_5_eco   8,819       14,385      0              0
5_6_eco   8,819       14,418      0              33 (0.012)
total                             8,819 (6.695)  14,418 (8.962)
========= =========== =========== ============== ==============

The global routing stage chose the extra cells, not the routed passes, as
the README and the record of sign-off run 11 supposed. That stage
(``flow/global_route.tcl``) repairs setup on the global routes with a 10 ps
margin. In both builds the first repair round left two endpoints under the
margin by the flow's own timing: F52 at +7.3 ps on
``u_skid_fifo.read_select[0]`` (TNS -5.0 ps), F61 at +3.2 ps on
``u_skid_fifo.occupancy[2]`` (TNS -12.9 ps). The repair then ran its
high-effort round, whose first step sizes every cell of the block together,
mostly on paths that already met. On F52 that step left no cell resized,
and the round changed 328 cells (185 of them to another threshold voltage).
On F61 the step resized 14,483 cells, and the round counted 9,957
threshold-voltage changes (the stage's log, ``5_1_grt.log``). Both stages
ended above the margin by the flow's timing (+10.3 ps on F52, +10.9 ps on
F61). F61's other routes (the shared gates' wires held to M6 and M7,
*Global routing runs: F54 to F61*) changed the first round's result, and the
high-effort round did the rest. The routed passes added 219 SLVT cells on
F61 and 196 on F52.

Where they are
--------------

Units are the top-level instance names of the architecture. Synthesis and
repair leave most logic cells at the top level (``_123_``, ``rebuffer*``,
``remap*``, ``hold*``); such a cell counts for the unit of the endpoint
register of the worst path through it. Lane group g holds ``g_lane[4g]`` to
``g_lane[4g+3]``.

=========================== ============= =============== ============
Unit                        F52 cells     F61 cells       F61 - F52
                            (mW)          (mW)            (cells)
=========================== ============= =============== ============
lane group 0                708 (0.626)   1,553 (1.135)   +845
lane group 1                617 (0.459)   1,156 (0.863)   +539
lane group 2                1,739 (1.720) 3,225 (2.230)   +1,486
lane group 3                2,162 (2.194) 4,047 (2.861)   +1,885
``u_compaction``            1,807 (0.855) 2,051 (0.895)   +244
``u_argmax_tree``           423 (0.196)   581 (0.251)     +158
``u_load_unit``             37 (0.002)    194 (0.045)     +157
``u_control``               432 (0.044)   515 (0.054)     +83
``u_min_store``             108 (0.114)   133 (0.126)     +25
``u_point_store``           60 (0.019)    49 (0.024)      -11
``u_core_link``             36 (0.002)    44 (0.004)      +8
``u_skid_fifo``             40 (0.017)    39 (0.019)      -1
``u_core_reset_sync``       1 (0.003)     1 (0.003)       0
logic to output ports       121 (0.014)   276 (0.021)     +155
logic to clock gate enables 236 (0.010)   262 (0.011)     +26
port buffers                279 (0.265)   279 (0.264)     0
clock tree                  13 (0.156)    13 (0.156)      0
spare cells and their ties  0             0               0
total                       8,819 (6.695) 14,418 (8.962)  +5,599
=========================== ============= =============== ============

Fill cells are placed in every threshold voltage, 1,887 of them SLVT in
F52 and 2,721 in F61. They have no timing or power view and do not count in
the share. The decap and tap cells are RVT.

The path classes are those of the path check (``scripts/path_slack.tcl``):
broadcast (centroid and radius copies to the lane registers), stall (the
registered stall to every register and clock gate enable), macro read (a
macro's outputs to registers and gate enables), argmax (any register to the
tree's registers), input ports and output ports. A cell belongs to the class
of the worst of these paths through it: the worst path of each class to each
of its endpoints, and the worst path to each endpoint of the block, which is
"other" when it is of no class. Where a path is of two classes, the one
named first above wins. A cell on none of these paths (4,978 in F61, 2,556
in F52) is placed by its own worst path, which the script follows from net
to net on the timer's pin slacks. Port buffers and the clock tree stand
apart.

==================== ============= ============== =========
Class                F52 cells     F61 cells      F61 - F52
                     (mW)          (mW)
==================== ============= ============== =========
broadcast            384 (0.404)   524 (0.522)    +140
stall                258 (0.016)   269 (0.016)    +11
macro read           432 (0.114)   1,015 (0.234)  +583
argmax               421 (0.195)   575 (0.250)    +154
input ports          45 (0.020)    222 (0.067)    +177
output ports         122 (0.014)   277 (0.022)    +155
other                6,865 (5.511) 11,244 (7.432) +4,379
port buffers         279 (0.265)   279 (0.264)    0
clock tree           13 (0.156)    13 (0.156)     0
total                8,819 (6.695) 14,418 (8.962) +5,599
==================== ============= ============== =========

Most of the extra cells lie in the lanes' arithmetic (squares and sums) on
paths of no class, which had slack to spare. Of F61's 14,405 SLVT cells
outside the clock tree, 13,849 lie on paths with at least 60 ps of setup
slack at SS (their worst path through the cell), and 52 on paths under
30 ps. F61's cells by class and by the stage that chose them:

==================== ======= ===== ======= ======= =======
Class                3_place 4_cts 5_1_grt 5_4_eco 5_6_eco
==================== ======= ===== ======= ======= =======
broadcast            177     41    268     37      1
stall                47      158   62      1       1
macro read           45      151   819     0       0
argmax               140     79    341     5       10
input ports          16      16    188     2       0
output ports         15      53    160     48      1
other                2,715   1,810 6,606   93      20
port buffers         279     0     0       0       0
clock tree           0       13    0       0       0
==================== ======= ===== ======= ======= =======

Setup with the cells at LVT
---------------------------

Each set below was swapped to the LVT master of the same footprint (the
kit's LVT and SLVT cells differ only in their threshold layers) in one
timing session of the final netlist, on sign-off run 11's slow-corner
parasitics, at SS with the SDC, derates, uncertainty, propagated clocks and
sign-off's copy of the sequential libraries, as sign-off's timing reads
them. The session reads +19.00 ps of setup, as sign-off run 11 did
(+18.998 ps), and the stall and input-port figures equal sign-off's
endpoint slacks (+59.03 and +19.00 ps). After each set, the cells were put
back and the session read the baseline again. Figures are worst slack in
ps; the class sets include the port buffers in the port classes.

=================== ====== ====== ========= ===== ===== ====== ===== =====
Set at LVT          Cells  Setup  Broadcast Stall Macro Argmax Input Output
=================== ====== ====== ========= ===== ===== ====== ===== =====
none (F61 as built) 0      +19.0  +35.5     +59.0 +31.5 +27.8  +19.0 +83.1
every SLVT cell     14,405 -70.7  -29.7     -23.4 -20.1 -70.7  -16.8 +15.3
  broadcast class   524    -20.3  -20.3     +59.0 +31.5 +27.8  +19.0 +83.1
  stall class       269    -8.9   +35.5     -8.9  +31.5 +27.8  +19.0 +83.1
  macro read class  1,015  -19.6  +35.5     +59.0 -19.6 +27.8  +19.0 +83.1
  argmax class      575    -70.7  +35.5     +59.0 +31.5 -70.7  +19.0 +83.1
  input port class  363    -16.8  +35.5     +44.9 +31.5 +27.8  -16.8 +65.8
  output port class 415    +19.0  +35.5     +59.0 +31.5 +27.8  +19.0 +32.5
  other             11,244 -52.2  -26.4     +59.0 +31.4 +27.8  +18.9 +83.2
chosen at 3_place   3,434  -25.4  +17.5     +28.6 +22.7 -25.4  +7.5  +48.5
chosen at 4_cts     2,308  -5.6   +27.4     -2.2  +4.7  +0.6   -1.1  +54.9
chosen at 5_1_grt   8,444  -15.9  -3.8      +42.6 +13.4 -15.9  +4.4  +81.0
chosen after 5_2    219    +19.0  +30.1     +59.1 +31.5 +27.6  +19.0 +71.5
=================== ====== ====== ========= ===== ===== ====== ===== =====

Every SLVT cell at LVT costs 90 ps of setup. With its own cells at LVT,
each class loses 36 to 99 ps and misses (argmax 99, stall 68, broadcast 56,
macro read 51, input ports 36), except the output ports, which lose 51 ps
and keep +32.5 ps.
Most of the loss is many cells on one path, each a few ps slower: 13,849 of
the 14,405 cells lie on paths with 60 ps or more, but a lane path carries
many of them. The cells that global routing chose cost 35 ps on their own.
Split by class, they cost the broadcast paths 39 ps, the argmax tree 44 ps,
the input ports 15 ps, the macro reads 18 ps and the stall 16 ps.

Most cells can still go back to LVT. In the rows below, every cell of a set
went to LVT, and each cell with a pin under the target went back to SLVT,
in rounds until no cell was (two or three rounds). A register is judged at
its data pins as well, because its own setup time at LVT belongs to the
paths that end there.

========================= ====== ====== ========= ===== ===== ====== ===== ====== =====
Recovery at SS            Cells  Setup  Broadcast Stall Macro Argmax Input Output SLVT
                          at LVT                                                  share
========================= ====== ====== ========= ===== ===== ====== ===== ====== =====
none (F61 as built)       0      +19.0  +35.5     +59.0 +31.5 +27.8  +19.0 +83.1  13.6%
every cell, to +10 ps     12,244 +11.5  +11.7     +43.6 +12.2 +16.9  +18.9 +32.5  2.0%
every cell, to +15 ps     11,828 +15.8  +15.8     +43.6 +18.4 +16.9  +18.9 +32.5  2.4%
every cell, to +19 ps     11,358 +19.0  +21.3     +48.3 +20.6 +20.8  +19.0 +46.8  2.9%
5_1_grt's, to +10 ps      8,357  +11.2  +14.8     +42.6 +13.4 +13.3  +11.2 +81.0  5.7%
5_1_grt's, to +19 ps      8,297  +19.1  +24.5     +42.6 +24.8 +24.0  +19.1 +81.0  5.8%
every cell, kept to 60 ps 6,793  +19.0  +35.5     +59.0 +31.4 +27.8  +19.0 +83.2  7.2%
every cell, kept to 40 ps 9,126  +19.0  +35.5     +59.1 +31.8 +27.8  +19.0 +66.5  5.0%
========================= ====== ====== ========= ===== ===== ====== ===== ====== =====

The row to +19 ps reads +18.97 ps on the ``out_ready`` path to the FIFO,
which holds no swapped cell after the last round: a swapped cell changes
the load and slew on the nets that it shares with such a path. In the rows
"kept to", each cell's worst path stays at its slack as built or at 60 ps
(40 ps), whichever is less. Every class then keeps its figure within
0.1 ps, but for the output ports, which drop to +66.5 ps when kept to
40 ps. These rows read +18.97 ps of setup too.

Power
-----

The power of each set comes from a session of the final netlist with
sign-off run 11's typical parasitics, port loads and workload activity. It
reads 76.514 mW for the cells and the macros' Liberty power as built, where
sign-off's instance table sums to 76.518 mW; sign-off adds the stated
29.0 mW of the macros to that (105.52 mW).

========================= ====== ====== ================ ======
Set at LVT                Cells  Block  The set's cells  Saving
                                 (mW)   (mW)             (mW)
========================= ====== ====== ================ ======
none (F61 as built)       0      76.514 --               --
every SLVT cell           14,405 75.286 8.805 to 7.603   1.228
chosen at 5_1_grt         8,444  76.029 3.100 to 2.639   0.485
chosen after 5_2          219    76.502 0.096 to 0.084   0.012
every cell, to +10 ps     12,244 75.499 7.428 to 6.437   1.015
every cell, to +15 ps     11,828 75.536 7.188 to 6.232   0.978
every cell, to +19 ps     11,358 75.585 6.865 to 5.957   0.929
5_1_grt's, to +10 ps      8,357  76.034 3.075 to 2.618   0.480
5_1_grt's, to +19 ps      8,297  76.038 3.057 to 2.604   0.476
every cell, kept to 60 ps 6,793  76.024 4.031 to 3.552   0.490
every cell, kept to 40 ps 9,126  75.812 5.454 to 4.769   0.702
========================= ====== ====== ================ ======

The SLVT cells that global routing chose account for 0.49 mW of the
1.32 mW that release 1.2.1 added, and every SLVT cell of the block for
1.23 mW. The same sizing step also sized 4,103 cells up, among them 1,002
scan flops from SDFHx1 to SDFHx2 (RVT). Of the flip-flops' 0.43 mW, the 313
flops that became SLVT add 0.12 mW and the 1,003 larger ones 0.04 mW, by
sign-off's instance tables of both releases; the rest is spread over the
other flops.

A recovery
----------

A change of threshold voltage keeps each cell's footprint, pins and wires,
so the final layout's parasitics stay as extracted, and the figures above
are what a timing of such a layout would read. The routes, the placement
and the clock tree would not change. Hold does not suffer: at FF the worst
hold reads +8.64 ps in both modes as built, and +8.62 ps with any of the
recovered sets timed (every cell to +10 ps or +19 ps, kept to 60 ps or
40 ps, and global routing's cells to +19 ps).

Three recoveries keep setup at +19.0 ps at SS and hold at +8.62 ps at FF
(both modes), and they save up to 0.9% of the workload's power:

* Kept to 60 ps: 6,793 cells to LVT, an SLVT share of 7.2%, every path
  class as in release 1.2.1 (within 0.1 ps), and 0.49 mW less on the
  workload (105.03 mW by sign-off's count, with the macros' stated
  29.0 mW).
* Kept to 40 ps: 9,126 cells, 5.0%, every class as built but for the output
  ports at +66.5 ps (+83.1 as built), and 0.70 mW less (104.82 mW).
* Every cell, to +19 ps: 11,358 cells, 2.9%, broadcast +21.3, stall +48.3,
  macro read +20.6, argmax +20.8, input ports +19.0 and output ports
  +46.8 ps, and 0.93 mW less (104.59 mW).

Each would be an ECO on release 1.2.1's final database (a list of
instances and their LVT masters) with a sign-off run of its own. A rebuild
of the flow would choose the same SLVT cells again, because the global
routing stage's repair makes them; holding that repair to the failing
paths is a change of the flow and was not tried. The gain is small against
the 3.5 mW that the workload keeps under its locked 109 mW, so the first of
these, which keeps every figure, is best taken along with the next change
that opens the layout.

Commands
--------

The builds were read where they lie: ``$F61`` and ``$F52`` stand for the
build folders of flow runs F61 and F52 (the release runs' folders under
``signoff/fps_engine`` included), and each timing session ran in a clean
clone of its build's commit, so that the SDC is the committed one. The
session's common environment:

.. code-block:: sh

   export TIMING_CORNER=SS DESIGN_NETLIST=$F61/fps_engine/6_final.v \
       DESIGN_SPEF=$F61/signoff/fps_engine/parasitics/SS.spef \
       SEQ_LIB_DIR=$F61/signoff/fps_engine/liberty/opt/orfs/flow/platforms/asap7/lib/NLDM \
       DESIGN_SDC=constraints/fps_engine.func.sdc SWAP_DIR=trace FLOW_THREADS=1

.. code-block:: sh

   # stage counts and swap lists
   python3 scripts/slvt_trace.py stages --out trace F52=$F52/fps_engine F61=$F61/fps_engine
   # class table and setup with each set at LVT, whole and by class
   CLASS_TABLE=classes_F61.tsv SWAP_TABLE=swaps_F61.tsv \
       SWAP_SETS="F61_all F61_5_1_grt F61_routed F61_3_place F61_4_cts" SWAP_SPLIT="F61_all F61_5_1_grt" \
       openroad -no_splash -exit scripts/slvt_swap.tcl
   # recoveries
   CLASS_TABLE=classes_F61.tsv SWAP_TABLE=recover_all.tsv SWAP_RECOVER="10 15 19 keep60 keep40" \
       SWAP_RECOVER_SET=F61_all openroad -no_splash -exit scripts/slvt_swap.tcl
   CLASS_TABLE=classes_F61.tsv SWAP_TABLE=recover_grt.tsv SWAP_RECOVER="10 19" SWAP_RECOVER_SET=F61_5_1_grt \
       openroad -no_splash -exit scripts/slvt_swap.tcl
   # F52: its own build and clone, SWAP_SETS=none with an empty trace/swap_none.txt, for the baseline
   # hold at FF of the recovered sets (copied into trace as swap_recover_*.txt), each mode
   TIMING_CORNER=FF DESIGN_SPEF=$F61/signoff/fps_engine/parasitics/FF.spef \
       DESIGN_SDC=constraints/fps_engine.shift.sdc SWAP_SETS="recover_all_19 recover_keep60 ..." \
       CLASS_TABLE=classes_FF_shift.tsv SWAP_TABLE=hold_shift.tsv openroad -no_splash -exit scripts/slvt_swap.tcl
   # workload power of each set at TT
   DESIGN_SPEF=$F61/signoff/fps_engine/parasitics/TT.spef POWER_DIR=$F61/signoff/fps_engine/power \
       ACTIVITY=$F61/signoff/fps_engine/activity/activity.tcl POWER_TABLE=power_F61.tsv \
       SWAP_SETS="swap_F61_all swap_F61_5_1_grt swap_F61_routed swap_recover_all_19 ..." \
       openroad -no_splash -exit scripts/slvt_power.tcl
   # tables by unit, class and stage
   python3 scripts/slvt_trace.py report --out trace \
       --power F52=$F52/signoff/fps_engine/power/instances.tsv F61=$RUN11/power/instances.tsv \
       --classes F52=classes_F52.tsv F61=classes_F61.tsv --swaps swaps_F61.tsv --swap-power power_F61.tsv

``scripts/slvt_trace.py stages`` wrote the masters of every stage, the
stage counts and the swap lists, ``scripts/slvt_swap.tcl`` the class tables
and every timing figure of this record, ``scripts/slvt_power.tcl`` the power
figures, and ``scripts/slvt_trace.py report`` the tables by unit, class and
stage, which were set into this record by hand. ``$RUN11`` holds what was
kept of sign-off run 11. The sets were timed in several sessions of one
thread each, with the swap lists of the recovery copied into ``trace`` as
``swap_recover_*.txt``. The committed ``slvt_swap.tcl``, run again
from end to end in three such sessions, gave every setup figure and
recovered list of this record unchanged.

Parasitics
----------

Sign-off run 11 kept its timing, power and report, not its parasitics. The
slow-corner parasitics used here are those of the release run, which
extracted the same final DEF again. They are run 11's: the release run's
``setup.rpt`` and endpoint table at SS equal run 11's bit for bit, both
runs report 183.238 pF of wire capacitance, and ``signoff run
signoff/fps_engine.toml --only parasitics -j 4`` in a clean clone of commit
0e25c19 with the F61 build (parasitics passed, 433 s) wrote an SS file
equal to the release run's but for its date line.

Not checked
-----------

* The timing sessions read the final netlist with the SPEF, not sign-off's
  database. Setup was timed at SS in the functional mode, and hold at FF
  in both modes, by ``scripts/slvt_swap.tcl``; the power of a swapped set
  comes from ``scripts/slvt_power.tcl``. Sign-off read none of the swapped
  sets, and their slew, capacitance and fanout limits, setup at TT and FF,
  setup in the shift mode and drop were not read.
* The path classes read differently in these sessions than in the path
  check: broadcast +35.5 against +30.6 ps, argmax +27.8 against +27.2,
  input ports +19.0 against +18.5, output ports +83.1 against +83.7 (F61),
  and likewise for F52. The path check times the kit's sequential
  libraries, and sign-off and these sessions a copy without the clock
  gates' arc conditions, which is the likely cause; it was not confirmed.
  The figures above follow sign-off, whose setup and endpoint slacks they
  equal.
* A cell's path is the worst of the class and endpoint paths that pass it,
  which need not be the worst path through the cell. Against a timer query
  through each cell, 25 of 25 sampled cells placed by their own path and 8
  of 10 placed by class and endpoint paths had the same start and end; the
  other two kept their class and unit with another endpoint. A register
  counts for the paths that it starts or ends.
* No recovered layout was built, extracted or signed off. More boundaries
  between threshold voltages would follow, and the drc deck checks no
  implant width.
* F52's figures rest on a build of flow run F52 from a clean checkout of
  commit 6d87965 and the folders of its release run, whose power
  (104.20 mW) and setup (+19.0 ps) equal sign-off run 10's. Sign-off run
  10's own files were not read.
