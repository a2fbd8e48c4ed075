029 Top power recovery for release 1.1
======================================

``make top-recover`` runs the recovery stage of run 028 on the top's signed-off database of release 1.0
(build/flow/quorn_fld/6_final.odb, sha256 82170c5c0864), timed with the recovered partition's views
(build/flow/fld_part_1_1, through ``PART_BUILD``), and writes build/flow/quorn_fld_1_1. The top's tree has 1,062
clock buffers, 44 dummy loads and 21 chains. Its register tree hangs below a root chain of 13 buffers about 90 um
apart, which delays the top's registers to the partitions' internal latency. Five chains of 11 to 14 buffers,
placed 4 to 20 um apart, and one of two feed the clock gates of the merger, the register file, the ports' read data
and the framer's FIFO. The root chain and the 14 other chains, trunk buffers and short links far apart, have no
removable link and keep their drives.

Runs
----

Three runs, each on the recovered partition of the same attempt in run 028. Setup is at slow and hold at fast.

.. list-table:: Top recovery runs (ns; mean arrival of the top's registers at slow)
   :header-rows: 1

   * - run
     - partition
     - setup
     - hold
     - mean arrival
   * - release 1.0 (run 026)
     - release 1.0
     - +0.073
     - +0.084
     - 3.031
   * - attempt 1
     - attempt 1
     - +0.219 (flow)
     - +0.043 (flow)
     - 3.087 (flow)
   * - attempt 2
     - attempt 2
     - +0.216 (flow)
     - +0.060 (flow)
     - 3.095 (flow)
   * - attempt 3
     - attempt 3
     - +0.112
     - +0.083
     - 3.066

In attempt 1 the chains were tuned in the order that the database lists them. The two-buffer chain to the merger's
slice gates (``delaybuf_7``, ``delaybuf_8``) sits behind the 11-buffer chain to the merger's read gate
(``delaybuf_42`` to ``delaybuf_52``) and was tuned first, while the longer chain was still 0.42 ns late from its
smaller links, so it dropped a link that it needed and ended 0.15 ns early at slow. The chains to the gates also
ended 0.02 ns ahead as the memory chains do. The worst hold at fast was then from the merger's read-clock registers
(``u_merger.average``) to ``u_merger.mem_data`` on the register tree. Chains are tuned in the order of their
arrival since, and only chains that clock a memory end ahead. Attempt 1 stopped after its routed checkpoint,
because its script was edited while it ran, so it has no filled database or sign-off.

In attempt 2 the same hold path read +0.060 ns. Its capture leaf, ``clkbuf_leaf_244_clk_regs``, had been sized
on the placement estimate of its net and took 0.154 ns at fast as an sg13g2_buf_4. Buffers are sized for their
routed loads since, and hold is repaired to 0.12 ns before routing, because the rerouted clock nets took 0.03 to
0.04 ns off the estimate's hold in attempts 1 and 2.

Attempt 3
---------

The stage's lines (build/flow/quorn_fld_1_1/logs/recover.log)::

   recover: 1062 clock buffers, 21 chains of 109 buffers, 4022 registers
   recover: 44 dummy clock loads removed
   recover: 816 clock buffers resized
   recover: chain of 14 from delaybuf_73_clk_core, 0.430 ns late at slow with 0.137 ns a link, 3 links removed, 3 drives restored, -0.003 ns left
   recover: chain of 12 from delaybuf_61_clk_core, 0.400 ns late at slow with 0.138 ns a link, 3 links removed, 1 drives restored, -0.030 ns left
   recover: chain of 11 from delaybuf_42_clk_core, 0.375 ns late at slow with 0.142 ns a link, 3 links removed, 0 drives restored, -0.008 ns left
   recover: chain of 14 from delaybuf_12_clk_core, 0.573 ns late at slow with 0.150 ns a link, 4 links removed, 0 drives restored, 0.003 ns left
   recover: chain of 13 from delaybuf_26_clk_core, 0.404 ns late at slow with 0.140 ns a link, 3 links removed, 2 drives restored, -0.026 ns left
   recover: chain of 2 from delaybuf_7_clk_core, 0.092 ns late at slow with 0.164 ns a link, 1 links removed, 0 drives restored, -0.043 ns left
   recover: 816 clock buffers resized, 17 chain links removed, 220 new cells, 1017 cells changed, 1154 nets to route again
   recover: double spacing taken off 102 clock nets
   recover: 26458 cells, 499929 um2, WNS 0.111 ns, TNS 0.00 ns, hold slow 0.247 ns, hold fast 0.083 ns
   recover: mean register arrival at slow 3.065 ns, 3.032 ns at the start
   recover: mean register arrival at fast 1.350 ns, 1.359 ns at the start
   recover: 0 router violations, 0 antenna violations after 1 repair rounds

The stage took 1,192 s. The chains' ends came within 0.04 ns of their 1.0 arrival at slow and 0.035 to 0.057 ns
early at fast (sg13g2_buf_4 links are relatively faster at fast than sg13g2_buf_16 ones), and the 220 hold delay
cells take that back. Sign-off (build/checks_1_1/signoff/signoff-quorn_fld_1_1.log)::

   PASS  frozen       5 of 5 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS quorn_fld_1_1: 31 passed; not applicable: rebuilt, faults, record

.. list-table:: Top with its partitions, release 1.0 against attempt 3 (sign-off)
   :header-rows: 1

   * - figure
     - release 1.0
     - attempt 3
   * - power with the four partitions (mW)
     - 153.12
     - 135.47 (-11.5%)
   * - the top's own power (mW)
     - 45.32
     - 38.84
   * - the four partitions (mW)
     - 107.80
     - 96.63
   * - setup at slow (ns)
     - +0.073
     - +0.112
   * - hold at fast (ns)
     - +0.084
     - +0.083
   * - mean clock arrival of the top's registers, slow (ns)
     - 3.031
     - 3.066 (+0.034)
   * - clock slew at typical (ps)
     - 57
     - 79
   * - clock skew (ns)
     - 0.620
     - 0.594
   * - IR drop (%)
     - 0.060
     - 0.053
   * - cells added, removed, resized, moved ([frozen])
     -
     - 220, 61, 797, 0
   * - database sha256
     - 82170c5c0864
     - ef934a983a93

Where the top's own 6.48 mW came from (scripts/power_breakdown.py on both sign-offs): the tree's buffers 12.69 to
7.90 mW (the leaves), the delay chains 1.89 to 0.87 mW (86 buffers to 69), the dummy loads 0.68 to 0.07 mW, and the
registers 14.89 to 14.79 mW. The hold delay cells add 0.03 mW, and the data buffers, among them the 2,905 repeaters
of the long nets, are unchanged at 12.10 mW. The rest of the saving is the partitions', 4 x 2.79 mW.

Not done: the long nets' repeaters (sg13g2_buf_8 on 2,343 of them, 7.76 mW) were not sized for their slack, and
the chains were tuned at slow only.

Worst paths at sign-off: setup +0.112 ns at slow from the port ``prof_ready`` to
``u_framer.u_fifo.out_data[16]``, and hold +0.083 ns at fast from ``u_merger.g_slice[3].slice[13]`` to
``u_merger.mem_data[109]``. In the partition: setup +0.114 ns from the memory ``u_bank1.u_macro1`` to
``u_bank1.u_lane_u.stored[5]``, hold +0.115 ns from ``u_bank1.write_bin[5]`` to the memory ``u_bank1.u_macro0``.

Checks and hand-off of the recovered levels
-------------------------------------------

After both sign-offs, ``make signoff-1-1-checks`` ran the own checks of ``make signoff`` on the recovered levels
(build/checks_1_1/signoff/summary.txt)::

   PASS signoff-fld_part_1_1     exit 0, 1259 s
   PASS signoff-quorn_fld_1_1    exit 0, 1838 s
   PASS check-scan               exit 0, 77 s
   PASS check-x                  exit 0, 1 s
   PASS check-collision          exit 0, 237 s
   PASS check-flat-sta           exit 0, 216 s
   PASS check-clock-levels       exit 0, 67 s
   PASS check-tm2                exit 0, 2 s
   PASS check-floorplan-part     exit 0, 4 s
   PASS check-floorplan-top      exit 0, 12 s

Flat timing of the whole block gave +0.113 ns of setup at slow (inside ``u_part2``, the memory read path above)
and +0.083 ns of hold at fast (the top's path above). Scan shift traced all 21 top and 4 partition chains in the
recovered databases.

``make release-1-1-handoff`` then collected the hand-off from the 1.1 databases and sign-offs into
build/handoff_1_1 (635 s). Its SDCs timed all 162 port-group figures within 0.006 ps of sign-off. The hand-off
timing check and the clock latency first failed, because their make rule joined the folder suffix to the level's
name as ``$$level$(HANDOFF_SUFFIX)``, which the shell read as one undefined variable (``build/flow/6_final.odb
does not exist``). With ``$${level}`` both passed: the timing models lie within 0.040, 0.031 and 0.023 ns of the
routed partition at slow, typ and fast, and within 0.023, 0.018 and 0.016 ns of the routed top (bound 0.050 ns).

.. list-table:: Mean clock arrival, release 1.0 (run 026) against 1.1 (hand-off of the development build, ns)
   :header-rows: 1

   * - clock, sinks
     - slow
     - typ
     - fast
   * - partition ``clk``, 1,965 registers
     - 1.479 to 1.552
     - 0.953 to 0.994
     - 0.655 to 0.680
   * - partition ``clk``, 8 memories
     - 1.604 to 1.610
     - 1.019 to 1.012
     - 0.703 to 0.688
   * - top ``clk``, 3,927 registers
     - 3.031 to 3.065
     - 1.947 to 1.954
     - 1.359 to 1.350
   * - top ``clk``, 2 average memories
     - 1.982 to 1.985
     - 1.255 to 1.256
     - 0.873 to 0.874
   * - top ``clk``, the 4 partitions' ``clk`` pins
     - 1.113 to 1.123
     - 0.759 to 0.765
     - 0.553 to 0.557
   * - top ``apb_clk``, 89 registers
     - 0.416 to 0.419
     - 0.266 to 0.264
     - 0.184 to 0.180

Every mean moved by 0.073 ns or less, against the 0.10 ns that the chip plans with. The partition's registers
moved most, by their own leaves, and the top's registers and the partitions' pins moved 0.034 ns and 0.010 ns at
slow, so the cross-level budgets keep their margins (``make check-clock-levels`` passes).

Then ``signoff run signoff/LEVEL.toml --release -j 6 --out build/release_1_1/LEVEL`` ran on both 1.1
configurations side by side, against the figures that the ``--record`` runs had written into runs/signoff.csv::

   SIGNOFF PASS fld_part_1_1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS quorn_fld_1_1: 32 passed; not applicable: rebuilt, faults

Not run here: the release run from a clean checkout, which rebuilds the 1.0 databases first. The layout pictures under runs/ are of release 1.0. At their scale the recovered
levels look the same, since no cell moved and 2% of the partition's cells and 4% of the top's were resized,
removed or added.
