007 Channel-table size
======================

The channel table is the part of the partition that ``CHANS`` moves, and the specification accepts 8 to 24 entries
against a planned 16. The partition was synthesized with the flow's own script (flow/synth.tcl, the same ABC script
and slow library as every run) at 8, 16 and 24 entries and counted the cells of synth_units.txt, buffers excluded.

.. list-table::
   :header-rows: 1

   * - CHANS
     - channel table cells
     - partition cells
     - against 17,500
   * - 8
     - 1,113
     - 17,554
     - +0.3%
   * - 16
     - 2,221
     - 18,664
     - +6.7%
   * - 24
     - 3,199
     - 19,643
     - +12.2%

Eight entries come nearest the estimate, so ``CHANS`` is now 8 (rtl/fld_part.v), and the cases are generated for it
(``make cases``). The rotator and the detector (about 5,500 cells each) set the rest of the count and do not depend on
``CHANS``.

All twelve bench runs pass at ``CHANS`` = 8, with the workload at 460.0 MS/s:

::

   PASS  bench        16 of 16 items passed, 262 s
   figures: bench_sample_rate_msps=460 bench_window_cycles=8704 bench_cycles=14650

The same change opens three clock gates while their reset is low (fld_bank, fld_chan_table and qf_gated_reg). A
reset that is already low at power-up gives a gated flop no edge in a two-state simulation, and two benches on
netlists read random register values after such a reset. Opening the gate in reset gives those flops a clock edge.

Runs 001 to 006 used ``CHANS`` = 16. The placed and routed figures from run 008 on use 8.
