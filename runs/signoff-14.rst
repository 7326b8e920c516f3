Sign-off run 14: release 1.3.1
==============================

The fourteenth whole sign-off run is ``make signoff SIGNOFF_FLAGS=--record``
in a fresh clone of commit a4a432f, with an empty build folder. The commit
holds release 1.3's RTL, flow and ECO 1 with the new bench, model and
interface document. The run built flow run F61 from the committed files
(synthesis to GDS, 8 threads), checked its final database and DEF against
``eco/eco1_start.sha256``, ran ECO 1, built the hand-off views and then ran
the sign-off command on ECO 1's configuration (``signoff/fps_engine_eco1.toml``,
8 cores) and the project's own checks. The whole target took 2,440 s
(41 minutes). Its 16 rows for ``fps_engine_eco1`` in ``runs/signoff.csv``
came out as sign-off run 13 wrote them, so the file did not change.

F61 and ECO 1 were rebuilt bit for bit: F61's final DEF ``61b8fa07...``,
ECO 1's DEF ``4bd147be...`` and GDS ``17fd50ea...``, as in release 1.3.

Verdict: SIGNOFF PASS, 30 checks passed, 4 not applicable (antenna, levels,
faults, and record, whose first run writes the figures).

.. code-block:: text

   PASS  rebuilt (6 of 6), lock, placement, size, grid, structure, design, coverage, parasitics,
         electrical (13 of 13), slack (36 of 36), crossings, bench (16 of 16), corners,
         frozen (25 of 25), equiv, lvs, macros, rtl, clocks (16 of 16), exceptions,
         constrained (19 of 19), sdc (21 of 21), routing, power, gatesim (24 of 24), ir,
         mutants, drc, goals (12 of 12)
   PASS  bench        16 of 16 items passed, 243 s
   PASS  gatesim      24 of 24 items passed, 912 s
   PASS  mutants      2 of 2 items passed, 1187 s
         all      100 % (at least 85), 30 of 30 caught (4 others proved equivalent, 1 set aside)
         control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  goals        12 of 12 items passed, 0 s
         power_mw 104.82 (at most 104.9), setup_slack_ns 0.018943 (at least 0.0185),
         hold_slack_ns 0.008638 (at least 0.008)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fps_engine_eco1: 30 passed; not applicable: antenna, levels, faults, record

Every figure of the layout equals sign-off run 13's: power 104.82 mW on the
workload (the workload run is unchanged, 15,258 ns), setup +18.9 ps at SS,
hold +8.6 ps at FF in both modes, register clock slew 47.6 ps at TT, static
drop 0.81% at worst, 10,916 cells resized and nothing else in the frozen
check. The project's own checks passed 20 of 20 with run 13's figures
(skew 42.1 / 37.9 / 35.4 ps, SLVT 3.3%, paths +30.7, +45.0, +31.7, +27.1,
+18.4 and +83.2 ps by the stricter timer, scan flush 21,499 bits, none
wrong, and ECO 1's start).

The bench is what changed. Each run printed its STATUS reads:

============ ==================== ================== ==============
Run          Bit 6 judged of all  Bits 5:0 judged    Other cases
============ ==================== ================== ==============
workload     4 of 4               0                  --
stalls       22 of 22             0                  1 phase case, 23 reads
stalls_wl    1 of 1               0                  --
small64      2 of 2               0                  --
limits       30 of 30             2                  --
core_reset   303 of 303           181                --
ring_reset   67 of 67             0                  --
both_resets  344 of 344           245                --
extremes     2 of 2               0                  --
ties         2 of 2               0                  --
short_load   6 of 6               0                  --
back_to_back 115 of 115           12                 24 command cases, 104 reads;
                                                     3 phase cases, 65 reads
============ ==================== ================== ==============

``stalls_wl`` is ``stalls_workload``. No read was free. Sign-off's RTL
simulation of the twelve runs took 5.0 s against 3.8 s in run 13, inside
the 40 s that the command allows. ``report.json``, the mutant table and the
bench logs were copied before the release run started.

What went unchecked in this run: the drc deck ran on the default 128
windows (63,448 stock markers in 11 rules, as in run 13), and the further
draws are in *DRC draws of release 1.3.1*. The handshake wrapper's
every-edge comparison is not part of sign-off's bench; ``tb/run.sh`` runs
it, and CI with it.
