Repair runs of release 1.4
==========================

Release 1.4 lays the block out again from the frozen RTL with three changes
to the flow: every routed stage times sign-off's extraction, the repairs
change only the cells of failing paths and their nets, and the spare
clusters reach every register. These runs chose how. Each ran
``make finish`` in a scratch copy of the repository, from the clock tree
stage of release 1.3.1's netlist and floorplan (F62 to F67) or from a new
placement with the new spare cover (F68 on). Runs at 3, 6 and 8 threads gave
the same results where they were compared (F68 at 3 and 8 threads, bit for
bit to global routing). Sign-off's figures come from ``signoff run
signoff/fps_engine.toml --only power,slack`` on the run's final DEF.

Runs
----

"GR" is the setup slack at SS that the global routing stage reports on its
estimated wires. "Last pass" is the setup at SS and hold at FF that the last
functional pass reads on sign-off's extraction of the pass before it.

===== ================================================ ========= ===================== ============= ============================================
Run   Change                                           GR        Last pass             Skew SS       Result
===== ================================================ ========= ===================== ============= ============================================
F62   repair of few cells at a time, met cells kept    -10.8 ps  --                    --            one gcell edge over, routed repair inert
F63   repair of few cells at a time alone              +0.3 ps   --                    --            215 changes on paths that met
F64   met cells kept, full repair, GR margin 10 ps     +0.6 ps   +8.8 / -7.0 ps        --            541 buffers on nets of met cells
F65   as F64, GR margin 20 ps                          +3.7 ps   +0.1 / -5.8 ps        --            routed passes could not close
F66   cells and nets of met paths kept, one net free   +1.6 ps   -2.7 / +8.0 ps        --            skew check stopped on a make error
F67   release 1.3.1's repair, sign-off's extraction    +10.9 ps  +10.5 / +8.7 ps       44.1 ps       sign-off +19.0 / +8.6 ps, 104.83 mW;
                                                                                                     13,579 GR changes on paths that met
F68   new spare cover, GR margin 40 ps                 -0.8 ps   -23.0 / +3.8 ps       --            stopped
F69   two nets free                                    +7.4 ps   +18.1 / +3.4 ps       71.4 ps       74,389 cells free; skew check stopped it
F70   one net free, new cover, routed margin 30 ps     +0.4 ps   +10.0 / +0.9 ps       54.0 ps       skew check stopped it
F71   as F70 on release 1.3.1's cover                  +1.6 ps   +12.8 / +6.4 ps       43.9 ps       sign-off +11.5 / +7.7 ps, 103.75 mW
F72   F70 with the shared gates sized                  +0.4 ps   -6.9 / +6.4 ps        52.2 ps       shared gates over 60 ps: 54 to 13
F73   release 1.3.1's clusters kept, four added        +4.7 ps   +9.8 / +2.6 ps        50.5 ps       trim took the routed skew from 42.3 to 51.2
F74   F73 with the trim only over 45 ps, hold 9 ps     +4.7 ps   +4.8 / +8.7 ps        42.2 ps       last pass left -6.2 ps and a slew violation
F75   F74 with the last pass in rounds, SLVT step      +4.7 ps   +4.8 / +8.7 ps        42.2 ps       sign-off +22.5 / +8.7 ps, 103.9 mW; 11
                                                                                                     register clock pins over 50 ps at TT
F76   F75 with the drivers' slew repaired in the trim  +4.7 ps   +4.5 / +7.2 ps        42.4 ps       release layout (*Sign-off run 15*)
===== ================================================ ========= ===================== ============= ============================================

F62 to F66 changed only the repair. The router's repair of few cells at a
time (F62, F63) stopped short of its margin at global routing and changed
no cell in the routed passes. Keeping the cells of met paths from a full
repair (F64, F65) left the router free to put buffers on nets whose cells all
met, so their nets are kept too from F66 on. With only the cells of failing
paths free, the routed passes could not bring the paths that routing left
short back over zero, so the cells that share a net with them are free as
well. Release 1.3.1's repair on sign-off's extraction (F67) reached every
target of the release but changed 13,579 cells on paths that met at global
routing alone, which the release sets out to end.

F68 to F72 placed the helper cover that chose its clusters afresh, and the
routed tree read 52 to 71 ps of skew at SS; on release 1.3.1's cover (F71)
the same flow read 43.9 ps. F73 keeps release 1.3.1's 21 clusters and adds
four inside the pin channels, and its first pass left 42.3 ps once routed.
The trim pass, which judged its changes on estimated wires at 42.6 ps, then
left 51.2 ps, so it now runs only above 45 ps (F74).

On F74 the last pass rerouted a scan input net of lane 8, which read 341 ps
of slew at SS against the limit of 320 ps, and a lane path fell from +16.0 to
-6.2 ps. Neither the routed repair, which found no step worth its cost on
any of the 50 endpoints under 30 ps, nor a later pass sees that. F75 runs the
last pass again while sign-off's extraction of it shows a violation (its
second round checked clean), and the leakage recovery first gives SLVT to
the cells of paths under 40 ps on the final wires (377 cells), which no
route disturbs. Sign-off's timer read F75 at +22.5 ps of setup at SS and
+8.7 ps of hold at FF, and its power at 103.9 mW, but its clocks check failed:
F75 had skipped the whole trim pass, and the first pass's resized drivers
left 11 register clock pins over 50 ps of slew at TT once routed (72.1 ps at
worst). F76 repeats the slew repair of the gated drivers in the trim pass
and skips only the alignment of the taps and the squeeze of the spread.

What did not converge
---------------------

Four more trials were stopped after global routing or the first routed pass:
a routed repair price three times higher (no setup change that held once
routed), routed passes with no cell kept (231 of their first pass's 605
changes on paths that met), three nets free (14,823 changes beside failing
paths, +3.0 ps at global routing) and F68 again at 3 threads. The routed passes'
setup repair changed no cell on F73 to F75; the setup that the release
reaches after routing comes from the hold buffers taken out of setup-critical
paths, the first pass's balance and the SLVT step.
