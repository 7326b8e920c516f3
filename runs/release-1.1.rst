Release run of 1.1
==================

``signoff run signoff/fps_engine.toml --release`` ran in the clean checkout
of commit 70bedf4 right after sign-off run 8 (``signoff-8.rst``), on the
build that run had made from the committed files (flow run F20 and its
hand-off views). It took 1,810 s (30 minutes) on 8 cores, beside the drc
draw of seed 1 below.

Verdict: SIGNOFF PASS, 30 checks passed, 4 not applicable (frozen, antenna,
levels, faults).

.. code-block:: text

   PASS  lock, rebuilt (6 of 6), size, design, coverage, structure, bench (16 of 16), placement,
         crossings, equiv, grid, lvs, parasitics, electrical, slack (36 of 36), corners, rtl, power,
         macros, gatesim (24 of 24), mutants, ir, routing, drc, exceptions, clocks (16 of 16),
         constrained, sdc, goals, record (18 of 18)
   PASS  drc          3 of 3 items passed, 1239 s
         note: the deck ran on 128 of the die's 637 windows; --seed draws others
   N/A   antenna      the kit has no antenna rules
   SIGNOFF PASS fps_engine: 30 passed; not applicable: frozen, antenna, levels, faults

The figures equal sign-off run 8's: power 104.6 mW (clock network 11.9 mW),
setup +10.8 ps and hold +11.1 ps (worst of both modes and every corner),
static drop 0.81% on each rail, die 58,525 um2, loop latency 12 cycles,
74,148 cells after synthesis. The record check compared them with
``runs/signoff.csv`` as sign-off run 8 wrote it in that checkout, which the
release commit carries.

Two more draws of the drc deck ran on the same GDS, each with its own output
folder:

========================================================== ======= ========
Command                                                    Verdict Time
========================================================== ======= ========
``signoff run ... --only drc --seed 1 --out <folder>``     PASS    776 s
``signoff run ... --only drc --seed 2 --out <folder>``     PASS    555 s
========================================================== ======= ========

Each drew 128 of the die's 637 windows and found no marker beyond the rules
that stock blocks break too. Nothing was pending.
