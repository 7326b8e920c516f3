Release notes of fps_engine
===========================

A release of ``fps_engine`` is one flow run of the block, rebuilt from a
clean checkout by a sign-off run that passed, and judged on the same build
by the sign-off command's release bars. ``make handoff`` in that build then
writes the hand-off files under ``build/handoff`` and prints the size and
SHA-256 sum of each, which the tables below list. The LEF, Liberty and SDC
files are also committed in ``views/``, and sign-off's rebuilt check found
them equal to the built ones in every release. The three SPEF files of a
release are equal, because the kit has one set of extraction rules. Their
header carries the date of the extraction, so a rebuilt SPEF differs from
the table's sum in that line alone.

A release commit holds the design files of the commit that its sign-off run
built, and adds the records of the runs. From release 1.1 on, the GDS
carries no timestamps, so a rebuild gives the sum that its table lists.

In the comparison tables, power is at TT on the sign-off workload, split
into the groups that *Power by group on release 1.0* defines. Register clock
slew is sign-off's worst register clock pin at TT, and the insertion delay
the mean of the earliest and latest arrival of ``clk`` at the registers. The
path classes and ports are the project's path check on each run's SS
parasitics.

Release 1.0
-----------

Release 1.0 (commit ed48a81) is the design of flow run F9, rebuilt by
sign-off run 6 from a clean checkout of commit 212eaf1. Its release run read
the same build (*Release run of 1.0*). It is the first release, with the RTL
frozen at commit b0861f7 (*fps_engine plan*, Size).

=========================== ============ ================================================================
File                        Bytes        SHA-256
=========================== ============ ================================================================
``fps_engine.gds``          173,957,658  cd0139dd7beafb9501c4f203b0d7e7ddf684b72b7f40b8e759b04fb57cc2ad88
``fps_engine.v``            14,238,802   74c64312b1658087073d8d0c14070c4dc995f468b510bdb5c631a0d63c5577e2
``fps_engine_SS.spef``      185,948,412  913e216c2f0650792d6cfa49752031c55d85f4dd5e389440b57df1820851c0da
``fps_engine_TT.spef``      185,948,412  913e216c2f0650792d6cfa49752031c55d85f4dd5e389440b57df1820851c0da
``fps_engine_FF.spef``      185,948,412  913e216c2f0650792d6cfa49752031c55d85f4dd5e389440b57df1820851c0da
``fps_engine.lef``          75,150       4f3053d0ffc42f13a14514488ee41d0a918a4cb8e2d48e5afe6dad17f3e05335
``fps_engine_SS.lib``       910,146      885a8d6d680e26c28aaa87b0819fe79df9a8651437d6dbeb543006c05e665852
``fps_engine_TT.lib``       890,319      03fedcd00fb1b90de2076f202fcf3d1c14fc8b2d9691690dc8cc880eee989e1f
``fps_engine_FF.lib``       870,874      0b551b0ffeecc35b81a78fa7292962a2d5374e8a3adff452e6ff007d67ff070e
``fps_engine.func.sdc``     6,092        1674652989bfad207269f211b5034b9f4e6035585835af2a25fb241949e62468
``fps_engine.shift.sdc``    4,419        516f729b17874cae05316376273bc4339809364b1e229b1422555e7fa300f3a6
=========================== ============ ================================================================

To rebuild release 1.0, check out commit ed48a81 in a clean clone and run
``make signoff``, then ``make handoff`` for the files. Its GDS writer stamped the time of writing, so a rebuilt GDS has another
SHA-256 than the table gives, and differs from it only by those timestamps.

Release 1.1
-----------

Release 1.1 (commit cce3142) is the design of flow run F20, rebuilt by
sign-off run 8 from a clean checkout of commit 70bedf4. Its release run read
the same build (*Release run of 1.1*).

Release 1.1 keeps release 1.0's RTL and rebuilds its clock gating for power.
Synthesis bounds a clock gate to 32 registers, which gives 74,148 cells, and
the clock tree stage regroups the gated registers by place (*fps_engine
plan*, Clock tree). The sign-off workload draws 104.6 mW in place of
121.1 mW, with every target of release 1.0 still met. The smaller netlist
took a smaller die, so the outline and every pin moved (*Integration notes*,
Outline and pins). *Clock power runs: E1 to E4, F10 to F20* holds the runs
that led to the new clock gating.

=========================== ============ ================================================================
File                        Bytes        SHA-256
=========================== ============ ================================================================
``fps_engine.gds``          172,886,872  cc0c1c5c790067a757745c91e45d573782817c6b4a2e07ed6848b469eab7033e
``fps_engine.v``            13,507,942   a34aefa67f754a30e12e9a214ec4a4e0f0f24ac4bc1073728b1b6af6b9a1c1af
``fps_engine_SS.spef``      190,974,968  ac870faa49e5c447da119e14e57f2d6dbd70a555b6b986633b3760c779744030
``fps_engine_TT.spef``      190,974,968  ac870faa49e5c447da119e14e57f2d6dbd70a555b6b986633b3760c779744030
``fps_engine_FF.spef``      190,974,968  ac870faa49e5c447da119e14e57f2d6dbd70a555b6b986633b3760c779744030
``fps_engine.lef``          74,916       d5c5efda76ce0992a792ea3511fefb5e1272c3224520f76c6aa3b2b0713b0db7
``fps_engine_SS.lib``       900,415      53a2ddfe09ae6a84b8f47f6aeafc6f3f941db7fa064a16e7a754cf625e6cf847
``fps_engine_TT.lib``       881,249      2a98bce24b71e73bc784c8a4a9f0010123d168e577b4d6ca7268a07026d5c97f
``fps_engine_FF.lib``       868,869      dcbda16cc457bd60b6cf4b681d6d4c13716e81de8d2f7edc1b6342bf0c5f00b0
``fps_engine.func.sdc``     6,180        ae5a14a552de0bc7043cad68ecfeb6f5f68b7199ed40ede10a62e1038487d6e2
``fps_engine.shift.sdc``    4,507        bbcca3e7fe31e098400094208c2c24b98b9a61cb8f52461fc329a95095502599
=========================== ============ ================================================================

Release 1.0 against release 1.1 (sign-off runs 6 and 8):

============================== ===================== =====================
Figure                         Release 1.0 (run 6)   Release 1.1 (run 8)
============================== ===================== =====================
power on the workload          121.1 mW              104.6 mW
trunk and H-tree               0.42 mW               0.40 mW
tap trees                      12.98 mW              5.14 mW
tap and ring delay buffers     0.03 mW               0.06 mW
clock gates                    4.88 mW (3,760)       1.43 mW (897)
buffers behind gates           9.43 mW (3,577)       4.70 mW (794)
builder trees behind gates     1.41 mW               0.17 mW
clock network                  29.2 mW               11.9 mW
flip-flops                     22.8 mW               22.8 mW
data logic                     16.0 mW               16.8 mW
macros, Liberty and stated     24.2 + 29.0 mW        24.1 + 29.0 mW
insertion delay, SS / TT / FF  524 / 394 / 320 ps    560 / 423 / 346 ps
register clock slew, TT        24.0 ps               54.1 ps
clock slew, tree pins, SS      82.9 ps               70.0 ps
setup, SS / hold, FF           +16.8 / +9.7 ps       +10.8 / +11.1 ps
broadcast / stall              +25.2 / +86.9 ps      +32.1 / +78.8 ps
macro read / argmax            +57.3 / +49.4 ps      +28.6 / +40.6 ps
input / output ports           +14.5 / +61.0 ps      +12.0 / +67.3 ps
cells after synthesis          77,368                74,148
utilization, start / routed    61.8% / 70.8%         62.7% / 71.8%
die                            60,634 um2            58,525 um2
============================== ===================== =====================

The tree pins' slew is the project's clock slew check on each run's
parasitics (run 6 read it before the 80 ps limit existed). Release 1.0's
output ports are read as sign-off reads them.

To rebuild release 1.1, check out commit cce3142 in a clean clone and run
``make signoff``, then ``make handoff`` for the files. The rebuilt GDS has
the sum above.

Release 1.2
-----------

Release 1.2 (commit b5f1cb1) is the design of flow run F52, rebuilt by
sign-off run 10 from a clean checkout of commit 6d87965. Its release run
read the same build (*Release run of 1.2*).

Release 1.2 keeps release 1.1's RTL and fixes release 1.1's footprint and
pin map. It adds 714 spare cells for metal-only changes and decap in the
free sites, and rebalances the clock so that the skew at SS stays within
50 ps, every register clock pin within 50 ps at TT, setup at SS at +10 ps or
more and hold at FF at +5 ps or more. The sign-off workload draws 104.2 mW
against the locked 109 mW. Its global routing left one gcell edge a track
over capacity, which detailed routing cleared. *Design review* (Release 1.2
changes) lists each change with the check that covers it, and *Clock margin
and power runs: F21 to F52* holds the runs. Flow run F38 (sign-off run 9),
the first candidate of release 1.2, read 112.7 mW, and that record gives its
groups and why they fell again.

The LEF equals release 1.1's, since the footprint is fixed.

=========================== ============ ================================================================
File                        Bytes        SHA-256
=========================== ============ ================================================================
``fps_engine.gds``          156,088,336  496e7a72b843074711ac846d8a57fd6fd6a6450349c5b0020408019ed3b03f21
``fps_engine.v``            13,631,065   0c9fe2615636411c35c8c49f052f0503e8924a00b4a1700274e10cd83366830f
``fps_engine_SS.spef``      193,967,747  daab96dbc49539144be88bedb001e6844d5aa40eae5455fd4b7e3d10ba7aaf9d
``fps_engine_TT.spef``      193,967,747  daab96dbc49539144be88bedb001e6844d5aa40eae5455fd4b7e3d10ba7aaf9d
``fps_engine_FF.spef``      193,967,747  daab96dbc49539144be88bedb001e6844d5aa40eae5455fd4b7e3d10ba7aaf9d
``fps_engine.lef``          74,916       d5c5efda76ce0992a792ea3511fefb5e1272c3224520f76c6aa3b2b0713b0db7
``fps_engine_SS.lib``       883,802      a2a5f17b3e8a1eb86ac2f4cdd664b0ccd77dec4a350b8174888fc4f0e5bc7580
``fps_engine_TT.lib``       877,262      8dcf00efadb7be805fd677cf98dc22e788c189288bab82e29a3061cfb51108fa
``fps_engine_FF.lib``       868,918      509f1520b9917d0448993e0be739827cb5fbbdbcab481227e82b3c47dd0dca53
``fps_engine.func.sdc``     6,180        acda8f1228147614df71f0be866776fcfaef4ea5c1b6481372d6f9a1f686a98c
``fps_engine.shift.sdc``    4,507        d0110c666f92ac72764d775c0ee106c56fdce536349bb16bacfcb7b86527a58e
=========================== ============ ================================================================

Release 1.1 against release 1.2 (sign-off runs 8 and 10, power groups from
``scripts/power_groups.py`` on both runs' instance tables):

============================== ===================== =====================
Figure                         Release 1.1 (run 8)   Release 1.2 (run 10)
============================== ===================== =====================
footprint                      483.84 x 120.96 um    the same, fixed
spare cells                    none                  714 (94.9 um2) and
                                                     105 ties (4.6 um2)
decap                          none                  57,451 (11,142 um2)
power on the workload          104.6 mW              104.2 mW
trunk and H-tree               0.40 mW               0.38 mW
tap trees                      5.14 mW (407)         5.56 mW (480)
tap delay buffers              0.06 mW               0.13 mW
clock gates                    1.43 mW (891)         1.53 mW (901)
buffers behind gates           4.70 mW (794)         4.67 mW (1,082)
builder trees behind gates     0.16 mW               0.16 mW
clock network                  11.9 mW               12.4 mW
flip-flops                     22.8 mW               22.8 mW
data logic                     16.8 mW               15.8 mW
macros, Liberty and stated     24.1 + 29.0 mW        24.1 + 29.0 mW
skew, SS / TT / FF             54.4 / 42.9 / 38.8 ps 42.5 / 37.1 / 34.6 ps
register clock slew, TT        54.1 ps               47.0 ps
clock slew, tree pins, SS      70.0 ps               76.9 ps
insertion delay, SS / TT / FF  560 / 423 / 346 ps    586 / 440 / 357 ps
setup, SS / hold, FF           +10.8 / +11.1 ps      +19.0 / +9.4 ps
broadcast / stall              +32.1 / +78.8 ps      +22.3 / +52.7 ps
macro read / argmax            +28.6 / +40.6 ps      +26.0 / +18.5 ps
input / output ports           +12.0 / +67.3 ps      +20.1 / +71.1 ps
cells after synthesis          74,148                74,148
utilization, start / routed    62.7% / 71.8%         62.7% / 71.7%
wire length                    989 mm                1,009 mm
global route overflow          4 edges               1 edge
============================== ===================== =====================

To rebuild release 1.2, check out commit b5f1cb1 in a clean clone and run
``make signoff``, then ``make handoff`` for the files. The rebuilt GDS has
the sum above.

Release 1.2.1
-------------

Release 1.2.1 (commit 4691a37) is the design of flow run F61, rebuilt by
sign-off run 11 from a clean checkout of commit 0e25c19. Its release run
read the same build (*Release run of 1.2.1*).

Release 1.2.1 is release 1.2 with the last item of that release's plan
closed: global routing ends with no gcell edge over capacity, and so does
each routed pass's update ahead of its detailed routing. A shared clock
gate's wires to its part buffers keep to M6 and M7, the routed clock balance
sizes the shared gates with the other gated drivers, and each routed pass
reroutes what overflow its update leaves (*Global routing runs: F54 to
F61*). The RTL, the footprint and pin map, the spare cells and the clock
bars are release 1.2's. The sign-off workload draws 105.5 mW against the
locked 109 mW.

The LEF equals release 1.1's and 1.2's, since the footprint is fixed.

=========================== ============ ================================================================
File                        Bytes        SHA-256
=========================== ============ ================================================================
``fps_engine.gds``          153,158,574  f013a00ca20d56078360119d3233127f77ff290ebd939f8359bd6847ebefa812
``fps_engine.v``            13,651,783   964f03a8f2f801f46023e9eb19a22d68f3a2abc1b6a696816591e6911dbf90f6
``fps_engine_SS.spef``      188,961,683  6c762bcd37d202507f302d9465c87cd3cb6e44ef2e33f7139cb4c6e615bb9959
``fps_engine_TT.spef``      188,961,683  6c762bcd37d202507f302d9465c87cd3cb6e44ef2e33f7139cb4c6e615bb9959
``fps_engine_FF.spef``      188,961,683  6c762bcd37d202507f302d9465c87cd3cb6e44ef2e33f7139cb4c6e615bb9959
``fps_engine.lef``          74,916       d5c5efda76ce0992a792ea3511fefb5e1272c3224520f76c6aa3b2b0713b0db7
``fps_engine_SS.lib``       891,375      ad0b9c8c55e1e7185496a20e77a089c3e8a2aaa96091b3553c6704810550c0c0
``fps_engine_TT.lib``       873,193      40a20f1f757bbf83ea2d3dd8f315bd15249e057b122423c4ddcbf18488514aeb
``fps_engine_FF.lib``       864,074      801d57e2c89583465c3f692d682202d9559eae1e54f0cfe214032dccc3c34781
``fps_engine.func.sdc``     6,180        1fd61c5a34a21f31fec6cf722599a04503cf1dec25fcff47fef68f144c0a2d5b
``fps_engine.shift.sdc``    4,507        d665045b55fbc6df1e1351e97658ab6dfe131ad2f094a1230b8abe0c65615c5d
=========================== ============ ================================================================

Release 1.2 against release 1.2.1 (sign-off runs 10 and 11, power groups
from ``scripts/power_groups.py`` on both runs' instance tables):

============================== ===================== =====================
Figure                         Release 1.2 (run 10)  Release 1.2.1 (run 11)
============================== ===================== =====================
footprint                      483.84 x 120.96 um    the same
spare cells                    714 (94.9 um2) and    the same
                               105 ties (4.6 um2)
decap                          57,451 (11,142 um2)   56,855 (11,034 um2)
power on the workload          104.2 mW              105.5 mW
trunk and H-tree               0.38 mW               0.38 mW
tap trees                      5.56 mW (480)         5.55 mW (480)
tap delay buffers              0.13 mW               0.13 mW
clock gates                    1.53 mW (901)         1.54 mW (901)
buffers behind gates           4.67 mW (1,082)       4.67 mW (1,082)
builder trees behind gates     0.16 mW               0.16 mW
clock network                  12.4 mW               12.4 mW
flip-flops                     22.8 mW               23.2 mW
data logic                     15.8 mW               16.7 mW
macros, Liberty and stated     24.1 + 29.0 mW        24.1 + 29.0 mW
skew, SS / TT / FF             42.5 / 37.1 / 34.6 ps 42.1 / 37.9 / 35.4 ps
register clock slew, TT        47.0 ps               47.6 ps
clock slew, tree pins, SS      76.9 ps               73.8 ps
insertion delay, SS / TT / FF  586 / 440 / 357 ps    593 / 449 / 366 ps
setup, SS / hold, FF           +19.0 / +9.4 ps       +19.0 / +8.6 ps
broadcast / stall              +22.3 / +52.7 ps      +30.6 / +59.1 ps
macro read / argmax            +26.0 / +18.5 ps      +31.4 / +27.2 ps
input / output ports           +20.1 / +71.1 ps      +18.5 / +83.7 ps
SLVT share                     8.3%                  13.6%
cells after synthesis          74,148                74,148
cell area                      16,790 um2            16,913 um2
utilization, start / routed    62.7% / 71.7%         62.7% / 71.9%
wire length                    1,009 mm              1,007 mm
global route overflow          1 edge                0 edges
overflow after each routed     not counted (none     0 edges
pass's update                  reported)
============================== ===================== =====================

The placement and clock tree stage of both releases are the same, and the
layouts part at global routing. The data logic's 0.9 mW more goes with the
higher SLVT share (13.6% against 8.3%). These notes first gave the repair
of the routed passes as its cause. The trace of release 1.2.2 found that the
global routing stage's repair chose the extra cells, and the routed passes
only 219 of them (*SLVT trace of release 1.2.1*).

To rebuild release 1.2.1, check out commit 4691a37 in a clean clone and run
``make signoff``, then ``make handoff`` for the files. The rebuilt GDS has
the sum above.

Known limits of the checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2.2 closed the first three limits below, the mutant survivor,
the judgment of bit 6 and the model's command handshake.

One mutant survives sign-off's mutant check. It is the ring node's snapshot
capture with its request, reset and discard terms stuck at 1
(``rtl/fps_ring_node.sv``, the ``snapshot_capture`` assignment). It loads
the ring copy in any ring cycle outside a packet, not only after a new
request, and in zero-delay simulation the core's snapshot registers always
hold a whole snapshot, so the ports show nothing. The handshake checkers of
``tb/run.sh`` catch it (the workload run fails on "copy loaded with request
seen 0"), but they reach inside the engine, which the sign-off bench may
not, and sign-off's mutant check simulates a flattened design in which those
signals do not exist.

The bench does not judge STATUS bit 6's timing after a start command as
*Interface of fps_engine* (Command and status) states it: 8 ``ring_clk``
cycles on an idle ring, and 11 to 16 when a packet follows within six idle
cycles. It checks only that a STATUS read in the packet right after a taken
start shows bit 6 high, and that the bit is low again after 16 idle ring
cycles. Nor does it judge the write in the packet right after a start, which
is always ignored. The STATUS read after that write already shows bit 6 low,
so the back-to-back run allows either outcome. The same holds for a second
start right after the first. A change that lets such a write act, or that
moves the fall of bit 6 by a few cycles, passes the bench.

The reference model's ring function has no command handshake and no STATUS
bit 6. It takes every complete write as acting, including a write that the
engine ignores because it arrives within six idle cycles after a start
command.

The bench's classes post their input changes to module processes, because
the simulator does not treat a write from a class method as a change. A new
bench task that writes a DUT input directly brings the fault back. The unit
benches repeat the top-level wiring and some stimulus code of each other.

The drc deck runs on about a fifth of the die's windows per draw. Release
1.0's GDS passed on the default draw of sign-off run 6 and its release run
(130 of 650 windows), and release 1.1's on three draws (sign-off run 8 and
``--seed`` 1 and 2, each 128 of 637 windows). Release 1.2's passed on the
default draw of sign-off run 10 and its release run, and release 1.2.1's on
the default draw of sign-off run 11 and its release run. No signal wire lies
on M1, but the windows not drawn are not checked by the deck.

Release 1.2.2
-------------

Release 1.2.2 is the design of flow run F61, rebuilt by sign-off run 12
from a clean checkout of commit 5729670 (*Sign-off run 12*). Its release run
read the same build (*Release run of 1.2.2*). The release commit adds these
notes and the run records to the design files of that commit.

Release 1.2.2 changes neither the RTL nor the layout. The reference model
traces the ring side's command handshake to the ``ring_clk`` edge, and the
bench judges STATUS bit 6 at the ports in every STATUS read whose count
*Interface of fps_engine* (Command and status) gives. The ``back_to_back``
run plays 24 cases that the model's generator writes: a configuration
write, a STATUS read or a second start at each edge from L + 2 to L + 9
after a start, with later reads that show whether it acted. Every case
passes on the RTL and on both netlists, so the interface needed no
correction and no functional ECO is due. The mutant of the ring node's
snapshot capture, which survived release 1.2.1's runs, is now caught by
``back_to_back``. It takes the outcome snapshot at L + 6 in place of L + 8,
so bit 6 falls at L + 8 and a packet that begins at L + 6 or L + 7 sees it
low.

The release also traces the SLVT cells of release 1.2.1 (*SLVT trace of
release 1.2.1*). The global routing stage's repair chose them. Its
high-effort round sized every cell together to mend two endpoints under
its 10 ps margin, and made 8,444 cells SLVT against 2,777 in release 1.2.
Most of them lie in the lanes' arithmetic on paths with 60 ps or more of
setup slack. With every SLVT cell at LVT, setup at SS would read -70.7 ps.
The cells chosen at global routing alone cost 35 ps and 0.49 mW of the
1.32 mW that release 1.2.1 added. A change of threshold voltage on the
final database could return 6,793 cells to LVT with setup (+19.0 ps), hold
(+8.62 ps) and every path class as released, for 0.49 mW less. Swapping
11,358 cells down to a +19 ps floor would save 0.93 mW. No such layout was
built or signed off.

The README is short again, and the notes of each release moved here.

The GDS, netlist, LEF, Liberty and SDC files equal release 1.2.1's byte for
byte, and the LEF, Liberty and SDC equal those committed in ``views/``. The
three SPEF copies differ from release 1.2.1's only in their date line.

=========================== ============ ================================================================
File                        Bytes        SHA-256
=========================== ============ ================================================================
``fps_engine.gds``          153,158,574  f013a00ca20d56078360119d3233127f77ff290ebd939f8359bd6847ebefa812
``fps_engine.v``            13,651,783   964f03a8f2f801f46023e9eb19a22d68f3a2abc1b6a696816591e6911dbf90f6
``fps_engine_SS.spef``      188,961,683  f7c23598853def908af72db301060cd8c05459694704dea8b15fdd4077c0478c
``fps_engine_TT.spef``      188,961,683  f7c23598853def908af72db301060cd8c05459694704dea8b15fdd4077c0478c
``fps_engine_FF.spef``      188,961,683  f7c23598853def908af72db301060cd8c05459694704dea8b15fdd4077c0478c
``fps_engine.lef``          74,916       d5c5efda76ce0992a792ea3511fefb5e1272c3224520f76c6aa3b2b0713b0db7
``fps_engine_SS.lib``       891,375      ad0b9c8c55e1e7185496a20e77a089c3e8a2aaa96091b3553c6704810550c0c0
``fps_engine_TT.lib``       873,193      40a20f1f757bbf83ea2d3dd8f315bd15249e057b122423c4ddcbf18488514aeb
``fps_engine_FF.lib``       864,074      801d57e2c89583465c3f692d682202d9559eae1e54f0cfe214032dccc3c34781
``fps_engine.func.sdc``     6,180        1fd61c5a34a21f31fec6cf722599a04503cf1dec25fcff47fef68f144c0a2d5b
``fps_engine.shift.sdc``    4,507        d665045b55fbc6df1e1351e97658ab6dfe131ad2f094a1230b8abe0c65615c5d
=========================== ============ ================================================================

Release 1.2.1 against release 1.2.2 (sign-off runs 11 and 12 and their
release runs):

============================== ======================== ========================
Figure                         Release 1.2.1 (run 11)   Release 1.2.2 (run 12)
============================== ======================== ========================
final DEF and GDS              F61                      the same, bit for bit
power on the workload          105.5 mW                 105.5 mW
setup, SS / hold, FF           +19.0 / +8.6 ps          +19.0 / +8.6 ps
skew, SS / TT / FF             42.1 / 37.9 / 35.4 ps    42.1 / 37.9 / 35.4 ps
register clock slew, TT        47.6 ps                  47.6 ps
static drop, VDD / VSS         0.79% / 0.82%            0.79% / 0.82%
SLVT share                     13.6%                    13.6%
bench runs                     12                       12, ``back_to_back``
                                                        with 24 command cases
STATUS reads judged for bit 6  right after a start, and every read whose count
                               after 16 idle cycles     the interface gives
gate-level bench               24 of 24                 24 of 24
coverage, lines / branches     100% / 100%              100% / 100% (748 and 336)
mutants, all / control         29 of 30 / 20 of 20      30 of 30 / 20 of 20
bench time, sign-off           6.5 s                    7.0 s
whole sign-off run             2,737 s                  2,916 s
release run                    986 s                    1,140 s
============================== ======================== ========================

To rebuild release 1.2.2, check out its release commit in a clean clone and
run ``make signoff``, then ``make handoff`` for the files. The rebuilt GDS
has the sum above. Releases 1.2.1, 1.2 and 1.1 rebuild the same way from
their own commits (4691a37, b5f1cb1 and cce3142).

Known limits of the checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

STATUS bit 6 is judged at the ports in every STATUS read whose count
*Interface of fps_engine* (Command and status) gives. After a reset that
meets a command in flight, and for a start that begins less than 16 ring
cycles after both resets have ended, the interface gives no count, so the
bench does not judge bit 6 until a STATUS read shows it low, which it takes
as observed and not as predicted. The bench allows one edge of margin on
those 16 cycles, so a start in that edge is not judged either. Of the
STATUS reads, the bench judged 48 of 173 in
``core_reset``, 81 of 195 in ``both_resets``, 31 of 44 in ``ring_reset``,
80 of 85 in ``back_to_back``, and every read of the other runs.

STATUS bits 5:0 and the counters are exact only in the 24 command cases and
at the existing checkpoints (the job's end, after refusals and after
resets). Elsewhere the bench's earlier bounds apply.

The command cases hold the job in its load phase, and the packet after the
start is always eight flits. A start sent during sampling or query, and a
long run across edge L + 7 that delays the outcome snapshot, are covered by
the model's self-test alone, not at the ports.

The drc deck drew the same 128 of 637 windows in sign-off run 12 and its
release run (the default seed).

Release 1.3
-----------

Release 1.3 is flow run F61 with ECO 1, rebuilt by sign-off run 13 from a
clean checkout of commit 9fc59b9 (*Sign-off run 13*). Its release run read
the same build (*Release run of 1.3*). It is the block's first ECO.

ECO 1 returns 10,916 SLVT cells to the LVT masters of the same footprint on
F61's final database, where each keeps its worst path at its slack as built
or at 40 ps, whichever is less, at SS in both modes and in the router's
timer and sign-off's (*fps_engine plan*, ECO 1). Registers, port buffers and
the clock network keep their masters. Nothing else changes: sign-off's
frozen check found the ports, pins, outline, placement, clock tree, logic
and every wire and via as in F61. The SLVT share falls from 13.6% to 3.3%,
and the workload's power from 105.5 to 104.8 mW. The release also records
why the two timers read the broadcast class 4.9 ps apart (*Timing reading of
release 1.2.2*), and runs the drc deck in five draws (*DRC draws of release
1.3*).

The LEF and both SDC files equal release 1.2.2's byte for byte. The netlist
equals release 1.2.2's with the swapped cells' masters renamed, and the
SPEF files equal it in every value, with the masters renamed in their
connection lists and a new date line. The three Liberty views change, and
the committed copies in ``views/`` are the new ones.

=========================== ============ ================================================================
File                        Bytes        SHA-256
=========================== ============ ================================================================
``fps_engine.gds``          153,192,656  17fd50ea1f18635d061119236ca75727e442cd909358cc620af7c612ab90c6d5
``fps_engine.v``            13,640,867   59e5e23e6a25019994800a9ae629011093f62f27a8220084fe544a98f0a02ed5
``fps_engine_SS.spef``      188,924,408  ba2ea0b6c97962e1241d9a2696aa9a43cc79a41c0cd43af0a062d134819de2ef
``fps_engine_TT.spef``      188,924,408  ba2ea0b6c97962e1241d9a2696aa9a43cc79a41c0cd43af0a062d134819de2ef
``fps_engine_FF.spef``      188,924,408  ba2ea0b6c97962e1241d9a2696aa9a43cc79a41c0cd43af0a062d134819de2ef
``fps_engine.lef``          74,916       d5c5efda76ce0992a792ea3511fefb5e1272c3224520f76c6aa3b2b0713b0db7
``fps_engine_SS.lib``       887,558      3dc286a239ad57e019d08fea75f07217a3ede9bd9921f909f41905b8fc899eb6
``fps_engine_TT.lib``       873,140      11039321b6d8742329e7c8727333482c44dafa82198556662d31dd85465f47c6
``fps_engine_FF.lib``       864,526      10a084138c2e051b5058170f925ad67e0f767ed1b9a8455c6999c83d8abde14a
``fps_engine.func.sdc``     6,180        1fd61c5a34a21f31fec6cf722599a04503cf1dec25fcff47fef68f144c0a2d5b
``fps_engine.shift.sdc``    4,507        d665045b55fbc6df1e1351e97658ab6dfe131ad2f094a1230b8abe0c65615c5d
=========================== ============ ================================================================

Release 1.2.2 against release 1.3 (sign-off runs 12 and 13 and their
release runs):

============================== ======================== ========================
Figure                         Release 1.2.2 (run 12)   Release 1.3 (run 13)
============================== ======================== ========================
layout                         F61                      F61 with ECO 1
SLVT share                     13.6%                    3.3%
power on the workload          105.5 mW                 104.8 mW
leakage / internal / switching 1.93 / 52.56 / 22.02 mW  1.81 / 52.04 / 21.98 mW
setup, SS / hold, FF           +19.0 / +8.6 ps          +18.9 / +8.6 ps
skew, SS / TT / FF             42.1 / 37.9 / 35.4 ps    42.1 / 37.9 / 35.4 ps
register clock slew, TT        47.6 ps                  47.6 ps
static drop, VDD / VSS         0.79% / 0.82%            0.79% / 0.81%
broadcast / stall              +30.6 / +59.0 ps         +30.7 / +45.0 ps
macro read / argmax            +31.4 / +27.2 ps         +31.7 / +27.1 ps
input / output ports           +18.5 / +83.1 ps         +18.4 / +83.2 ps
drc draws                      1 (128 windows)          5 (320 windows)
whole sign-off run             2,916 s                  2,510 s 
release run                    1,140 s                  1,189 s
============================== ======================== ========================

The path classes are the stricter of the router's timer and sign-off's on
sign-off's parasitics (*Timing reading of release 1.2.2*); release 1.2.2's
row takes the lower of each class from that record.

To rebuild release 1.3, check out its release commit in a clean clone and
run ``make signoff``, which rebuilds F61, checks it against the sums in
``eco/eco1_start.sha256`` and runs ECO 1, then ``make handoff`` for the
files. The rebuilt GDS has the sum above. ``signoff/fps_engine.toml`` still
signs F61 itself, without the view comparison. Release 1.2.2 and the
releases before it rebuild from their own commits (12bbe2b, 4691a37,
b5f1cb1 and cce3142) with ``make signoff``, since each commit's Makefile
builds and signs its own layout.

Known limits of the checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The drc deck checks no implant width or spacing, and ECO 1 changes the
implant layers of 10,916 cells. Five draws of the deck passed on ECO 1's
GDS and together checked 320 of the die's 637 windows; the rest were
not checked. The timing of the flow's own extraction was not brought to
sign-off's, and reads some of ECO 1's paths up to 41 ps lower (*fps_engine
plan*, Figures).

Release 1.3.1
-------------

Release 1.3.1 keeps release 1.3's RTL and layout, flow run F61 with ECO 1,
rebuilt by sign-off run 14 from a clean checkout of commit a4a432f
(*Sign-off run 14*). Its release run read the same build (*Release run of
1.3.1*). The rebuilt F61 and ECO 1 equal release 1.3 bit for bit: F61's
final database and DEF match ``eco/eco1_start.sha256``, and ECO 1's DEF
(``4bd147be...``) and GDS (``17fd50ea...``) are release 1.3's.

The release changes the bench, the reference model and the interface
document:

* The interface now gives bit 6, and bits 5:0 while bit 6 reads 0, where a
  core reset, a ring reset or both meet a start command, and for a start
  right after the resets (*Interface of fps_engine*, Bit 6 across resets).
  Two rows that the RTL contradicted are corrected: a core reset drops the
  command only if the request is still high when the core leaves reset, and
  ends it otherwise, and after such a reset bit 6 can read 0 before bits 5:0
  show the outcome.
* The ring agent steps the command and snapshot handshakes at every edge of
  both clocks, so every STATUS read of every run has its bit 6 judged at the
  ports. It runs two copies, one of which misses a change less than 100 ps
  before an edge, and a bit on which they disagree is free. The interface's
  table of the packet after a start is still checked on every read.
* New command cases at the ports in ``back_to_back`` and ``stalls``: a start
  and configuration writes in the load, sampling and query phases and under
  an output stall, a second start inside and after each start's bit 6
  window, and runs that hold ``ring_in_valid`` high across edge L + 7. Each
  is judged against the model, STATUS bits 5:0 and the four counters
  included, and the job that follows must run the written configuration.
* The handshake wrapper of ``tb/run.sh`` compares the model's bit 6, bits 5:0
  and bit 7 with the ring node at every ``ring_clk`` edge.

============ ========================= =========================
Run          STATUS reads, release 1.3 Release 1.3.1
             (bit 6 judged of all)     (judged, free, all)
============ ========================= =========================
core_reset   48 of 173                 303, 0, 303
ring_reset   31 of 44                  67, 0, 67
both_resets  81 of 195                 344, 0, 344
back_to_back 80 of 85                  115, 0, 115
stalls       10 of 10                  22, 0, 22
other runs   47 of 47                  47, 0, 47
============ ========================= =========================

The counts come from the bench runs of sign-off run 14, and those of
release 1.3 from its release run. Bits 5:0 are judged in 440 of those reads
where the agent knows the core's status, and in the command and phase cases
against the model. The gate-level bench passed every run on the synthesized
netlist and on ECO 1's in sign-off run 14, and on F61's final netlist in a
run of the check alone on F61's configuration (``signoff run
signoff/fps_engine.toml --only gatesim``, 24 of 24).

The records of the release compare the flow's extraction with sign-off's
net by net and name the cause of the 41 ps (*Extraction correlation of
release 1.3*), and add eight drc draws, which bring the windows checked to
401 of 637 (*DRC draws of release 1.3.1*). ``scripts/spef_compare.py`` and
``scripts/slack_compare.py`` are new, the path check can write a table of
every endpoint at any corner, and ``scripts/drc_windows.py`` can map the
checked windows.

The hand-off files equal release 1.3's (Release 1.3 above) byte for byte,
except the three SPEF files, whose date line is the run's own
(``a0a26d00...``, 188,924,408 bytes).

Release 1.3 against release 1.3.1 (sign-off runs 13 and 14 and their
release runs):

============================== ======================== ========================
Figure                         Release 1.3 (run 13)     Release 1.3.1 (run 14)
============================== ======================== ========================
layout                         F61 with ECO 1           the same, bit for bit
power on the workload          104.82 mW                104.82 mW
setup, SS / hold, FF           +18.9 / +8.6 ps          +18.9 / +8.6 ps
STATUS reads, bit 6 judged     297 of 554               898 of 898
bench runs in sign-off         3.8 s                    5.0 s
coverage, lines / branches     748 / 336 of 748 / 336   748 / 336 of 748 / 336
mutants                        30 of 30, 20 of 20       30 of 30, 20 of 20
gate-level bench               24 of 24                 24 of 24
drc draws                      5 (320 windows)          13 (401 windows)
whole sign-off run             2,510 s                  2,440 s
release run                    1,189 s                  1,228 s
============================== ======================== ========================

To rebuild release 1.3.1, check out its release commit in a clean clone and
run ``make signoff``, then ``make handoff`` for the files, as for release
1.3. Release 1.3 and the releases before it rebuild from their own commits
(b55fbcf, 12bbe2b, 4691a37, b5f1cb1 and cce3142).

Known limits of the bench
~~~~~~~~~~~~~~~~~~~~~~~~~

* The agent's model of the handshakes follows the RTL's form, two flip-flops
  and a request and an acknowledge, so it would not catch an intent that the
  interface and the RTL get wrong together. The Python model's reset trace is
  an independent and coarser view, checked against the RTL only in a scratch
  run, not in CI.
* No STATUS read fell in a synchronizer's free window in any run; the free
  path was reached only at the edge level of the wrapper (1 edge in
  ``core_reset`` and 12 in ``both_resets``).
* The agent gives bits 5:0 only where it knows the core's status, after a
  core reset or a drop and until the next command is taken. The outcome of a
  taken command is judged by the command and phase cases instead.
* The Python model's ring trace still refuses a start less than 16 cycles
  after a reset, which is stricter than the interface's rule from edge
  B + 3; its reset trace covers those starts.
* The every-edge comparison of the handshake wrapper runs only in
  ``tb/run.sh``, not in sign-off's bench, which builds the bench without the
  wrapper.
* The agent's handshake model repeats its step code for its two copies and
  both clocks, and the phase cases repeat some of the command cases' setup.

Release 1.4
-----------

Release 1.4 is flow run F76, laid out again from the RTL frozen at commit
b0861f7 and rebuilt by sign-off run 15 from a clean checkout of commit
4b8a93e (*Sign-off run 15*). Its release run read the same build (*Release
run of 1.4*). The flow's own final database is the released layout, with no
late change after it, and ``signoff/fps_engine.toml`` signs it off with the
release's goals. The bench, the model and the RTL are unchanged.

The flow changes in five ways (*fps_engine plan*, Routed timing and repair;
*Repair runs of release 1.4*):

* Every routed stage times sign-off's extraction of its own DEF, and the
  router's extraction runs nowhere in the flow. The flow's final report and
  sign-off's slack check read the worst setup at SS and hold at FF 0.3 and
  0.1 ps apart (*Flow against sign-off on release 1.4*).
* The repairs of global routing and of the routed passes keep every cell
  dont_touch that neither lies on a failing path nor shares a net with one,
  bar SLVT in their first setup call, and pad hold only where it misses. An
  own check reads every change: 15,305 changes in sign-off run 15, 8,011 of
  them beside failing paths and none on paths that met both margins.
* The last functional pass runs again while sign-off's extraction of it shows
  a violation, and a leakage recovery stage gives SLVT to the cells of paths
  under 40 ps on the final wires and takes every other SLVT cell back to LVT
  where its paths keep their slack.
* The routed clock tree is checked at SS, TT and FF before the final stage,
  the trim pass aligns the taps only where the routed skew exceeds 45 ps, and
  the shared gates are sized while their part buffers read over 60 ps.
* Release 1.3.1's 21 spare clusters stay where they stood, and four more
  stand inside the pin channels, so every register lies within 50 um of a
  cluster (45.0 um at most).

The LEF equals release 1.3.1's byte for byte. The netlist, the SPEF files,
the GDS, the three Liberty views and both SDC files change, and the committed
views in ``views/`` are the new ones.

=========================== ============ ================================================================
File                        Bytes        SHA-256
=========================== ============ ================================================================
``fps_engine.gds``          153,394,736  4a74c7d44e4ef3fc9324c069b134786b9aa3e6d79d14b39fb4ecc1bad4dc1d60
``fps_engine.v``            13,436,123   8cb63afd78c4b358a05ff1e82890de82ece63db1ff7fa9b1d7c3e73f18770940
``fps_engine_SS.spef``      189,743,625  8b406aad26de0e8246d339aae9b646f208a3552d9ba89e3d9bb2f9c3bc6887cc
``fps_engine_TT.spef``      189,743,625  8b406aad26de0e8246d339aae9b646f208a3552d9ba89e3d9bb2f9c3bc6887cc
``fps_engine_FF.spef``      189,743,625  8b406aad26de0e8246d339aae9b646f208a3552d9ba89e3d9bb2f9c3bc6887cc
``fps_engine.lef``          74,916       d5c5efda76ce0992a792ea3511fefb5e1272c3224520f76c6aa3b2b0713b0db7
``fps_engine_SS.lib``       893,760      5cf49ccc0218923babaa9b2c38449f332722abd56096563f401809472392c7b6
``fps_engine_TT.lib``       877,887      619fa5dc393ec9355c4a23bba5cd7fbb7e56d02bad0ea85ba75ab894584faaa5
``fps_engine_FF.lib``       873,322      667a57fb7ce288c5fbb7455f2b5c832c9ab5a57cae2534ac5d41e2308832ce18
``fps_engine.func.sdc``     6,180        57ff3253c4532871f20639e17e642c341e7edc4f8319b72b5dc77e1c0434d5f4
``fps_engine.shift.sdc``    4,507        b0e1866a7aa17db378e2facda8877227a9968e7f5f35b22fcef6614d7e8f40fb
=========================== ============ ================================================================

Release 1.3.1 against release 1.4 (sign-off runs 14 and 15 and their
release runs):

============================== ======================== ========================
Figure                         Release 1.3.1 (run 14)   Release 1.4 (run 15)
============================== ======================== ========================
layout                         F61 with ECO 1           F76, the flow's own
SLVT share                     3.3%                     4.7%
power on the workload          104.82 mW                103.91 mW
leakage / internal / switching 1.81 / 52.04 / 21.98 mW  1.81 / 51.41 / 21.69 mW
setup, SS / hold, FF           +18.9 / +8.6 ps          +21.7 / +9.0 ps
skew, SS / TT / FF             42.1 / 37.9 / 35.4 ps    42.4 / 40.7 / 38.9 ps
register clock slew, TT        47.6 ps                  49.4 ps
static drop, VDD / VSS         0.79% / 0.81%            0.79% / 0.80%
broadcast / stall              +30.7 / +45.0 ps         +40.5 / +36.3 ps
macro read / argmax            +31.7 / +27.1 ps         +40.2 / +40.0 ps
load stream in / out           +24.7 / +156.3 ps        +44.8 / +95.8 ps
output stream in / out         +18.4 / +83.2 ps         +21.7 / +94.1 ps
spare cells, beyond 50 um      714, 514                 850, 0
flow against sign-off, SS      10.2 ps apart            0.3 ps apart
wire length                    1,007,240 um             1,004,319 um
drc draws                      13 (401 windows)         13 (397 windows)
whole sign-off run             2,440 s                  3,767 s
release run                    1,228 s                  1,341 s
============================== ======================== ========================

The path classes and ports are the stricter of the router's timer and
sign-off's on sign-off's parasitics. Release 1.3.1's leakage, internal and
switching power are release 1.3's, which it equals.

To rebuild release 1.4, check out its release commit in a clean clone and
run ``make signoff``, then ``make handoff`` for the files. The rebuilt DEF
and GDS have the sums ``f8d6572f...`` and ``4a74c7d4...``, which
``eco/start.sums`` also holds for the database and DEF. Release 1.3.1 and
release 1.3, which carry ECO 1 on flow run F61, rebuild from their release
commits (2eae461 and b55fbcf) with ``make signoff``, whose Makefile builds
F61, checks it against ``eco/eco1_start.sha256`` and runs ECO 1; the
releases before them rebuild from 12bbe2b, 4691a37, b5f1cb1 and cce3142.
ECO 1's files are also kept in ``eco/release-1.3.1/``, outside the build.

Known limits of the flow
~~~~~~~~~~~~~~~~~~~~~~~~

* The stall class from ``out_ready`` reads +36.3 ps, 8.7 ps under release
  1.3.1 and under the release's floor of 40 ps. Three attempts did not bring
  it back: a routed setup margin of 30 ps (flow runs F70 and F71), hold
  buffers judged at each corner's own delay (from F71 on), and SLVT on every
  path under 40 ps after routing (F75 and F76), which stopped with paths
  under 40 ps and no cell left to change on them. The paths start at a port
  whose budget counts from the registers' mean clock arrival, their registers
  were clocked 60 to 80 ps earlier at SS on the layouts traced, and hold at
  FF needs buffers on the same paths. It stands in ``signoff/pending``
  under the key ``paths-stall`` with this figure and cause, and the README
  lists it as a weakness.
* The load stream's out port (``in_ready``) reads +95.8 ps, 60.5 ps under
  release 1.3.1 and far inside its 290 ps budget. No attempt was made on it,
  and its cause was not traced. The README lists it as a weakness.
* Global routing ends with no gcell edge over capacity, but the first two
  routed passes end with 10 and 6 edges over the adjusted capacity after ten
  reroutes (all with free tracks), where release 1.3.1 ended every pass with
  none; their detailed routes are clean.
* The repairs change cells that share a net with a failing path: 8,011 of
  global routing's 13,607 setup changes. Holding them to the failing
  paths' own cells left the routed passes unable to close (flow runs F62 and
  F65).
* The routed passes' setup repair changed no cell on F76; the setup that the
  release reaches after routing comes from the hold buffers taken out of
  setup-critical paths, the first pass's balance and the SLVT step.
* The own checks read neither the register clock slew at TT nor the slew of
  every tree pin against sign-off's 50 ps; sign-off's clocks check does, and
  failed flow run F75 on it.
* The project's own path check fails on the stall class's floor, so ``make
  signoff`` ends with an error after sign-off's verdict: 19 of 20 own checks
  pass on sign-off run 15's build at the release commit and on sign-off run
  16's, and each check fails on its bad input (*Sign-off run 15*, *Sign-off
  run 16*).
* With ``out_ready`` high the bench expects the groups of a job
  ``max(32, W + 1)`` cycles apart, which the query misses for ``W`` of 22
  to 40 (*Interface of fps_engine*, Query). No bench run holds ``out_ready``
  high through such a job, so the check passes, and a run that did would
  fail on a correct engine.
* The drc deck checks no implant width or spacing, and the recovery changes
  the implant layers of 7,950 cells (396 to SLVT, 7,554 to LVT); thirteen draws of the deck checked 397 of the die's 637 windows, and the rest were not checked (*DRC draws of release 1.4*).
