Clock power runs: E1 to E4, F10 to F20
======================================

These runs took the workload power of release 1.0 (121.1 mW in sign-off run
6) below 109 mW on the same RTL, clock, outline and targets. The group table
of ``power-1.0.rst`` put 29.2 mW in the clock network above the registers'
clock pins: 3,760 clock gates of about six registers each, a BUFx6f behind
each gate, and tap trees that drove 8.5 pF of gate clock pins. Synthesis had
cut each of 107 enables into gates of six registers in netlist order.

Runs E1 to E4 stopped at the clock tree or at global routing and were judged
with the project's power estimate (``scripts/power_estimate.tcl``) on the
activity of sign-off run 6. Their netlists came from a new synthesis, so the
new gates and buffers and most data cells took the activity that the timer
propagates, and their data logic read 2 to 5 mW above sign-off; the clock
network column is the figure that decided. F10 to F14 ran to the final
database, and F10 and F12 were read by sign-off's power, slack, electrical
and clocks checks alone. Sign-off run 7 read F14 whole and failed on five
register clock pins (``signoff-7.rst``). F20 is the layout of release 1.1
(sign-off run 8, ``signoff-8.rst``).

Runs
----

===== ======================================= =========== ======= ========= ======== ====================
Run   Change                                  Judged at   Gates   Clock net Power    Result
                                                                  mW        mW
===== ======================================= =========== ======= ========= ======== ====================
E1    16 registers a gate, gate drives them   clock tree  1,803   30.7      --       598 nets still need
                                                                                     a builder tree
E2    E1, registers regrouped by place into   clock tree  2,419   22.1      --       reach of 40 um splits
      16 within 40 um                                                                sparse enables
E3    32 a gate, regrouped into 32 within     clock tree  915     24.7      --       builder gave 2,430
      100 um, builder tree behind each gate                                          BUFx12f
E4    E3, one buffer behind each gate         clock tree  915     12.9      --       kept
F10   E4 to the final database                sign-off    915     11.9      105.4    2,937 register pins
                                              (partial)                              over 60 ps at TT
F12   drivers sized at their registers on     sign-off    897     11.8      105.3    scan enable 458 ps,
      the built tree, scan enable held        (partial)                              shift hold -1.9 ps
F13   scan enable buffers held, nets free,    own skew    897     --        --       skew 63.5 ps at SS
      shift hold margin 25 ps
F14   drivers sized before the taps are       sign-off 7  897     --        104.6    5 register pins at
      built, on a clock of their own                                                 61.3 ps at TT
F15   F14, a builder tree below each driver   global      --      --        --       hold -26.0 ps, not
      over the aim at its largest size        route                                  routed
F16   F14, such drivers split in two before   routed      --      --        --       setup -8.8 ps
      the taps are built, halves BUFx16f
F17   F16, halves sized again from BUFx6f     routed      --      --        --       setup -14.1 ps
F18   F14, a routed driver over 68 ps at SS   own skew    --      --        --       skew 71.4 ps at SS
      split in the balance pass
F19   F18, its gate an ICGx5                  own skew    --      --        --       skew 59.9 ps at SS
F20   F18, its gate an ICGx8DC                sign-off 8  see below see below see below release 1.1
===== ======================================= =========== ======= ========= ======== ====================

Gates and buffers
-----------------

E1 bounded synthesis to 16 registers a gate and let a gate of up to 16
registers within 40 um drive them, sized from ICGx2 to ICGx5. Placement
spreads the registers of one enable, so 517 gates still needed copies and 598
gated nets a tree of the builder, and the clock network did not fall. In E2
the clock tree stage regrouped the registers of each enable by place, since
the gates of one enable are equal. Groups of 16 within 40 um gave 2,419
gates, more than synthesis had made, because the registers of one enable lie
among those of others. E3 took groups of 32 within 100 um (915 gates) and let
the builder drive each group; it put a BUFx12f at each root and 2.7 buffers a
group, which repair then moved to SLVT. E4 put one buffer at the centre of
each group behind an ICGx2, sized from BUFx4 to BUFx12f, which brought the
estimated clock network from 29.2 to 12.9 mW.

Sign-off confirmed the figure on F10: 105.4 mW, of which 11.9 mW in the clock
network. Its clocks check then failed: 2,937 register clock pins read over
the 60 ps at TT that sign-off allows on ASAP7 (107.9 ps at worst), all behind
BUFx4 and BUFx6f drivers. The drivers had been sized on the slew at their own
output, with ideal clocks, where the timer gives the clock network no slew, so
most stayed at the smallest size. The electrical check failed on the scan
enable tree (358 ps at SS on a BUFx3 that repair had put behind a shrunk tree
buffer), because both modes hold ``scan_en`` by case analysis and repair
sees no slew there.

F12 sized the drivers on the built tree, at their registers, and held the
scan enable tree's buffers and nets. All register clock pins read within 60
ps at TT (56.4 ps), but the held upper nets of the scan enable tree reached
458 ps at SS, and one path from the ring to the core in shift mode missed
hold by 1.9 ps at FF: the shift pass had left it at +16.3 ps, and the
functional passes after it moved the taps of the core tree. F13 held the
scan enable buffers alone and kept 25 ps of hold in the shift pass; its own
skew check read 63.5 ps at SS, because the drivers were sized after the
builder had balanced the taps with their first sizes. F14 sizes them before
the taps are built, on a clock of their own at the gates' clock pins, and
read 54.4, 42.9 and 38.8 ps at SS, TT and FF. A trial of F14 with a tree
skew bound of 25 ps in place of 40 read 46.6 ps at SS but ended the flow at
-2.0 ps of setup, so it was not taken.

Sign-off run 7 read F14 whole and passed every check but one: five register
clock pins read 61.3 ps at TT against 60 ps, all behind one BUFx16f at the
centre of a wide group of the compaction unit's slots (71.5 ps at SS on the
flow's wires). Fixing such drivers before the taps are built cost timing:
a builder tree below each of the 77 drivers over the aim left hold at -26.0
ps at global route (F15), and splitting them in two ended the routed repair
at -8.8 ps (F16, halves at BUFx16f) and -14.1 ps (F17, halves sized again).
The first functional routed pass now reads the gated drivers on the routed
wires and splits the one over 68 ps at SS there, with a second BUFx16f on
the same gate for the far half of its registers. Behind its ICGx2 the two
buffers came 16 ps late and the skew rose to 71.4 ps at SS (F18), behind an
ICGx5 to 59.9 ps (F19), and behind an ICGx8DC it stayed at 54.4 ps (F20),
with the register clock pins at 54.2 ps at TT at worst.

Figures
-------

========================= ============= ============= ============= =============
Figure                    Release 1.0   F10           F12           F20 (1.1)
                          (run 6)       (partial)     (partial)     (run 8)
========================= ============= ============= ============= =============
power, mW                 121.1         105.4         105.3         104.6
clock network, mW         29.2          11.9          11.8          11.9
flip-flops, mW            22.8          23.2          23.3          22.8
data logic, mW            16.0          17.2          17.2          16.8
insertion SS/TT/FF, ps    524/394/320   567/427/347   555/419/342   560/423/346
register clock slew, ps   24.0          107.9         56.4          54.1
setup at SS, ps           +16.8         +11.6         +14.4         +10.8
hold at FF, ps            +9.7          +3.3          -1.9 (shift)  +11.1
broadcast / stall, ps     +25.2 / +86.9 +12.9 / +37.9 +33.6 / +97.7 +32.1 / +78.8
macro read / argmax, ps   +57.3 / +49.4 +37.0 / +15.4 +15.3 / +16.1 +28.6 / +40.6
========================= ============= ============= ============= =============

Register clock slew is sign-off's figure (``clock_slew_ps``, the worst
register clock pin at TT). The path classes are the project's path check on
each run's sign-off parasitics at SS. In F10 and F12 the flip-flops drew
0.4 to 0.5 mW more than in release 1.0, because their clock edges were
slower than behind the BUFx6f of release 1.0; in F20 they draw the same
22.8 mW. Data logic draws 0.8 to
1.2 mW more, with more buffers from repair.

Not checked
-----------

* The estimates of E1 to E4 propagate activity through the new cells. Only
  their clock network figure was compared, and F10 showed that the E4 figure
  (12.9 mW) was within 1.0 mW of sign-off's (11.9 mW).
* F11 is not in the table: it repeated F10's sizing with the scan enable
  tree held, and its database was reused for F12.
* No RTL change was made, because the clock tree alone met the target. The
  macros are already clocked only with their chip enable high
  (``power-1.0.rst``). The registers were not searched for cycles whose
  results nothing uses. Of the 1,010 registers without a gate, synthesis
  left 207 with their enable multiplexer (204 with a late or untimed enable,
  3 in small sets); the others have no enable.
