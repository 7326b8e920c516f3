fps_engine plan
===============

``fps_engine`` is a farthest-point sampling and ball-query engine for a 3D
perception accelerator, which carries two of them. It loads a lidar or radar
cloud of up to 4,096 points, picks up to 1,024 centroids by farthest-point
sampling and sends 32 neighbor records for every centroid to the point-feature
MLP engine. The block is one flat level in ASAP7, closed at 1.375 GHz (727 ps)
at SS, 0.63 V, 100 C with 5% OCV. It holds 13 SRAM macros and, at 16 lanes,
about 80,000 standard cells.

This page is the specification of the block's structure: the units, the
pipeline, the clocks and resets, scan, and the floorplan, with the derivation
of each main size and margin. What is seen at the ports and registers is
specified in *Interface of fps_engine*. The customer's targets stand in the
sign-off limits, and the integration notes give what the chip needs to know.

Data flow
---------

A job runs in three phases, started by one command on the register ring.

1. Load. The load unit takes two points a beat from the load stream, stages
   16 points (8 beats) in a 4 x 256-bit register and writes one word to each
   of the four point banks X, Y, Z and A. Point ``i`` lives in word
   ``i / 16``, lane ``i mod 16``.
2. Sampling. Each iteration broadcasts the current centroid to the 16
   distance lanes and sweeps every point word once. Each lane updates the
   minimum squared distance of its point in the minimum store, and the argmax
   tree picks the point with the largest minimum. The winner's coordinates are
   read back from the point banks and loaded into the broadcast register for
   the next iteration. Each centroid index is written to the list.
3. Query. Each listed centroid is broadcast with the squared radius, every
   point word is swept once, and the lanes flag the hits. The compaction unit
   keeps the first 32 hits in point order, pads the group and sends its 32
   records through the skid FIFO to the output stream.

Units
-----

================== ===================================== =========================================
Unit               Module                                Function
================== ===================================== =========================================
load unit          ``fps_load_unit``                     beat assembly, point bank writes, ``in_ready``
point store        ``fps_point_store``                   banks X, Y, Z, A; sweep and winner reads
distance lane      ``fps_distance_lane`` (x16)           difference, square, sum, minimum, radius compare
minimum store      ``fps_min_store``                     ping-pong sets A and B of four banks each
argmax tree        ``fps_argmax_tree``                   four compare levels and the running maximum
control            ``fps_control``                       phases, sweep addresses, list, broadcast, counters
compaction unit    ``fps_compaction``                    hit ordering, two record buffers, padding
skid FIFO          ``fps_skid_fifo``                     four entries, ``stall``, output port
ring node          ``fps_ring_node``                     packets, registers, ring side of handshakes
core link          ``fps_core_link``                     core side of handshakes, refusals, status bits
reset units        ``fps_reset_sync``                    reset synchronizers with scan bypass
wrappers           ``fps_sram_*``, ``fps_clock_gate``,   macros with their clock gates, the ICG cell,
                   ``fps_sync``                          two-stage synchronizers
================== ===================================== =========================================

Size
----

The size parameter ``LANES`` is 16, and the RTL is frozen at commit b0861f7.
The first synthesis at 16 lanes gave 77,368 cells, the nearest to the
planned 80,000. Eight lanes would remove about 29,000 lane cells, by the
lane's own count of 3,647 cells, and are not built. At the 62% starting
utilization the frozen design took a core of 488.16 x 118.80 um
(57,993 um2) in a die of 492.48 x 123.12 um (60,634 um2) in release 1.0.
Release 1.1 bounds synthesis to 32 registers a clock gate, which gives
74,148 cells, and a core of 479.52 x 116.64 um (55,931 um2) in a die of
483.84 x 120.96 um (58,525 um2). A later RTL change needs a reason from a
report, a review or a failing test.

``LANES`` may legally be 8, but that size is not built, and the RTL works
at 16 lanes only.

Memories
--------

=============================== ================== ============ ==========================================
Instance                        Macro              Words x bits Content
=============================== ================== ============ ==========================================
``u_bank_x``, ``_y``, ``_z``    fakeram7_256x256   256 x 256    coordinate of point 16w + l in bits 16l+15:16l
``u_bank_a``                    fakeram7_256x256   256 x 256    attribute, same layout
``u_min_a0`` to ``_a3``         fakeram_256x128    256 x 128    minimum of lanes 4g to 4g+3, set A
``u_min_b0`` to ``_b3``         fakeram_256x128    256 x 128    the same, set B
``u_list``                      fakeram_256x64     256 x 64     four 16-bit centroid indices a word
=============================== ================== ============ ==========================================

The macros have no write mask, so every write is a whole word. The kit's
simulation model ORs a write into the old word and returns X while chip
enable is low. The project uses its own model of each macro, with the kit's
pins, in which a write replaces the word. That model is also the sign-off
model. The macros' Liberty views are typical only, so every timing and power
figure that rests on them is an estimate.

Each macro's clock passes through its own clock gate. The gate opens for a
load-unit access, or for a pipeline access while ``stall`` is low. A frozen
macro therefore gets no edge and keeps its read data.

Sampling loop
-------------

The sweep issues one point word a cycle. Each row below is one register
stage, counted from the register that holds the last word's address.

===== ==========================================================
Stage Register contents
===== ==========================================================
0     sweep address of the last word
1     macro output (read of the last word)
2     lane input register
3     differences against the broadcast centroid
4, 5  squares, in two stages
6     three-way sum, exact in 34 bits
7     saturated minimum, which is also the minimum bank's write data
8-11  argmax tree, one level a stage
12    running maximum, the winner, which addresses the winner's read
13    macro output (the winner's coordinates)
14    capture at the centre
15    broadcast register, after the 16:1 lane select
===== ==========================================================

The next sweep's first address is held in the cycle after the winner's read,
so that its data reaches the lane input register together with the new
broadcast. Stage 2 of the first word of the next sweep coincides with stage
15 of the last word of this one, so an iteration takes ``(W - 1) + 15 - 2 = W + 12``
cycles: 268 at 4,096 points, 12 beyond the 256 words and 4 inside the limit
of 256 + 16.

The minimum of word ``w`` is written to the write set at stage 7 and read
again from the same set in the next iteration, about ``W + 12`` cycles later,
so the ping-pong needs no bypass. The first iteration takes the old minimum as
``2^32 - 1`` and reads no bank.

In query, the list read and the coordinate read of the next centroid take one
bubble in the sweep, so a group's sweep takes ``W + 1`` cycles. The period of
the groups is given in *Interface of fps_engine* (Query).

Stall and freeze
----------------

``stall`` is registered once, in the skid FIFO at the south port. It is set
when ``out_ready`` is low and the FIFO holds a record or takes one in that
cycle. In the following cycle it holds every register of the sweep pipeline:
the address counters, the list, winner and coordinate reads, the centre
capture, the broadcast register, the lanes, the argmax tree, the compaction
unit and the FIFO's write side. The load unit and the ring node are outside
it.

FIFO occupancy
~~~~~~~~~~~~~~

While ``out_ready`` is high, a record written in cycle ``k`` is visible in
cycle ``k + 1`` and leaves then, so the FIFO holds at most one record at the
end of a cycle. In the first cycle with ``out_ready`` low, the FIFO keeps its
record and may take one more, because ``stall`` is not yet set. From the next
cycle the pipeline is held, so the FIFO never holds more than two records.
The same count holds when ``out_ready`` toggles, because a write needs a
cycle with ``stall`` low, which follows a cycle with ``out_ready`` high, in
which a record left. One more register stage on the fan-out of ``stall``
would raise the peak to three, so the four entries leave that stage for the
layout if it needs it.

An empty FIFO never raises ``stall``, so a sink that waits for ``out_valid``
before it raises ready never deadlocks, and load and sampling, which write no
records, never stall.

Clocks
------

================ ============ =============================================
Clock            Period       Domain
================ ============ =============================================
``clk``          727 ps       everything except the ring node
``ring_clk``     10 ns        ring node, ring ports
================ ============ =============================================

The two clocks are asynchronous. Only single control bits cross between them,
each through a two-stage synchronizer: the command request and acknowledge
and the snapshot request and acknowledge. The configuration and snapshot
buses cross as data held static under those handshakes, which holds for the
ring clock periods that *Interface of fps_engine* (Ports) allows.

Clock gating
~~~~~~~~~~~~

Registers with an enable are gated through the kit's ICG cell, whose test
enable is tied to ``scan_en``. Synthesis infers these gates, with at most 32
registers behind one gate, and each macro's gate is instantiated in the
macro's wrapper. Of the 21,190 registers, 20,180 are behind gates. The
macros are clocked only in cycles with their chip enable high, so a macro's
clock edges equal its enable duty on the workload (*Power by group on
release 1.0*).

Clock tree
~~~~~~~~~~

The core tree starts at the ``clk`` pin in the middle of the west edge. A
buffered trunk runs to the die centre, and a three-level H-tree runs from
there along the long axis to eight taps at equal spacing. The H-tree runs in
the south strip, because the macro row fills the upper part of the die. The
tree builder then builds the leaves from the taps, with a skew bound of
40 ps, and delay buffers ahead of the early taps even them out. Each macro's
clock gate hangs on the register tree, so the macros are clocked with the
registers and not from a separate macro tree. Clock wires are estimated on
M5.

Before the leaves are built, the registers of each enable are regrouped by
place. Synthesis cuts an enable's registers into gates in netlist order, so
one gate's registers can lie far apart. The clock tree stage cuts them again,
at the median of the longer extent, into groups of at most 32 registers that
span at most 100 um, and puts one gate at the centre of each group (the
synthesized gates, with copies where an enable needs more). A group of up to
16 registers within 40 um is driven by its gate (ICGx2 to ICGx5). A larger
group gets one buffer at its centre (BUFx4 to BUFx16f) behind an ICGx2, and
a group that spans over 80 um gets one buffer for each part of it within
60 um, all behind its one gate, which is then sized too. Each driver is
sized up until the slew at its registers is at most 55 ps at SS, timed on a
clock of its own at the gates' clock pins before the taps are built, so that
the builder balances the taps with the final drivers. Such a shared gate's
wires to its part buffers run 20 to 40 um each way; global routing keeps
them to M6 and M7, whose wires are a third wider than M4's and M5's, since
one of them routed partly on M4 and 22 um round the south strip brought its
far part's registers 13 ps late (flow run F54, *Global routing runs: F54 to
F61*).

The routed tree is balanced in the first two routed repair passes, on
parasitics extracted as sign-off extracts them. A gated driver whose
registers read over 58 ps at SS is sized up, or at the largest size gets a
second buffer for the far half of its registers and an ICGx8DC as its gate,
in both passes. The ICGx8DC stays where the legalizer puts it, since an
ICGx2 behind a split pair brings its registers late.
The eight taps are then aligned, by delay buffers ahead of each tap's buffer
(about 26 ps each) and by the size of the tap's buffer (0 to 20 ps, measured
on every tap at every size). The leaf buffers and the gated drivers whose
registers lie at either end of the spread are then sized one step at a
time, each step timed alone and kept only where its registers move inwards.
A shared gate is sized with them (ICGx2 to ICGx5), its window being the
registers of all its parts, because a part buffer whose input reads over
70 ps may not be sized up and such a buffer's registers had set the late
end (flow runs F54 and F57). ICGx8DC is left out there: it asks 95 ps of
setup at its enable at SS, and took the stall register's path to one such
gate to +6.8 ps on flow run F59.
A resized tap buffer's net is routed again, which moves its tap by a few ps,
so the second pass trims each tap by the size of its last delay buffer,
whose net is short, and sizes the drivers once more. Both passes run before
the shift-mode hold pass, so that pass sees the final tree.

The ring tree is small. Delay buffers behind the ``ring_clk`` pin bring the
ring registers to the core's insertion delay, because in shift mode both
clocks are driven in phase and the data paths between the domains would
otherwise miss hold.

The specification allows 60 ps of skew across the core domain. The block
holds itself to 50 ps at every corner, read on sign-off's parasitics, and the
register clock pins to 50 ps of slew at TT where sign-off allows 60 ps, so
that a later change keeps margin. The port registers stay within 30 ps of the
mean arrival.

Clock margin
^^^^^^^^^^^^

Release 1.1 (flow run F20) read 54.3 ps of skew at SS and up to 54.1 ps of
register clock slew at TT on sign-off's parasitics. Driver by driver, three
causes stood out:

* The eight taps' median arrivals lay 29 ps apart, because the routed balance
  moved a tap only in steps of one delay buffer (26 ps) and judged it by the
  middle of its window, which one late register could move.
* Within a tap, a few gated drivers stood 10 to 15 ps away from the rest:
  small gates that drive two to four registers themselves came early, and
  buffers with few registers behind an ICGx2 came late.
* Every gated driver whose registers read over 45 ps of slew at TT spanned
  78 to 98 um. Those registers sit at the end of a long leaf wire, which a
  larger buffer does not speed up.

The first changes were the 60 um group span (which took the gates from 878
to about 1,300, at about 1.6 uW each), the 45 ps sizing aim, the alignment
of the taps by buffer size, and the step-by-step sizing of the drivers at the
ends of the spread. From the F20 arrivals, taps aligned to within 5 ps and
the outermost 0.2% of registers moved inwards give about 33 ps of skew at
SS, and the shorter groups about 45 ps of slew at TT at worst. The power
that the shorter groups cost (below) brought release 1.1's 100 um groups and
55 ps aim back, with the wide groups split behind their gates instead.

Screening uses the measured ratios, not the bars. The estimated wires read
0.7 to 0.8 times the routed slew at TT, and TT reads about 0.71 times SS,
so the clock tree stage aimed at 45 ps at SS on estimated wires (40 to 46 ps
routed at TT). At the 55 ps aim of F52, which costs less power, the routed
passes size up or split the drivers whose registers read over 58 ps at SS on
sign-off's extraction (about 45 ps at TT). Skew is judged on the routed wires, on the balance's own
figure, which uses sign-off's extraction, with an aim of 40 ps; the
flow's own extraction, without the kit's cut resistances, read the taps up
to 12 ps apart from sign-off (flow run F21), and the flow now sets them.
Shift hold at FF is read from sign-off on every run, because the balance
moves the taps ahead of the shift pass.

On flow run F38 (sign-off run 9) the skew read 34.8, 27.6 and 26.8 ps at
SS, TT and FF, the worst register clock pin 38.3 ps at TT, and the worst
tree pin 70.3 ps at SS, with setup +4.7 ps and hold +8.9 ps in both modes.
The cost was power: the 60 um groups needed 1,540 gates where release 1.1
had 891, the tree builder put a buffer that runs every cycle ahead of 312
gates whose short branches came early, and the tap trees grew from 407 to
906 buffers, so the clock network drew 17.2 mW against 11.9 mW and the block
112.7 mW against the goal of 109 mW. The placement added to it: with every
pin fixed, the same netlist was placed with 17% more wire (Pins, under
Floorplan).

Flow run F52 places with the stream pins floating in the first placement
and gates the clock with release 1.1's 100 um groups and 55 ps aim, a group
over 80 um split behind its gate at the clock tree stage and the last slow
drivers split by the routed passes. Its partial sign-off read 104.2 mW,
42.5, 37.1 and 34.6 ps of skew at SS, TT and FF, 47.0 ps on the worst
register clock pin at TT, setup +19.0 ps and hold +9.4 ps; sign-off run 10
rebuilt it from a clean checkout and read the same (*Clock margin and power
runs: F21 to F52* gives F41 to F53).

Release 1.2.1 (flow run F61) keeps the shared gates' wires to M6 and M7 and
sizes the shared gates in the routed balance (Clock tree). Sign-off run 11
read 105.5 mW, 42.1, 37.9 and 35.4 ps of skew at SS, TT and FF, 47.6 ps on
the worst register clock pin at TT, setup +19.0 ps and hold +8.6 ps
(*Global routing runs: F54 to F61* gives them).


Clock slew limit
^^^^^^^^^^^^^^^^

Both modes limit the slew at every pin of both trees to 80 ps
(``set_max_transition -clock_path``), at every corner. The kit's flip-flops,
lockup latch and ICG cells are characterized for clock slews from 5 to
320 ps, and the macros from 9 to 227 ps with timing that does not depend on
the slew. The table gives the cost in ps of a clock edge slower than 20 ps,
read from the kit's Liberty at SS (and FF for hold) with 20 ps of data slew
and 2.88 fF of load. Each entry is the worst of SDFHx1 to SDFHx4 and
DFFHQNx1 in L, R and SL, and the last column the worst ICG size.

=============== =========== ================== =============== =============== ===========
Clock slew (ps) Clock-to-Q  Setup + clock-to-Q Hold, capturing Hold, both ends ICG enable
                            (both ends)        end (SS / FF)   (SS / FF)       setup
=============== =========== ================== =============== =============== ===========
40              +7.1        +5.5               +9.2 / +7.0     +3.5 / +3.0     +8.4
60              +12.6       +8.3               +13.8 / +7.6    +2.7 / +1.6     +13.8
80              +18.3       +11.0              +19.8 / +11.0   +2.7 / +2.6     +20.5
100             +22.3       +13.0              +23.3 / +12.1   +2.1 / +2.3     +25.1
120             +26.2       +15.2              +26.9 / +13.4   +1.9 / +1.9     +29.8
=============== =========== ================== =============== =============== ===========

When the launching and the capturing register see the same slower edge, as
they do under a slower tree, 80 ps (a grid point of every table) costs the
worst flip-flop 11.0 ps of the 16.8 ps setup margin of sign-off run 6 and
moves hold by 2.7 ps against its 9.7 ps at FF. An edge that slows at one end
alone costs more than either margin, so the register clock pins are held
well below the limit (the 55 ps aim of the gated drivers at SS) and the limit
bounds the buffers and gates above them. The lockup latch (DLLx1) moves its
hold by less than the flip-flops at 80 ps.

The project's clock slew check (``make check-clock-slew-func-SS`` and the same
for TT, FF and the shift mode) reads the slew at all 38,345 pins of both trees
with the sign-off run's parasitics of its corner. On flow run F9 with the
parasitics of sign-off run 6, the input of ``clkbuf_leaf_0__023531_`` at the
end of a 135 um clock wire reads 82.9, 79.3 and 78.4 ps at SS, TT and FF in
both modes. It is the only pin over the limit, by 2.9 ps at SS, and the next
is a clock gate input at 74.8 ps. The flow's own extraction reads that wire at
57.1 ps, which is why the check takes the sign-off run's parasitics.

Clock power
^^^^^^^^^^^

The clock network is the part of the power that the layout decides. The
figures below are the kit's Liberty at TT, per clock cycle at 0.7 V; at
1.375 GHz, 1 fJ a cycle in each of 1,000 cells is 1.375 mW.

=============================== ========================================
Cell or pin                     Energy per cycle
=============================== ========================================
ICG clock pin (2.27 fF)         1.1 fJ on the tap tree, every cycle
ICG latch                       0.4 fJ closed, 0.9 fJ open
Flip-flop clock pin (0.49 fF)   0.24 fJ on its net, 1.0 to 1.2 fJ inside
BUFx4, x6f, x8, x12f, x16f      2.0, 3.0, 3.9, 5.9, 7.8 fJ inside
=============================== ========================================

A gate costs its clock pin and latch in every cycle, and the buffer behind it
only while it is open, so one gate with one buffer for 32 registers costs
less than several gates for the same registers at any enable duty. Release
1.0 had 3,760 gates (313 copies), about six registers and a BUFx6f behind
each: 8.5 pF of gate clock pins on the tap trees, against 0.4 pF of ungated
register pins. The regrouped tree has about 900 gates (2.0 pF). By the
table, the gates' pins and latches fall from about 9 mW to 2 mW, the leaf
buffers that drive them in proportion to their load, and the buffers behind
the gates from 9.4 mW (3,577 BUFx6f, open 40% to 80% of the cycles) to about
5 mW (about 800 buffers sized to 32 registers). The expected clock network,
from the trunk to the gated nets and without the registers' own clock pins,
is about 12 mW against 29.2 mW in release 1.0.

The insertion delay is set by the floorplan. From the pin, the trunk has six
BUFx12f (the pin buffer, the turn, three repeaters 60 um apart over the 238 um
run to the centre, and the root), and the H-tree six more to each tap (two
repeaters and the node at level 1, one and the node at level 2, the node at
level 3). At about 27 ps a stage at SS that is 320 ps to the taps, then
about 110 ps in the leaf trees and 80 ps in a gate and its buffer, so about
510 ps at SS before the tap delay buffers, which only even out the taps.

On flow run F20 (sign-off run 8) the clock network draws 11.9 mW and
the whole block 104.6 mW, against 29.2 and 121.1 mW in release 1.0, and the
mean arrival of ``clk`` at the registers is 560 ps at SS, 423 ps at
TT and 346 ps at FF (524, 394 and 320 ps in release 1.0). The arrival
lies above the estimate by the delay buffers that even out the taps (15 at the
clock tree stage and one in the first routed pass).

Known limits of the tree
^^^^^^^^^^^^^^^^^^^^^^^^

The clock balance of the routed passes judges each resize on the wires
before the pass routes its changes again. On flow run F57 the trim pass
read its spread as 48.3 ps, and once routed the skew at SS was 54.6 ps,
because a larger leaf buffer slowed its own input. On flow run F73 the
first pass left 42.3 ps once routed, and the trim, which read 42.6 ps, left
51.2 ps. The trim pass therefore runs only where the routed skew at SS,
read without derates at its start, is over 45 ps. Once the last routed pass
has run, the flow reads the skew at SS, TT and FF on sign-off's extraction
of its DEF and stops above 50 ps (``5_6_eco.skew``). The leakage recovery
after it keeps the masters of the registers and of the clock network, so
the final tree is the one that the check read.

The shared gates were sized at the clock tree stage on estimated wires, and
50 of the 218 of release 1.3.1 gave their part buffers over 60 ps at SS, up
to 73.8 ps on sign-off run 11's parasitics. The routed balance now sizes a
shared gate up, one step at a time up to ICGx5, while its part buffers' inputs
read over 60 ps at SS. On flow run F72 that took the gates over 60 ps from
54 to 13, and on the release layout (flow run F76) 3 of the 222 remain, all
at ICGx5, where the wires to their part buffers set the edge: up to 63.5 ps
(``clockgate$_600``), 62.8 and 62.7 ps. The skew check lists them with their
figures.

The first routed pass puts a repeater on any clock tree input over 75 ps at
SS, and its registers then come later than the rest of their tap. Releases
1.2 and 1.2.1 needed none. An earlier layout (flow run F38) needed one on a
101 um wire.

Resets
------

Each reset input is sampled by two flip-flops of its domain and then used as
a synchronous reset, because the kit's scan flip-flops have no reset pin. The
domain's ready and valid outputs are gated by the synchronized reset, so they
fall one edge before the registers are cleared and no port takes part in a
transfer while the logic behind it is in reset.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

From an arbitrary start state, the reset synchronizer needs two edges with the
input low before its output is asserted. The synchronizers of the handshake
inputs then need two more edges to hold true values, so that the check for a
request that is already high reads the real request. The minimum length is
therefore four cycles of the domain's clock. The synchronous reset clears the
whole pipeline in one edge, so the pipeline adds nothing.

Scan
----

In ``shift`` mode ``scan_en`` and ``scan_mode`` are 1, ``clk`` and
``ring_clk`` are driven in phase at 100 MHz, every clock gate is open and the
reset synchronizers are bypassed. The 32 chains each cover one column slice of
the die, sized by flip-flop count, from ``scan_in[k]`` on the north edge to
``scan_out[k]`` on the south edge. The ring domain's flip-flops head chain 0
behind a lockup latch.

The scan enable tree's buffers are held at their size, because both modes
hold ``scan_en`` by case analysis and repair would shrink them. Repair may
still put buffers on its nets.

Floorplan
---------

Outline
~~~~~~~

The die is 483.84 x 120.96 um, with its long edges north and south, and the
core is 479.52 x 116.64 um (432 rows) from (2.16, 2.16) to (481.68,
118.80) um. The outline was sized at 62% starting utilization of release
1.1's netlist (flow run F20): 11,985 um2 of cells and 23,110 um2 of macros
give 56,605 um2 of core at 4:1. Rows are taken in steps of eight, which keeps the macros' M4
pins on the routing tracks, so the core came out at 55,931 um2 and 62.7% at
the floorplan.

From this release on the outline, the macro places and the pins are fixed.
They are read from the footprint table, which was generated once from
release 1.1's abstract and final layout, and no longer follow the netlist.
The floorplan prints the starting utilization of the netlist in the fixed
core, and the footprint check fails any build whose LEF or macro places
differ from the table.

Macro row
~~~~~~~~~

The macros are 84 um tall (the list 42 um), so they stand in one row flush
with the north core edge and leave a south strip of 32.64 um across the whole
length. The row holds 283.5 um of macros (four of 33.25 um and nine of
16.72 um). Fixed channels take 88 um: 20 um at each end, and 16 um each for
the X pins, the load channel and the A and list pins. The four lane-group
channels share the remaining 108 um, 27.0 um each, which is above the 8 um
that every pin edge needs.

========== ============= =========== ==========================================
Macro      Origin x (um) Orientation Pins face
========== ============= =========== ==========================================
min_a0     22.16         MY          lane group 0
min_b0     65.88         R0          lane group 0
min_a1     82.60         MY          lane group 1
min_b1     126.32        R0          lane group 1
bank_x     159.04        R0          the 16 um channel to its west
bank_y     192.29        MY          the load channel
bank_z     241.54        R0          the load channel
bank_a     274.79        MY          the 16 um channel to its east
list       324.04        R0          the same channel
min_a2     340.76        MY          lane group 2
min_b2     384.48        R0          lane group 2
min_a3     401.20        MY          lane group 3
min_b3     444.92        R0          lane group 3
========== ============= =========== ==========================================

Every macro's lower edge is at y = 34.80 um, so its upper edge is flush with
the north core edge (the list, 42 um tall, at y = 76.80 um).

Set A of each lane group is mirrored, so that both of its minimum banks face
the group's logic. Rows are cut 2.16 um around every macro. The broadcast,
the stall, the argmax tree and the point read data all run from the centre
to both ends, about 240 um each way, so the worst of them is at a far lane.

Pins
~~~~

Every signal pin is placed from the footprint table at its recorded layer
and rectangle, with no pin optimization: 24 pins on M4 on the west edge and
324 on M5 on the north and south edges, each 0.024 um wide and 0.084 um
deep. The table keeps the map that release 1.1's pin placer chose within the
regions below.

The first global placement places the scan flops for the stitching, and
lets pins that are not fixed float along their edge. The floorplan therefore
leaves the ring, load-stream and output-stream pins unfixed within the
regions below, as release 1.1's pin placer left them, with ``clk`` and the
scan pins fixed; placement checks every pin against the footprint table and
fixes it again. With every pin fixed (flow run F38), the same netlist was
placed with 1,078 mm of wire (HPWL) against release 1.1's 922 mm; with the
pins floating so (flow run F42) it was 922 mm again.

``clk`` sits at the middle of the west edge, with the resets, the ring ports,
``scan_en`` and ``scan_mode``. The load stream sits on the north edge
exactly over the 16 um load channel between banks Y and Z, and the output
stream in an 80 um window at the south centre, under the compaction unit and
the FIFO. ``scan_in[k]`` sits on the north edge and ``scan_out[k]`` on the
south edge at ``(k + 0.5) / 32`` of the width, so that chain ``k`` runs
through its own column slice.

Every switching port has a buffer of its own, fixed on the row site nearest
its pin and kept from later repair. The macro row is flush with the north
edge, so a load-stream pin above a bank would have its buffer 25 um or more
away in a channel, with the port wire running along the 2.16 um strip
between the macros and the die edge. The clocks get their buffers from the
clock trees, and ``scan_en``, ``scan_mode`` and the zero bits of
``out_data`` get none, because they are constant in every mode. The
``scan_in`` pins over the macros have their buffers in the nearest channel,
up to 34 um away.

Power grid
~~~~~~~~~~

The grid takes the supply from the block's M9 pins down to the rails of the
cells. Signals stop at M7, so M8 and M9 carry power alone.

========== ====================================================================
Layer      Use
========== ====================================================================
M1, M2     followpin rails of every row
M5         pairs of 0.12 um straps (VSS, then VDD 0.192 um further) every
           2.28 um across the whole core, over the macros too, crossing every
           row and every macro's M4 supply pins; a row end beside a macro with
           no pair in its last three gcells gets a pair of its own
M8         pairs of 1.6 um straps 1.2 um apart, three across the south strip at
           a 14.72 um pitch and seven across the macro row at 11.92 um, the
           first 8.6 um above the row's lower edge and the last just inside the
           north core edge
M9         1.6 um straps, a VSS and a VDD strap every 10 um, the block's pins
vias       single cuts from the rails to M5, stacks of two cuts at a 0.078 um
           pitch from M5 to M8, arrays at 0.114 um from M8 to M9
========== ====================================================================

The workload of sign-off run 3 draws 121.6 mW, so each rail carries 174 mA.
The cells draw 98 mA of it through the rails and the macros 76 mA through their
M4 pins. The specification allows 2% of 0.7 V, which is 14 mV. The grid is
designed for 8.4 mV (1.2%), which leaves room for the estimated macro powers
and for a placement that gathers clock gates elsewhere. The table splits that
budget between the levels. A level's drop is the fall of the worst drop when
that level and every level above it are made ideal, with the placement and the
instance powers of sign-off run 3. The old grid is the one that sign-off run 3
checked.

============================== ============ ============ ============
Level                          Old grid, mV Budget, mV   New grid, mV
============================== ============ ============ ============
rails and their vias to M5     4.3          3.0          2.6
M5 straps                      8.6          2.5          1.4
stacks from M5 to M8           2.8          2.5          2.5
M8, M9 and their vias          0.8          0.4          0.1
worst cell on VSS              16.5         8.4          6.5
============================== ============ ============ ============

The old grid fed each M5 strap from M8 pairs 20 um apart, and its top pair
stood 14 um below the north core edge, so the cells at the north ends of the
channels hung on up to 14 um of M5 fed from one end. M5 made 8.6 mV of the 16.5 mV
at the worst cell, between bank A and the list. The new grid keeps an M8 pair
near each core edge, so that no M5 span exceeds 14.7 um, and halves the M5
pitch, so that a strap carries at most 0.15 mA where the old ones carried
0.42 mA. A stack now carries 0.080 mA on average and 0.22 mA at most, against
0.26 and 0.62 mA, which pays for its two cuts in place of eight. The clock
gates and leaf buffers beside the macros sit at the ends of rows, and there
the rails alone lost 4.8 mV in sign-off run 3, about 4 um from the nearest
pair. The M5 pitch and the pairs at the row ends bring every rail end within
2 um of a pair.

The grid also takes horizontal routing tracks. The rail vias block M3 and M4
where a pair crosses a rail, and the stacks block M6 where an M8 strap crosses
a pair. Over the macros M6 is the only horizontal layer. Flow run F3 started
detailed routing with 50 gcell edges over capacity, nearly all in the bands of
the M8 straps and beside the M5 pairs, and the same flow without the grid's
vias left 2. The new grid uses single cuts from the rails, stacks whose
M6 pieces are 0.13 um tall (about three tracks, where eight rows took eleven),
M5 pairs in the middle of the router's 0.57 um gcells, since an edge between
the two straps of a pair loses the tracks of both, and no M8 strap in the
channel mouths. You should keep these when you change the grid.

========= ================= ======================= ======================
Rail      Sign-off run 3    New grid, run 3's cells Flow run G1, routed
========= ================= ======================= ======================
VSS       2.35% (16.5 mV)   0.93% (6.5 mV)          0.75% (5.3 mV)
VDD       1.96% (13.7 mV)   0.89% (6.2 mV)          0.82% (5.8 mV)
========= ================= ======================= ======================

Flow run G1 ended global routing with no gcell edge over capacity and 10.9 ps
of setup slack, and detailed routing with no violation. Its drops take sign-off
run 3's power of each instance by name, the mean of its cell type for the
instances that run 3 does not have, and a scale to the same 121.6 mW. All of
these figures rest on the stated macro powers and the typical-only SRAM models,
so they are estimates until the sign-off ir check runs on the routed layout.

Known limits of the floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The south strip under the load channel is the most crowded place of the
die. Release 1.2.1 ends global routing there with no gcell edge over
capacity only because the shared gates' wires keep to M6 and M7 (Clock
tree). The first routed pass's update still leaves 4 edges a track over and
needs six reroutes, and the second pass's update leaves two edges and needs
three (flow run F61). Every reserve of M2 and M6 tried on release 1.2's
layout moved the routes of the whole die and its clock arrivals by up to
13 ps (*Global routing runs: F54 to F61*).

Spare cells
-----------

The block carries spare cells for metal-only ECOs, about 1% of the
function's 74,148 synthesized cells, in clusters. Every register of the
function must lie within 50 um (Manhattan, from the register's centre to the
mean of its nearest cluster's cells) of a cluster, and the rule holds inside
the pin channels as everywhere else. A row piece narrower than 16 um counts
as a pin channel (X pins, load, A and list pins). Because the channels' rows
are needed by the banks' pins and the port buffers, a cluster stands in a pin
channel only for registers that the clusters outside the channels leave
beyond reach, and never within eight rows of a port buffer.

Mix
~~~

Every cluster holds the same kit of 34 cells, in RVT like most of the
function's cells, at the drives that synthesis uses most (x1 and x2, and x4
for the buffer).

========== ======================= ======= ==============================================
Kind       Cell                    A kit   Typical fix
========== ======================= ======= ==============================================
inverter   ``INVx2_ASAP7_75t_R``   6       polarity of an enable or a select, mux with an AOI22
buffer     ``BUFx4_ASAP7_75t_R``   2       drive a rerouted long net, delay a hold path
NAND2      ``NAND2x1_ASAP7_75t_R`` 4       qualify a condition, a term of a new decode
NOR2       ``NOR2x1_ASAP7_75t_R``  4       the same with active-low terms
AND2       ``AND2x2_ASAP7_75t_R``  2       gate a valid or an enable, a synchronous reset
OR2        ``OR2x2_ASAP7_75t_R``   2       add a set term or a second request
AOI21      ``AOI21x1_ASAP7_75t_R`` 2       an enable with a hold term in one stage
OAI21      ``OAI21x1_ASAP7_75t_R`` 2       the dual of the AOI21
AOI22      ``AOI22x1_ASAP7_75t_R`` 2       a 2:1 select with an inverter
XOR2       ``XOR2x1_ASAP7_75t_R``  2       a compare or count bit, a conditional invert
XNOR2      ``XNOR2x1_ASAP7_75t_R`` 2       an equality bit
flop       ``SDFHx1_ASAP7_75t_R``  4       a state bit, a sticky flag, one more stage
========== ======================= ======= ==============================================

The design is mostly datapath with enables and selects, so most ECOs of it
change an enable, a select or a compare term. The AOI22 is in the kit because
the argmax tree's 44-bit selects and the FIFO's read multiplexer are 2:1
and 4:1 selects, which an AOI22 and an inverter rebuild in one stage. The
flop is the scan flop that the scan stage puts in for every register, in the
threshold of most of them.

Pins
~~~~

Each gate input is tied through a tie cell of its own cluster to the value
that does not control the gate it enters first: high into an AND or NAND
term (both inputs of NAND2 and AND2, A1 and A2 of AOI21, all inputs of
AOI22, B of OAI21), low into an OR, NOR or XOR term and on inverters and
buffers. A gate that an ECO takes by one input then still passes that
input. A tie cell (``TIELOx1`` or ``TIEHIx1``, RVT) drives up to 16 inputs,
so a cluster has three low and two high tie cells. Every output is left
open.

The spare flop's clock pin is on the core clock ``clk`` from placement on,
so the clock tree stage hangs it on the tap of its column like any ungated
register. Spare flops therefore count in the skew and in the clock power.
Their D, SI and SE pins are tied low and QN is left open. They are outside
the scan chains, and the scan stitching leaves them out by name. The kit's
scan flops have no reset pin, and the design resets its registers
synchronously, so an ECO that uses a spare flop makes its reset the same
way: D is driven through a spare AND2 (or its equivalent) whose other input
is the synchronized reset of the flop's domain. Such an ECO also connects SE
to ``scan_en`` and links SI into the chain nearest the flop, and renames the
spare, so that it leaves the inventory.

The spare gates, their tie cells and the tie nets are kept from repair and
resizing (``dont_touch``) as they are created. The spare flops stay free
through the clock tree stage, because the tree builder stops at a flop that
is kept, and are kept from global routing on. Nothing later in the flow
removes or rewires a spare. Repair and buffer removal leave kept cells alone
(the routed passes remove buffers only by name, and only hold buffers), the
scan enable tree reads only pins on ``scan_en``, and the clock tree stage
regroups only the registers behind clock gates.

Placement
~~~~~~~~~

The clusters are placed after the timing-driven global placement and before
repair and legalization (``flow/spare_cells.tcl``). Their centres come from a
greedy cover of the registers' global-placement places at 45 um, which leaves
5 um of the reach for the moves of legalization, the clock tree and repair.
Candidate centres stand every 4 um along every eighth row. The cover works in
three steps:

1. Release 1.3.1's clusters: the registers outside the pin channels are
   covered from row pieces of at least 16 um, then a cluster outside the
   channels is added where it reaches 50 or more channel registers, and any
   cluster whose registers all lie within reach of others is dropped.
2. The channel registers that are still beyond reach are covered from
   candidates inside the channels, the lowest candidate first on a tie, and
   never within eight rows of a port buffer.
3. The clusters of the first step are named ``c00`` to ``c20`` from west to
   east as in release 1.3.1, and those of the second follow.

A cluster's cells stand in six rows around its centre, each followed by a
gap of its own width, so that legalization moves the function's cells
little.

Every cluster moves the legalized cells and the clock tree around it. A
cover that chose its 22 to 24 clusters afresh (flow runs F68 to F72, with
sixteen of release 1.3.1's places) left the routed tree 52 to 71 ps wide at
SS, against 44 ps on release 1.3.1's clusters with the same flow (F71), so
the first step keeps release 1.3.1's clusters where they stood (*Repair runs
of release 1.4*).

Clusters in the pin channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The X-pin and load channels are 84 um deep, and the list channel is 11.6 um
wide over its upper 42 um. Release 1.3.1 (flow run F61) served them from
their mouths and from the lane-group channels and left 514 registers beyond
50 um, up to 89.0 um away at the top of the load channel, where the load
unit's beat and write registers stand.

The north end of a channel holds the buffers of the pins above it, fixed on
the row sites nearest their pins (135 buffers, the load stream's among them,
fill the top ten rows of the load channel). A cluster there would push the
beat registers away from the buffers that feed them, and eight rows below the
buffers (at y 111.4 um) a cluster reaches down only to about 72 um at the
channel's sides. A cluster at mid-depth (about y 80 to 90 um) reaches both
the channel's top row and the registers just above the strip. Every cluster
keeps the full kit: a smaller one would save about 2.4 um2, and the load
channel holds the load unit and the banks' read and write paths, on which an
ECO is as likely as anywhere.

Count, area and cluster map
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cover gives 25 clusters on the release layout (flow run F76), four of
them in pin channels, so the block carries 850 spare cells (100 of them
flops, 1.15% of the synthesized cells) of 113.0 um2, and 125 tie cells of
5.5 um2. Together they take 0.2 points of the core's utilization. Clusters
c00 to c20 stand where release 1.3.1 has them, within 0.6 um. The table
gives each cluster's centre on the final layout.

======= ======== ======== ======= ======== ======== ======= ======== ========
Cluster x (um)   y (um)   Cluster x (um)   y (um)   Cluster x (um)   y (um)
======= ======== ======== ======= ======== ======== ======= ======== ========
c00     13.9     3.0      c09     197.5    3.1      c18     425.7    80.6
c01     13.6     78.6     c10     233.4    31.0     c19     429.4    24.5
c02     49.5     20.3     c11     257.7    3.2      c20     469.3    22.3
c03     53.7     85.1     c12     314.0    35.2     c21     149.3    89.4
c04     97.7     3.1      c13     317.6    72.1     c22     149.5    67.8
c05     109.6    39.6     c14     361.6    2.9      c23     232.8    84.0
c06     117.3    104.4    c15     365.2    80.6     c24     313.7    98.0
c07     117.6    85.0     c16     377.6    29.0
c08     149.4    31.1     c17     377.3    89.4
======= ======== ======== ======= ======== ======== ======= ======== ========

Clusters c21 and c22 stand in the X-pin channel, c23 in the load channel and
c24 in the list channel. Clusters c08 and c10 stand in the south strip at
the mouths of the X-pin and load channels. The channel between bank A and
the list widens to 33 um below the list macro, and c12 and c13 stand there.
The lane-group channels, which are 27 um wide, and the west and east ends
hold clusters of their own (c01, c03, c06, c07, c15, c17 and c18), because
their upper registers lie up to 84 um above the south strip.

Reach
~~~~~

Of the 21,190 registers of the function (the lockup latch included), none
lies beyond 50 um of a cluster on the final layout of flow run F76. The
farthest is the ring node's ``out_data_register[5]`` at the north-west
corner (x 18.9, y 118.4 um), 45.0 um away, as in release 1.3.1, and the
farthest in a pin channel is ``u_control.first_sweep`` at the top of the
load channel (x 238.4, y 116.0 um), 37.6 um from c23. Release 1.3.1's
layout fails the ``spares`` check under this rule (514 registers beyond
50 um).

Routing and sign-off
~~~~~~~~~~~~~~~~~~~~

A spare cluster adds little wire: five tie nets of a few microns and four
clock pins. With the spares in, global routing first left three horizontal
edges a track over next to a cluster (flow run F25), at a column where the
power straps leave fewer tracks; the layer adjustments of the global route
stage left no edge over capacity on flow runs F26 to F48. Release 1.2's
layout (flow run F52) left one, under the load channel, among the clock nets
of the split gated buffers (*Clock margin and power runs: F21 to F52*).
Release 1.2.1 (flow run F61) keeps the shared gates' wires to M6 and M7 and
ends global routing with no edge over capacity (*Global routing runs: F54 to
F61*). Sign-off's structure, equivalence, crossings, placement, electrical,
routing, LVS and DRC checks read the release layout with the spares in, and
none of them needs an entry for them (sign-off run 10).

The trial compares with release 1.3.1's flow scripts run on the same
floorplan at the same thread count (four), which rebuild flow run F61's
global routing exactly:

================================== ==================== ====================
Figure                             Release 1.3.1        Trial of release 1.4
================================== ==================== ====================
clock tree, setup and hold         +2.1 and +10.0 ps    +16.1 and +9.3 ps
global route, edges over capacity  0                    0
global route, setup and hold       +10.9 and +10.5 ps   +3.4 and +10.1 ps
global route, total negative slack 0.0                  0.0
================================== ==================== ====================

Global routing ends with 7.5 ps less setup slack than in release 1.3.1, and
the figure at this stage is sensitive to the clusters' places. Two covers
tried before this one in the same trial, each of 22 clusters with the
channels' registers counted in the first pass (the second also kept every
cluster clear of all port buffers), ended global routing at -59.6 ps and
-8.9 ps of setup with one edge a track over capacity. The difference is
therefore no measure of what the spares cost. Detailed routing, the routed
repair passes and sign-off were not run in the trial.

How the own checks count spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== =================================================================
Check           Spares
=============== =================================================================
spares          its subject: count and area by kind, cluster map with each
                cluster's registers and place, every cluster's full kit with
                tied inputs, open outputs and flops on the ``clk`` tree, and
                the reach table with the registers beyond 50 um; it fails on
                any register beyond reach, in a pin channel or not
chains          spare flops stand apart; the check fails on any other flop that no
                chain holds and on a spare flop in a chain
SLVT share      judged on the function's cells alone; the share with the spares
                counted is printed beside it (the spares are RVT, so it is lower)
utilization     the final figure counts the spares and their tie cells as placed
                area and prints their area; the starting figure is the
                synthesized netlist's, which has none
skew            the spare flops' clock pins are registers on ``clk`` and count
                with every other register
floorplan       on the placed design, as the chains, SLVT share and
                utilization checks above
=============== =================================================================

The spare flops of the trial add 96 clock pins to the tap trees. By the
clock power table (about 1.3 fJ a cycle for each pin and flop), they draw
about 0.17 mW at 1.375 GHz.

Decap
-----

The free sites of the rows hold the kit's RVT decap cells (DECAPx10,
DECAPx6, DECAPx4, DECAPx2 and DECAPx1, 22 to 4 sites wide), and plain
fillers fill what is left. The last routed repair pass places them after its
repair and detailed placement and before its detailed route. Every routed
repair pass starts by removing the fill, and the kit's decap cells are fill
cells to the tools (LEF class CORE SPACER), so decap placed in an earlier
stage would not reach the final layout. Decap placed after routing could break
the spacing to the wires. Placed before the last detailed route, it is seen
by the router, and the final stage keeps it.

The pass cuts every free gap of four sites or more into decap cells, from the
largest down, and places them nearest first to the clock drivers (the 3,479
drivers of clock nets: tree buffers, tap delays, clock gates and the buffers
behind them) and to the 10,080 registers of the lane groups. The remainders of
one to three sites take plain fillers after routing. No site is held back
for plain fill. The sites are empty once the pass has routed, the cells
load no signal net and have no timing view, and an ECO removes them with the
fill (``remove_fillers`` takes both). An ECO that reroutes must therefore
place the decap again before its own detailed route, as the last pass does.

The table gives the decap of the final database by region, read from its DEF
by ``make check-decap``, on flow run F52, the release layout. The south
strip is split at the outer edges of the point banks and the list. Each
channel of the macro row is named by the macros on its two sides, and the
rows under the list are counted apart. The last two rows count the decap
within 5 um (Manhattan) of one of the 2,574 clock drivers or of a lane
register, which is also counted in its region.

========================= ======= ==========
Region                    Cells   Area (um2)
========================= ======= ==========
south strip, west         9,273   1,686.9
south strip, centre       12,013  2,029.9
south strip, east         8,781   1,573.8
west end                  4,796   1,405.9
lane group 0              3,359   588.8
lane group 1              3,493   581.3
X pins (min_b1, bank_x)   1,333   226.5
load (bank_y, bank_z)     890     197.3
A and list pins           1,174   201.6
under the list            876     131.0
lane group 2              3,312   544.8
lane group 3              3,779   763.1
east end                  4,372   1,211.2
all regions               57,451  11,141.9
near a clock driver       38,482  6,425.9
near a lane register      34,423  6,016.0
========================= ======= ==========

A first trial on release 1.1's layout (commit 388c099) placed 56,986 cells
(11,107 of its 12,075 um2 of free sites) and left the pass's timing and
detailed route as they were without decap. On the release layout, sign-off's
placement, routing, LVS and DRC checks pass with the decap in (sign-off run
10).

The kit gives its decap cells no Liberty view. Their capacitance is therefore
not measured, and neither the dynamic drop that they are placed against nor
their leakage enters any figure of this document. Sign-off's power and static
drop checks count no power for them, the final netlist leaves them out like
the other fill, and sign-off's LVS traces their supply pins only. The decap
cells are RVT throughout, also beside LVT and SLVT cells, and the drc deck
checks no implant width.

Routed timing and repair
------------------------

Extraction of the routed stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every routed stage times sign-off's extraction of its own DEF, which
``flow/parasitics.tcl`` writes as ``<stage>.signoff.spef`` with the kit's
rules and cut resistances. The route stage's timing (``5_2_route.timing``),
each routed repair pass, the clock balance in the first two, the check of
the last pass, the routed skew check, the leakage recovery and the final
report (``6_final.timing``) read it, and the timing views are written from
the final one. The router's own extraction, which counts metal beyond the
nearest layer above and below each wire and read 8.4% more capacitance over
release 1.3.1 (*Extraction correlation of release 1.3*), runs nowhere in the
flow. Each extraction takes about a minute on one thread.

Because the flow now repairs by the extraction that sign-off judges, the
10 ps that the routed repair kept for the gap between the two extractions is
gone, and the margins below are set from the trials of release 1.4
(*Repair runs of release 1.4*).

Margins
~~~~~~~

=========================== ============ ============ ======================================
Stage                       Setup at SS  Hold at FF   Set from
=========================== ============ ============ ======================================
global routing              20 ps        10 ps        F64, F66, F68: 10, 20 and 40 ps
routed passes, functional   30 ps        9 ps         F67 and F71
routed pass, shift          30 ps        25 ps        release 1.1 (F12), unchanged
leakage recovery, SLVT step 40 ps        9 ps floor   F75: the recovery's own floor
=========================== ============ ============ ======================================

Global routing repaired to +0.6 ps at a margin of 10 ps (flow run F64), to
+1.6 and +4.7 ps at 20 ps (F66, F74), and to -0.8 ps at 40 ps with 21,275
changes (F68), so 20 ps keeps the number of changes near 14,000 without
losing slack. The routed passes time the nets that they change on estimated
wires until they route them again: on F67 the second pass's repair saw its
worst endpoint at +18.9 ps after the pass's trim of the tree, and the last
pass read +10.5 ps once the trim was routed, so at a margin of 20 ps the
passes found almost nothing to repair. At 30 ps they see the
paths that routing then takes under 20 ps. With a functional hold margin of
8 ps sign-off read +7.7 ps at FF on F71, under the release's goal of +8 ps,
so the functional passes keep 9 ps. The hold repair pads ends only up to
about 0.8 ps past its margin, which the repair audit allows for. The
leakage recovery's SLVT step takes paths under 40 ps, the floor that its
second step keeps, so that the second step does not give back what the
first gave. On F75 it took 377 cells to SLVT, where a target of 20 ps took
12.

Repair held to the failing paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ahead of detailed routing the router's setup repair sizes every cell
together, whichever ends fail, and on flow run F61 it resized 14,491 cells,
9,957 of them to another threshold voltage, most on paths that met. Each
repair of global routing and of the routed passes therefore runs as follows
(``flow/repair_audit.tcl``):

1. The slack of every cell, the worst over its pins at both corners, is
   recorded after the electrical repair (``repair_design``), which mends
   limit violations wherever they are.
2. The cells of failing paths, with setup slack under the setup margin or
   hold slack under the hold margin and 1 ps, are free, and so are the cells
   that share a net of up to 32 pins with one of them. A smaller side load
   or a larger driver of a failing path's net speeds that path up. Every
   other cell, and every net whose cells are all kept, is held dont_touch
   for the repair and set free after it.
3. The first setup call has SLVT barred, and a second call may use it for
   what still fails. Hold repair runs after both, from a new record, and
   pads only ends that miss its margin.
4. Every cell that the repair added, resized, pin-swapped or removed is
   written to ``reports/repair_audit_<stage>.txt`` with the slack of its
   paths before the repair: on a failing path, beside one, or on paths that
   met. The own check ``repair`` reads every stage's file and fails on a
   change of the last kind, on a missing stage, on an unread line, and on a
   verdict that the slacks contradict.

Holding the repair to the failing paths' cells alone (flow runs F62 and
F65) left global routing at -10.8 and +3.7 ps, and the routed passes could
not bring the paths that routing left short back over zero. Freeing the
cells within two nets (F69) freed 74,389 cells, most of the design, and
its routed tree read 71.4 ps of skew at SS. One net is the release's
choice. On flow run F76 global routing made 13,607 setup
changes (5,596 on failing paths and 8,011 beside them, 4,988 of them new
SLVT cells) and 730 hold changes, and the routed passes added 968 hold
buffers and no setup change. None was on a path that met both margins.

A hold buffer whose output misses the setup margin is taken out at the
start of each functional routed pass where, at each corner, the worst hold
path through it keeps the hold margin and 4 ps without the buffer's own
delay on that path. Judging the slow corner's delay against the fast
corner's slack kept a buffer that cost 28 ps of setup at SS for 12 ps of
hold at FF.

Last pass and its check
~~~~~~~~~~~~~~~~~~~~~~~

The last functional pass places the decap and routes its changes, and its
route can leave a net worse than its repair saw. On flow run F74 the pass
rerouted a scan input net of lane 8, which then read 341 ps of slew at SS
against the limit of 320 ps and took a lane path to -6.2 ps. The pass
therefore runs in rounds: each round's DEF is extracted, and
``flow/routed_check.tcl`` fails the round on setup or hold under zero or on
a slew or capacitance violation, in which case the pass runs again on those
wires, up to four rounds in all. The first round that passes gives the
stage's files, and the stage fails when the fourth round fails the check.

Gates of the routed stages
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make droute`` builds the detailed route and the four routed repair passes,
and ``make finish`` the rest of the flow. Each ends with a gate
(``scripts/flow_gate.py``) on the router's DRC report of the last pass's
accepted round and on the timing of its database at SS and FF
(``5_6_eco.timing`` for ``droute`` and ``6_final.timing`` for ``finish``). A
router DRC violation or negative setup or hold at either corner fails the
gate unless ``signoff/pending`` lists it under the key that the gate prints
(for example ``flow-6_final-setup-slow``) with the figure that the gate
measures. A row whose item is met, or whose figure differs, fails the gate
too. The route alone is not gated, because the routed passes repair what it
leaves (setup -17.8 ps at SS and hold +0.1 ps at FF on flow run F76).

Leakage recovery
~~~~~~~~~~~~~~~~

The leakage recovery (``5_7_recover``) is an ordinary stage of the flow
before the final one, on the last pass's database and sign-off's extraction
of it. A swap between threshold voltages of one footprint keeps every pin,
place and wire, so the stage routes nothing.

1. The cells of the worst path to each endpoint under 40 ps of setup at SS
   go from LVT or RVT to SLVT, round by round, as long as hold at FF keeps
   9 ps or what it had (``flow/recover_start.tcl``). Registers, the clock
   network and cells held dont_touch keep their masters.
2. Every other SLVT cell outside the registers, the clock network and the
   dont_touch cells goes to LVT, and round by round a third of the cells
   under their floors go back, until every swapped cell's worst path keeps
   its slack as built or 40 ps, whichever is less, and no other cell loses
   more than 0.25 ps (``flow/recover_select.tcl``). The list passes the
   functional and the shift mode in the router's timer and in sign-off's,
   and a last session of the router's timer must keep every cell.
3. ``flow/recover.tcl`` swaps the list.

The registers keep their masters because a register's clock pin loads the
tree and the port budgets count from the register nearest the mean clock
arrival. The method is that of ECO 1 on release 1.3, moved into the flow.

Late changes
~~~~~~~~~~~~

The flow's final database is the released layout, and no late change follows
it. The next late change keeps the form of ECO 1: ``eco/eco.mk`` checks the
released database and DEF against ``eco/start.sums``, swaps the cells of
``eco/cells.txt`` to masters of the same footprint (``eco/eco.tcl``),
writes its own final database with ``flow/finish.tcl`` into ``build/eco``
and streams it to GDS (``make eco-change``). ``signoff/fps_engine_eco.toml``
judges it with a frozen table that keeps the ports, pins, outline,
placement, clock tree, logic and every wire and via of the release, and
``make signoff LAYOUT=eco`` signs it off with the hand-off views built from
it. ``make eco-start`` writes the sums of a new release's database and DEF.
Releases 1.3 and 1.3.1 carry ECO 1, which builds from their commits
(*Release notes of fps_engine*). Its scripts, cell list and configuration
are kept in ``eco/release-1.3.1/``, outside the build and CI, and run at
commit 2eae461.
