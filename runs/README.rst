Runs
====

One row a run that decided something. WNS and TNS are setup at SS with 5% OCV
and 22 ps uncertainty; before the clock tree they use ideal clocks and
estimated wires. Area is the standard-cell area with macros, as the layout
tool reports it. A dash is a figure that the stage does not give.

======== =========== ============ ========= =========== ======== ======== ===== ============ ===============================
Run      RTL         Stage        WNS (ps)  TNS (ps)    Hold     Overflow DRC   Area (um2)   Record
======== =========== ============ ========= =========== ======== ======== ===== ============ ===============================
P1       first       placement    -308.2    -42,910     --       --       --    38,003       `place-radius-broadcast`_
P2       first       placement    -43.2     -1,744      --       --       --    37,970       `place-radius-broadcast`_
P3       first       placement    -244.9    -64,301     --       --       --    37,969       `place-repair-rounds`_
P4       first       placement    -15.1     -17         --       --       --    38,102       `place-repair-rounds`_
P5       group copies placement   +1.9      0           --       --       --    38,505       `place-group-copies`_
P6       group copies placement   +5.6      0           -11.6    --       --    38,441       `place-group-copies`_
======== =========== ============ ========= =========== ======== ======== ===== ============ ===============================

Hold in P6 is before any hold repair, which follows the clock tree.

.. _place-radius-broadcast: place-radius-broadcast.rst
.. _place-repair-rounds: place-repair-rounds.rst
.. _place-group-copies: place-group-copies.rst
