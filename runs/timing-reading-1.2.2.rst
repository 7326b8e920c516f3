Timing reading of release 1.2.2
===============================

Release 1.2.2 is flow run F61. The path check (``scripts/path_slack.tcl``)
reads its broadcast class at +30.6 ps in the router's timer (the flow's layout
tool) and at +35.5 ps in OpenROAD 26Q2, sign-off's timer, on the same DEF,
SPEF and SDC. This record finds where the two readings part, how far the
difference reaches over the block's endpoints, and which reading the project
goes by. Nothing in the flow, the constraints or the layout changed.

Cause
-----

The router's timer adds a joint-input term to an arc when the signal that
switches the arc also reaches the gate on another input. Sign-off's timer
times every arc with its Liberty table alone, as the single-input
characterization gives it. On the broadcast path from
``u_control.g_radius[2].copy[4]`` to ``g_lane[11].u_lane.hit``, the net
``_066149_`` drives both ``A2`` and ``B2`` of ``_121299_`` (OA331x1), which
lie in series in the gate's pull-down. Both timers read the same table value
for ``A2`` rise to ``Y`` rise (33.01 ps before the 1.05 derate) and the same
seven conditional arcs, so a comparison of the arc lists shows no
difference. The router's timer then adds 4.23 ps of delay and 1.24 ps of
slew for the joint switching, which is 4.44 ps after the derate:

.. code-block:: text

   router's timer     0.5670   17.4007   39.1975  827.8519 ^ _121299_/Y (OA331x1_ASAP7_75t_L)
   router, term off   0.5670   16.5066   34.7572  823.4116 ^ _121299_/Y (OA331x1_ASAP7_75t_L)
   sign-off's timer   0.5670   16.5011   34.7550  823.2892 ^ _121299_/Y (OA331x1_ASAP7_75t_L)

The 0.9 ps of extra slew costs about 0.2 ps at ``_121300_``, and the path
reads +30.64 ps against +35.52 ps. With the term turned off, the router's
timer reads +35.60 ps. The later arrival at ``_121299_/B1`` (797.60 against
788.03 ps) has the same cause. ``_103167_`` (AO32x1) carries ``_015657_`` on
``A2`` and ``A3``, and with a 95 ps input slew its joint term is 9.4 ps
(788.25 ps at ``B1`` with the term off).
Of the 107,162 cells of the final netlist, 7,485 carry one net on two or
more inputs (3,705 AO32x1 and 1,700 OA332x1, which synthesis uses for
narrower functions). The full adders get the term as well, although none of
their pins share a net. On the early side the term is negative. On a lane's
carry path, the ``CI`` to ``SN`` arc of ``_124922_`` (FAx1) has a joint term
of -21.4 ps against a table delay of 18.1 ps and reads -9.1 ps on the path,
so hold reads lower there.

Two smaller differences remain with the term turned off:

* Port budgets. The SDC sets every stream port's delay against the register
  whose clock arrival lies nearest the mean arrival (``at_mean_arrival``).
  Sign-off's timer averages 20,987 clock pins and chooses
  ``u_core_link.snapshot_load_cycles[24]`` (late arrival 622.69 ps). The
  router's timer averages 21,000 and chooses
  ``g_lane[4].u_lane.partial_sum[32]`` (623.41 ps). Input ports therefore
  read up to 0.8 ps less, and output ports about 0.7 ps more, in the
  router's timer. The whole 0.5 ps of the worst endpoint
  (``out_ready`` to ``u_skid_fifo.read_select[0]``, +18.47 against
  +19.00 ps) comes from this.
* Output slew. Sign-off's timer gives a gate output the largest slew of all
  its input arcs, and the router's timer takes the slew of the inputs that
  carry a timed arrival. On the core reset synchronizer's fan-out,
  ``_089533_`` (OAI22x1) has ``rst_n`` (127 ps slew) on ``B2`` and the
  constant ``scan_mode`` on ``A2`` and ``B1``. Its falling output slew reads
  48.3 ps in sign-off's timer and 26.1 ps in the router's timer, so those
  paths read up to 7.0 ps more in the router's timer. They all have 59 ps of
  slack or more. ``out_valid`` reads 3.9 ps more for both reasons, 3.2 ps
  of it from the slew at ``_089536_`` (AOI221x1).

Path classes
------------

Worst slack of each class of ``scripts/path_slack.tcl`` at SS in the
functional mode, in ps.

=============== ================ ============== =================
Class           Sign-off's timer Router's timer Router, term off
=============== ================ ============== =================
broadcast       +35.5            +30.6          +35.6
stall           +59.0            +59.1          +59.1
macro read      +31.5            +31.4          +31.4
argmax          +27.8            +27.2          +27.8
input ports     +19.0            +18.5          +18.5
output ports    +83.1            +83.7          +83.7
load stream in  +25.2            +24.5          +24.5
load stream out +156.3           +157.6         +157.6
ring in         +4,716.9         +4,717.2       +4,717.2
ring out        +4,651.1         +4,650.7       +4,650.7
=============== ================ ============== =================

Every endpoint
--------------

Each timer wrote the worst setup slack of every endpoint at SS in the
functional mode (45,167 endpoints). The session in sign-off's timer equals
sign-off's own endpoint table of the release run at every endpoint within
0.001 ps. The rows below count endpoints whose slack differs by more than
0.5 ps.

==================================== ========= ============== =============== ===========================
Comparison                           Endpoints Lower in the   Higher in the   Largest difference
                                               second reading second reading  (lower, higher), ps
==================================== ========= ============== =============== ===========================
router's timer against sign-off's    3,134     2,991          143             -24.97, +6.99
router's timer, term on against off  2,396     2,396          0               -24.79, none
router, term off, against sign-off's 347       196            151             -10.11, +6.99
==================================== ========= ============== =============== ===========================

The largest drop is at ``u_point_store.u_bank_x.u_macro/addr_in[0]``
(+94.40 to +69.43 ps) and the largest rise at
``u_core_link.settle_count[4]`` (+259.32 to +266.30 ps). Of the 347
endpoints that differ with the term off, 287 are port paths (182 lower by at
most 0.81 ps, 105 higher by at most 3.92 ps at ``out_valid``), 46 are
reached from the core reset synchronizer (all higher), and 14 are others
(lower, by at most 0.92 ps, except the scan lockup latch at +4,937 ps, which
reads 10.11 ps lower).

The endpoints under 30 ps in either reading that differ by more than
0.5 ps:

=============================================== ======== ======== ======== ============
Endpoint                                        Sign-off Router   Router,  Cause
                                                (ps)     (ps)     term off
=============================================== ======== ======== ======== ============
``u_skid_fifo.read_select[0]``                  +19.00   +18.47   +18.47   port
``u_skid_fifo.stall_register``                  +22.15   +19.96   +21.58   port, term
``u_skid_fifo.occupancy[1]``                    +21.90   +21.16   +21.38   port, term
``u_skid_fifo.occupancy[0]``                    +23.96   +23.43   +23.43   port
``u_skid_fifo.occupancy[2]``                    +24.15   +23.44   +23.62   port, term
``u_skid_fifo.valid_register``                  +25.87   +25.34   +25.34   port
``u_load_unit.beat_data[64]`` to ``[79]`` (16)  +25.22   +24.54   +24.54   port
``u_load_unit.beat_count[7]``                   +31.62   +26.04   +30.92   term, port
``u_argmax_tree.g_level[2].lane[0][2]``         +27.82   +27.15   +27.78   term
``g_lane[11].u_lane.hit``                       +32.64   +29.11   +32.63   term
``u_point_store.u_bank_y.u_macro/addr_in[3]``   +42.62   +29.69   +42.55   term
``u_argmax_tree.g_level[1].value[1][3]``        +34.99   +29.99   +35.04   term
=============================================== ======== ======== ======== ============

The row of the 16 ``beat_data`` registers gives the worst of them. Below
30 ps, sign-off's timer reads 19 endpoints and the router's timer 26. Below
50 ps it reads 130 and 136.

Hold at FF
----------

Hold was read in both modes at FF with the FF parasitics of the release run.

========== ================ ================= ======================= =======================
Mode       Sign-off's timer Router's timer    Lower, higher in the    Largest difference
           (worst, ps)      (worst, ps)       router (over 0.5 ps)    (lower, higher), ps
========== ================ ================= ======================= =======================
functional +8.639           +8.611            5,461, 0                -43.36, +0.46
shift      +8.638           +8.610            5,349, 2                -21.02, +2.45
========== ================ ================= ======================= =======================

The worst endpoint is ``u_compaction.buffer_group[0][5]`` (scan input) in
every reading. Its 0.03 ps gap does not come from the joint-input term, which
leaves it unchanged. Almost all of the lower readings are the term's. With
the term off, 3 endpoints in the functional mode and 5 in the shift mode still
differ by more than 0.5 ps. No endpoint that the router's timer reads lower
falls under +17.6 ps. The sessions of sign-off's timer equal sign-off's hold
tables of the release run (45,085 and 45,162 endpoints) within 0.001 ps.

Which reading counts
--------------------

Sign-off judges the design with OpenROAD, and its figures are the ones of
record: broadcast +35.5, stall +59.0, macro read +31.5, argmax +27.8, input
ports +19.0 and output ports +83.1 ps, setup +19.0 ps and hold +8.6 ps. The
router's timer is not stricter everywhere. It reads less slack on 2,991
endpoints, by up to 25.0 ps, on paths through gates that take one signal on
two inputs. It reads more on 143 endpoints, by up to 7.0 ps, on the reset
synchronizer's fan-out and the output ports. On the classes it is stricter
by 4.9 ps (broadcast), 0.6 ps (argmax), 0.5 ps (input ports) and 0.1 ps
(macro read), and looser by 0.6 ps (output ports) and 0.1 ps (stall). Its
term describes a real effect, because a table measured with one input
switching does not cover two series devices that turn on together. Still,
no limit of the project is judged on it. The flow repairs against the
stricter reading, so a margin set in the router's terms can be tighter than
it needs to be on the broadcast and argmax paths. That was not measured.

This also answers a supposition in *SLVT trace of release 1.2.1*, Not
checked. The class figures do not differ because of the sequential library
copy. The joint-input term and the port reference cause them.

Use in ECO 1
------------

ECO 1 chooses its cells by the stricter reading. Each cell's floor holds in
both timers, because the list passes the functional and the shift mode in
the router's timer and in sign-off's (*fps_engine plan*, ECO 1). The path
check runs in both timers too, and each class is reported by the lower of
its two figures.

Commands
--------

``$F61`` stands for the build folder of flow run F61 (its release run's
sign-off folder under ``signoff/fps_engine`` included). Each session ran in a
clean clone of the release commit with that build as ``build``, on 4
threads. The router's timer was started with the layout tool's command line
of ``tools/tools.mk``. Its joint-input term was turned off by the tool's own
setting at the top of the script, given with the log excerpts in ``tools/``.

.. code-block:: sh

   export CHECK_DEF=$F61/fps_engine/6_final.def CHECK_SDC=constraints/fps_engine.func.sdc \
       CHECK_SPEF=$F61/signoff/fps_engine/parasitics/SS.spef
   # path classes in sign-off's timer, then the same script in the router's timer
   openroad -no_splash -threads 4 -exit scripts/path_slack.tcl
   # setup of every endpoint, each timer (and the router's timer with the term off)
   CHECK_CORNER=SS CHECK_SIDE=max CHECK_TABLE=setup_SS.tsv \
       openroad -no_splash -threads 4 -exit endpoints.tcl
   # hold at FF, each mode, with sign-off's copy of the sequential libraries
   CHECK_CORNER=FF CHECK_SIDE=min CHECK_SPEF=$F61/signoff/fps_engine/parasitics/FF.spef \
       CHECK_SEQ_DIR=$F61/signoff/fps_engine/liberty/opt/orfs/flow/platforms/asap7/lib/NLDM \
       CHECK_SDC=constraints/fps_engine.shift.sdc CHECK_TABLE=hold_FF_shift.tsv \
       openroad -no_splash -threads 4 -exit endpoints.tcl

``endpoints.tcl`` was not committed. It reads the design as
``scripts/path_slack.tcl`` does, with the libraries of ``CHECK_CORNER`` and
the sequential ones from ``CHECK_SEQ_DIR`` where given, and then writes one
line per endpoint:

.. code-block:: tcl

   set ends [find_timing_paths -path_delay $::env(CHECK_SIDE) -group_path_count 10000000 \
       -endpoint_path_count 1]
   set table [open $::env(CHECK_TABLE) w]
   foreach end $ends {
       puts $table [format "%s\t%.4f\t%s" [get_full_name [get_property $end endpoint]] \
           [get_property $end slack] [get_full_name [get_property $end startpoint]]]
   }
   close $table

The tables were compared endpoint by endpoint (worst line of each endpoint)
by a short Python script, also not committed. The arcs above come from
``report_dcalc`` and ``report_checks -fields {slew cap input_pins}`` on the
named pins, and the reference registers from ``at_mean_arrival`` in each
session.

Not checked
-----------

* No circuit simulation of ``_121299_`` or ``_103167_`` with the joint input
  was run, so it is not known how close either reading comes to the
  silicon's delay.
* How the router's timer chooses the full adder arcs that get the term was
  not traced, because those cells have no shared input net.
* The scan lockup latch's 10.1 ps, the 0.1 ps left on the broadcast and
  macro read classes with the term off, and the 0.03 ps of worst hold were
  not traced.
* With the kit's own sequential libraries, sign-off's timer timed only 2,725
  of the 45,162 hold endpoints in the shift mode (worst +11.8 ps). With
  sign-off's copy it timed all of them. The shift figures above use that
  copy. In the functional mode both copies give the same table. The arc
  that the copy changes was not compared.
* Setup at TT and FF, setup in the shift mode and hold at SS and TT were not
  compared. The timing of the flow's own stages (estimated wires, repairs)
  was not compared, and no flow run with the term turned off was made.
