026 Release run of 3f385f3: every step passes, release 1.0
==========================================================

Run 026 is ``make -j3 release`` from a fresh clone of commit 3f385f3 into an empty build folder. Against run 025's
commit it adds the buffer beside the top's ``clk`` pin (19c6ad5, ``clock_port_buffers`` in
flow/quorn_fld/config.tcl, step CLOCK PORT BUFFERS in flow/cts.tcl) and the records of runs 024 and 025. It ran
from 12:52 to 17:15 (4 h 23 min) with only the layout pictures of this record drawn beside it. Every step passed,
so release 1.0 is made from this run and its commit.

The summary of the target (build/checks/signoff/release.txt)::

   PASS signoff-fld_part         exit 0, 1143 s
   PASS signoff-quorn_fld        exit 0, 1747 s
   PASS check-scan               exit 0, 168 s
   PASS check-x                  exit 0, 1 s
   PASS check-collision          exit 0, 834 s
   PASS check-flat-sta           exit 0, 394 s
   PASS check-clock-levels       exit 0, 110 s
   PASS check-tm2                exit 0, 3 s
   PASS check-floorplan-part     exit 0, 4 s
   PASS check-floorplan-top      exit 0, 5 s
   PASS reference                exit 0, 225 s
   PASS reference-sim            exit 0, 540 s
   PASS release-fld_part         exit 0, 2498 s
   PASS release-quorn_fld        exit 0, 2863 s
   PASS top-abstract             exit 0, 413 s
   PASS handoff                  exit 0, 694 s
   PASS check-handoff-timing     exit 0, 189 s
   PASS handoff-clock-latency    exit 0, 67 s
   PASS check-port-table         exit 0, 1 s

Sign-off's lines, first with ``--record`` and then with ``--release``::

   SIGNOFF PASS fld_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS quorn_fld: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS fld_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS quorn_fld: 31 passed; not applicable: frozen, rebuilt, faults

Databases
---------

The partition's final database is byte for byte the one of runs 023 to 025 (sha256 e4d5d0f014df), and so is each
of its stage databases from placement to the mend round against run 025's, so the new step in flow/cts.tcl changed
nothing there. The partition sets no ``clock_port_buffers``. The top's placement is run 025's. From the clock tree on, every stage database of the
top is byte for byte the one of the trial in run 025's record, which started from run 024's placement, and so is
the final database (sha256 82170c5c0864) and the top's slow Liberty view. The trial's figures in that record
therefore stand for this top, and this run added its sign-off. The sky130 reference netlist is byte for byte the
one of runs 024 and 025, and its twelve bench runs gave the same cycle counts.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - run 025
     - run 026
   * - ``fld_part`` sign-off
     - PASS, setup +0.079 ns, hold +0.068 ns, 26.95 mW
     - the same database and figures
   * - ``quorn_fld`` sign-off
     - PASS, setup +0.087 ns, hold +0.060 ns, 153.19 mW
     - PASS, setup +0.073 ns, hold +0.084 ns, 153.12 mW
   * - top IR drop, VDD and VSS
     - 0.067%, 0.056%
     - 0.060%, 0.058%
   * - top cells and cell area (sign-off, no macros or filler)
     - 26,349, 524,051 um²
     - 26,289, 522,955 um²
   * - top wire length
     - 2,838,570 um
     - 2,833,842 um
   * - top mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - flat timing, function mode, slow (setup, hold)
     - +0.079 ns (inside ``u_part2``), +0.081 ns
     - +0.073 ns (top, ``u_control.running`` to ``u_regs.u_block_count``), +0.081 ns
   * - flat timing, function mode, fast (setup, hold)
     - +2.561 ns, +0.061 ns (``thru_out[265]``)
     - +2.598 ns, +0.068 ns (inside ``u_part2``)
   * - hand-off timing check, worst figure of the top (model less routed)
     - +0.063, +0.045, +0.029 ns at slow, typ, fast, fails
     - −0.023, −0.018, −0.016 ns (``thru_in[103]`` hold), passes
   * - hand-off timing check, worst figure of the partition
     - −0.030 ns at slow
     - −0.030 ns at slow (``cfg_data[1]`` setup)
   * - ``clk`` pin capacitance in the top's slow view
     - 0.2045 pF
     - 0.0188 pF

The top's stages (flow's own timing, slow corner; hold at slow and fast):

.. list-table::
   :header-rows: 1

   * - stage
     - run 025
     - run 026
   * - placement
     - +0.543 ns
     - +0.543 ns, the same database
   * - clock tree (hold)
     - +0.135 ns (−0.222, −0.188 ns)
     - +0.133 ns (−0.215, −0.185 ns)
   * - global route, after repair
     - +0.047 ns (+0.284, +0.072 ns), 26,151 cells
     - +0.156 ns (+0.286, +0.068 ns), 26,137 cells, no overflow
   * - detailed route
     - −0.138 ns at one endpoint, 47 min, antenna rounds of 105, 3 and 2 nets, one left
     - +0.083 ns, 36 min, one antenna round of 74 nets (83 diodes), none left
   * - ECO and mend
     - +0.181 ns (+0.224, +0.072 ns), 26,349 cells
     - +0.073 ns (+0.272, +0.084 ns), 26,289 cells, 0 antenna violations

The ECO took 10.4 min. It resized or added 65 cells and rerouted 67 nets, and the mend round found nothing to do.
The flow's own +0.073 ns at the end is on the path that sign-off reports as its worst (reports/mend_setup.txt).

Worst paths
-----------

Setup at slow in function mode, from the run flag of the run control to the block counter (the clock paths are
shortened; the launch clock runs through ``clock_port_buf_clk`` and the register tree's delay chain)::

     8   38.6249    0.0396    0.1799    3.1350 ^ clkbuf_leaf_69_clk_regs/X (sg13g2_buf_16)
                    0.0396    0.0015    3.1365 ^ u_control.running$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
     2  112.0274    0.7110    0.8143    3.9509 ^ u_control.running$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     8  162.3781    1.0276    0.9961    4.9469 ^ fanout16566/X (sg13g2_buf_1)
     1    4.4520    0.1702    0.2241    5.1711 v _15702_/Y (sg13g2_inv_1)
   ...
     1    4.5000    0.0948    0.1210   10.9774 ^ _19036_/Y (sg13g2_nor2_1)
                    0.0948    0.0003   10.9777 ^ u_regs.u_block_count.value[8]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                       10.9777   data arrival time
   ...
                    0.0371    0.0020   11.4397 ^ u_regs.u_block_count.value[8]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                             -0.2600   11.1797   clock uncertainty
                              0.2115   11.3912   clock reconvergence pessimism
                             -0.3405   11.0506   library setup time
                                       11.0506   data required time
                                        0.0729   slack (MET)

The path runs through 20 cells. Its first two stages take 1.8 ns, because the run flag drives 112 fF from an
``sg13g2_sdfrbpq_1`` and then eight loads from an ``sg13g2_buf_1``. The input port path of run 025,
``scan_in[12]`` into partition 3, reads +0.212 ns in flat timing here.

Hold at fast in function mode, the scan path from the framer's FIFO into the merger, +0.084 ns beyond the 50 ps
uncertainty::

     8  212.6655    0.0443    0.0662    1.2357 ^ clkbuf_1_1_0_u_framer.u_fifo.g_entry[0].entry_clk/X (sg13g2_buf_16)
     5   45.1189    0.0186    0.0717    1.3074 ^ clkbuf_4_13__f_u_framer.u_fifo.g_entry[0].entry_clk/X (sg13g2_buf_16)
                    0.0187    0.0012    1.3086 ^ u_framer.u_fifo.g_entry[0].entry[61]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     2   46.2626    0.1041    0.1901    1.4988 v u_framer.u_fifo.g_entry[0].entry[61]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                    0.1045    0.0047    1.5035 v u_merger.mem_data[102]$_SDFF_PP0_/SCD (sg13g2_sdfrbpq_1)
                                        1.5035   data arrival time

Hand-off timing
---------------

``make check-handoff-timing`` passed at every corner::

   every port within 0.05 ns of the routed level; figures in build/handoff_timing/summary.tsv

.. list-table:: Largest difference in each level and corner, model less routed (ns)
   :header-rows: 1

   * - level
     - slow
     - typ
     - fast
   * - ``quorn_fld``
     - −0.023 (``thru_in[103]`` hold)
     - −0.018 (``thru_in[103]`` hold)
     - −0.016 (``thru_in[103]`` hold)
   * - ``fld_part``
     - −0.030 (``cfg_data[1]`` setup)
     - −0.023 (``drn_bin[0]`` setup)
     - −0.018 (``drn_bin[8]`` setup)

The top's view gives ``clk`` 0.0188 pF of pin capacitance, the buffer's input and its short wire. At every corner
the clock tree step of the views left each clock tree path as OpenSTA wrote it (each view's clock tree paths equal
those of its LEVEL_CORNER.model.lib). The hand-off has 22 views, each from the signed-off database (build/handoff/manifest.tsv), and
``make handoff`` took 694 s after ``make top-abstract`` (413 s).

Clock latency
-------------

``make handoff-clock-latency`` (ns; minimum, mean and maximum over the sinks, drivers included):

.. list-table::
   :header-rows: 1

   * - clock, sinks
     - slow
     - typ
     - fast
   * - ``clk``, 3,927 top registers
     - 2.817, 3.031, 3.436
     - 1.803, 1.947, 2.262
     - 1.260, 1.359, 1.617
   * - ``clk``, 2 average memories
     - 1.965, 1.982, 2.000
     - 1.242, 1.255, 1.269
     - 0.863, 0.873, 0.882
   * - ``clk``, the 4 partitions' ``clk`` pins
     - 1.068, 1.113, 1.152
     - 0.743, 0.759, 0.796
     - 0.531, 0.553, 0.586
   * - ``apb_clk``, 89 top registers
     - 0.403, 0.416, 0.423
     - 0.253, 0.266, 0.274
     - 0.171, 0.184, 0.192

Against run 025 the mean ``clk`` arrivals at slow are 0.033 ns later at the registers, 0.042 ns at the memories
and 0.032 ns at the partitions' pins, since the clock now passes the pin buffer (0.125 ns at slow on the worst
setup path). The top's port budgets count from the mean arrival at its registers, so they moved with it.

runs/signoff.csv is written from this run's ``--record`` sign-off. The ``--release`` runs gave the same figures, the RTL simulation time aside.

Not checked
-----------

- Density rules. Sign-off's DRC notes that density was not checked, and the GDS has filler cells but no metal or
  active fill, which is left to the chip.
- The kit's extra DRC rules ran only in the ``--record`` sign-offs (862 rules at the top, all clean). A
  ``--release`` of over 10,000 cells leaves them out, so those runs read 590 rules.
- No chip-level run used the hand-off.
