028 Partition power recovery for release 1.1
============================================

The recovery stage (flow/recover.tcl, ``make part-recover``) reads the partition's signed-off database of release 1.0
(build/flow/fld_part/6_final.odb, sha256 e4d5d0f014df) with its routed SPEF files and writes
build/flow/fld_part_1_1/7_recover.odb (routed) and 6_final.odb, .def, .v (filled). It removes the tree builder's
dummy loads, sizes every leaf of the tree and every link of a delay chain for its routed load (sg13g2_buf_4 up to
65 fF, sg13g2_buf_8 up to 160 fF), keeps the drive of the trunk and of every buffer that clocks a memory, rebuilds
each delay chain that has links close enough to remove so that it ends where it ended in release 1.0, repairs hold
and setup, and routes again only the nets of changed cells. The trials that chose these rules are in run 027.

The 1.0 ECO's long routing tile
-------------------------------

The partition's ECO stage of release 1.0 (flow/eco.tcl) spent 27 minutes of run 026 in one tile of the detailed
router's fourth pass, after a third pass that left 87 violations. The ECO was run again from run 026's
5_2_route.odb with the router stopped after its third pass, so that its report lists those 87 markers (4 threads,
in a scratch folder). They split into 35 Metal1 spacing markers, 22 Metal2 spacing, 29 shorts on Metal2 and Metal3
and one Metal5 spacing. All 35 Metal1 markers lie between VDD or VSS and one of the 42 clock nets that carry the
tree builder's double-spacing rule (``CTS_NDR_0``), and 17 of them sit in one 50 um square at x 750 to 800 um, y
250 to 300 um: the gated clock roots of the channel table's eight entries (``clknet_0_u_chan_table.g_entry[N].entry_clk``
and ``u_chan_table.g_entry[N].entry_clk``), whose clock gates stand together there, beside the ECO's clock buffer on
``clknet_3_6_0_u_chan_table.g_entry[6].entry_clk``. None of those nets was among the ECO's 39 rerouted nets. The
router ripped them up to clear its new wires and could not meet the rule's doubled spacing between the Metal1 rails
and the gates' pins.

With the rule taken off every net before routing, the same run left 28 markers after its third pass and no Metal1
marker (shorts and Metal2 spacing between data nets). Sign-off holds wires to the kit's spacing only. The recovery
stage therefore takes the rule off before it routes, and the wires that it does not reroute keep the spacing that
they were drawn with. No recovery run has had a long tile: detailed routing took 3 to 5 minutes at the partition.

Runs
----

Five routed runs of the stage, each on the same 1.0 database. The first two ran in scratch folders, and their
figures are the stage's own, from its extraction (flow). The last three are ``make part-recover`` in the build,
each followed by ``signoff run signoff/fld_part_1_1.toml --record`` (``make signoff-1-1-part``).

.. list-table:: Partition recovery runs (setup at slow, hold at fast, ns; mean arrival of the registers at slow)
   :header-rows: 1

   * - run
     - change
     - power (mW)
     - setup
     - hold
     - mean arrival
   * - release 1.0 (run 026)
     -
     - 26.95
     - +0.079
     - +0.068
     - 1.479
   * - first
     - leaves and links sized, chains rebuilt, dummies removed
     - not taken
     - +0.070 (flow)
     - +0.076 (flow)
     - 1.525 (flow)
   * - second
     - buffers that clock a memory keep their drive
     - not taken
     - +0.069 (flow)
     - +0.073 (flow)
     - 1.568 (flow)
   * - attempt 1
     - chains without a removable link keep their drives, memory chains 0.02 ns ahead
     - 24.13
     - +0.123
     - +0.078
     - 1.553
   * - attempt 2
     - chains tuned in order of arrival, hold repaired to 0.1 ns
     - 24.14
     - +0.117
     - +0.094
     - 1.556
   * - attempt 3
     - buffers sized for their routed loads, hold repaired to 0.12 ns
     - 24.16
     - +0.114
     - +0.115
     - 1.552

In the first run the memory read path from ``u_bank0.u_macro0`` set the worst slack: the leaf that clocks that
memory (``delaybuf_17_clk_core``, 30 fF) had been made an sg13g2_buf_4, and the memory's clock came 0.054 ns
later. Buffers that clock a memory or a partition keep their drive since.

In the second run the whole tree came 0.04 ns later. The root chain's links (two buffers 360 um apart) had been
tried smaller and given their drive back, and that took the wires of the ``clk`` port net, which the router then
drew longer without the double-spacing rule (0.157 to 0.192 pF, +0.027 ns at the port). The memory chains also
ended 0.025 ns later once routed than on the estimate. Chains without a removable link keep their drives since,
and a chain that clocks a memory is tuned to end 0.02 ns ahead, which the read paths only gain from.

Attempts 2 and 3 tuned chains in the order of their arrival (which matters at the top, run 029), raised the hold
margin before routing, and sized buffers for their routed loads instead of the estimate, which had read the
partition's clock nets 4% heavier on the median. The partition's chains and resized buffers came out the same in
all three attempts, and attempt 3 adds 60 hold delay cells against attempt 1's 3.

Attempt 3
---------

The stage's lines (build/flow/fld_part_1_1/logs/recover.log)::

   recover: 480 clock buffers, 10 chains of 47 buffers, 1973 registers
   recover: 25 dummy clock loads removed
   recover: 336 clock buffers resized
   recover: chain of 9 from delaybuf_18_clk_core, 0.321 ns late at slow with 0.140 ns a link, 2 links removed, 3 drives restored, -0.020 ns left
   recover: chain of 8 from delaybuf_0_clk_core, 0.291 ns late at slow with 0.137 ns a link, 2 links removed, 1 drives restored, -0.010 ns left
   recover: chain of 7 from delaybuf_29_clk_core, 0.247 ns late at slow with 0.140 ns a link, 2 links removed, 0 drives restored, -0.009 ns left
   recover: chain of 7 from delaybuf_9_clk_core, 0.236 ns late at slow with 0.132 ns a link, 2 links removed, 0 drives restored, -0.020 ns left
   recover: 336 clock buffers resized, 8 chain links removed, 60 new cells, 387 cells changed, 466 nets to route again
   recover: double spacing taken off 42 clock nets
   recover: 23793 cells, 337382 um2, WNS 0.114 ns, TNS 0.00 ns, hold slow 0.178 ns, hold fast 0.115 ns
   recover: mean register arrival at slow 1.552 ns, 1.479 ns at the start
   recover: mean register arrival at fast 0.680 ns, 0.655 ns at the start
   recover: 0 router violations, 0 antenna violations after 1 repair rounds

The "late" figures are against the chain's target, 0.02 ns ahead of its 1.0 arrival, on the placement estimate.
The stage took 699 s, 1 min 51 s of it in detailed routing. Run again in a scratch folder from the same database
and scripts, it wrote the same 7_recover.odb and 6_final.odb byte for byte (sha256 9073a1c7b473 and bab6ad24b496). Sign-off (build/checks_1_1/signoff/signoff-fld_part_1_1.log)::

   PASS  frozen       5 of 5 items passed
   PASS  power        3 of 3 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS fld_part_1_1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Partition, release 1.0 against attempt 3 (sign-off)
   :header-rows: 1

   * - figure
     - release 1.0
     - attempt 3
   * - power (mW)
     - 26.95
     - 24.16 (-10.4%)
   * - clock tree (mW, scripts/power_breakdown.py)
     - 6.91
     - 4.15
   * - setup at slow (ns)
     - +0.079
     - +0.114
   * - hold at fast (ns)
     - +0.068
     - +0.115
   * - mean clock arrival of the registers, slow (ns)
     - 1.479
     - 1.552 (+0.073)
   * - clock slew at typical (ps)
     - 123
     - 123
   * - clock skew (ns)
     - 0.688
     - 0.720
   * - IR drop (%)
     - 0.047
     - 0.036
   * - cells added, removed, resized, moved ([frozen])
     -
     - 60, 33, 327, 0
   * - database sha256
     - e4d5d0f014df
     - bab6ad24b496

Where the 2.79 mW came from: the tree's buffers 5.69 to 3.57 mW (the leaves), the delay chains 0.98 to 0.56 mW
(44 buffers to 36, mostly sg13g2_buf_4), the dummy loads 0.25 to 0.02 mW, and the registers 7.21 to 7.16 mW (their
clock pins see slower edges). The hold delay cells add 0.03 mW. Memories, combinational cells and data buffers are
unchanged.

The goal is met by 0.04 mW, so little is left for later changes. Not done: data cells sized for their slack
(section Trials of run 027), and a second corner in the chains' tuning. The chains are tuned at slow, and with
sg13g2_buf_4 links they end 0.03 ns early at fast.
