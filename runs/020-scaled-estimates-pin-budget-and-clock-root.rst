020 Scaled estimates, partition pin budget, clock root wire and fitted wire values
==================================================================================

Run 019 missed the top's setup by 0.115 ns from ``scan_in[13]`` into ``u_part3``, and after the ECO the worst path
was the one from ``g_port[2].u_port.rvalid`` into the output queue's clock gates (+0.018 ns at sign-off), which had
read +0.08 ns at global route and -0.74 ns once routed. This record covers the two causes found on run 019's
databases, one ``make -j2 signoff`` from a clean checkout of commit 44055ee (run 020), a second one with a wider
repair margin at global route that was stopped, a trial of the top from run 020's placement (run 021), and a trial
of estimates fitted to the extraction (run 022).

Causes
------

Estimates before routing. The platform's layer and wire values are nominal, while the flow's extraction and
sign-off give the slow corner 1.12 times that capacitance. Repair at placement and global route therefore worked
against 12% less capacitance than the routed design has. On run 019's netlist after global-route repair, global
routing it again and estimating gave, for the clock-gate path:

.. list-table::
   :header-rows: 1

   * - parasitics
     - slack into ``u_framer.u_fifo.g_entry[11].u_gate.u_cell/GATE`` (ns)
   * - global route, nominal values (as run 019)
     - +0.08
   * - global route, scaled per corner
     - -0.44
   * - detailed route, extracted (run 019)
     - -0.74

Commit 4a94d24 scales every estimate by the extraction's factor for its corner.

Partition pin hold. The partition put two ``dlygate4sd3_1`` behind ``rst_n`` and each scan input, because their
minimum input delay was 0.0 ns. At slow they took 1.31 ns of the path from ``scan_in[13]``::

   wire12458/X (sg13g2_buf_8)                     0.222    9.357
   u_part3/hold10612/X (sg13g2_dlygate4sd3_1)      0.670   10.027
   u_part3/hold10039/X (sg13g2_dlygate4sd3_1)      0.642   10.669
   u_part3/u_seed_queue.pin_entry[15]$_DFF_P_/SCD           10.670   slack -0.023

At fast, every path from these ports into a partition kept at least 0.515 ns of hold slack on run 019's routed top,
because the top brings them from its north edge. Commit 44055ee gives them a 0.5 ns minimum input delay in the
partition (design specification, section Budgets), and the top's hold repair holds each instance's pins to it.

make signoff
------------

Run 020 is ``make -j2 signoff`` from a clean checkout of commit 44055ee into an empty build folder, 3 h 2 min (a
second build ran beside it for most of that time). The partition signs off. The top fails on slack alone, and the
scan and reset paths into the partitions, which decided run 019, are no longer among its worst.

.. list-table::
   :header-rows: 1

   * - item
     - run 019
     - run 020
   * - ``fld_part`` sign-off
     - PASS, setup +0.048 ns, hold +0.076 ns
     - PASS, 28 checks, setup +0.039 ns, hold +0.075 ns, 26.7 mW
   * - partition setup after detailed routing (flow)
     - -0.063 ns
     - +0.008 ns
   * - ``quorn_fld`` sign-off
     - FAIL on slack, -0.115 ns (``scan_in[13]`` into ``u_part3``)
     - FAIL on slack, -0.531 ns (``g_port[2].u_port.rvalid`` into ``u_framer.u_fifo.g_entry[15]``'s clock gate); 29
       other checks pass
   * - flat timing, function mode at slow
     - -0.236 ns (``scan_in[13]``)
     - -0.531 ns (same path as sign-off); scan inputs into partitions +0.180 ns, ``rst_n`` +0.112 ns
   * - own checks
     - all others pass
     - scan shift, four-state run, same-word check, clock levels, TM2.bR, both floorplan checks pass

The top's stages:

.. list-table::
   :header-rows: 1

   * - stage
     - run 019
     - run 020
   * - placement
     - +0.635 ns
     - +0.373 ns
   * - clock tree (hold at slow)
     - +0.182 ns (-0.149 ns)
     - +0.106 ns (-0.328 ns)
   * - global route, before repair (hold at slow)
     - -0.512 ns (-0.401 ns)
     - -0.955 ns (-1.366 ns)
   * - global route, after repair (cells)
     - -0.037 ns (27,061)
     - -0.192 ns (29,510)
   * - detailed route
     - -0.743 ns
     - -0.853 ns
   * - ECO
     - -0.267 ns
     - -0.531 ns

Clock root wire. With the scaled estimate, repair_clock_nets' wire limit fell from 1,471 to 1,388 um, and the
top's wire from ``clk`` to its tree, about 1,400 um, came over it::

   [INFO RSZ-0058] Using max wire length 1388um.
   [INFO RSZ-0047] Found 1 long wires.
   [INFO RSZ-0048] Inserted 1 buffers in 1 nets.

The buffer (``wire14507``) went 67 um from the port, and the rest of the wire after it fed the root buffer and the
balance chain that the tree builder had timed without it. At global route the root buffer ``clkbuf_0_clk`` read
1.36 ns (0.34 ns in run 019), hold at slow read -1.366 ns before repair, and repair added 2,815 delay cells
(1,227 in run 019). Commit 3651fde leaves the top's root wire as the tree builder balanced it, as run 019 did; the
partition keeps the repair.

A second clean build, of commit 9185563 (repair at global route to 0.3 ns at the top), ran beside run 020 on the
same partition. Its global route ended at -0.532 ns with the same root buffer, and it was stopped at the start of
detailed routing. That change is not taken.

Run 020's lines from sign-off::

   SIGNOFF PASS fld_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL quorn_fld (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record

and its worst path at slow in function mode (fanout, capacitance in fF, slew, delay, time)::

     2  274.3440  0.0821  0.1328   0.1494 ^ wire14507/X (sg13g2_buf_16)
                  0.0393  0.0031   3.1983 ^ g_port[2].u_port.rvalid$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
     2  197.3426  1.2328  1.1986   4.3968 ^ g_port[2].u_port.rvalid$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     5   36.5765  0.8314  1.1307   5.5275 v _13459_/Y (sg13g2_nand4_1)
     ...
     1    4.3382  0.0652  0.7354  10.4914 v hold19718/X (sg13g2_dlygate4sd3_1)
     1   36.0089  0.4788  0.4114  10.9028 ^ _10880_/Y (sg13g2_nor2_1)
                  0.4789  0.0063  10.9090 ^ u_framer.u_fifo.g_entry[15].u_gate.u_cell/GATE (sg13g2_slgcp_1)
                  0.0523  0.0074  10.9104 ^ u_framer.u_fifo.g_entry[15].u_gate.u_cell/CLK (sg13g2_slgcp_1)
                                  -0.5309   slack (VIOLATED)

The clock gate is clocked 2.215 ns after the edge against 3.198 ns at the launching register, the register's
single-strength output drives 197 fF across the spine, and a hold delay cell of the global route's repair sits on
the path.

Run 021
-------

Run 021 is a trial of commit 3651fde on run 020's placement and partition, run stage by stage (clock tree to final
database, no sign-off). It is not a clean build.

.. list-table::
   :header-rows: 1

   * - stage
     - run 020
     - run 021
   * - clock tree
     - +0.106 ns
     - +0.101 ns
   * - global route, before repair (hold at slow)
     - -0.955 ns (-1.366 ns)
     - -0.550 ns (-0.660 ns)
   * - hold delay cells at the endpoints
     - 2,815
     - 1,369
   * - global route, after repair (cells)
     - -0.192 ns (29,510)
     - -0.046 ns (26,829), ``prof_ready`` into the output queue
   * - detailed route (time)
     - -0.853 ns (49 min)
     - -0.860 ns (43 min)
   * - ECO (cells)
     - -0.531 ns (30,163)
     - -0.244 ns (27,501)

The root wire was the cause of run 020's skew and hold cells, but the detailed route still takes 0.8 ns from the
path into the output queue, now on its write data::

   global route:    _10346_/Y (sg13g2_a21oi_1)  0.11 pF  slew 1.39 ns  delay 1.14 ns   slack +0.95
   detailed route:  _10346_/Y (sg13g2_a21oi_1)  0.21 pF  slew 2.68 ns  delay 2.08 ns   slack -0.86

That net (``u_framer.push_word[45]``) is 871 um long in the global route and 894 um in the detailed route, 576 um of
it on Metal5, so the route is the same and the estimate's capacitance is half the extraction's. The platform's
Metal5 capacitance (0.086 fF/um) is about half of Metal2 to Metal4's. The capture clock also moved: the output
queue's clock gates sit on the root buffer's branch, whose wire the global-route estimate reads about 0.4 ns slower
than the extraction. The ECO's own estimate of its edits has the same fault: it expected +0.240 ns and got -0.244 ns
once rerouted and extracted.

Run 022
-------

Commit 4aaaade gives each level's estimates wire and layer values fitted to its own routed extraction
(scripts/rc_correlation: every routed net's length by layer and vias from the database, against the SPEF's total
capacitance and summed resistance, least squares at nominal). The top's values come from run 021's routed top and
the partition's from run 020's. The extraction takes the kit's sheet resistance, so every thin layer fits to about
0.44 ohm/um, where the platform's values have 0.63 to 2.5 ohm/um, and the top's Metal5 fits to 0.141 fF/um against
the platform's 0.086 fF/um. Capacitance R² is 0.975 at the top and 0.977 in the partition.

On run 021's netlist after global-route repair, routed again and estimated (slow):

.. list-table::
   :header-rows: 1

   * - figure
     - extracted after detailed routing
     - global route, platform values
     - global route, fitted values
   * - ``u_framer.push_word[45]``
     - 0.207 pF
     - 0.104 pF
     - 0.159 pF
   * - wire delay from ``clk`` to ``clkbuf_0_clk``
     - 0.212 ns
     - 0.604 ns
     - 0.288 ns
   * - worst 200 endpoints, estimate less routed, median and largest
     -
     - +0.750, +1.811 ns
     - +0.045, +0.562 ns

Run 022 is a trial of the fitted values from run 021's clock tree (global route with repair, detailed route, ECO
and mend, with run 020's partition views), not a clean build:

.. list-table::
   :header-rows: 1

   * - figure
     - run 021 (platform values)
     - run 022 (fitted values)
   * - global route after repair
     - -0.046 ns, 26,829 cells
     - +0.077 ns, 25,907 cells
   * - detailed route (hold at slow)
     - -0.860 ns (-0.013 ns)
     - -0.248 ns (+0.223 ns)
   * - detailed route time
     - 43 min
     - 52 min, three antenna rounds
   * - ECO and mend (hold at slow and fast, cells)
     - -0.244 ns (+0.227, +0.041 ns, 27,501)
     - +0.219 ns (+0.219, +0.063 ns, 26,129)

The gap between global and detailed routing fell from 0.81 to 0.33 ns, and the ECO, whose estimate of its own
edits now uses the fitted values too, closed the top's flow timing with 0.22 ns to spare (it changed 101 cells).

Run 022's mended top was taken to its final database and GDS and signed off (``signoff run`` at commit ec458eb,
without ``--record``, on run 020's partition and its sign-off)::

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc ... PASS  lvs ... PASS  gatesim ...
   SIGNOFF FAIL quorn_fld (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Setup is +0.219 ns and hold +0.063 ns. Only ``record`` failed, because runs/signoff.csv holds run 020's figures
(setup -0.531 ns, cell area 579,309 um²) and this layout is outside their tolerance. Flat timing
(scripts/flat_sta, same netlists and parasitics) passes all four mode and corner pairs, with setup +0.031 ns at slow
in function mode inside ``u_part2`` (``u_front.out_chan[2]`` to ``u_phase.phase_high[15]``), the scan inputs into
``u_part3`` at +0.166 ns and ``rst_n`` at +0.225 ns. This layout was built on partition views that do not yet carry
the derates, and it is not a clean build. Most of what is left is coupling: 37 fF of
``u_framer.push_word[45]``'s 207 fF is to one neighbouring net. Nets under 25 um read 1.5 to 2.3 times their
extracted capacitance at global route with either set of values, because their global routes are longer than the
detailed ones, and that makes the partition's global route read -0.358 ns with the fitted values against +0.008 ns
routed.

The same work found that ``adjust_rc`` scales the extraction as the rules gave it, not as the previous call left it,
so every two-corner extraction of the flow (detailed route and ECO) wrote its fast SPEF at 0.786 times nominal
instead of 0.88. Hold at fast after routing was therefore timed on about 11% less wire capacitance than intended.
Commit ec458eb passes each corner its own factor. Sign-off extracts on its own and was not affected.

Open
----

- The estimates before routing still read coupling-heavy long nets optimistic and short nets pessimistic (run 022).
- No ``make signoff`` has run with commit 3651fde or later. Run 021 had no sign-off run, and run 022's sign-off
  was of a trial layout.
- The fitted values come from one routed build of each level. The fit should be run again on the next clean
  build's routed levels.
