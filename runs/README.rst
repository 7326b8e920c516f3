Runs
====

One row a run that decided something. WNS and TNS are setup at SS with 5% OCV
and 22 ps uncertainty; before the clock tree they use ideal clocks and
estimated wires. Area is the standard-cell area with macros, as the layout
tool reports it. A dash is a figure that the stage does not give.

=== ============ ========= ======== ======== ===== ======== === ========== =========================
Run RTL          Stage     WNS (ps) TNS (ps) Hold  Overflow DRC Area (um2) Record
=== ============ ========= ======== ======== ===== ======== === ========== =========================
P1  first        placement -308.2   -42,910  --    --       --  38,003     `place-radius-broadcast`_
P2  first        placement -43.2    -1,744   --    --       --  37,970     `place-radius-broadcast`_
P3  first        placement -244.9   -64,301  --    --       --  37,969     `place-repair-rounds`_
P4  first        placement -15.1    -17      --    --       --  38,102     `place-repair-rounds`_
P5  group copies placement +1.9     0        --    --       --  38,505     `place-group-copies`_
P6  group copies placement +5.6     0        -11.6 --       --  38,441     `place-group-copies`_
F1  list fix     route+ECO +6.9     0        +6.7  117      0   40,284     `signoff-1`_
F2  list fix     route+ECO +0.7     0        +10.6 105      0   40,371     `flow-f2`_
F3  list fix     route+ECO +12.5    0        +3.1  50       0   --         `flow-f3`_
F4  list fix     route+ECO +5.4     0        +7.1  --       0   --         `closure`_
F5  list fix     route+ECO +0.3     0        +5.1  9        0   --         `closure`_
F6  list fix     route+ECO +1.3     0        +5.2  4        0   --         `signoff-4`_
F7  list fix     route+ECO +5.6     0        +10.3 0        0   17,741     `signoff-5`_
F8  list fix     route+ECO +1.9     0        +9.8  0        0   --         `closure`_
F9  list fix     route+ECO +6.9     0        +9.8  0        0   17,738     `signoff-6`_
F10 list fix     route+ECO +6.7     0        +5.4  1        0   --         `power-1.1`_
F12 list fix     route+ECO +12.7    0        +8.0  3        0   --         `power-1.1`_
F13 list fix     route+ECO +11.9    0        +10.1 5        0   --         `power-1.1`_
F14 list fix     route+ECO +12.2    0        +11.6 4        0   16,845     `signoff-7`_
F20 list fix     route+ECO +11.9    0        +11.6 4        0   16,849     `signoff-8`_
F21 list fix     route+ECO +15.8    0        +10.8 4        0   --         `clock-1.2`_
F22 list fix     ECO       --       --       --    2        --  --         `clock-1.2`_
F23 list fix     route+ECO +10.4    0        +11.0 0        0   --         `clock-1.2`_
F24 list fix     route+ECO -8.1     -8.1     +11.0 0        0   --         `clock-1.2`_
F25 list fix     route+ECO +0.2     0        +11.4 3        0   --         `clock-1.2`_
F26 list fix     route+ECO -3.9     -5.0     +7.9  0        0   --         `clock-1.2`_
F27 list fix     ECO       --       --       --    0        --  --         `clock-1.2`_
F28 list fix     route+ECO -1.7     -1.7     +8.0  0        0   --         `clock-1.2`_
F29 list fix     route+ECO -1.7     -1.7     +8.2  0        0   --         `clock-1.2`_
F30 list fix     groute    --       --       --    --       --  --         `clock-1.2`_
F31 list fix     route+ECO -1.7     -1.7     --    0        0   --         `clock-1.2`_
F32 list fix     route+ECO -1.7     -1.7     +8.2  0        0   --         `clock-1.2`_
F33 list fix     route+ECO -1.7     -2.7     +8.1  0        0   --         `clock-1.2`_
F34 list fix     route+ECO +0.1     0        +4.9  0        0   --         `clock-1.2`_
F35 list fix     groute    --       --       --    --       --  --         `clock-1.2`_
F36 list fix     ECO       --       --       --    0        --  --         `clock-1.2`_
F37 list fix     route+ECO -8.9     -9.8     +8.2  0        0   --         `clock-1.2`_
F38 list fix     route+ECO +3.2     0        +8.1  0        0   17,541     `signoff-9`_
F39 list fix     route+ECO +0.8     0        +10.6 0        0   --         `clock-1.2`_
F40 list fix     route+ECO -10.7    -10.7    +5.4  0        0   --         `clock-1.2`_
F41 list fix     route+ECO -20.1    -78.6    +10.7 0        --  --         `clock-1.2`_
F42 list fix     route+ECO -18.0    -25.3    +11.5 0        --  --         `clock-1.2`_
F43 list fix     route+ECO -30.6    -223.7   +10.8 0        --  --         `clock-1.2`_
F44 list fix     route+ECO -2.1     -4.8     +10.6 0        --  --         `clock-1.2`_
F45 list fix     ECO       --       --       --    0        --  --         `clock-1.2`_
F46 list fix     route+ECO +14.9    0        --    0        --  --         `clock-1.2`_
F47 list fix     route+ECO +10.1    0        --    0        --  --         `clock-1.2`_
F48 list fix     route+ECO +12.3    0        --    0        --  --         `clock-1.2`_
F49 list fix     route+ECO +10.0    0        --    1        --  --         `clock-1.2`_
F50 list fix     route+ECO +11.8    0        --    0        --  --         `clock-1.2`_
F51 list fix     route+ECO -6.6     -14.0    --    --       --  --         `clock-1.2`_
F52 list fix     route+ECO +11.5    0        +9.3  1        0   16,790     `signoff-10`_
F53 list fix     route+ECO -1.9     -2.7     +7.5  0        --  --         `clock-1.2`_
F54 list fix     route+ECO -0.9     -0.9     +7.4  0        --  --         `route-1.2.1`_
F55 list fix     route+ECO -0.8     -0.8     --    0        --  --         `route-1.2.1`_
F56 list fix     route+ECO +5.6     0        --    0        --  --         `route-1.2.1`_
F57 list fix     route+ECO +9.8     0        +9.0  0        --  --         `route-1.2.1`_
F58 list fix     route+ECO +7.9     0        --    0        --  --         `route-1.2.1`_
F59 list fix     route+ECO +3.6     0        +7.6  0        --  --         `route-1.2.1`_
F60 list fix     route+ECO +14.1    0        +9.6  0        --  --         `route-1.2.1`_
F61 list fix     route+ECO +15.9    0        +9.3  0        0   16,913     `signoff-11`_
E1  list fix     ECO 1     +8.8     0        +9.3  --       0   16,913     `signoff-13`_
F62 list fix     route+ECO -10.8    --       --    1        --  --         `flow-1.4`_
F63 list fix     route+ECO +0.3     --       --    0        --  --         `flow-1.4`_
F64 list fix     route+ECO +8.8     0        -7.0  0        --  --         `flow-1.4`_
F65 list fix     route+ECO +0.1     0        -5.8  0        --  --         `flow-1.4`_
F66 list fix     route+ECO -2.7     -2.7     +8.0  0        --  --         `flow-1.4`_
F67 list fix     route+ECO +10.5    0        +8.7  0        --  --         `flow-1.4`_
F68 list fix     route+ECO -23.0    --       +3.8  0        --  --         `flow-1.4`_
F69 list fix     route+ECO +18.1    0        +3.4  0        --  --         `flow-1.4`_
F70 list fix     route+ECO +10.0    0        +0.9  0        --  --         `flow-1.4`_
F71 list fix     route+ECO +12.8    0        +6.4  0        --  --         `flow-1.4`_
F72 list fix     route+ECO -6.9     --       +6.4  0        --  --         `flow-1.4`_
F73 list fix     route+ECO +9.8     0        +2.6  0        --  --         `flow-1.4`_
F74 list fix     route+ECO +4.8     0        +8.7  0        --  --         `flow-1.4`_
F75 list fix     route+ECO +4.8     0        +8.7  0        --  --         `flow-1.4`_
F76 list fix     route+ECO +4.5     0        +7.2  0        --  --         `signoff-15`_
=== ============ ========= ======== ======== ===== ======== === ========== =========================

Hold in P6 is before any hold repair, which follows the clock tree. F1's
figures are the flow's own at SS after routing and repair, with hold at FF;
its overflow is the tracks over the adjusted capacity after global routing
(all edges still had free tracks) and its DRC count is the router's.

.. _place-radius-broadcast: place-radius-broadcast.rst
.. _place-repair-rounds: place-repair-rounds.rst
.. _place-group-copies: place-group-copies.rst
.. _signoff-1: signoff-1.rst
.. _flow-f2: flow-f2.rst
.. _signoff-2: signoff-2.rst
.. _flow-f3: flow-f3.rst
.. _signoff-3: signoff-3.rst
.. _closure: closure.rst
.. _signoff-4: signoff-4.rst
.. _signoff-5: signoff-5.rst
.. _signoff-6: signoff-6.rst
.. _release-1.0: release-1.0.rst
.. _power-1.0: power-1.0.rst
.. _power-1.1: power-1.1.rst
.. _signoff-7: signoff-7.rst
.. _signoff-8: signoff-8.rst
.. _release-1.1: release-1.1.rst
.. _clock-1.2: clock-1.2.rst
.. _signoff-9: signoff-9.rst
.. _signoff-10: signoff-10.rst
.. _release-1.2: release-1.2.rst
.. _route-1.2.1: route-1.2.1.rst
.. _signoff-11: signoff-11.rst
.. _release-1.2.1: release-1.2.1.rst
.. _signoff-12: signoff-12.rst
.. _release-1.2.2: release-1.2.2.rst
.. _slvt-1.2.1: slvt-1.2.1.rst
.. _timing-reading-1.2.2: timing-reading-1.2.2.rst
.. _signoff-13: signoff-13.rst
.. _release-1.3: release-1.3.rst
.. _drc-1.3: drc-1.3.rst
.. _extraction-1.3: extraction-1.3.rst
.. _signoff-14: signoff-14.rst
.. _release-1.3.1: release-1.3.1.rst
.. _drc-1.3.1: drc-1.3.1.rst
.. _flow-1.4: flow-1.4.rst
.. _signoff-15: signoff-15.rst
.. _release-1.4: release-1.4.rst
.. _correlation-1.4: correlation-1.4.rst
.. _drc-1.4: drc-1.4.rst
.. _gates-1.4: gates-1.4.rst
.. _signoff-16: signoff-16.rst

Sign-off run 2 (`signoff-2`_) read the database of F2, and sign-off run 3
(`signoff-3`_) that of F3.

Runs F4 to F9 and the trials T1 and G1 are described in `closure`_. Sign-off
run 4 (`signoff-4`_) read F6, and sign-off run 5 (`signoff-5`_) read F7.
Sign-off run 6 (`signoff-6`_) rebuilt F9 from a clean checkout of commit
212eaf1 and passed; the release run of 1.0 (`release-1.0`_) read the same
build. The area of F7 and F9 is the sign-off run's cell area, without
macros; their overflow is that of the last global route.

`power-1.0`_ splits the power of release 1.0 by clock-tree group. Runs F10
to F20 and the trials E1 to E4 rebuilt the clock gating for release 1.1
(`power-1.1`_, which also holds F15 to F19); their overflow is that of the
last global route, which detailed routing cleared in each. Sign-off run 7
(`signoff-7`_) rebuilt F14 from a clean checkout and failed on five register
clock pins. Sign-off run 8 (`signoff-8`_) rebuilt F20 and passed; the release
run of 1.1 (`release-1.1`_) read the same build. The area of F14 and F20 is
the sign-off run's cell area.

Runs F21 to F40 rebuilt the clock balance for release 1.2 and took in the
fixed footprint, the spare cells and the decap (`clock-1.2`_). Their WNS,
TNS and hold are the flow's own timing after the last routed pass, where
the run got there; their overflow is that of the last global route before
detailed routing. Sign-off run 9 (`signoff-9`_) rebuilt F38 from a clean
checkout and failed on the power goal alone.

Runs F41 to F53 traced the power of F38 and brought it under the goal
(`clock-1.2`_): the stream pins float in the first placement again, and the
clock gates follow release 1.1's groups with the wide ones split behind
their gates. Their hold, where given, is the flow's own at FF; a dash in the
DRC column is a count that was not read. Sign-off run 10 (`signoff-10`_)
rebuilt F52 from a clean checkout and passed; the release run of 1.2
(`release-1.2`_) read the same build.

Runs F54 to F61 cleared the gcell edge that F52 left over capacity at
global routing (`route-1.2.1`_): the shared gates' wires to their part
buffers keep to M6 and M7, the routed balance sizes the shared gates, and
each routed pass reroutes what overflow its update leaves. Their WNS, TNS
and hold are the flow's own after the last routed pass; their overflow is
that of global routing, and from F61 on every routed pass's update ends
with none too. Sign-off run 11 (`signoff-11`_) rebuilt F61 from a clean
checkout and passed; the release run of 1.2.1 (`release-1.2.1`_) read the
same build.

Release 1.2.2 changed the bench and the model, not the layout. Sign-off run
12 (`signoff-12`_) rebuilt F61 from a clean checkout with the new bench,
gave the same final DEF and GDS and passed; the release run of 1.2.2
(`release-1.2.2`_) read the same build. The SLVT cells of F52 and F61 were
traced by stage, unit and path class on those runs' databases, with no new
flow run (`slvt-1.2.1`_).

E1 is ECO 1 on F61's final database (release 1.3): 10,916 SLVT cells to
LVT, with placement and wires unchanged. Its WNS and hold are those of the
flow's own final stage, on the flow's extraction, which reads some of its
paths up to 41 ps under sign-off's (`extraction-1.3`_). The two timers' readings of F61 are
compared in `timing-reading-1.2.2`_. Sign-off run 13 (`signoff-13`_)
rebuilt F61 bit for bit from a clean checkout, ran ECO 1 and passed on
ECO 1's configuration; the release run of 1.3 (`release-1.3`_) read the
same build, and the drc deck ran in five draws on ECO 1's GDS
(`drc-1.3`_).

Release 1.3.1 changed the bench, the model and the interface document, not
the layout. The flow's extraction and sign-off's were compared net by net
on E1, with no new flow run (`extraction-1.3`_). Sign-off run 14
(`signoff-14`_) rebuilt F61 and E1 bit for bit from a clean checkout and
passed; the release run of 1.3.1 (`release-1.3.1`_) read the same build,
and eight more drc draws ran on E1's GDS (`drc-1.3.1`_).

Release 1.4 changed the flow and laid the block out again. Runs F62 to F76
chose the repair, the margins, the spare cover and the checks of the routed
stages (`flow-1.4`_); their WNS and hold are those that the last functional
pass read on sign-off's extraction of the pass before it, and their overflow
is that of global routing. Sign-off run 15 (`signoff-15`_) rebuilt F76 bit
for bit from a clean checkout and passed; the release run of 1.4
(`release-1.4`_) read the same build, the flow's final report was compared
with sign-off (`correlation-1.4`_), and twelve drc draws ran on F76's GDS
(`drc-1.4`_). The gates of the routed steps were added after the release,
and CI passed them on F76, rebuilt bit for bit (`gates-1.4`_). Sign-off run
16 (`signoff-16`_) rebuilt F76 again with the gated flow and the locked
limits of 80,000 cells, and passed with every figure of run 15.
