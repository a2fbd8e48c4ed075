014 Clean build of both levels and their sign-off runs
======================================================

Both levels were built from a clean checkout into an empty build folder (``make part-gds part-abstract``, then
``make top-gds``), with the flow of run 013: one SPEF a corner scaled as sign-off scales it, the platform's cell
views, the ECO stage on each routed level, four threads a stage. The RTL is that of commit 216dc6b, unchanged since.
The partition was built at commit 0d9750e and the top at commit 9fbb631, which changes only the top's
configuration.

Partition
---------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold slow / fast (ns)
     - cells
     - cell area (um²)
     - time
   * - placement
     - +0.299
     - 0
     -
     - 21,999
     - 307,577
     - 1 min 2 s
   * - clock tree
     - +0.087
     - 0
     - +0.105 / -0.044
     - 23,238
     - 341,940
     - 51 s
   * - global route, after repair
     - +0.167
     - 0
     - -0.199 / -0.050
     - 23,469
     - 343,789
     - 1 min 7 s
   * - detailed route, extracted
     - -0.063
     - -0.063
     - -0.011 / not reported
     - 23,480
     - 343,849
     - 23 min 13 s
   * - ECO, extracted
     - +0.038
     - 0
     - +0.231 / +0.052
     - 23,542
     - 344,852
     - 7 min 39 s
   * - final, at slow and at fast
     - +0.038
     - 0
     - +0.231 / +0.075
     - 23,542
     - 344,852
     - 41 s

Timing from detailed routing on is on the flow's extraction, scaled as sign-off scales it. The global route has no
overflow. The detailed route and the ECO's route end with no router and no antenna violation. The ECO buffered
``scan_in[0]``, sized 61 cells, needed no clock buffer and no delay cell, and routed 63 nets again. The floorplan
check measured 52.05% flat utilization at the floorplan, and the scan shift check flushed all four chains of the
final database (``make check-scan-part SCAN_STAGE=6_final``, 492, 492, 492 and 489 flops).

``signoff run signoff/fld_part.toml -j 6`` took 21 min on this layout and ends:

::

   PASS  slack        42 of 42 items passed, 45 s
   PASS  electrical   19 of 19 items passed, 45 s
   PASS  lvs          10 of 10 items passed, 581 s
   PASS  clocks       10 of 10 items passed, 608 s
   PASS  routing      6 of 6 items passed, 958 s
   PASS  coverage     3 of 3 items passed, 963 s
   PASS  ir           2 of 2 items passed, 1081 s
   PASS  gatesim      24 of 24 items passed, 1103 s
   PASS  mutants      2 of 2 items passed, 1202 s
   PASS  drc          3 of 3 items passed, 1251 s
   figures: bench_sample_rate_msps=460 ... cell_area_um2=3.4485e+05 wire_length_um=1.1712e+06
   power_mw=26.504 period_ns=8.695 setup_slack_ns=0.037976 hold_slack_ns=0.074645
   SIGNOFF PASS fld_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The lines left out above all read PASS (lock, design, size, placement, antenna, structure, grid, equiv, crossings,
parasitics, corners, macros, exceptions, constrained, sdc, rtl, power, bench, record). Items from its report: IR
drop 0.060% on VDD and 0.049% on VSS (limit 1.5%); line coverage 100% (284 of 284) and branch coverage 98.8% (85 of
86, the one left is in ``rtl/rst_sync.v``); mutants 29 of 30 and 18 of 20; clock-pin slew at typical 98.9 ps at
most (limit 150 ps); port-register skew 0.323 ns at slow (limit 0.5 ns); 0 DRC markers from 862 rules; 0 opens and
0 shorts in LVS; power 26.5 mW on the workload at typical. The flow's final report at slow read the same worst
setup slack, +0.038 ns.

The worst setup path at slow is a memory read into the lane flop beside its pins (``u_bank1.u_macro1`` ``B_DOUT[5]``
to ``u_bank1.u_lane_u.stored[5]``, +0.038 ns), and the worst hold path at fast is the drain's request into a
memory's read address (``u_drain.request`` to ``u_bank1.u_macro0`` ``B_ADDR[3]``, +0.075 ns).
