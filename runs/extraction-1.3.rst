Extraction correlation of release 1.3
=====================================

ECO 1's final stage reads +8.8 ps of setup at SS at
``u_compaction.g_buffer[0].g_slot[10].stored[21]``, where sign-off reads
+49.8 ps. The final stage times the router's own extraction, and sign-off
times OpenROAD's extraction of the same DEF. Both extractions use the kit's
one set of rules (``rcx_patterns.rules``) and the same cut resistances. This
record finds which of the two parts the readings, where the two extractions
differ over the block, and why. Every figure comes from ECO 1's final DEF
and netlist as sign-off run 13 built them, with nothing rebuilt.

Extraction, not the timer
-------------------------

Each timer read each extraction of the path, at SS in functional mode:

==================== ======================= ====================
Parasitics           Router's timer          Sign-off's timer
==================== ======================= ====================
router's extraction  +8.84 ps                +8.78 ps
sign-off's           +49.66 ps               +49.78 ps
==================== ======================= ====================

The two timers agree within 0.1 ps on either file, so the whole 41 ps comes
from the wires. Stage by stage, in sign-off's timer (capacitance of the
driven net, then the wire and the cell delay of each stage):

============================= ============== ============== ============= =============
Stage                         Net cap, so    Net cap, flow  Delay, so     Delay, flow
============================= ============== ============== ============= =============
``middle_swap[0][5]``/QN      19.40 fF       20.17 fF       100.1 ps      102.2 ps
``rebuffer36146`` INVx3       9.55 fF        9.96 fF        18.8 + 38.9   18.9 + 40.4
``rebuffer6875`` BUFx10       50.10 fF       50.58 fF       0.3 + 59.5    0.3 + 60.5
``remap23539`` OAI22x1        7.15 fF        7.75 fF        5.2 + 73.4    5.2 + 77.8
``remap31476`` AO22x2         23.09 fF       27.15 fF       3.8 + 75.5    3.6 + 83.4
``remap24412`` AO22x1         8.89 fF        10.52 fF       59.2 + 84.2   67.2 + 94.0
``remap24527`` AO22x1         4.01 fF        4.40 fF        8.0 + 57.7    9.1 + 61.6
data arrival                                                1,200.8 ps    1,237.5 ps
data required                                               1,250.6 ps    1,246.2 ps
============================= ============== ============== ============= =============

The arrival is 36.7 ps later and the capture clock 3.2 ps earlier on the
router's extraction. Most of the difference starts on ``net5212``, which
``remap31476`` (AO22x2) drives over 104 um of mostly M2 to ``remap24412``:

.. code-block:: text

   sign-off's extraction  23.093  158.824   75.487  990.797 ^ remap31476/Y (AO22x2_ASAP7_75t_L)
                                  226.283   59.160 1049.957 ^ remap24412/B1 (AO22x1_ASAP7_75t_L)
   router's extraction    27.154  185.961   83.435 1004.580 ^ remap31476/Y (AO22x2_ASAP7_75t_L)
                                  260.758   67.218 1071.799 ^ remap24412/B1 (AO22x1_ASAP7_75t_L)

``scripts/spef_compare.py`` gives each net of the path in both files (wire
capacitance without pins, and the sum of the net's resistors):

.. code-block:: text

   net net5212 reference: total 22.326 fF, ground 8.560 fF, coupling 13.766 fF, resistance 5243.2 ohm in 122 resistors
   net net5212 other: total 26.387 fF, ground 18.118 fF, coupling 8.269 fF, resistance 5151.9 ohm in 134 resistors
   net _072029_ reference: total 8.142 fF, ground 3.659 fF, coupling 4.483 fF, resistance 1659.4 ohm in 31 resistors
   net _072029_ other: total 9.776 fF, ground 6.614 fF, coupling 3.162 fF, resistance 1636.5 ohm in 43 resistors

Resistance agrees within 2%. The router's extraction gives 18% more
capacitance on ``net5212`` and 20% more on ``_072029_``, and it books far
more of it to ground. A weak AO22 driving a long M2 net turns each femtofarad
into slew, which the next stage pays again, so this path moves more than
most.

Over the block
--------------

``scripts/spef_compare.py`` compared the two files over all 115,244 nets,
with sign-off's as the reference and the routed DEF giving each net's use,
the layer that carries most of its length, and its length:

.. code-block:: text

   total capacitance: 183238.0 fF and 198532.8 fF (+8.35%)
   ground capacitance: 76233.7 fF and 125026.0 fF (+64.00%)
   coupling capacitance: 107004.3 fF and 73506.8 fF (-31.30%)
   resistance: 39374257 ohm and 38720981 ohm (-1.66%)
   nets apart by more than 10%: 87725, by more than 2 fF: 715, by either: 87835 of 115244
   nets whose resistance is apart by more than 10%: 0

=================== ======== ============== ====================
Nets by             Nets     Apart by 10%   Median difference
                             or 2 fF
=================== ======== ============== ====================
mostly M2           36,292   34,602         +24.4%
mostly M3           55,854   45,604         +16.0%
mostly M4           14,161   6,423          +9.4%
mostly M5           3,348    935            +8.2%
mostly M6           4,850    234            +3.1%
mostly M7           739      37             +2.0%
signal              112,671  86,354         +16.4%
clock               2,573    1,481          +12.4%
under 10 um         94,738   81,018         +18.8%
10 to 50 um         14,548   5,620          +8.8%
50 to 200 um        5,949    1,197          +5.2%
over 200 um         9        0              +3.1%
=================== ======== ============== ====================

The router's extraction reads more capacitance on all but 1,602 nets, by up
to 5.5 fF. The share is largest on short nets in the lower layers, and the
2 fF rule alone catches 715 nets. A fit of each net's
capacitance to its length on each layer gives 0.233 fF/um on M2 in the
router's extraction against 0.188 fF/um in sign-off's, and the kit's wire
values for estimates give 0.185 fF/um. The other layers differ by 10% or
less.

Cause
-----

Settings were ruled out first. The router's extraction of the DEF gave the
same file with and without the process-corner selection and with the
rails' shapes taken out of the cell views, and OpenROAD's extraction with
sign-off's settings gave sign-off's file to the last digit. The difference
follows one option, ``-context_depth`` of ``extract_parasitics``, the number
of metal layers above and below a wire whose shapes count for its
capacitance. The router's extraction at each depth, against sign-off's:

============= ================ ================ ================= ============== ==============
Depth         Total            Ground           Coupling          Nets apart     Path slack
============= ================ ================ ================= ============== ==============
0             -10.52%          +3.34%           -20.39%           58,754         --
1             +1.38%           +43.13%          -28.36%           41,413         +41.7 ps
2             +7.04%           +60.45%          -31.01%           77,261         --
3             +7.87%           +63.02%          -31.42%           84,886         --
5 (as run)    +8.35%           +64.00%          -31.30%           87,835         +8.8 ps
============= ================ ================ ================= ============== ==============

The kit's rules are tables of patterns: a wire of one layer over the
nearest metal below and under the nearest metal above, with neighbours at
set distances. Each pattern's figure holds the field around the wire with
those two layers as its bounds, and sign-off's extraction looks up one
pattern for each stretch of wire. The sweep shows that the router's
extraction adds capacitance from the layers further out on top of that, and
books most of it to ground, so the extra grows with the depth and the
ground share with it. The rules describe no such term. Depth 1 brings the
total within 1.4% but still leaves 41,413 nets apart and the path at
+41.7 ps, because the two extractions still split ground and coupling
differently.

Which reading the repair trusts
-------------------------------

Sign-off's. It is the reading of record, it reads the kit's rules as they
are written, and the hand-off SPEF (``make handoff``) is the same
extraction. On ECO 1 the router's extraction read in sign-off's timer moves
the block both ways:

=================================== ================= =================== =========================
Check, sign-off's timer             Sign-off's wires  Router's wires      Endpoints apart by 1 ps
=================================== ================= =================== =========================
setup, SS, functional               +18.94 ps         +8.78 ps            36,209 lower, 2,131 higher
hold, SS, functional                +27.62 ps         +28.03 ps           2,028 lower, 34,368 higher
hold, FF, functional                +8.64 ps          +9.33 ps            1,667 lower, 21,989 higher
=================================== ================= =================== =========================

A repair that reads the router's extraction therefore adds cells for setup
that sign-off does not ask for, and misses hold where sign-off finds less
than the router does: the worst hold drop is 12.0 ps at
``u_min_store.u_min_b0.u_macro/addr_in[0]`` at FF. *fps_engine plan*
(Extraction of the routed stages) names the setting that the next layout
takes.

No shape was found that the router's extraction reads and sign-off's leaves
out. Both read the same DEF and cell views, the rails of the cells made no
difference, and the two part on how far a shape's field reaches. So no
pending row is opened. Neither file was compared with a field solver, which
this machine does not have, so which one is nearer the silicon is not
known.

The timers at TT and FF
-----------------------

*Timing reading of release 1.2.2* compared the two timers at SS for setup
and at FF for hold. Both timers read sign-off's extraction of ECO 1 here, at
TT and FF, in both modes, every endpoint:

======================= ============== ============== ========================= ===========================================
Check                   Sign-off's     Router's       Apart by 1 ps             Largest drop in the router's timer
======================= ============== ============== ========================= ===========================================
setup, TT, functional   +96.04 ps      +94.80 ps      1,560 lower, 96 higher    -19.5 ps, ``g_buffer[1].g_slot[30].stored[1]``
setup, TT, shift        +4,878.4 ps    +4,878.5 ps    1,555 lower, 1 higher     -19.5 ps, the same register
hold, TT, functional    +17.33 ps      +17.34 ps      5,381 lower               -55.7 ps, ``g_lane[4].u_lane.partial_sum[2]``
hold, TT, shift         +17.33 ps      +17.34 ps      5,207 lower, 1 higher     -27.6 ps, ``g_buffer[1].g_slot[12].stored[67]``
setup, FF, functional   +135.90 ps     +133.81 ps     1,346 lower, 100 higher   -17.7 ps, ``g_buffer[0].g_slot[30].stored[1]``
setup, FF, shift        +4,929.6 ps    +4,928.0 ps    1,325 lower, 1 higher     -17.7 ps, the same register
hold, FF, functional    +8.64 ps       +8.61 ps       4,714 lower                -44.3 ps, ``g_lane[4].u_lane.partial_sum[2]``
hold, FF, shift         +8.64 ps       +8.61 ps       4,602 lower, 1 higher     -21.1 ps, ``g_buffer[1].g_slot[10].stored[0]``
======================= ============== ============== ========================= ===========================================

Sign-off's figures equal those of sign-off run 13 at each corner. The worst
figures lie within 2.1 ps of each other, and the router's timer is the
stricter on nearly every endpoint that differs, by the joint-input term that
*Timing reading of release 1.2.2* found. The lane adders' carry paths lose
the most hold in the router's timer, where the term is negative on the full
adder's early arcs.

Commands
--------

``$RUN`` stands for the sign-off folder of sign-off run 13's build
(``build/signoff/fps_engine_eco1``). The router's timer and extraction ran
with the layout tool's command line of ``tools/``, on the same scripts.

.. code-block:: sh

   # the two extractions net by net
   python3 scripts/spef_compare.py $RUN/parasitics/SS.spef build/eco1/6_final.spef \
       --def build/eco1/6_final.def --nets net5212 _072029_ --csv nets.csv
   # the path, stage by stage, in one timer on one extraction
   TIMING_CORNER=SS DESIGN_NETLIST=build/eco1/6_final.v DESIGN_SPEF=$RUN/parasitics/SS.spef \
       DESIGN_SDC=constraints/fps_engine.func.sdc openroad -no_splash -exit path.tcl
   # every endpoint at one corner and side, then two tables compared
   CHECK_DEF=build/eco1/6_final.def CHECK_SPEF=$RUN/parasitics/SS.spef \
       CHECK_SDC=constraints/fps_engine.func.sdc CHECK_CORNER=FF CHECK_SIDE=min \
       CHECK_SEQ_DIR=$RUN/liberty/opt/orfs/flow/platforms/asap7/lib/NLDM CHECK_TABLE=hold_FF.tsv \
       openroad -no_splash -threads 2 -exit scripts/path_slack.tcl
   python3 scripts/slack_compare.py hold_FF_signoff_timer.tsv hold_FF_router.tsv

``path.tcl`` sources ``flow/timing_setup.tcl``, reads the constraints and
runs ``report_checks -to`` the endpoint with ``-fields {slew cap input_pin
net}``. Each extraction of the sweep read the DEF with the kit's views and
cut resistances and ran ``extract_parasitics`` with the kit's rules and the
depth given. ``scripts/spef_compare.py`` and ``scripts/slack_compare.py``
stop with an error on a line that they can't read, and were seen to do so
on damaged files. The endpoint table of ``scripts/path_slack.tcl`` gave the
same 45,085 hold slacks at FF as the session that first made them.

Not checked
-----------

* No field solver: neither extraction was compared with a reference, only
  with each other.
* The router's extraction at depth 1 was timed on the path alone, not over
  the block.
* Resistance was compared as each net's sum of resistors, not as the delay
  to each pin.
* Setup and hold at SS in the router's timer were not repeated on ECO 1;
  *Timing reading of release 1.2.2* gives them for F61.
