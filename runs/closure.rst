Closure runs: T1, G1, F4 to F7
==============================

These runs took the frozen RTL from sign-off run 3 (flow run F3) to the
closing layout. Sign-off run 3 was open on three classes: static drop on VSS
(2.35%), one shift-mode hold path from ``ring_rst_n`` (-49.9 ps at SS) and
83 input ports without a port buffer. F3 also started detailed routing with
50 global-route edges over capacity.

Shift hold
----------

The routed shift pass excluded whole clocks from hold repair, and the reset
pins' input delays sit on their own clock, so the path from ``ring_rst_n``
into the ring reset synchronizer was never repaired. Register pairs of one
clock are now excluded instead, and the output ports keep their functional
repair. The shift pass runs first and leaves the clock tree alone, because a
balance read under the shift constraints moved the functional arrivals: in
run F4's first try setup fell from +23.2 ps after routing to -1.1 ps after
the shift pass. From trial T1 on, shift hold passes in sign-off.

Port buffers
------------

Every switching port now has one buffer fixed on the row site nearest its
pin and held from later repair. The short that an earlier attempt left after
the routed repair could not be reproduced (its logs were gone), and four
routed trials with port buffers ended with no router marker. What the layout
did show was 66 load-stream pins above banks Y and A, with their buffers 25
to 36 um away and the port wires along the 2.16 um strip between the macro
row and the die edge. The load-stream pins now sit over the load channel.
The buffers then cost the ``in_valid`` enable its margin: hold repair put up
to five buffers (140 ps at SS) behind the gate that each beat register shares
with the enable. The nets from those gates to the registers are now held, so
the hold buffers for ``in_data`` stand ahead of the gate. Setup at global
route rose from +3.5 ps to +14.3 ps (F4).

Grid and overflow
-----------------

*fps_engine plan*, section Power grid, gives the derivation. The old grid fed
the north ends of the narrow channels over 12 um of M5 from one end, and its
eight-row stacks took about eleven horizontal M6 tracks wherever an M8 strap
crossed an M5 pair, which is where nearly all of F3's overflow edges lay.
The new grid has M5 pairs every 2.28 um on the router's gcells, M8 pairs near
both core edges, two-row stacks and M9 at a 10 um pitch. At a placement
density of 0.70 it still left four edges in the south strip centre (x 259 to
337 um, y 16 to 29 um), one track over the adjusted capacity each, with free
tracks; at 0.60 none, and global routing now routes again until no edge is
over.

Runs
----

All runs are at 8 threads but T1 and G1 (4 threads). Slack is at SS with 5%
OCV. "Flow" is the flow's own figure after the final stage; "sign-off" is
the sign-off command's, where it ran.

===== ======= ===================================== ======== ========= ======== ========== ===========
Run   Commit  Change                                Overflow GR setup  Flow     Sign-off   Sign-off
                                                                       setup    setup      hold
===== ======= ===================================== ======== ========= ======== ========== ===========
F3    0c1c355 (sign-off run 3)                      50       --        +12.5    +11.5      -49.9 shift
T1    --      shift hold, port buffers, pass order  --       --        +6.3     -2.0       +9.0
G1    --      new grid, density 0.60 (4 threads)    0        +10.9     +5.6     --         --
F4    bcd3094 beat nets held, old grid              --       +14.3     +5.4     +9.0       +7.1
F5    6f8cd78 new grid, density 0.70                9        -2.1      +0.3     +3.8       +3.3
F6    12d047e as F5, global route again             4        -2.1      +1.3     +3.4       +3.4
F7    dad9018 density 0.60                          0        +10.9     +5.6     +2.8       +10.2
===== ======= ===================================== ======== ========= ======== ========== ===========

T1 ran the working files between commits 5daf4d5 and 60a795c, and G1 the
grid of 6f8cd78 with the global-route passes of 12d047e. Sign-off figures
for T1, F4 and F5 come from ``--only slack,electrical`` (and routing for
F5); F6 is sign-off run 4 and F7 sign-off run 5. Hold is the worst of both
modes at every corner, which is FF in each run.

Classes in F7, at SS on the sign-off run's parasitics (path check):

=================== ============ ============
Class               F3           F7
=================== ============ ============
broadcast           +19.3 ps     +31.4 ps
stall               +77.4 ps     +75.1 ps
macro read          --           +51.3 ps
argmax tree         --           +61.7 ps
input ports         --           +3.3 ps (``out_ready``)
output ports        --           +19.3 ps (``out_data``)
=================== ============ ============

======================== ================== ==================
Figure                   Sign-off run 3, F3 Sign-off run 5, F7
======================== ================== ==================
skew SS / TT / FF        52 / 40 / 34 ps    42.9 / 32.5 / 28.9 ps
SLVT share               8.6%               12.1%
utilization, routed      70.2%              70.8%
IR drop VDD / VSS        1.96% / 2.35%      0.96% / 0.85%
power                    121.6 mW           121.0 mW
ports without a buffer   83                 0
shift hold, SS           -49.9 ps           +24.9 ps
global-route overflow    50 edges           0 edges
======================== ================== ==================

What failed or went unchecked: drc in sign-off runs 4 and 5 found two
markers of V0.M1.AUX.3 each, on cell pins where the router's M1 overlaps a
V0 cut; the deck ran on 130 of 650 windows, so the rest of the die is
unchecked for it. No repair was run in this session. The grid's drop before
routing comes from the project's own analysis with run 3's instance powers
and is an estimate; the figures in the table are sign-off's.
