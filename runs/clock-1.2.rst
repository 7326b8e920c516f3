Clock margin and power runs: F21 to F52
=======================================

These runs rebuilt the balance of the clock tree for release 1.2, so that
skew at SS and the register clock slew at TT stay within 50 ps, against
54.3 ps and 54.2 ps in release 1.1 (flow run F20 on the parasitics of
sign-off run 8). Each run was read on the sign-off command's own parasitics
(``signoff run --only parasitics,slack,electrical``) and the project's
arrival and slew script, without derates, unless the table says otherwise.
All ran at 8 threads except F30 and F31 (6). F21 to F24 were built
without the footprint table, spares and decap, which joined from F25 on.

Cause
-----

On F20 the eight taps' median arrivals lay 29 ps apart, because the routed
balance moved a tap only by whole delay buffers (26 ps) and judged it by the
middle of its window. A few gated drivers stood 10 to 15 ps off the rest of
their tap. Every gated driver whose registers read over 45 ps of slew at TT
spanned 78 to 98 um, and a larger buffer did not help a long leaf wire.

Runs
----

===== ========================================= ======== ======== ======= ============= ======== ==============================
Run   Change                                    Skew SS  Slew TT  Mean SS Setup / hold  Overflow Result
                                                (ps)     (ps)     (ps)    (ps)
===== ========================================= ======== ======== ======= ============= ======== ==============================
F20   release 1.1                               54.3     54.2     572     +10.8 / +11.1 4        baseline
F21   groups of 60 um, drivers sized to 45 ps,  49.2     42.9     612     +16.6 / +9.4  4        taps 12 ps apart on sign-off's
      taps aligned by buffer size, balance                                                       parasitics, 5 ps on the flow's
      ahead of the shift pass
F22   F21, cut resistances in the flow's        --       --       --      --            2        stopped: a resized tap buffer
      extraction, balance on sign-off's                                                          overlapped a flop
      extraction, squeeze timed move by move
F23   F22, resized tree cells legalized; M2 and 53.3     41.6     604     +14.2 / +10.9 0        one tap moved a row and came
      M3 adjustments 0.15 and 0.25                                                               9.5 ps late
F24   F23, narrower cells stay in place; R-Vt   51.8     42.0     606     -3.6 / +10.9  0        the same tap 13 ps late
      gates and BUFx3 in the squeeze
F25   F24 with the footprint, spares and decap, --       --       --      --            3        three taps 13 to 35 ps off
      four routed passes with a trim pass                                                        after their buffers were
                                                                                                 resized
F26   taps aligned by chains of sized delay     55.5     49.0     668     +1.1 / +9.5   0        one gated buffer moved 33 um
      buffers; M2 0.10, M4 0                                                                     by the legalizer, 32
                                                                                                 registers 20 ps late
F27   F26, gates put back beside their buffers  --       --       --      --            0        no gate had moved at the
      at the clock tree stage                                                                    clock tree stage; stopped
F28   F26, a resized clock cell that moved      35.3     38.2     665     +3.4 / +9.5   0        skew and slew met; setup
      over 5 um takes back its size before the                                                   +3.4 ps
      repair
F29   F28, hold buffers on setup-critical paths --       --       --      +3.4 / +9.6   0        no setup gained
      removed one at a time
F30   F29, enables traced through inverter      --       --       --      --            --       stopped before detailed
      pairs (1,385 gates in place of 1,527)                                                      routing: hold -11.5 ps at
                                                                                                 global route
F31   F29 without R-Vt gates and BUFx3 in the   --       --       --      flow -1.7     0        the same setup as F29
      squeeze                                                                                    in the flow's timing
F32   F31 at 8 threads                          35.2     --       --      +3.2 / +9.1   0        a leaf buffer at the end of a
                                                                                                 101 um wire, sized up twice,
                                                                                                 read 97.1 ps at SS (limit 80)
F33   F32, a larger size kept only where its    37.0     --       --      +1.4 / +9.7   0        the same wire read 85.2 ps
      input stays within 70 ps at SS                                                             without the sizing
F34   F33, repeaters in the first routed pass   --       --       --      flow +0.1     0        three repeaters took their
      on tree inputs over 70 ps at SS                                                            registers about 15 ps late;
                                                                                                 the trim pass left 48.8 ps
F35   F33, repeaters at the clock tree stage on --       --       --      --            --       34 repeaters, the slowest tap
      tree wires over 60 um                                                                      47 ps later; stopped
F36   F35 with repeaters over 90 um only        --       --       --      --            0        13 repeaters after the build,
                                                                                                 leaf spread 55.3 ps in the
                                                                                                 balance; stopped
F37   F33, the builder keeps tree wires within  --       --       --      -3.1 / +7.7   0        setup missed at sign-off
      90 um (``-distance_between_buffers``)
F38   F33, a repeater in the first routed pass  34.8     38.3     654     +4.7 / +8.9   0        sign-off run 9: every check
      on a tree input over 75 ps at SS                                                           but power, 112.7 mW against
                                                                                                 109 mW
F39   F38 with gate groups of up to 80 um       51.8     44.9     605     -3.0 / +8.9   0        power 108.95 mW, but skew
      (1,191 gates)                                                                              and setup missed; not
                                                                                                 committed
F40   F38 with gate groups of up to 70 um       35.0     --       --      +3.0 / +5.8   0        power 112.0 mW; not
      (1,354 gates)                                                                              committed
F41   F38 with groups of up to 100 um, one      --       --       --      flow -20.1    0        gated drivers 53.8 ps apart
      buffer for each 60 um part of a wider                                                      in the first routed pass;
      group, a buffer behind every gate                                                          not read by sign-off
F42   F38, stream pins floating in the first    52.0 fl  --       --      -10.9 / +11.3 0        107.7 mW; HPWL 922 mm
      placement                                                                                  against 1,078 mm
F43   F42, a buffer behind every gate           --       --       --      flow -30.6    0        not read by sign-off
F44   F42 with groups of up to 80 um            51.7 fl  --       --      flow -2.1     0        not read by sign-off
F45   F42 with release 1.1's groups (100 um,    --       --       --      --            0        stopped in the trim pass: a
      aim 55 ps)                                                                                 second split took the name of
                                                                                                 the first
F46   F45, a unique name for each split         87.3 fl  --       --      +13.9 / +9.2  0        106.1 mW; the trim pass split
                                                                                                 11 drivers
F47   F46, no split in the trim pass            71.6 fl  --       --      flow +10.1    0        30 split gates taken back to
                                                                                                 ICGx2, their registers last
F48   F47, a gate of a split pair keeps its     46.0     64.0     --      +12.7 / +8.3  0        106.3 mW; 46 register clock
      ICGx8DC                                                                                    pins over 50 ps at TT
F49   F48, groups over 80 um get one buffer for 45.0     66.6     --      +13.3 / +9.3  0        8 register clock pins over
      each 60 um part at the clock tree stage                                                    50 ps, behind 3 drivers left
                                                                                                 at the largest size
F50   F48, splits in the trim pass again        --       64.8     --      flow +11.8    0        24 register clock pins over
                                                                                                 50 ps
F51   F49 with parts from 70 um                 --       --       --      -3.3 / --     0        ``out_ready`` missed setup
F52   F49, splits in the trim pass again        42.5     47.0     --      +19.0 / +9.4  1        104.2 mW; every margin bar
                                                                                                 met; release 1.2
F53   F52, M2 reserves 0.05 at global route     --       --       --      flow -1.9     0        gated drivers 55.7 ps apart
                                                                                                 in the trim pass; not read
                                                                                                 by sign-off
===== ========================================= ======== ======== ======= ============= ======== ==============================

Setup and hold are sign-off's worst figures at SS and FF; "flow" marks the
flow's own timing. The overflow is that of the last global route before
detailed routing. F32 to F34 and F48 to F52 report the own skew check at SS
(sign-off's parasitics) in the skew column, and "fl" marks the same check on
the flow's own final parasitics. From F48 on the slew column is the worst
register clock pin at TT on sign-off's TT parasitics, read by a timing
script outside the repository (the own clock slew check reads every tree
pin, gates included, not the registers alone). F41 to F52
ran their routed passes at 8 threads; the clock tree stage of F42, F44 and
F45 to F48 ran at 7, and every placement from F42 on is the one of F42
(8 threads). Setup, hold and power of F42 and F46 to F52 come from
``signoff run --only parasitics,slack,power`` (F48 also electrical).

Findings
--------

The router's own extraction, without the kit's cut resistances, read the
taps up to 12 ps apart from sign-off's (F21), so the flow now sets them and
the balance reads the routed design as sign-off extracts it. Resizing a tap
buffer routes its whole net again, which moved taps by 9 to 35 ps (F23 to
F25), so the taps are now aligned by chains of delay buffers ahead of the
tap buffers, whose nets are short, and trimmed once more on the first pass's
wires. On F28 the taps lay within 2.2 ps of each other in the trim pass, and
the skew on sign-off's parasitics fell to 35.3 ps.

The register clock slew fell with the 60 um groups from 54.2 ps to 38.2 to
49.0 ps at TT; the worst on F26 was the buffer that the legalizer moved.

Setup did not keep its margin. From F21 (+16.6 ps, 612 ps mean arrival)
to F28 (+3.4 ps, 665 ps), the spares and more clock gates deepened the
slowest taps' trees, and the taps are balanced to the slowest, so the clock
path after the H-tree's split grew by about 50 ps. With 5% OCV on each side,
that costs paths between taps about 5 ps. The worst path of F28, a minimum
bank's read into lane 6, also carries three hold buffers (90 ps) at the
register's input, which the lane's own short feedback path into the same
pin needs. F28, F29 and F31 each aimed at that margin and missed it, so the
setup goal in the sign-off configuration is back at the specification's
zero.

Not checked
-----------

F22, F25, F27, F29, F30 and F31 were not read by sign-off's clock figures;
F21 to F31 were not read by sign-off's power check. F41, F43, F44, F45, F47
and F50 were not read by sign-off's slack or power checks, and F51 not by
its power check. The skew of F42, F44, F46 and F47 was read on the flow's
own parasitics only. The register clock slews of F48 to F52 come from a
timing script outside the repository; sign-off's clock check reads F52 in
the release run. The estimates at the clock tree stage (F41, F43) are the
project's power estimate with sign-off run 9's activity, which reads
release 1.1's final layout 3.5 mW above sign-off's own figure, so only
their differences count.

Power
-----

Sign-off run 9 read 112.7 mW on F38 against the goal of 109 mW: the 60 um
groups took the gates from 891 to 1,540 and the tap trees from 407 to 906
buffers (``signoff-9.rst``). F39 cut the groups at 80 um instead (1,191
gates) and read 108.95 mW in sign-off's power check, with the register clock
slew at 44.9 ps at TT, but its skew at SS rose to 51.8 ps and ``out_ready``
missed setup by 3.0 ps, so the change was not committed. F40, at 70 um
(1,354 gates), kept the skew at 35.0 ps but read 112.0 mW, so the power
does not fall in step with the gate count; its cause between 70 and 80 um
was not traced.

The power of F38 was then traced group by group, on sign-off's instance
tables of runs 8 and 9 and on the project's power estimate at the clock tree
stage with run 9's activity. Two causes stood out.

* Placement. F38 placed the same netlist, pins and macros as release 1.1
  with 17% more wire: 1,078 mm of HPWL after placement against 922 mm, and
  1,142 mm routed against 981 mm. The floorplan fixed every pin, while
  release 1.1's first placement, which places the scan flops for the
  stitching, had let the ring, load and stream pins float along their edge
  within their regions. With fixed pins, seeds 2 and 3 gave 1,058 and
  1,051 mm, and release 1.1's flow with seeds 2 and 3 gave 970 and 960 mm,
  so the fixed pins, not the draw, made the difference. F42 lets those pins
  float in the first placement again and fixes them afterwards; it placed
  with 922 mm, routed with 999 mm and read 107.7 mW, with the data logic
  1.9 mW below F38's. Its skew (52.0 ps on the flow's parasitics) and setup
  (-10.9 ps) missed.
* Clock gates. With 60 um groups, 852 gates drove two to seven registers
  themselves, 10 to 40 ps behind the gate's clock pin against 50 to 60 ps
  for a gate with a buffer, and the tree builder balanced 312 of them by a
  buffer ahead of the gate, which runs every cycle (2.4 mW together on
  F38). On F38's placement, a buffer behind every gate took the estimate at
  the clock tree stage down by 1.9 mW, and a gate driving one buffer for
  each 60 um part of a 100 um group, with a buffer behind every gate (F41),
  by 3.3 mW. F41 left its gated drivers 53.8 ps apart, and the buffer
  behind every gate on F42's placement (F43) missed setup by 30.6 ps in the
  flow's timing.

F45 took release 1.1's groups back (100 um, an aim of 55 ps) on F42's
placement and read 106.1 mW with +13.9 ps of setup (F46). Its slow edges
needed splits, and two faults of the routed passes showed: a driver split in
the first pass and again in the trim pass took the same name (F45 stopped),
and the step that takes back a resized clock cell that the legalizer moved
over 5 um took the ICGx8DC of 30 split gates back to ICGx2, so their
registers came up to 43 ps after the median (F47). With both mended (F48)
the skew met 50 ps, but 46 register clock pins read over 50 ps at TT. F49
splits a group that spans over 80 um at the clock tree stage, one buffer for
each 60 um part behind its gate (8 pins left over 50 ps, behind three
drivers at the largest size), and F52 lets the trim pass split those three
again. F52 read 104.2 mW, +19.0 ps of setup and +9.4 ps of hold in both
modes, 42.5, 37.1 and 34.6 ps of skew at SS, TT and FF, and 47.0 ps on the
worst register clock pin at TT, which meets every bar of the release,
including the setup goal of +10 ps that F28, F29 and F31 had missed. The
setup goal is therefore back at +10 ps in the sign-off configuration.

F49 and F52 end global routing with one horizontal gcell edge a track over
the adjusted capacity (25 tracks on 24, with free tracks left on the layers),
in the south strip under the load channel at x 230.3 um, y 26.2 um, where
four clock nets of the new split buffers cross the load stream and the
broadcast; the ten reroute passes leave it. Three global routes on F52's
clock tree tried to clear it: M2 reserving a twentieth of its tracks in
place of a tenth cleared it (F53), but the trim pass then left the gated
drivers 55.7 ps apart and the flow's setup at -1.9 ps; M6 reserving none
left two edges, and a region under the channel where M2 reserves none left
23. The release layout keeps F52's edge, which detailed routing clears, and
*Release notes of fps_engine* (Release 1.2) lists it as a known weakness.

