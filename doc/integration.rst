Integration notes
=================

These notes are for the team that places two ``fps_engine`` blocks in the
3D perception accelerator. The block is one flat level in ASAP7 with 13
SRAM macros, closed at 1.375 GHz (727 ps) on ``clk`` and 100 MHz on
``ring_clk``. The ports and registers are specified in *Interface of
fps_engine*, and the structure in *fps_engine plan*. Figures below name the
run that made them, and *Runs* lists the runs.

Outline and pins
----------------

The die is 483.84 x 120.96 um (58,525 um2), a 4:1 rectangle with its long
edges north and south, and its core is 479.52 x 116.64 um, 2.16 um inside
the die on every side. The macro row stands flush with the north core edge.
The footprint is fixed from release 1.1 on: the outline, every macro's place
and every pin's layer and rectangle are committed in ``flow/footprint.txt``
and placed from it, and the build's own check compares each abstract with
it, so a later netlist change moves none of them. Place two engines from one
pin map.

========= ======= ================================================================
Edge      Layer   Pins
========= ======= ================================================================
west      M4      ``clk`` at y = 60.48 um, ``rst_n``, ``ring_clk``,
                  ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[7:0]``,
                  ``ring_out_valid``, ``ring_out_data[7:0]``, ``scan_en``,
                  ``scan_mode``
north     M5      ``in_valid``, ``in_data[127:0]`` and ``in_ready`` over the load
                  channel (x = 225.55 to 241.51 um), ``scan_in[k]`` at
                  ``(k + 0.5) / 32`` of the width
south     M5      ``out_valid``, ``out_data[127:0]`` and ``out_ready`` from
                  x = 201.94 to 281.93 um, ``scan_out[k]`` at ``(k + 0.5) / 32``
                  of the width
========= ======= ================================================================

Release 1.0's die was 492.48 x 123.12 um, and every signal pin of releases
1.1, 1.2 and 1.2.1 lies elsewhere than in release 1.0's abstract: ``clk`` moved from
y = 61.536 to 60.480 um, ``in_valid`` from x = 234.768 to 231.792 um,
``out_ready`` from x = 212.304 to 259.440 um and ``out_data[127]`` from
x = 211.824 to 203.280 um. The abstracts of releases 1.1, 1.2 and 1.2.1 are
the same file. A floorplan made for release 1.0 takes release 1.2.1's
abstract in place of its own and is wired again once.

Put the point DMA against the north edge and the MLP engine against the
south edge. Every switching port has a buffer of its own within 6 um of its
pin (the ``scan_in`` pins over the macros within 34 um). Bits 127:95 of
``out_data`` are tied to zero and have no buffer.

Signal wires use M2 to M7, and the cells' own pins and rails use M1. The
abstract obstructs M1 to M7 over the whole core, so route nothing of the
chip's over the block below M8.

Supply
------

``VDD`` and ``VSS`` are the straps of the block's M8 and M9 mesh, which are
its supply pins. M9 carries a 1.6 um ``VSS`` and a 1.6 um ``VDD`` strap every
10 um across the whole height, ``VSS`` from x = 5.36 um and ``VDD`` from
x = 8.96 um; join the chip's mesh to them on M9.

On the sign-off workload release 1.2.1 draws 105.5 mW at TT (sign-off run
11), of which 53.1 mW are the macros' stated power and Liberty's clock
energy and 12.4 mW the clock network; release 1.2 drew 104.2 mW (sign-off
run 10) and release 1.1 104.6 mW (sign-off run 8). The static drop of
release 1.2.1, fed at every M9 strap, is 0.79% (5.52 mV) on ``VDD`` and
0.82% (5.71 mV) on ``VSS`` (sign-off run 11),
against a limit of 2% per rail. The chip's own drop to the M9 straps comes
on top, so keep it within what is left of the 2%. The macros' power figures are estimates.

Timing budgets
--------------

All budgets count from the mean clock arrival at the block's registers, at
SS with 5% OCV.

================================= ========= ========= =============================
Interface                         Input     Output    Note
================================= ========= ========= =============================
load stream ``in_*``              290 ps    290 ps    ``in_ready`` is the output
output stream ``out_*``           400 ps    330 ps    ``out_ready`` is the input
ring ``ring_*``                   5 ns      5 ns      on ``ring_clk``
scan ports, functional mode       290 ps    330 ps    untimed while ``scan_en`` is 0
all ports, shift mode             2 ns      2 ns      on the 10 ns shift clock
================================= ========= ========= =============================

Each port is specified with a ``BUFx2_ASAP7_75t_L`` driver and a 5 fF load.
The clock uncertainty is 22 ps for setup and 8 ps for hold. ``clk`` and
``ring_clk`` are asynchronous to each other, and the ``ring_clk`` period must
be at most 16 ``clk`` periods (86 MHz or more with ``clk`` at 1.375 GHz).

The project's path check and sign-off read a port delay with a reference pin
in two ways. For setup at an output, the router's timer takes the reference
register's early clock arrival with reconvergence credit, where sign-off's
timer takes the late arrival. On sign-off run 6's parasitics the check read
``out_data`` at +6.0 ps and sign-off at +61.0 ps. The path check now sets
each such delay against the clock edge, moved by the arrival that sign-off
takes, and agrees with sign-off (+61.0 ps on run 6). The flow's repair still
times the outputs the router's way, 55 ps more strictly. The late arrival
lies about 40 ps after the mean clock arrival, so measured from the mean,
``out_data`` meets its 330 ps budget by about 21 ps less.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Each is
asynchronous at the pin, sampled by two flip-flops of its own domain, and
then acts synchronously, so the clock of the domain must run while its reset
is low. Hold each reset low for at least four cycles of its own clock: two
for the synchronizer to assert from any start state, and two for the
handshake synchronizers to settle. The engines' resets may be applied
separately, and the two resets of one engine in either order. A ring reset
of one engine drops the packets that pass through it at that moment and
nothing else. A core reset during a job ends the job. The behaviour of each
reset in mid-handshake is given in *Interface of fps_engine* (Bit 6 across
resets). Note that after a reset that meets a start command, STATUS bit 6 can
read 0 before bits 5:0 show the command's outcome. Software that polls bit
6 after a reset should therefore act on bits 5:0 only once both resets have
ended and the ring has then been idle for 16 ``ring_clk`` cycles.

Register ring
-------------

Two engines sit on one ring and need no strap. The ring's head addresses the
first engine with hop count 0 and the second with hop count 1, because each
engine decrements the hop count of a packet that it forwards and takes the
packet whose hop count is 0. Each engine adds one ``ring_clk`` cycle of
latency. A packet that an engine took returns to the head with the taken bit
set, and a read returns with the register's bytes in its data flits. A packet
that comes back with the taken bit clear addressed no engine.

Test
----

In the shift mode, drive ``scan_en`` and ``scan_mode`` high and both clocks
in phase at 100 MHz. ``scan_mode`` bypasses the reset synchronizers, so the
reset pins reach the flip-flops directly. There are 32 chains from
``scan_in[k]`` to ``scan_out[k]``, each one column slice of the die, with
662 or 663 flip-flops (flow run F20). The scan flip-flops invert, so take the
polarity of each position from the chain map that the build writes
(``scan_chains.txt``). Chain 0 begins with the ring domain's flip-flops and
passes to the core domain through the lockup latch ``scan_lockup``, which is
open while ``ring_clk`` is low.

Spare cells
-----------

The block carries 850 spare cells in 25 clusters for metal-only changes,
besides 125 tie cells that hold their inputs, 118.5 um2 in all (release 1.4,
flow run F76). Each cluster holds six INVx2, two BUFx4, four NAND2x1, four
NOR2x1, two AND2x2, two OR2x2, two AOI21x1, two OAI21x1, two AOI22x1, two
XOR2x1, two XNOR2x1 and four SDFHx1, all RVT. Their names begin with
``spare_c`` and the cluster number. Every input is tied to its
non-controlling value and every output is open. The spare flip-flops hang on
``clk`` from a tap of the tree like the block's own registers, with D, SI
and SE tied low, and sit on no scan chain. Every register of the function
lies within 50 um of a cluster, pin channels included, the farthest 45.0 um
away (the build's ``spares`` check fails on any register beyond reach). A change that uses a spare renames it, and the build's check
then fails until the plan's inventory follows. The plan gives the cluster
map and the rule.

Decap
-----

The free sites of the final layout hold the kit's RVT decap cells, placed
in the last routed repair pass before its detailed route, nearest first to
the clock drivers and the lane registers, with plain fill cells in the gaps
under four sites. The final layout of release 1.4 has 58,156 decap cells in
11,378 um2 (flow run F76; release 1.3.1 had 56,855 in 11,034 um2; the plan
gives them by region). The kit gives its decap cells
no Liberty, so their capacitance, their leakage and the dynamic drop that
they take are not measured, and sign-off's power and drop figures count
nothing for them. A change that routes the block again removes them with
the fill and must place them again before its detailed route.

Hand-off views
--------------

``make handoff`` builds the views of the block from the signed-off layout
into ``build/handoff`` and ends with the size and SHA-256 of each file. From
release 1.4 on, that layout is the flow's own final database again; releases
1.3 and 1.3.1 handed off ECO 1's (*fps_engine plan*, Late changes). The
abstract of release 1.4 equals release 1.3.1's byte for byte, since the
outline, the pins and the macros stand where they stood. The
abstract, the three timing views and the two constraint files are also
committed in ``views/``, and sign-off compares the committed copies with the
ones that it rebuilds. ``make views`` copies newly built views there. The
layout, the netlist and the parasitics are built only, and *Release notes of
fps_engine* lists their sums.

=========================== =================================================== ===========
File                        Content                                             Committed
=========================== =================================================== ===========
``fps_engine.gds``          layout, top cell ``fps_engine``                     no
``fps_engine.lef``          abstract: outline, pins, obstructions               ``views/``
``fps_engine.v``            final netlist, without fill, tap and decap cells    no
``fps_engine_SS.spef``,     parasitics of the final layout, one extraction      no
``_TT``, ``_FF``            for all three corners
``fps_engine_SS.lib``,      timing view of each corner                          ``views/``
``_TT``, ``_FF``
``fps_engine.func.sdc``,    constraints of each mode                            ``views/``
``fps_engine.shift.sdc``
=========================== =================================================== ===========

The netlist is the one that sign-off's equivalence check and gate-level
bench read. The parasitics come from the same extraction as sign-off's, with
the kit's one set of rules and its cut resistances, and not from the
router's own extraction, which reads 8.4% more capacitance over the block
(*Extraction correlation of release 1.3*). The kit has no separate
rules for the corners, so the three SPEF files are equal.

Abstract
~~~~~~~~

The abstract has the outline and every pin of the final layout on its own
layer and track. ``VDD`` and ``VSS`` are the M8 and M9 straps of the mesh. M1
to M7 are obstructed over the whole die except a window around each pin, one
minimum spacing wider than the pin on every side, so that you reach a pin on
its own layer from outside the block. M8 and M9 carry no obstruction.

Timing views
~~~~~~~~~~~~

Each timing view is written from the final layout and its parasitics in a
session of its own corner, under the functional constraints without the
driving cells, which would otherwise be counted into every arc. The views
have setup and hold arcs from every input to ``clk`` or ``ring_clk`` as its
port budget counts (setup alone for ``rst_n`` and ``ring_rst_n``, which have
no hold check), a clock-to-output arc on every output except the zero bits
of ``out_data``, the insertion delay of each clock tree, and the minimum
period and pulse width of both clocks.

``scan_en`` is free in the views, so it has arcs to the scan flip-flops and
the clock gates' test enables. ``scan_mode`` takes its arcs from a second
model of the same session in which it is free, because with it free
throughout, every arc of the resets would run through the bypass. Hold both
low at the chip in the functional mode.

The setup and hold arcs already hold the block's own on-chip variation, and
the clock-to-output arcs are nominal, so derate the block's instances at the
chip as you derate its cells (5% early and late).

Constraints
~~~~~~~~~~~

The hand-off constraints are the committed constraints of each mode with the
mean clock arrival written out, so they read in a plain OpenROAD session
with no other file. Each file holds the early and late arrival of ``clk``
and ``ring_clk`` at the register nearest the mean arrival, at SS, TT and FF.
Read one corner a session and name it first::

    set timing_corner SS
    read_sdc fps_engine.func.sdc

In the kit's Liberty the clock gate passes no clock edge once ``scan_en``
holds its test enable at 1, which leaves the registers behind the gates
untimed in the shift mode. Time the shift mode with the ``when`` condition
removed from the clock gates' arcs, as the build does for its own checks.

On the layout of flow run F20 (release 1.1) the mean arrival of ``clk`` at
the registers is 560 ps at SS, 423 ps at TT and 346 ps at FF (sign-off run
8), against 524, 394 and 320 ps in release 1.0. Release 1.2 (flow run F52,
sign-off run 10) reads 586, 440 and 357 ps, because the taps are aligned to
the slowest tap's tree; its registers lie within 42.5 ps of each other at
SS. Release 1.2.1 (flow run F61, sign-off run 11) reads 593, 449 and 366 ps,
within 42.1 ps at SS, and release 1.4 (flow run F76, sign-off run 15) 593,
446 and 362 ps, within 42.4 ps at SS. A top level that balances its own tree against the
block's takes the figures and hand-off constraints of the release that it
places.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check-views`` runs each check once and prints one line for each with
its figure, and a count. ``make check-views-bad`` damages each view and must
see its check fail.

==================== ============================================================== =========
Check                Compares                                                       Tolerance
==================== ============================================================== =========
``lef``              the abstract against the final DEF and GDS: outline and top    exact
                     cell, the shapes of every pin, every signal pin on a track of
                     its layer, ``VDD`` and ``VSS`` over every strap of their net,
                     M1 to M7 obstructed over the core, no obstruction on a pin
``read_SS``,         a fresh OpenROAD session with the kit's libraries, the view,   8 ps
``read_TT``,         the abstract and a wrapper from the netlist's ports: link,
``read_FF``          pins and directions, no warning about the views, arcs on every
                     port; then each budgeted port's slack through the view under
                     the hand-off constraints against the block's own slack
``sdc_MODE_CORNER``  the netlist and parasitics under the hand-off constraints      0.1 ps
                     against the same under the committed constraints: worst setup
                     and hold, each port's slack and clocks; the file may source
                     nothing. With ``SIGNOFF_REPORT``, also against that sign-off
                     run's worst slack, which must be of the same DEF
==================== ============================================================== =========

On the layout of flow run F20 (release 1.1) every check passes, and each
check fails on its damaged view (``check-views-bad``: the abstract with
``in_valid`` moved by 12 nm and the M3 obstruction halved, the SS view with
``out_ready`` renamed and with ``in_valid``'s setup figures 50 ps larger, and
the functional constraints with a later ``clk`` arrival and the sign-off
helper sourced):

=================== ========================================================================
Check               Result on flow run F20
=================== ========================================================================
``lef``             350 pins as in the layout, none off its track, M1 to M7 obstructed
``read_SS/TT/FF``   342 ports with budgets, each within 5.80 ps of the block
``sdc_func_SS``     setup 10.76 ps, hold 28.82 ps
``sdc_func_TT``     setup 90.66 ps, hold 17.81 ps
``sdc_func_FF``     setup 132.77 ps, hold 11.10 ps
``sdc_shift_SS``    setup 4741.00 ps, hold 28.82 ps
``sdc_shift_TT``    setup 4854.47 ps, hold 17.81 ps
``sdc_shift_FF``    setup 4910.46 ps, hold 11.10 ps
=================== ========================================================================

On release 1.2.1 (flow run F61, commit 0e25c19) every check passes again:

=================== ========================================================================
Check               Result on flow run F61
=================== ========================================================================
``lef``             350 pins as in the layout, none off its track, M1 to M7 obstructed
``read_SS/TT/FF``   342 ports with budgets, within 5.67, 3.72 and 3.03 ps of the block
``sdc_func_SS``     setup 19.00 ps, hold 27.62 ps
``sdc_func_TT``     setup 96.05 ps, hold 17.33 ps
``sdc_func_FF``     setup 135.90 ps, hold 8.64 ps
``sdc_shift_SS``    setup 4773.56 ps, hold 27.62 ps
``sdc_shift_TT``    setup 4878.36 ps, hold 17.33 ps
``sdc_shift_FF``    setup 4929.61 ps, hold 8.64 ps
=================== ========================================================================

``make check-views-bad`` on F61's views saw each of the four checks fail on
its damaged view (the same damage as above).

On release 1.3 (ECO 1, views equal to those of sign-off run 13) every check
passes, and ``make check-views-bad`` saw each check fail on its damaged view
again:

=================== ========================================================================
Check               Result on ECO 1
=================== ========================================================================
``lef``             350 pins as in the layout, none off its track, M1 to M7 obstructed
``read_SS/TT/FF``   342 ports with budgets, within 5.67, 3.72 and 3.03 ps of the block
``sdc_func_SS``     setup 18.94 ps, hold 27.62 ps
``sdc_func_TT``     setup 96.04 ps, hold 17.33 ps
``sdc_func_FF``     setup 135.90 ps, hold 8.64 ps
``sdc_shift_SS``    setup 4773.56 ps, hold 27.62 ps
``sdc_shift_TT``    setup 4878.36 ps, hold 17.33 ps
``sdc_shift_FF``    setup 4929.61 ps, hold 8.64 ps
=================== ========================================================================

Limits of the timing models
---------------------------

* The SRAM macros have typical Liberty views only, and the kit's macro
  models are abstract. Every figure on a path through a macro, at any corner,
  and the macros' share of the power are estimates.
* An input pin's capacitance stands in a timing view as one load, where the
  block's own driver also sees the resistance of the port's wire up to the
  port buffer, so a view's input setup and hold figures can differ from
  the block's own by a few ps. The view check allows 8 ps.
* The views hold no signal integrity figures: crosstalk is not analysed.
* The shift mode has no timing view. Its port budgets are the 2 ns of a
  10 ns period, with ample slack in sign-off.

Known weaknesses
----------------

The README lists the block's known weaknesses. Those that concern the chip:

* Setup at SS is met by 21.7 ps in release 1.4 (sign-off run 15), by 18.9 ps
  in releases 1.3.1 and 1.3 and by 19.0 ps in releases 1.2.1 and 1.2; the
  input ports keep 21.7 ps by the stricter of the two timers, so the input
  budgets have little reserve at the block.
* The stall paths from ``out_ready`` keep +36.3 ps of setup at SS in release
  1.4, against 45.0 ps in release 1.3.1. Their registers were clocked 60 to
  80 ps before the registers' mean arrival at SS on the layouts traced (flow
  runs F61 to F70), the arrival from which the 400 ps budget counts, and
  their hold at FF needs buffers on the same paths.
* From release 1.4 on, every routed stage of the flow and the hand-off
  parasitics are sign-off's extraction. Neither extraction was compared with
  a field solver.
* Hold at FF is met by 9.0 ps inside the block in release 1.4 (sign-off run
  15), 8.6 ps in releases 1.3.1, 1.3 and 1.2.1, and 9.4 and 11.1 ps in
  releases 1.2 and 1.1. Flat timing at the top may read a few ps less hold
  inside the block.
* The routed repair removes hold buffers from setup-critical paths by the
  flow's own timing, keeping its hold margin and 4 ps through each at each
  corner. The hold figures above are sign-off's after that removal.
* The footprint of releases 1.1, 1.2 and 1.2.1 differs from release 1.0's (Outline
  and pins), so their LEF replaces release 1.0's in the floorplan.
* The static drop figures rest on the macros' stated power.
