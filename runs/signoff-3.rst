Sign-off run 3: flow run F3
===========================

The third whole sign-off run read the database of flow run F3 (commit
0c1c355, eight-row grid via stacks) and was made with ``--record``, so it
wrote ``runs/signoff.csv``. It took 25 minutes on 8 cores.

Verdict: SIGNOFF FAIL, 23 checks passed. routing, drc and record failed
only on pending rows that no longer had a failure under them; the rows are
removed, so the same run now reads as open on three items.

Passed: lock, size, design, placement, coverage, bench, structure, grid,
crossings, equiv, lvs, rtl, parasitics, corners, power (121.6 mW), macros,
gatesim (22 of 22), constrained, exceptions, clocks, sdc, mutants, goals,
and now routing (no rule marker, open or short) and drc (no marker beyond
the rules that stock blocks break, on the sampled windows).

Open, with the report's lines:

.. code-block:: text

   OPEN  electrical   port_buffers: 83 ports meet logic with no buffer or pad between: in_data[0], in_data[10]
   OPEN  slack        hold/shift/SS: -0.049911 ns, ring_rst_n to u_ring_reset_sync.first_stage$_DFF_P_/D; 1 of 47828 endpoints miss
   OPEN  ir           drop/VSS: 2.3526 % (at most 2), 16.5 mV at clkbuf_0__023302_ (315.144, 119.34)

Figures: setup slack +11.5 ps (func, SS), hold -49.9 ps (shift), power
121.6 mW, cell area 17,378 um2, wire length 974 mm.

The grid change cleared both grid rules, as the check build had shown, and
cost IR drop: fewer cuts in each M5-to-M8 stack raised the VSS drop from
2.16% to 2.35%. The worst point stays at the north edge between bank A and
the list, where the cells are fed only by M5 straps over the macros. A
denser M8/M9 mesh, or M5 straps of their own over that channel, is the next
attempt; it was not made in this session.
