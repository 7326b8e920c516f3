Design review
=============

The plan was reviewed twice before the RTL was written, and again before
release 1.2's layout changes. Each row is a fault
that the review showed with a concrete case, the change made to the plan, and
the test or run that covers it. Bench runs are named by their ``+test``
argument.

Every bench run named below passes on the RTL in sign-off run 6. R9 and
R10 rest on that run's power and ir checks, and R11's path classes are
reported by the project's path check on that run's parasitics (flow run
F9). The bench's handshake checkers, which reach inside the engine, run in
``tb/run.sh`` and in CI, not in the sign-off bench.

First review
------------

===== ======== ============================================ ============================================== ==============================
Item  Severity Failing case                                 Fix                                            Covered by
===== ======== ============================================ ============================================== ==============================
R1    high     ``stall`` as plain ``!out_ready`` froze the  ``stall`` only when ``out_ready`` is low and   ``stalls`` (sink that waits
               first query group for a sink that waits for  the FIFO holds or takes a record; load and     for valid, ready low through
               valid, stretched sampling and lost load      sampling never stall                           load and sampling)
               writes
R2    high     held-access mux dropped load writes during a each macro has its own clock gate, closed by   ``stalls`` (stalls at every
               stall; control registers outside the freeze  ``stall``; all sweep control is in the freeze  cycle of a group boundary)
R3    high     reset of one side in mid-handshake left the  after its own reset each side completes a      ``core_reset``, ``ring_reset``
               command channel hung                         request that is already high without acting
R4    high     ring reset of one engine corrupted the other packets are framed runs; a node drops runs of  ``ring_reset`` (reset at each
               engine's packets                             the wrong length and resumes after an idle     flit of a packet past the
                                                            cycle                                          engine)
R5    medium   reset rule contradicted the synchronized     the domain is in reset from the edge at which  ``core_reset``, ``ring_reset``,
               resets                                       its synchronized reset reaches the logic;      ``both_resets``
                                                            handshake outputs are gated one edge earlier
R6    medium   N = 1 or 4,095 left the last word unwritten; last partial word written with the last        ``limits``
               out-of-range N, M or first index broke the   beat; out-of-range commands refused
               loop
R7    medium   the loop latency could not be measured at    phase and longest-iteration counters on the    ``workload`` (FIGURE
               the ports                                    ring                                           iteration_cycles)
R8    medium   the kit's macro model ORs writes, so the     own replace-on-write models in every           every run; sampling runs pass
               ping-pong gave wrong minima                  simulation and at sign-off                     the third iteration
R9    medium   IR budget left out the macros' clock energy  grid sized for about 140 mW                    sign-off power and ir
R10   medium   rows boxed in between macros could miss the  M5 straps across the whole core                sign-off grid and ir; floorplan
               grid                                                                                        check
R11   medium   two argmax levels in one cycle had no margin one tree level a stage                         placed timing by path class
===== ======== ============================================ ============================================== ==============================

Second review
-------------

===== ======== ============================================ ============================================== ==============================
Item  Severity Failing case                                 Fix                                            Covered by
===== ======== ============================================ ============================================== ==============================
S1    high     with 16 lanes and N = M = 64 a query group   a group's sweep starts only with a free record ``small64``
               completes every 5 cycles but takes 32 to     buffer; the buffer is released when its 32nd
               send, so the third group overwrote a buffer  record enters the FIFO
               still being sent
S2    high     with ``in_valid`` registered, ``in_ready``   ``in_valid`` drives the beat count and the     ``short_load``
               fell a cycle late and took the first beat    next ``in_ready`` directly
               of the next cloud
S3    medium   a ring reset could discard the only          the core repeats snapshots continuously; the   ``ring_reset`` (reset in each
               snapshot that reports the end of a job       ring side holds its copy during a read         cycle of a snapshot handshake)
===== ======== ============================================ ============================================== ==============================


Release 1.2 review
------------------

The plan for release 1.2 (fixed footprint, spare cells, decap and clock
margin) was reviewed before its layout runs. The second review's rows are
named S1 to S3 so that R12 to R16 name this review's findings.

===== ======== ============================================ ============================================== ==============================
Item  Severity Failing case                                 Fix                                            Covered by
===== ======== ============================================ ============================================== ==============================
R12   high     the routed repair passes start with          decap goes into the free sites in the last     own ``decap`` check on the
               ``remove_fillers``, which takes decap out,   routed pass, after its repair and before its   final DEF (count and area by
               and decap placed after routing can break the detailed route; an ECO removes it with the     region); sign-off routing and
               spacing to the wires                         fill                                           drc on the release layout
R13   high     a spare flop under dont_touch stops the      spare gates and ties take dont_touch when      the clock tree stage on the
               clock tree builder                           they are made; spare flops stay free, hang on  layout with spares; the own
                                                            a tap like any register, and are kept from the skew check counts their clock
                                                            end of the clock tree stage on                 pins
R14   high     a tap or gated driver change after the       the balance and the trim of the taps run in    sign-off hold in shift mode at
               shift hold pass left a ring-to-core path at  the first two routed passes, ahead of the      FF on every release 1.2
               -1.9 ps at FF (flow run F12)                 shift pass; nothing after it changes the tree  layout (*Clock margin and
                                                                                                           power runs: F21 to F52*)
R15   medium   estimated clock slew at TT reads 0.7 to 0.8  screening aims come from the measured ratios;  skew, slew, setup (+10 ps)
               of the routed figure, and with sign-off's    the margins stand in the sign-off              and hold met with the
               limits at 60 ps and zero slack a layout with configuration (``clock_slew_ps`` 50, goals on  tightened configuration on
               58 ps of skew passes                         setup and hold) and in the own skew check at   sign-off run 10; run 9 held
                                                            50 ps, each naming the specification's figure  setup at zero after three
                                                                                                           missed attempts (F28 to F31)
R16   medium   a spare reach measured from every row site   the reach is measured from the function's      own ``spares`` check's reach
               forces clusters into the 16 um pin channels, registers (50 um), and a cluster may stand at  table on the release layout;
               which the load stream's buffers and the      a channel's mouth; the plan lists the          global routing with no edge
               banks' pins need                             registers beyond the reach                     over capacity
===== ======== ============================================ ============================================== ==============================

Release 1.2 changes
~~~~~~~~~~~~~~~~~~~

Each change of release 1.2 and the run or check that covers it.
*Clock margin and power runs: F21 to F52* holds the clock runs.

=============================================== =============================================== ===============================
Change                                          Reason                                          Covered by
=============================================== =============================================== ===============================
outline, macros and every pin placed from a     release 1.1 moved the die and all 348 signal    own ``footprint`` check and the
committed footprint table                       pins with its netlist                           floorplan check
714 spare cells in 21 clusters, ties, flops on  metal-only changes need cells within reach of   own ``spares`` check
a tap (850 in 25 clusters on F25 to F38)        every register
decap in the free sites of the last routed      R12                                             own ``decap`` check, sign-off
pass                                                                                            routing and drc
stream pins float in the first placement and    with every pin fixed the same netlist placed    the placement's pin check
are fixed again after it                        with 17% more wire (F38 against F42)            against the footprint table;
                                                                                                own ``footprint`` check
gated groups of up to 100 um, drivers sized to  groups of 60 um and a 45 ps aim (F38) took the  sign-off power and register
55 ps at SS, as in release 1.1; a group over    block to 112.7 mW; every driver over 50 ps at   clock slew at TT
80 um gets one buffer for each 60 um part       TT spanned 78 to 98 um (F20)
a split driver's second buffer takes a name of  the trim pass stopped on the name of the first  own skew check; sign-off
its own; a gate of a split pair keeps its       (F45); split gates taken back to ICGx2 came up  register clock slew at TT
ICGx8DC where the legalizer moved it            to 43 ps late (F47)
balance ahead of the shift pass, then a trim    R14; tap buffers resized in place moved taps    own skew check; sign-off shift
pass; taps aligned by chains of delay buffers   9 to 35 ps when their nets were routed again    hold at FF
gated and leaf drivers sized one timed step at  outliers of 10 to 20 ps within a tap            own skew check
a time; a size taken back where the legalizer
moved the cell over 5 um
cut resistances in the flow's extraction, and   taps read 12 ps apart from sign-off (F21)       own skew check on sign-off's
the balance on sign-off's extraction                                                            parasitics
a repeater on a tree input over 75 ps at SS in  a 101 um tree wire read 85 ps at SS (F33)       own clock slew check
the first routed pass
global route adjustments of M2 0.10, M3 0.25,   edges a track over at the load channel's mouth  the global route stage's
M4 0 and up to ten reroutes                     and at a strap column (F21 to F25)              overflow count; release 1.2
                                                                                                (F52) left one edge, release
                                                                                                1.2.1 (F61) none
the shared gates' wires to their part buffers   one edge a track over in the south strip (F52); the global route stage's
on M6 and M7                                    on F54 one such wire ran 22 um round the strip  overflow count; own skew check
                                                and its registers came 13 ps late               on sign-off's parasitics
shared gates sized with the gated drivers in    a part buffer with a slow input may not grow,   own skew check; sign-off setup
the routed balance, within ICGx2 to ICGx5       so its registers set the late end (F54, F57);   (the stall path)
                                                ICGx8DC cost the stall path its setup (F59)
each routed pass reroutes what overflow its     F60's first pass left 4 edges over capacity     the pass's printed overflow
update leaves, up to ten times                  ahead of its detailed routing, unreported       count, which fails where its
                                                                                                markers and report disagree
hold buffers on setup-critical paths removed    rows of them at one endpoint (F28)              sign-off setup and hold
one at a time
margins in the sign-off configuration and the   R15                                             the sign-off run of the release
own skew check
=============================================== =============================================== ===============================

Release 1.2.2 changes
~~~~~~~~~~~~~~~~~~~~~

Release 1.2.2 changes the bench and the reference model, and neither the RTL
nor the layout.

=============================================== =============================================== ===============================
Change                                          Reason                                          Covered by
=============================================== =============================================== ===============================
the model traces the ring side's command        the model took every complete write as acting,  the model's self-test (every
handshake to the ``ring_clk`` edge, with STATUS so it could not give the outcome of a packet    row of the table for the packet
bit 6 and a mask of each read's exact bits      right after a start                             after a start)
24 generated cases put a configuration write, a the bench checked bit 6 only in the packet      ``back_to_back``; the snapshot
STATUS read or a second start at each edge from right after a start and after 16 idle cycles,   capture mutant that survived
L + 2 to L + 9 after a start                    and took either outcome of such a write         sign-off run 11 is caught
bit 6 judged at the ports in every STATUS read  a change that moved the fall of bit 6 by a few  every bench run, on the RTL and
whose count the interface gives                 cycles passed the bench                         on both netlists
=============================================== =============================================== ===============================

Release 1.3 changes
~~~~~~~~~~~~~~~~~~~

Release 1.3 adds ECO 1 on flow run F61's final database and changes neither
the RTL nor the flow.

=============================================== =============================================== ===============================
Change                                          Reason                                          Covered by
=============================================== =============================================== ===============================
10,916 SLVT cells to the LVT master of the same global routing's repair made 8,444 cells SLVT   sign-off's frozen check (only
footprint, chosen where each keeps its worst    on paths that already met, for 1.3 mW more      threshold voltages change);
path at its slack or at 40 ps, in both timers   (*SLVT trace of release 1.2.1*)                 own SLVT check at 6%; power
                                                                                                goal at 104.9 mW
registers, port buffers and the clock network   a list that swapped 660 scan flops moved the    sign-off setup goal (+18.5 ps);
keep their masters                              port budgets' reference register and cost the   own skew check
                                                input ports 0.85 ps
the path check reads both timers and judges     the router's timer read the broadcast class     own path check, which failed on
each class on a floor                           4.9 ps under sign-off's (*Timing reading of     a 100 ps floor
                                                release 1.2.2*)
the start database's sums are committed         ECO 1 must start from F61 bit for bit           own check ``eco1_start``, which
                                                                                                failed on a changed sum
=============================================== =============================================== ===============================

Release 1.3.1 changes
~~~~~~~~~~~~~~~~~~~~~

Release 1.3.1 changes the bench, the reference model, the interface
document and the project's own scripts, and keeps release 1.3's RTL and
layout.

=============================================== =============================================== ===============================
Change                                          Reason                                          Covered by
=============================================== =============================================== ===============================
the interface gives bit 6 and bits 5:0 where a  after such a reset the bench judged 48 of 173   every STATUS read of every run
reset meets a command, and for a start right    STATUS reads in ``core_reset`` and 81 of 195 in judged at the ports; the model's
after the resets; two rows that the RTL         ``both_resets``; a withdrawn request is ended,  self-test of each table row
contradicted are corrected                      not dropped, by a core reset
the ring agent steps both handshakes at every   the old model knew bit 6 only in the packet     a wrong first snapshot edge and
edge in two copies, one of which misses a       after a start and after 16 idle cycles          a snapshot taken during a run
change within 100 ps of an edge                                                                 fail the bench
start commands and configuration writes in the  commands were judged at the ports only while a  ``back_to_back`` and ``stalls``,
sampling and query phases and under an output   job loaded                                      88 reads against the model, the
stall, second starts, and runs over edge L + 7                                                  counters included
the extraction that the next layout's routed    the router's extraction read a path 41 ps under none yet: the flow is
stages read is sign-off's                       sign-off's (*Extraction correlation of release  unchanged until the next
                                                1.3*)                                           layout
=============================================== =============================================== ===============================

Release 1.4 changes
~~~~~~~~~~~~~~~~~~~

Release 1.4 lays the block out again from the frozen RTL with a changed flow
(*fps_engine plan*, Routed timing and repair, and Spare cells). ECO 1 leaves
the layout, and the bench is unchanged.

=============================================== =============================================== ===============================
Change                                          Reason                                          Covered by
=============================================== =============================================== ===============================
every routed stage times sign-off's extraction  the router's extraction read 8.4% more          the final report against
of its own DEF                                  capacitance and a path 41 ps under sign-off's   sign-off's timer
                                                                                                (*Flow against sign-off on
                                                                                                release 1.4*)
the repairs keep every cell dont_touch that     global routing's repair resized 14,491 cells,   own check ``repair``, which
neither lies on a failing path nor shares a     most on paths that met, and ECO 1 took 10,916   failed on a change given 500 ps
net with one, and SLVT comes in a second call   SLVT cells back                                 of slack and on a missing stage
SLVT first on paths under 40 ps, then SLVT to   the last pass's route left a path at -6.2 ps;   sign-off setup goal (+18.5 ps);
LVT where every path keeps its slack, in a      a late change after the flow is what the        own SLVT check at 6%; power
stage of the flow                               release sets out to end                         goal at 104.8 mW
the last functional pass runs again while its   a rerouted net read 341 ps of slew against      sign-off's electrical and slack
extracted result shows a violation              320 ps                                          checks
the trim pass runs only above 45 ps, and the    the trim widened the routed skew from 42.3 to   the flow's skew check at SS, TT
routed skew is checked at SS, TT and FF before  51.2 ps; the routed tree had no check           and FF (50 ps), and the own
the final stage                                                                                 skew check
release 1.3.1's 21 spare clusters stay, and     514 registers in the pin channels lay beyond    own check ``spares``, which
four more stand inside the pin channels         50 um of every cluster                          fails on a channel register
                                                                                                beyond reach
=============================================== =============================================== ===============================
