Integration notes
=================

This page is for the team that places two ``fps_engine`` blocks in the 3D
perception accelerator. The ports and registers are specified in *Interface
of fps_engine*, and the structure in *fps_engine plan*.

Placement in the chip
---------------------

The block is a 4:1 rectangle of 492.48 x 123.12 um with its long edges north
and south. Put the point DMA against the north edge, where the load stream
sits in an 80 um window at the centre, and the MLP engine against the south
edge, where the output stream sits in the same window. Clock, resets, the
ring and the scan controls enter from the west edge. The scan inputs are
spread along the north edge and the scan outputs along the south edge, one a
column slice.

Signals use M1 to M7. M8 and M9 carry the block's supply mesh, 1.6 um straps
at a 20 um pitch, which are the supply pins. Route nothing of the chip's over
the block on M1 to M7.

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
scan ports, shift mode            2 ns      2 ns      on the 10 ns shift clock
================================= ========= ========= =============================

Each port is specified with a ``BUFx2_ASAP7_75t_L`` driver and a 5 fF load.
The clock uncertainty is 22 ps for setup and 8 ps for hold. ``rst_n`` and
``ring_rst_n`` are asynchronous. ``clk`` and ``ring_clk`` are asynchronous to
each other, and the block needs no relation between them.

Register ring
-------------

The two engines sit on one ring and need no strap: the ring's head addresses
the first engine with hop count 0 and the second with hop count 1. Each
engine adds one ``ring_clk`` cycle of latency. A packet that an engine takes
returns to the head with the taken bit set, and a read returns with the
register's bytes in its data flits.

Resets
------

Each reset must be held low for at least four cycles of its clock. The
engines' resets may be applied separately. A ring reset of one engine drops
the packets that pass through it at that moment and nothing else. Both clocks
must run while a reset is applied, because the resets act synchronously.

Power
-----

The grid is sized for about 140 mW. That allows 79 mW for the macros, which
is the stated 3 mW per 256x256, 2 mW per 256x128 and 1 mW per 256x64 macro
plus the Liberty's clock energy of about 3.7 mW a macro at full rate, and
about 60 mW for the logic. The static IR drop limit is 2% per rail, which the
chip shares out with the block's own drop. These figures rest on the abstract
SRAM models and are estimates.

Test
----

In shift mode, drive ``scan_en`` and ``scan_mode`` high and both clocks in
phase at 100 MHz. There are 32 chains. The scan flip-flops invert, so use the
chain map that the build writes for the polarity of each position. The ring
domain heads chain 0 behind a lockup latch.

Hand-off views
--------------

``make handoff`` writes the GDS, the LEF abstract, a Liberty timing view, the
final netlist, SPEF and the SDC of each mode under ``build/handoff``.
