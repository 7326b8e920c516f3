Sign-off run 15: release 1.4
============================

The fifteenth whole sign-off run is ``make signoff SIGNOFF_FLAGS=--record``
in a fresh clone of commit 4b8a93e, with an empty build folder. The commit
holds the frozen RTL, the flow of release 1.4 and the views of flow run F76.
The run built the layout from synthesis to GDS on 8 threads, built the
hand-off views and then ran the sign-off command on the flow's own
configuration (``signoff/fps_engine.toml``, 8 cores) and the project's own
checks. The whole target took 3,767 s (63 minutes), beside the drc draws of
*DRC draws of release 1.4* and CI. It rewrote the 16 rows for
``fps_engine`` in ``runs/signoff.csv``, which held flow run F61's figures
from release 1.2.2; six of them changed (cell area, power, setup, hold,
timed endpoints and wire length).

The layout equals flow run F76 of the scratch build bit for bit: final
database ``fa9de64e...``, DEF ``f8d6572f...`` (the sums that
``eco/start.sums`` holds) and GDS ``4a74c7d4...``. CI's run of ``make
finish`` on commit c495d26 gave the same DEF and GDS.

Verdict: SIGNOFF PASS, 29 checks passed, 5 not applicable (frozen, which
this configuration does not use, antenna, levels, faults, and record, whose
first run for this configuration writes the figures).

.. code-block:: text

   PASS  rebuilt, lock, design, bench (16 of 16), coverage, mutants, gatesim (24 of 24), size,
         equiv, rtl, structure, crossings, placement, macros (15 of 15), grid, routing, power, ir,
         drc, lvs, corners, parasitics, slack (36 of 36), clocks (16 of 16), electrical (13 of 13),
         sdc (21 of 21), constrained (19 of 19), exceptions, goals (12 of 12)
   PASS  goals        power_mw 103.91 (at most 104.8), setup_slack_ns 0.021696 (at least 0.0185),
                      hold_slack_ns 0.008993 (at least 0.008)
   PASS  drc          ran 258 rules; 62,039 stock markers in the default draw
   SIGNOFF PASS fps_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures: power 103.91 mW on the workload (leakage 1.81, internal 51.41,
switching 21.69 mW; the workload run is unchanged, 15,258 ns), setup +21.7 ps
at SS and hold +9.0 ps at FF in both modes, register clock slew 49.4 ps at
TT, static drop 0.79% on VDD and 0.80% on VSS, 1,004,319 um of wire and no
router violation. Every STATUS read of the twelve bench runs had its bit 6
judged (898 of 898), as in release 1.3.1.

The project's own checks passed 18 of 20:

.. code-block:: text

   PASS skew_SS/TT/FF  42.4 / 40.7 / 38.9 ps, shared gates over 60 ps at SS: 3
   PASS utilization    62.7% at the start, 71.4% final
   PASS slvt           4.7%
   PASS spares         850 cells in 25 clusters, farthest 45.0 um, none beyond reach
   FAIL repair         15,305 changes, 8,011 beside failing paths, 0 on paths that met
   FAIL paths          broadcast 40.5, stall 36.3 (floor 40.0), macro read 40.2, argmax 40.0,
                       input ports 22.1, output ports 94.1 ps
   PASS clock_slew     73.2 / 63.5 / 60.5 ps at SS / TT / FF, both modes
   PASS scan_shift     21,499 bits, none wrong
   PASS reset_x        0 unknown samples
   PASS outline, footprint (0 differences), decap (58,156 cells), chains (within 0.2%)

The path check failed on its own floor for the stall class (*Release notes
of fps_engine*, Release 1.4); it stops after the router's timer, so the same
class in sign-off's timer was read apart on the same build: broadcast 40.7,
stall 36.3, macro read 41.1, argmax 40.4, input ports 21.7 and output ports
94.6 ps. The repair check failed on its own reading, not on a change: ten
rows of global routing's audit lie within 0.05 ps of the 20 ps margin, which
the stage judged on exact slacks and wrote rounded to 0.1 ps. With the check
allowing for that rounding (commit 67418d2), it passes on this build with the
same counts. No change of any stage lay on a path that met its margins.
After the release run, ``make own-checks`` at commit e95d6f8 on the same
build passed 19 of 20 (the path check alone failing, on the stall class),
and ``make own-checks-bad`` saw each of its 19 checks fail on its bad input,
among them the repair check on a change given 500 ps of slack and on a
missing stage, the spares check on the load channel's cluster taken out
(89.9 um at worst), and the late change's start check on a changed sum.

``make signoff`` left the flow's final timing report to ``make finish`` in
this commit; it was written on the same build afterwards: setup +22.0 ps at
SS and hold +9.1 ps at FF (*Flow against sign-off on release 1.4*), and
``make signoff`` writes it from commit 6c7f3cc on. ``report.json``, the
mutant table and the bench logs were copied before the release run started.

What went unchecked in this run: the drc deck ran on the default 128
windows, and the twelve seeded draws are in *DRC draws of release 1.4*. The
handshake wrapper's every-edge comparison is not part of sign-off's bench;
``tb/run.sh`` runs it, and CI with it.
