Sign-off run 2: flow run F2
===========================

The second whole sign-off run read the database of flow run F2 (commit
833b4e0) and the testbench as changed in commit f06b0fe. It took 26 minutes
on 8 cores.

Verdict: SIGNOFF FAIL, 21 checks passed. Four checks failed only because
their pending rows from run 1 no longer had a failure under them (gatesim,
power, the slew item of electrical); the rows are removed.

Passed: lock, size, design, placement, structure, coverage (100% of lines
and branches), bench, grid, crossings, equiv, lvs, macros, rtl, parasitics,
corners, exceptions, constrained, clocks, sdc, mutants, goals, and now
gatesim (22 of 22 runs on both netlists) and power (119.9 mW on the
workload).

Still failing, with the report's lines:

.. code-block:: text

   FAIL  electrical   port_buffers: 91 ports meet logic with no buffer or pad between: in_data[0], in_data[11]
   FAIL  routing      rules/Lef58EolKeepOut/M2: 3 ... _058509_ and net4567 at 358.641 29.502 um
                      rules/Lef58SpacingEndOfLine/M2: 1 ... _058509_ and net4567 at 358.641 29.511 um
   OPEN  slack        hold/shift/SS: -0.04863 ns, ring_rst_n to u_ring_reset_sync.first_stage$_DFF_P_/D; 1 of 47822 endpoints miss
   OPEN  ir           drop/VSS: 2.1559 % (at most 2), 15.1 mV at hold55696 (314.793, 119.88)
   OPEN  drc          rule/M6.W.2: 309; rule/V7.M7.EN.1: 67; rule/V0.M1.AUX.3: 1
   OPEN  record       runs/signoff.csv has no row for fps_engine

Figures: setup slack +6.5 ps (func, SS), hold -48.6 ps (shift), power
119.9 mW, cell area 17,050 um2, wire length 964 mm.

Diagnosis and what followed:

* Run 1's lvs fault was the GDS merge; with the cell LEFs read, lvs passes
  (7 of 7 items, no open or short in 114,099 nets).
* gatesim and power: the bench now drives its inputs from module processes,
  and every run passes on both netlists.
* drc: each M5 strap crosses each 1.6 um M8 strap through one stacked via,
  which the grid generator filled with cuts along the whole crossing. That
  made M6 pieces 1.5 um tall (the rule allows 0.64) and left the end V7
  cuts without M7 enclosure. The stack is now limited to eight rows; on a
  check build the two rules show no marker and grid and routing pass.
* ir: the worst VSS drop sits at the north edge between bank A and the
  list, where the cells are fed only by M5 straps over the macros. Not yet
  changed.
* slack: the shift-mode hold miss is the reset pin's path to the ring reset
  synchronizer, which the shift repair pass does not reach.
* routing: four end-of-line markers at one place on M2 that the router's
  own check does not flag.
