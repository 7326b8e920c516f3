Release run of 1.2.1
====================

``signoff run signoff/fps_engine.toml --release`` ran in the clean checkout
of commit 0e25c19 right after sign-off run 11 (``signoff-11.rst``), on the
build that run had made from the committed files (flow run F61 and its
hand-off views), with ``runs/signoff.csv`` as sign-off run 11 wrote it in
that checkout, which the release commit carries. It took 986 s (16 minutes)
on 8 cores. ``signoff/pending`` was empty.

Verdict: SIGNOFF PASS, 30 checks passed, 4 not applicable (frozen, antenna,
levels, faults).

.. code-block:: text

   PASS  rebuilt (6 of 6), lock, size, placement, coverage, structure, grid, bench (16 of 16),
         design, crossings, macros, equiv, parasitics, electrical (13 of 13), slack (36 of 36),
         corners, rtl, lvs, power, mutants, gatesim (24 of 24), ir, routing, drc, exceptions,
         constrained, clocks (16 of 16), sdc, goals (9 of 9), record (18 of 18)
   PASS  drc          3 of 3 items passed, 879 s
         note: the deck ran on 128 of the die's 637 windows; --seed draws others
   N/A   antenna      the kit has no antenna rules
   SIGNOFF PASS fps_engine: 30 passed; not applicable: frozen, antenna, levels, faults

The figures equal sign-off run 11's: power 105.5 mW, setup +19.0 ps and
hold +8.6 ps (worst of both modes and every corner), register clock slew
47.6 ps at TT, static drop 0.79% on ``VDD`` and 0.82% on ``VSS``, die
58,525 um2, loop latency 12 cycles, 74,148 cells after synthesis. The record
check compared them with ``runs/signoff.csv``.

``make handoff`` in the same build then wrote the hand-off files whose sizes
and SHA-256 sums *Release notes of fps_engine* lists; the LEF, Liberty and SDC files equal
those committed in ``views/`` byte for byte, and the GDS sum equals that of
F61 in the working build.

The drc deck drew the same 128 windows as sign-off run 11 (the default
seed); no further draw was run for this release.
