027 Power of release 1.0 and recovery trials on its databases
=============================================================

Release 1.1 lowers the power of release 1.0 by an ECO on its signed-off databases. This record splits 1.0's power
by kind of cell and by master, and judges each recovery idea on the 1.0 partition before a routed run is spent on
it. The figures are sign-off's, from run 026's build (commit 3f385f3, databases e4d5d0f014df and 82170c5c0864):
26.95 mW for the partition and 153.12 mW for the top with its four partitions, on the workload at typical.

Where the power goes
--------------------

The tables are written by::

   python3 scripts/power_breakdown.py build/signoff/fld_part/power/instances.tsv
   python3 scripts/power_breakdown.py build/signoff/quorn_fld/power/instances.tsv --block-mw 26.949858872575625

scripts/power_breakdown.py groups the instances of sign-off's power table by master (memories, partitions,
registers, clock gates, delay cells, buffers) and, for the clock network, by the instance names that the tree
builder and the flow give (``clkbuf_``, ``clkload``, ``clkfan``, ``delaybuf_``, ``clock_port_buf``,
``early_clock_buf``, ``eco_clock_buf``). Sign-off lists the partitions at 0 W and adds each one's own run, which
``--block-mw`` puts back. Fed a table with an unread power value, it stops with the file and line.

.. list-table:: Partition, 26.95 mW
   :header-rows: 1

   * - group
     - cells
     - power (mW)
     - share
   * - registers
     - 1,965
     - 7.21
     - 26.8%
   * - clock tree
     - 554
     - 6.91
     - 25.7%
   * - SRAM macros
     - 4
     - 5.92
     - 22.0%
   * - combinational cells
     - 18,160
     - 4.85
     - 18.0%
   * - data buffers
     - 2,222
     - 1.73
     - 6.4%
   * - hold delay cells
     - 641
     - 0.28
     - 1.1%
   * - clock gates
     - 16
     - 0.04
     - 0.1%

.. list-table:: Partition, the largest masters
   :header-rows: 1

   * - group
     - master
     - cells
     - power (mW)
   * - registers
     - sg13g2_sdfrbpq_1
     - 1,963
     - 7.21
   * - clock tree
     - sg13g2_buf_16
     - 493
     - 6.82
   * - SRAM macros
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 4
     - 5.92
   * - combinational cells
     - sg13g2_xnor2_1
     - 1,977
     - 1.10
   * - data buffers
     - sg13g2_buf_1
     - 1,730
     - 0.95
   * - combinational cells
     - sg13g2_nand2_1
     - 3,448
     - 0.84
   * - combinational cells
     - sg13g2_xor2_1
     - 1,136
     - 0.66

.. list-table:: Top with its four partitions, 153.12 mW
   :header-rows: 1

   * - group
     - cells
     - power (mW)
     - share
   * - partitions
     - 4
     - 107.80
     - 70.4%
   * - clock tree
     - 1,387
     - 15.26
     - 10.0%
   * - registers
     - 4,016
     - 14.89
     - 9.7%
   * - data buffers
     - 6,580
     - 12.09
     - 7.9%
   * - SRAM macros
     - 2
     - 1.73
     - 1.1%
   * - combinational cells
     - 12,562
     - 0.79
     - 0.5%
   * - hold delay cells
     - 897
     - 0.50
     - 0.3%
   * - clock gates
     - 33
     - 0.08
     - 0.1%

.. list-table:: Top, the largest masters
   :header-rows: 1

   * - group
     - master
     - cells
     - power (mW)
   * - clock tree
     - sg13g2_buf_16
     - 1,091
     - 15.06
   * - registers
     - sg13g2_sdfrbpq_1
     - 3,863
     - 13.39
   * - data buffers
     - sg13g2_buf_8
     - 2,484
     - 7.76
   * - SRAM macros
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 2
     - 1.73
   * - data buffers
     - sg13g2_buf_2
     - 581
     - 1.59
   * - data buffers
     - sg13g2_buf_1
     - 2,880
     - 1.57
   * - registers
     - sg13g2_sdfrbpq_2
     - 153
     - 1.50

Nearly every clock buffer is an sg13g2_buf_16. Its internal energy is about 0.08 pJ an edge at typical, four
times an sg13g2_buf_4's, and its input 17 fF against 3.7 fF (the kit's typical Liberty). A leaf of the register
tree drives eight flops and its wire, 25 to 65 fF in the routed partition, so its power is mostly its own size.
The registers, the memories and the combinational cells are what the function needs, and leakage is 0.006 mW, so
the recovery works on the clock network.

The partition's tree, read from its routed database (``clkbuf_*``, ``delaybuf_*``, ``clkload*``):

- 259 leaves drive register clock pins, with 18 to 205 fF and a mean of 47 fF, and take 3.8 mW.
- 44 ``delaybuf_*_clk_core`` buffers form 10 chains. Four chains of 7 to 9 buffers, placed 16 to 19 um apart,
  clock the four memories about 0.8 ns after the registers' branch point, and three short ones feed clock gates.
  The register tree's root chain (two buffers 360 um apart) and two trunk pairs are chains too.
- 25 ``clkload`` buffers have no output. The tree builder hung them on leaves to even out their loads.
- 87 trunk buffers drive 19 to 418 fF, 118 fF on average.

Trials on the 1.0 partition
---------------------------

Each trial swapped masters in the 1.0 database and was measured with scripts/power_trial.tcl, which takes the
power as sign-off does (its activity, Liberty views and typical SPEF of run 026, and no clock) and times one corner
with the routed SPEF and the functional SDC::

   DESIGN=fld_part BUILD=/tmp FLOW_DIR=flow MODE=power CORNER=typ SIGNOFF=build/signoff/fld_part \
     ODB=build/flow/fld_part/6_final.odb SIZES=TABLE OUT=FILE openroad -exit scripts/power_trial.tcl

With no table it gave 26.950 mW, setup +0.0794 ns at slow, hold +0.0678 ns at fast and mean register arrivals
of 1.4792 and 0.6554 ns, which are sign-off's figures. The swap tables were written by rule for these trials and
not kept.

.. list-table:: Masters swapped on the 1.0 partition, routed wires unchanged
   :header-rows: 1

   * - trial
     - power (mW)
     - setup, slow (ns)
     - hold, fast (ns)
     - mean arrival, slow / fast (ns)
   * - release 1.0
     - 26.95
     - +0.079
     - +0.068
     - 1.479 / 0.655
   * - leaves to sg13g2_buf_8
     - 25.45
     - +0.069
     - +0.059
     - 1.482 / 0.649
   * - leaves to sg13g2_buf_4 up to 50 fF, else sg13g2_buf_8
     - 24.85
     - +0.091
     - +0.051
     - 1.529 / 0.665
   * - and trunk buffers to sg13g2_buf_8 up to 120 fF
     - 24.58
     - +0.104
     - +0.036
     - 1.591 / 0.668
   * - and the delay chains' buffers to sg13g2_buf_8
     - 24.15
     - +0.006
     - +0.034
     - 1.604 / 0.666

Leaves alone save 1.5 to 2.1 mW and move the registers' mean arrival by 0.05 ns at slow. Smaller trunk buffers
add their delay at every level, and the mean arrival then moved 0.11 ns, over the 0.10 ns that the chip plans
with. Smaller chain buffers made the memories' clock late, and the memories' read paths, which bind the partition,
lost 0.07 ns. So the chains have to keep their arrival, which takes fewer and smaller buffers, not only smaller
ones. Hold at fast lost 9 to 34 ps, which the ECO's hold repair has to give back.

``repair_timing -recover_power 100`` stopped with a segmentation fault in ``Resizer::replaceCell`` on the 1.0
partition, with and without a swap table read first, so data cells were not sized down. The combinational cells
are 95% drive 1 (4.15 of 4.41 mW), which leaves little to gain there.

Dry runs of the recovery stage
------------------------------

flow/recover.tcl with ``RECOVER_DRY=1`` stops before routing and writes its database, on which the power was
taken as above (the rerouted nets take the placement estimate). These runs removed the dummy loads, rebuilt the
chains to their arrival (section Recovery stage of run 028) and varied the leaf limits, which were set through
the environment for these runs only and then fixed in the script. Arrivals are on placement estimates, about
0.23 ns over the routed figures at slow.

.. list-table:: Dry runs on the 1.0 partition
   :header-rows: 1

   * - leaves to sg13g2_buf_4 up to, sg13g2_buf_8 up to
     - trunk
     - power (mW)
     - mean arrival at slow, moved by (ns)
   * - every clock buffer sized for its load
     - sized too
     - not taken
     - +0.48
   * - 50 fF, 120 fF
     - kept
     - 24.21
     - +0.017
   * - 50 fF, 120 fF
     - sg13g2_buf_8 up to 80 fF
     - 23.92
     - +0.094
   * - 65 fF, 120 fF
     - kept
     - 23.97
     - +0.032
   * - 65 fF, 200 fF
     - kept
     - 23.96
     - +0.032
   * - 80 fF, 200 fF
     - kept
     - 23.91
     - +0.038

The stage keeps the trunk as it is and takes 65 fF and 160 fF, where an sg13g2_buf_4's edge is 0.125 ns at slow
and 0.08 ns at typical and an sg13g2_buf_8's 0.14 and 0.09 ns, against sign-off's 150 ps at typical.

Not done here: the top's trials, which went straight to its routed run (run 029), and data cells sized for their
slack.
