Sign-off run 16: release 1.4 with the gated flow
================================================

The sixteenth whole sign-off run is ``make signoff`` in a fresh clone of
commit ae5bd3c, with an empty build folder. The commit holds release 1.4's
RTL and flow with the gates of the routed steps (*Gates of the routed steps
on release 1.4*), the locked limits that plan 80,000 cells (a size bar of
120,000), and an empty ``signoff/pending``. The target took 3,625 s, alone
on the machine.

The layout equals flow run F76 bit for bit: final database
``fa9de64e...``, DEF ``f8d6572f...`` and GDS ``4a74c7d4...``.

Verdict of ``make signoff``: SIGNOFF PASS, 29 checks passed, 5 not
applicable (lock, frozen, antenna, levels, faults). The lock check was not
applicable because the clone had no folder of locked files beside it, so
nothing was compared.

With that folder put beside the clone, ``signoff run
signoff/fps_engine.toml --only lock`` passed (3 of 3), and the whole command
ran again on the same build (``--out build/signoff/whole16``, 1,414 s):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1404 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fps_engine: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals sign-off run 15's: power 103.91 mW, setup +21.7 ps at SS
and hold +9.0 ps at FF in both modes, register clock slew 49.4 ps at TT,
static drop 0.80% on the worse rail, 1,004,319 um of wire, 74,148 cells
after synthesis, and 62,039 stock markers in the default drc draw. The
record check compared 18 figures with ``runs/signoff.csv`` and rewrote none.

The project's own checks passed 19 of 20, as after sign-off run 15:

.. code-block:: text

   PASS skew_SS/TT/FF  42.4 / 40.7 / 38.9 ps
   PASS spares         850 cells in 25 clusters, farthest 45.0 um, none beyond reach
   PASS repair         15,305 changes, 8,011 beside failing paths, 0 on paths that met
   FAIL paths          broadcast 40.5, stall 36.3 (floor 40.0), macro read 40.2, argmax 40.0,
                       input ports 22.1, output ports 94.1 ps
   PASS scan_shift     21,499 bits, none wrong
   PASS reset_x        0 unknown samples
   19 passed, 1 failed

The path check fails on the stall class, which release 1.4 misses (*Release
notes of fps_engine*, Release 1.4), so ``make signoff`` ended with exit
status 2 after the command's verdict. ``make own-checks-bad`` on the same
build then saw each of its 25 checks fail on its bad input, the six gate
inputs of *Gates of the routed steps on release 1.4* among them.

``make signoff`` built the LEF, Liberty and SDC views, and the command's
rebuilt check found them equal to the committed ones (6 of 6).

What went unchecked in this run: the drc deck ran on its default windows,
and no further draw was made. ``make handoff``, which adds the netlist, SPEF
and GDS with their sums, was not run.
