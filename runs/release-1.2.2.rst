Release run of 1.2.2
====================

``signoff run signoff/fps_engine.toml --release`` ran in the clean checkout
of commit 5729670 right after sign-off run 12 (*Sign-off run 12*), on the
build that run had made from the committed files (flow run F61 and its
hand-off views), with ``runs/signoff.csv`` as sign-off run 12 wrote it. It
took 1,140 s (19 minutes) on 8 cores. ``signoff/pending`` was empty.

Verdict: SIGNOFF PASS, 30 checks passed, 4 not applicable (frozen, antenna,
levels, faults).

.. code-block:: text

   PASS  lock, rebuilt (6 of 6), placement, size, coverage, structure, bench (16 of 16), grid,
         design, macros, crossings, equiv, electrical (13 of 13), parasitics, slack (36 of 36),
         corners, rtl, lvs, mutants, gatesim (24 of 24), power, ir, drc, routing, exceptions,
         constrained (19 of 19), clocks (16 of 16), sdc (21 of 21), goals (9 of 9), record (18 of 18)
   PASS  mutants      2 of 2 items passed, 531 s
         all      100 % (at least 85), 30 of 30 caught (4 others proved equivalent, 1 set aside)
         control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1017 s
         note: the deck ran on 128 of the die's 637 windows; --seed draws others
   SIGNOFF PASS fps_engine: 30 passed; not applicable: frozen, antenna, levels, faults

The figures equal sign-off run 11's: power 105.5 mW, setup +19.0 ps and
hold +8.6 ps (worst of both modes and every corner), register clock slew
47.6 ps at TT, static drop 0.79% on ``VDD`` and 0.82% on ``VSS``, die 58,525 um2, loop
latency 12 cycles, 74,148 cells after synthesis. Coverage read 748 of 748
lines and 336 of 336 branches. The record check compared the figures with
``runs/signoff.csv``.

The mutant table gives the ring node's snapshot capture mutant as caught by
``test=back_to_back`` (``rtl/fps_ring_node.sv``, the ``snapshot_capture``
assignment, its request, reset and discard terms stuck at 1). It survived in
sign-off run 11 and its release run.

``make handoff`` in the same build then wrote the hand-off files. The GDS,
netlist, LEF, Liberty and SDC files equal release 1.2.1's byte for byte. The
three SPEF copies differ from release 1.2.1's only in the date of their
header line (``*DATE``), which the extraction writes, so their sum differs.

The drc deck drew the same 128 windows as sign-off run 12 (the default
seed); no further draw was run for this release.
