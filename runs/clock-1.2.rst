Clock margin runs: F21 to F32
=============================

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
===== ========================================= ======== ======== ======= ============= ======== ==============================

Setup and hold are sign-off's worst figures at SS and FF; "flow" marks the
flow's own timing. The overflow is that of the last global route before
detailed routing. F32 to F34 report the own skew check at SS (sign-off's
parasitics) in the skew column.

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
F21 to F31 were not read by sign-off's power check.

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
was not traced. A layout that meets the power goal, the 50 ps bars and zero
setup together is still open.

