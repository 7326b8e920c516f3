Release run of 1.0
==================

``signoff run signoff/fps_engine.toml -j 8 --release`` ran in the clean
checkout of commit 212eaf1 right after sign-off run 6 (``signoff-6.rst``),
on the build that run had made from the committed files (flow run F9 and
its hand-off views). It took 1,409 s (23 minutes) on 8 cores.

Verdict: SIGNOFF PASS, 30 checks passed, 4 not applicable (frozen, antenna,
levels, faults).

.. code-block:: text

   PASS  lock, rebuilt (6 of 6), size, design, coverage, structure, bench (16 of 16), placement,
         crossings, equiv, grid, lvs, parasitics, electrical, slack (36 of 36), corners, rtl, power,
         macros, exceptions, clocks, constrained, sdc, gatesim (24 of 24), ir, routing, mutants,
         drc, goals, record (18 of 18)
   PASS  drc          3 of 3 items passed
         note: the deck ran on 130 of the die's 650 windows; --seed draws others
   N/A   antenna      the kit has no antenna rules
   SIGNOFF PASS fps_engine: 30 passed; not applicable: frozen, antenna, levels, faults

The figures equal sign-off run 6's: setup +16.8 ps and hold +9.7 ps
(worst of both modes and every corner), power 121.1 mW, die 60,634 um2,
loop latency 12 cycles, 77,368 cells after synthesis.

The record check compared the figures with ``runs/signoff.csv`` as it stood
at commit 212eaf1, which held sign-off run 5's figures: setup 16.8 ps
against 2.8 ps recorded (within 14.5 ps), hold 9.7 ps against 10.2 ps,
power 121.1 mW against 121.0 mW, and the rest equal or within their
bounds. The commit of release 1.0 carries run 6's figures in that file.

Nothing was pending. What went unchecked: as in run 6, the drc deck ran on
130 of the die's 650 windows.
