Power by group on release 1.0
=============================

Sign-off run 6 gives release 1.0 (flow run F9) 121.1 mW on the bench's
workload run at TT: 92.1 mW of cells and macros by their Liberty views, and
29.0 mW of stated macro power (3, 2 and 1 mW for each 256x256, 256x128 and
256x64 macro, from the limits). This record splits that figure by clock-tree
group, so that you can judge a change of the clock tree on the project's own
estimate before a sign-off run. Every figure uses the workload activity of
sign-off run 6 (N 4,096, M 32, 20,987 core cycles, 15,258 ns) and the typical
Liberty, so the macro figures are estimates.

Estimate and grouping
---------------------

``scripts/power_estimate.tcl`` reads the TT Liberty of the three threshold
flavours, the LEFs, a DEF or a database, the functional constraints with the
tree taken as built and the best parasitics of the stage (SPEF, else global
routes, else placement). It sets the activity file's rate and duty on every pin
and input port that it names, and writes a per-instance table. A clock gate
copy ``<gate>_column<N>`` that the file does not name takes its original's
activity, and every other pin that it does not name keeps the activity that
the timer propagates. The run stops when fewer than nine pins in ten are
named, because the file then belongs to another netlist. The kit's macro views
time ``rd_out`` as a ``rising_edge`` arc, and the timer then ignores the
activity set on it, which loses 1.32 mW of read-data switching. The script
therefore reads a copy of each macro view with that arc combinational, which
it writes beside the table.

.. code-block:: text

   POWER_DEF=build/fps_engine/6_final.def POWER_SPEF=<sign-off run 6>/parasitics/TT.spef \
   POWER_ACTIVITY=<sign-off run 6>/activity/activity.tcl POWER_TABLE=instances.tsv \
   POWER_CLOCK_TABLE=flop_clock.tsv POWER_NETLIST=netlist.v \
   openroad -no_splash -no_init -threads 4 -exit scripts/power_estimate.tcl

   python3 scripts/power_groups.py --table instances.tsv --clock-pins flop_clock.tsv \
       --netlist build/fps_engine/6_final.v --limits signoff/fps_engine.limits.toml \
       --activity <sign-off run 6>/activity/activity.tcl --csv groups.csv --gates-csv gates.csv

On 4 threads the OpenROAD session takes 4 minutes on the routed design, most
of it in reading the DEF, the SPEF and the constraints. The layout tool
(``tools/README.rst``) runs the same script in 15 s. Only the layout tool can
read the stage databases, so it makes the estimates before routing.
OpenROAD refuses their schema, and its ``read_guides`` gives no parasitics.

``scripts/power_groups.py`` traces ``clk`` and ``ring_clk`` through buffers,
inverters and clock gates in the netlist and puts every instance in one group.
A tree buffer's level is its count of buffers from the port. With
``--clock-pins`` the flip-flops are split into their clock pins and the rest.
The clock-pin share is the flip-flops' internal power with the clock pin
alone toggling, every other pin held at its duty. ``--reference`` prints a
second table beside the first, and ``--activity`` adds the clock gate and
macro enable tables below. Both scripts stop on an unparsed line or a missing
input. A netlist line ``this is not verilog``, a table line with ``abc`` for a
power, a missing table, an activity line ``set something else`` and an
activity file cut to its first 2,000 lines were each seen to fail.

On flow run F9's ``6_final.def`` with the TT SPEF of sign-off run 6, the
estimate gives 92.1431 mW of cells and macros, against 92.1428 mW in sign-off
run 6, and the layout tool gives 92.1427 mW. No group differs by 0.001 mW,
and in OpenROAD no instance differs by more than 1 nW. With the activity of
the 313 gate copies taken out of the file, the copies take their originals'
activity (1,252 pins) and the total is the same.

Where the power goes
--------------------

Estimate on flow run F9, routed, with the SPEF of sign-off run 6. The ring
domain (42 tree buffers, 11 gates, 287 flip-flops) draws 0.056 mW and is
left out of the rows.

======================================= ======= =========== ============ ========== ========
Group (``clk``)                         Cells   Internal mW Switching mW Leakage mW Total mW
======================================= ======= =========== ============ ========== ========
trunk and H-tree                        28      0.221       0.198        0.000      0.419
tap delay buffers                       6       0.017       0.009        0.000      0.026
tree builder buffers                    812     5.054       7.931        0.003      12.987
buffers behind gates (``_drive<N>``)    3,566   5.622       3.801        0.010      9.433
builder buffers behind gates            346     0.881       0.489        0.024      1.394
clock gates                             3,749   3.509       1.369        0.001      4.879
flip-flop clock pins                    20,903  14.450      0.000        0.000      14.450
flip-flops, other pins and leakage      20,903  5.323       2.937        0.039      8.300
macros, Liberty                         13      21.213      1.321        1.676      24.210
macros, stated                          13                                                  29.000
data logic                              77,929  5.747       10.067       0.177      15.991
total, both domains                                                                 121.143
======================================= ======= =========== ============ ========== ========

The clock network from the port to the flip-flops' clock pins draws 43.6 mW,
47% of the 92.1 mW of cells and macros. The builder's buffers draw 13.0 mW
and the buffers behind the gates 10.8 mW, both more than the 4.9 mW of the
gates. The core tree's levels, counted from the ``clk`` port, are:

=========== ================================== ===== ========
Level       Kind                               Cells Total mW
=========== ================================== ===== ========
1 to 11     trunk and H-tree                   20    0.324
12 to 14    H-tree taps and tap delay buffers  14    0.120
13, 14      builder                            21    0.416
15          builder                            79    1.404
16          builder                            346   6.667
17          builder                            204   3.592
18, 19      builder                            162   0.908
=========== ================================== ===== ========

The taps stand at levels 12 to 14, because each tap has its own count of
delay buffers, so a builder level mixes the taps' levels.

Estimates before routing
------------------------

The same script on the stage databases of flow run F9, in the layout tool:
``4_cts.odb`` with placement parasitics, and ``5_1_grt.odb`` with the global
routes. The columns are totals in mW, with the routed estimate and sign-off
run 6 beside them.

=============================== ========= ============ ======== ===========
Group (``clk``)                 Tree      Global route Routed   Sign-off 6
=============================== ========= ============ ======== ===========
trunk, H-tree and tap delay     0.425     0.484        0.445    0.445
tree builder buffers            13.114    13.266       12.987   12.987
buffers behind gates            11.215    11.240       10.827   10.827
clock gates                     4.893     4.931        4.879    4.879
flip-flops                      22.494    22.905       22.749   22.749
macros, Liberty                 24.096    24.292       24.210   24.210
data logic                      15.240    16.320       15.991   15.991
ring domain                     0.057     0.057        0.056    0.056
total with the stated power     120.534   122.497      121.143  121.143
difference                      -0.5%     +1.1%        0.0%
=============================== ========= ============ ======== ===========

The data logic of the tree stage lacks the 4,115 cells that the later repair
adds (2,481 of them by global routing), and 1,515 of its pins take
propagated activity. The estimate after the tree puts the tree, the buffers
behind the gates and the gates together 0.51 mW (1.7%) above the routed
figure, and the global-route estimate puts them 0.78 mW (2.7%) above it. The global-route estimate has 1.44 mW more switching
power than the routed design, where placement parasitics on the same
database give 92.23 mW of cells and macros against its 93.50 mW. A change of
the tree can therefore be judged after the tree stage to about 0.5 mW, and
the step between two trees is more reliable than either figure.

Clock gates
-----------

Flow run F9 has 3,760 clock gates (11 on ``ring_clk``), 313 of them copies in
tap columns. They gate 20,180 of the 21,190 flip-flops and the 13 macros. A
gate's power below is its own, that of its buffers and that of its
flip-flops' clock pins. No gate drives more than 8 flip-flops. Duty and edge
rate are from the activity of sign-off run 6, where edges per cycle is
``GCLK`` transitions against ``clk`` transitions.

=============== ===== ========= ========= =========== ========
Registers       Gates Registers Mean duty Edges/cycle Power mW
=============== ===== ========= ========= =========== ========
0 (macro gates) 13    0         0.441     0.441       0.193
1               105   105       0.429     0.429       0.465
2               165   330       0.376     0.376       0.772
3 to 4          281   1,026     0.382     0.380       1.830
5 to 8          3,196 18,719    0.390     0.390       25.577
=============== ===== ========= ========= =========== ========

========== ===== ========= ========= ===========  ========
ENA duty   Gates Registers Mean duty Edges/cycle  Power mW
========== ===== ========= ========= ===========  ========
0 to 1%    1,028 5,521     0.001     0.001        0.515
1 to 5%    298   1,544     0.016     0.015        0.223
5 to 10%   23    128       0.098     0.098        0.052
25 to 50%  1,126 5,820     0.393     0.393        8.476
75 to 100% 1,285 7,167     0.792     0.792        19.570
========== ===== ========= ========= ===========  ========

The duties gather at 0.79 and 0.39, the shares of the run that sampling and
query take together (16,656 of 20,987 cycles) and each alone (about 8,300).
The pipeline's gates therefore stay open through every sweep and close only
in load and idle. The 1,349 gates below 10% hold 7,193 flip-flops and draw
0.79 mW, so their gating works. The 2,411 gates above 25% draw 28.0 mW.

Gates that share an enable, traced back through non-inverting buffers, form
224 synthesized enables:

================ ======== ===== ========= ========
Gates per enable Enables  Gates Registers Power mW
================ ======== ===== ========= ========
1                6        6     18        0.061
2                17       34    107       0.129
3 to 4           29       105   539       0.123
5 to 8           88       571   3,049     0.419
9 to 16          50       593   3,180     0.684
17 to 32         9        193   1,000     1.143
33 to 64         10       453   2,433     5.166
65 or more       15       1,805 9,854     21.111
================ ======== ===== ========= ========

The two largest enables have 195 gates each (1,016 and 1,127 flip-flops,
duty 0.79, 3.1 and 3.0 mW). The per-gate table is written with
``--gates-csv``.

Macro enables
-------------

Over the whole run of sign-off run 6, a macro's clock edges follow its chip
enable, because the stall held a record in only 71 cycles:

============================ ========== ========= ========== ===============
Macro                        ce_in duty ce_in MHz we_in duty clk edges/cycle
============================ ========== ========= ========== ===============
``u_bank_x``, ``_y``, ``_z`` 0.7837     46.4      0.0122     0.7837
``u_bank_a``                 0.4025     46.4      0.0122     0.4025
``u_min_a0`` to ``_a3``      0.3781     4.1       0.1952     0.3781
``u_min_b0`` to ``_b3``      0.3659     3.9       0.1830     0.3659
``u_list``                   0.0019     5.2       0.0004     0.0019
============================ ========== ========= ========== ===============

The duty of each phase comes from the bench's workload run (``+test=workload
+period_ns=0.727``, seed 1) in the simulator, with a monitor module
instantiated beside the bench (``scripts/macro_phase_monitor.sv``, the top
module over the RTL, the macro models, the kit's sequential cell models and
the bench files; ``tools/README.rst`` gives the simulator's command). It
counts, at every rising edge of ``clk``, the cycles with each macro's
``ce_in`` high under the value of ``u_control.phase`` before that edge. The
run repeats the timeline of sign-off run 6 (load 2,050, sampling 8,311,
query 8,345 and idle 2,279 cycles, and 3 cycles before reset), and its
whole-run duties equal those of the activity file to four places.

============================ ====== ======== ====== ==== =========
Macro                        Load   Sampling Query  Idle Whole run
============================ ====== ======== ====== ==== =========
``u_bank_x``, ``_y``, ``_z`` 0.1249 0.9587   0.9855 0    0.7837
``u_bank_a``                 0.1249 0        0.9817 0    0.4025
``u_min_a0`` to ``_a3``      0      0.9549   0      0    0.3781
``u_min_b0`` to ``_b3``      0      0.9241   0      0    0.3659
``u_list``                   0      0.0010   0.0038 0    0.0019
macro Liberty power, mW      1.85   38.5     14.6   0    21.2
============================ ====== ======== ====== ==== =========

A load writes each point bank once in 8 beats, so its duty is 1/8. In
sampling both minimum sets are enabled in nearly every cycle, one read and
one written, and bank A stays closed. In query all four point banks are read.
The last row takes the Liberty's 1.345 pJ a clock edge, 3.70 mW a macro at
full duty, so in sampling the macros draw 38.5 mW by their views against a
run average of 21.2 mW. The stated 29 mW is added at a flat rate in every
phase.

Not checked
-----------

* The activity is matched to the database by instance and pin name alone. A
  stage that reuses a name for another cell would give that cell the other
  one's activity, and no such case was looked for in ``4_cts`` or
  ``5_1_grt``.
* The activity comes from a simulation without cell delays, so glitch power
  is left out, and power is taken at TT only. The macro views are typical
  only, and the stated macro power is an estimate of the specification.
* The flip-flops' clock-pin share rests on the Liberty's state-dependent
  clock-pin power at the other pins' duties. It cannot be checked against
  the sign-off table, which has no such split.
* A gate's power leaves out the macros' own clock-pin power, which stays in
  the macro group.
* Enables are traced back through non-inverting buffers only, so an enable
  that repair split through an inverter pair counts twice.
* The phase count attributes each edge to the phase register's value, and
  the pipeline runs a few cycles past each phase change.
