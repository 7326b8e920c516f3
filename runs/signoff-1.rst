Sign-off run 1: first routed database
=====================================

The first whole sign-off run read the database of the flow run of 00:14
(commit 507de3b with the functional SDC's ``scan_in[0]`` change): routed
with no router violation, setup +6.9 ps and hold +7.0 ps at SS by the
flow's own report. The run took 29 minutes on 8 cores.

Verdict: SIGNOFF FAIL, 20 checks passed.

Passed: lock, size (77,241 cells against the locked 160,000), coverage
(lines 100%, branches 99.7%; the missing branch is covered since), placement,
bench, structure, design, grid, equiv, parasitics, corners, macros, rtl,
routing, exceptions, clocks, constrained, sdc, mutants and goals
(loop latency 12 cycles against at most 16).

Failed, with the report's lines:

.. code-block:: text

   FAIL  crossings    other/rst_n: rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  lvs          gds/cells: 638472 cells differ between the GDS and the database: FILLER_101_10 (FILLER_ASAP7_75t_R) is not at its place in the GDS
   FAIL  electrical   slew/func/SS: 284 pins over; worst u_compaction.input_hit[6]$_DFFE_PP_/SE 0.4656 ns (at most 0.32)
                      port_buffers: 80 ports meet logic with no buffer or pad between: in_data[65], in_data[66]
   FAIL  slack        hold/shift/SS: -0.31734 ns, u_ring_node.config_centroids[4]$_DFFE_PP_/QN to u_core_link.command_centroids[4]$_DFFE_PP_/D; 73 of 47853 endpoints miss
   ERROR power        the workload test=workload fails on the final netlist: ERROR ring: flit 0 of run 1 was not forwarded
   ERROR ir           (the same)
   FAIL  gatesim      final/*: ERROR ring: flit 0 of run 1 was not forwarded (every run)
                      synth/both_resets: ERROR scan_mode: core reset in load: in_ready 1, out_valid 0 after edge A + 0
   FAIL  drc          gds/cells (as lvs); ACTIVE.S.2A 16361, LIG.LISD.S.9A 219960, M1.A.1 57436 markers and 23 more rules
   ERROR record       runs/signoff.csv has no row for fps_engine

Figures: setup slack +6.5 ps (func, SS), hold slack -317 ps (shift), die
60,634 um2, core 57,993 um2, cell area 16,827 um2, wire length 988 mm.

Diagnosis:

* crossings: the shift-mode entry for the reset pins matched nothing,
  because the check does not search the shift mode. The entry is removed.
* lvs and drc: every cell is reported away from its place, so the GDS merge
  is at fault rather than the layout; the front-end markers sit where cells
  overlap in the GDS. Under study.
* electrical: the scan_en tree drives too many pins per buffer, and the
  placement leaves 80 load-stream inputs without a port buffer.
* slack: the flow repairs hold in functional mode only. In shift mode the
  two clocks are driven in phase, but the core tree is about 550 ps longer
  than the ring tree, so the ring-to-core data paths miss hold.
* gatesim, power, ir: the final netlist does not forward ring flits in
  simulation, although equivalence with the RTL passes with scan_en held
  low. Under study.

Not judged in this run: antenna (the kit has no rules), levels, faults,
frozen, rebuilt (nothing listed).
