Closure runs: T1, G1, F4 to F9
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

DRC rule V0.M1.AUX.3
--------------------

Sign-off runs 4 and 5 each found two markers of V0.M1.AUX.3 ("V0 must
exactly be the same width as M1 along the direction perpendicular to the M1
length"). At both markers of run 5 (an ``AO22x1`` at (212.95, 19.30) um and
an ``OR2x2`` at (373.19, 52.24) um) the cut sits on a horizontal part of an
input pin, 18 nm tall and flush with the cut, and the router had drawn
vertical M1 segments from the pin to V1 vias 36 nm above and below it. The
merged M1 then runs on past the cut on all four sides. The router drew
50,281 such M1 segments in F7, as signals could use M1 (at a tenth of its
tracks in global routing). The stock flow routes signals from M2 up, and
stock blocks break no V0.M1.AUX.3.

Flow run F8 routes signals on M2 to M7 in global routing, detailed routing
and the routed repair; the cells' pins are reached by V1 vias from M2. Its
routed database holds no signal wire on M1. Without M1's tracks one
horizontal edge in the south strip (x 403.6 um, y 22.8 um) stayed a track
over after the repair at global route, while M2 carried 28% of its tracks
over the die, so M2 now reserves a fifth of its tracks in place of a
quarter, and global routing ended with no overflow. The drc check
(``--only drc``) passed on F8 on the default draw of 130 windows and on a
second draw (``--seed 1``), with no marker of the rule.

Setup in sign-off's slack check on F8 was +1.0 ps at SS, on ``out_ready``
into the FIFO's stall register. A hold buffer from the repair at global
route stood ahead of that register (38 ps at SS), with 35 ps of hold slack
through it at FF, and 26 of those buffers stood on the ``out_data`` paths.
Setup repair on the routed design does not remove hold buffers, so the
functional routed passes now remove a hold buffer whose output misses the
setup margin when the hold slack through it, less its delay at the slow
corner, keeps twice the hold margin. F9 removed 24 and read +16.8 ps at SS
in sign-off's slack check, with hold unchanged at +9.7 ps at FF; drc passed
on it.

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
F8    0e3b384 signals on M2 to M7, M2 at 0.20       0        +11.9     +1.9     +1.0       +9.7
F9    64e9a65 hold buffers off setup-critical paths 0        +11.9     +6.9     +16.8      +9.7
===== ======= ===================================== ======== ========= ======== ========== ===========

T1 ran the working files between commits 5daf4d5 and 60a795c, and G1 the
grid of 6f8cd78 with the global-route passes of 12d047e. Sign-off figures
for T1, F4 and F5 come from ``--only slack,electrical`` (and routing for
F5, and ``--only slack`` with ``--only drc`` for F8 and F9); F6 is sign-off
run 4 and F7 sign-off run 5. F8 ran the working files of commit 0e3b384
before it was made. Hold is the worst of both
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
V0 cut. From F8 on no signal wire lies on M1 anywhere on the die; the deck
itself still runs on 130 of the 650 windows a draw, so the windows outside
the two draws are not checked by it. The grid's drop before
routing comes from the project's own analysis with run 3's instance powers
and is an estimate; the figures in the table are sign-off's.
