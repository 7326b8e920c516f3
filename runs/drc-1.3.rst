DRC draws of release 1.3
========================

ECO 1 changes the threshold voltage of 10,916 cells, and with it their
implant layers. The drc deck checks a die of this size in 128 of its 637
windows of 10 um, drawn with a weight on wire density. Sign-off run 13 ran
the default draw, and four more draws ran on the same GDS (ECO 1's,
``17fd50ea...``), each with its own output folder:

.. code-block:: sh

   signoff run signoff/fps_engine_eco1.toml --only drc --seed N -j 6 --out DRAW_N   # N = 1 to 4
   $PYTHON_EXE scripts/drc_windows.py RUN13/drc DRAW_1/drc DRAW_2/drc DRAW_3/drc DRAW_4/drc

``scripts/drc_windows.py`` (run with the Python that has the KLayout module) tells the
windows apart by the extent of their shapes on each layer, which two draws
of the same layout give alike. On release 1.2.2's sign-off run and release
run, both of the default seed, it found the same 128 windows.

============ ======= =========== ====================== ===== ==========
Draw         Verdict Windows new Stock markers (rules)  Time  Run
============ ======= =========== ====================== ===== ==========
default      PASS    128         63,448 (11)            --    sign-off 13
seed 1       PASS    83          67,569 (12)            11 m  draw
seed 2       PASS    57          64,564 (12)            11 m  draw
seed 3       PASS    30          65,337 (12)            11 m  draw
seed 4       PASS    22          64,208 (12)            11 m  draw
all five     PASS    320 of 637
============ ======= =========== ====================== ===== ==========

"Windows new" counts the windows that no earlier row drew. The weight on
wire density brings the same dense windows back in every draw, so each draw
adds fewer, and five draws checked 320 windows, half of the die. The stock
markers are those of the rules that the kit's own blocks break as well,
which the deck does not judge. The seeded draws add GATE.S.1 (11 to 55
markers a draw) to the eleven rules of the default draw; that rule was
among the stock rules of earlier seeded draws on release 1.0's layout too.

The default draw of sign-off run 13 gave the same 63,448 stock markers, at
the same places, as sign-off run 12 on release 1.2.2, so ECO 1 added no
marker there.

Not checked: the other 317 windows. The deck checks no implant width or
spacing, so the new abutments of LVT, SLVT and RVT cells are not checked by
any draw. The seeded draws were not run on release 1.2.2's GDS, so their
stock markers have no earlier figure to compare with.
