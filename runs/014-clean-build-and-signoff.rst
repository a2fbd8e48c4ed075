014 Clean build of both levels and their sign-off runs
======================================================

Both levels were built from a clean checkout into an empty build folder (``make part-gds part-abstract``, then
``make top-gds``), with the flow of run 013: one SPEF a corner scaled as sign-off scales it, the platform's cell
views, the ECO stage on each routed level, four threads a stage. The RTL is that of commit 216dc6b, unchanged since.
The partition was built at commit 1a1311d and signed off at 0d9750e, which adds only a run record and empties the
pending list. The top was built at commit 9fbb631, which changes only the top's configuration, and signed off at
d5d9bd4, which adds only its pending rows, records and documents.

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

Top
---

The top was built on the abstract of the partition above: its LEF and a timing view a corner from ``6_final.odb``,
each view in a session with its corner alone.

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
     - +0.484
     - 0
     -
     - 19,940
     - 383,599
     - 2 min 13 s
   * - clock tree, hold left to global route
     - +0.235
     - 0
     - -1.425 / -0.755
     - 21,269
     - 436,102
     - 1 min 2 s
   * - global route, after repair
     - -0.198
     - -0.50
     - -0.276 / -0.380
     - 23,641
     - 469,384
     - 5 min 8 s
   * - detailed route, extracted
     - -0.681
     - -16.21
     - +0.059 / not reported
     - 23,963
     - 471,136
     - 71 min 13 s
   * - ECO, extracted
     - -0.032
     - -0.03
     - +0.166 / +0.047
     - 24,026
     - 472,014
     - 11 min 4 s
   * - final, at slow and at fast
     - -0.032
     - -0.03
     - +0.166 / +0.049
     - 24,026
     - 472,014
     - 37 s

The global route has no overflow (Metal2 24.4%, Metal3 15.4%, Metal4 19.2%, TopMetal1 11.7% of their resource).
The detailed route took 71 minutes, most of it in three antenna rounds (167, 27 and 5 nets), and left two antenna
nets; the ECO's route ended with none, and with no router violation, 2.73 m of wire and 191,669 vias. The ECO sized
and buffered 62 cells, put a buffer on five scan inputs and a clock buffer beside two clock pins, and routed 76 nets
again. The worst setup path is still the output queue's: ``g_port[2].u_port.rvalid`` through the merger into
``u_framer.u_fifo.g_entry[12].entry[24]``, -0.032 ns. The floorplan check passes on the placed top with 52.05% flat
utilization, and the scan shift check flushes all 21 chains of both final levels
(``make check-scan SCAN_STAGE=6_final``). TopMetal2 spacing (``make check-tm2``) passes on the top's GDS: 100 merged
shapes, none wider than 5 um, 0 violations.

``signoff run signoff/quorn_fld.toml -j 10`` on this layout, with the partition's run above in place:

::

   PASS  structure    7 of 7 items passed, 31 s
   PASS  crossings    10 of 10 items passed, 42 s
   PASS  equiv        6 of 6 items passed, 73 s
   FAIL  electrical   8 of 19 items passed, 83 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst u_merger.u_avg_vu.u_macro/A_DIN[43] 1.469 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 9 pins over; worst g_port[3].u_port.rdata[7]$_DFF_P_/Q 338.5 fF (at most 300)
           fail port_buffers: 160 ports meet logic with no buffer or pad between: smp_chan[0], smp_chan[10], ...
   FAIL  slack        41 of 42 items passed, 85 s
           fail setup/func/slow_1p08V_125C: -0.031767 ns (at least 0), g_port[2].u_port.rvalid$_DFF_PN0_/Q to
           u_framer.u_fifo.g_entry[12].entry[24]$_DFF_P_/D; 1 of 8897 endpoints miss
   PASS  routing      6 of 6 items passed, 393 s
   PASS  clocks       16 of 16 items passed, 430 s
   PASS  power        4 of 4 items passed, 656 s
   PASS  coverage     3 of 3 items passed, 695 s
   PASS  bench        16 of 16 items passed, 718 s
   PASS  lvs          11 of 11 items passed, 720 s
   FAIL  gatesim      22 of 24 items passed, 806 s
           fail synth/test=reset_random,case=after_reset,seed=7: fails from ones: %Error: sram_2p_512x32.v:23:
           Assertion failed in quorn_fld_tb.dut.u_u_part0.u_bank0.u_macro0
   PASS  ir           2 of 2 items passed, 808 s
   PASS  mutants      2 of 2 items passed, 965 s

The lines left out read PASS (lock, design, size, placement, antenna, grid, parasitics, corners, exceptions,
constrained, sdc, rtl, macros); the electrical check fails the same items in both modes and at typical and fast
with fewer pins. The run then ends:

::

   PASS  drc          3 of 3 items passed, 1283 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for quorn_fld: run once with --record, and commit it
   figures: ... setup_slack_ns=-0.031767 hold_slack_ns=0.014013 ... power_mw=147.09 ...
   SIGNOFF FAIL quorn_fld (not signed off): 27 passed; failed: gatesim, slack, electrical, record

The record check had no row of the top to compare with. A second whole run, with ``--record`` and with the three
failing items in signoff/pending, gave the same figures and results for every check, wrote the top's figures to
runs/signoff.csv, and ends:

::

   SIGNOFF OPEN quorn_fld (not signed off): 27 passed; open: gatesim, slack, electrical; not applicable: frozen,
   rebuilt, faults, record

Each failing item stands in signoff/pending with its figure and cause:

- **Setup**, -0.032 ns at one endpoint. The ECO took the output queue's path from -0.681 ns by sizing; a second ECO
  round on the routed top has not been run.
- **Electrical.** The ECO's hold delay cells in front of the U and V average memory's data inputs (``A_DIN[43]``
  and ``[45]``) give edges up to 1.469 ns against the macro's 0.595 ns at slow; nine port-register outputs drive up
  to 338.5 fF against 300 fF; and the 160 sample ports run from the die's west edge straight to the partitions'
  pins. The top has no rows there (the partitions start at the core's edge), and each partition buffers these
  inputs behind its pins, which its own run checks.
- **Gate-level runs.** From an all-ones start, the memory wrapper's same-word assertion fires at the first clock
  edge of ``test=reset_random``, before the partitions' synchronized reset has acted. The top's gate-level runs
  simulate the partitions as RTL, assertion included; every run from the three random starts passes, and the
  partition's own gate-level runs, on its netlist, all pass.

``make handoff`` then wrote the top's LEF and a timing view a corner and collected both levels' GDS, LEF, Liberty,
netlists, SPEF and SDC in build/handoff in one minute.

Flat timing and clock levels
----------------------------

``make check-flat-sta`` read both final netlists and each level's sign-off SPEF (the four partitions linked, 0 nets
left unannotated) in four sessions of about a minute:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - hold WNS (ns)
     - worst path
   * - func, slow
     - -0.044 (1 endpoint)
     - -0.098 (81 endpoints)
     - setup: the output queue's path above; hold: ``thru_in[25]`` into ``u_thru.stage1[25]``
   * - func, fast
     - +2.563
     - -0.022 (65 endpoints)
     - hold: ``thru_in[213]`` into ``u_thru.stage1[213]``
   * - shift, slow
     - +22.006
     - -0.098 (81 endpoints)
     - as func
   * - shift, fast
     - +26.697
     - -0.022 (65 endpoints)
     - as func

Every path across the partition boundary meets setup and hold (into the partitions +0.206 ns setup and +1.216 ns
hold at slow; out of them +1.290 ns and +0.410 ns). The hold misses are on the top's own input ports of the
spectrometer bus, which the top-level sign-off reads as met. Flat timing counts the port delays from the mean clock
arrival of all registers, the partitions' included, and ``make check-clock-levels`` measured that mean at 2.806 ns
at slow against 3.003 ns for the top's own registers, so the flat session launches the bus inputs about 0.2 ns
earlier. The check therefore fails as it stands, and the budget of these ports at the flat level is open.

``make check-clock-levels`` passes at slow and fast. At slow the top's registers are clocked at 2.730 to 3.356 ns,
its two average memories at 3.272 and 3.282 ns, and all 11,787 registers of the block at 2.490 to 3.356 ns; the
largest skew across the boundary is 0.325 ns (``u_part2`` seed inputs).
