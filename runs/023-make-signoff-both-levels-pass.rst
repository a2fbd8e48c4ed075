023 make signoff from a clean checkout: both levels pass
========================================================

Run 023 is ``make -j2 signoff`` from a fresh clone of commit 1c6ef05 into an empty build folder, the first clean
build with the commits after run 020: the top's clock root wire left as the tree builder balanced it (3651fde),
timing views with the SDC's derates on their setup and hold values (abdcb32 to c6f9eef), wire and layer values of
the estimates fitted to each level's own extraction (4aaaade) and each corner's own extraction factor (ec458eb).
It ran from 01:46 to 04:53 (3 h 7 min), with only a rebuild of the sky130 reference beside it, from 01:57 to
02:11. Both levels end in SIGNOFF PASS and every own check of the target passes; the target exited 0.

Sign-off's lines::

   SIGNOFF PASS fld_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS quorn_fld: 30 passed; not applicable: frozen, rebuilt, faults, record

``record`` is not applicable in a run with ``--record``: it wrote the figures to runs/signoff.csv, which is
committed from this run. The summary of the target::

   PASS signoff-fld_part         exit 0, 1174 s
   PASS signoff-quorn_fld        exit 0, 1696 s
   PASS check-scan               exit 0, 73 s
   PASS check-x                  exit 0, 1 s
   PASS check-collision          exit 0, 229 s
   PASS check-flat-sta           exit 0, 193 s
   PASS check-clock-levels       exit 0, 63 s
   PASS check-tm2                exit 0, 2 s
   PASS check-floorplan-part     exit 0, 2 s
   PASS check-floorplan-top      exit 0, 2 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - run 020
     - run 023
   * - ``fld_part`` sign-off
     - PASS, setup +0.039 ns, hold +0.075 ns, 26.7 mW
     - PASS, setup +0.079 ns, hold +0.068 ns, 26.95 mW
   * - ``quorn_fld`` sign-off
     - FAIL on slack, −0.531 ns
     - PASS, setup +0.231 ns, hold +0.026 ns, 152.87 mW
   * - top cell area (sign-off, no macros or filler)
     - 579,309 um²
     - 519,818 um²
   * - top wire length
     - 3,047,120 um
     - 2,822,540 um
   * - flat timing, function mode, slow (setup, hold)
     - −0.531 ns, pass
     - +0.079 ns inside ``u_part1``, +0.081 ns
   * - flat timing, function mode, fast (setup, hold)
     - pass
     - +2.648 ns, +0.026 ns (``thru_in[231]`` into ``u_thru.stage1``)
   * - flat timing, shift mode, slow and fast (hold)
     - pass
     - +0.136 ns, +0.026 ns
   * - scan shift
     - 21 top and 4 partition chains pass
     - pass (55 s)

The partition's stages (flow's own timing, slow corner; hold at slow and fast):

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - hold
     - cells
   * - placement
     - +0.181 ns
     -
     - 22,328
   * - clock tree
     - +0.096 ns
     - +0.116, +0.099 ns
     - 23,520
   * - global route, before and after repair
     - −0.036, +0.061 ns
     - +0.011, +0.030 ns
     - 23,699
   * - detailed route (22 min)
     - +0.030 ns
     - +0.049 ns at slow
     - 23,727
   * - ECO (37 min) and mend (4 min)
     - +0.079 ns
     - +0.081, +0.068 ns
     - 23,765

The top's stages:

.. list-table::
   :header-rows: 1

   * - stage
     - run 020
     - run 023
   * - placement
     - +0.373 ns
     - +0.436 ns
   * - clock tree (hold at slow)
     - +0.106 ns (−0.328 ns)
     - +0.240 ns (−0.236 ns)
   * - global route, before repair
     - −0.955 ns
     - −0.995 ns
   * - global route, after repair (cells)
     - −0.192 ns (29,510)
     - −0.005 ns (25,749), 604 hold delay cells
   * - detailed route
     - −0.853 ns, 49 min, two antenna rounds
     - +0.194 ns, 52 min, three antenna rounds (83, 6 and 1 nets)
   * - ECO and mend (cells)
     - −0.531 ns
     - +0.208 ns (26,143), hold +0.200 and +0.087 ns, 0 antenna violations after two rounds

The global route of the top took 172 s against 933 s in run 020 and overflowed nowhere (Metal2 24.9%, Metal3
16.6%, Metal4 19.1%, Metal5 2.8%, TopMetal1 14.0%). Its detailed route no longer loses setup to the global route:
+0.194 ns routed against −0.005 ns estimated, where run 020 lost 0.66 ns. The ECO had 278 cells to resize or add
and rerouted 280 nets.

Worst paths
-----------

Setup at slow in function mode, the output queue's clock gate, the family of paths that decided run 020 (fanout,
capacitance in fF, slew, delay, time; clock path shortened)::

                    0.0416    0.0014    3.0623 ^ u_merger.swapped[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
     2  155.9806    0.5114    0.7111    3.7735 ^ u_merger.swapped[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
     2   10.8790    0.1543    0.2282    4.0017 v _14009_/Y (sg13g2_inv_1)
     1   25.6170    0.7282    0.6902    4.6919 ^ _14517_/Y (sg13g2_nor4_1)
     4   43.0011    0.5643    0.7216    5.4134 ^ _10185_/Y (sg13g2_nor2b_1)
     4   25.7658    0.3187    0.4826    5.8960 v _10192_/Y (sg13g2_nand2_1)
     4   69.9645    0.3453    0.3672    6.2632 ^ _10193_/Y (sg13g2_nand2_2)
     3   36.4388    0.2524    0.3685    6.6317 v _10194_/Y (sg13g2_inv_1)
     1   45.7422    0.3319    0.3841    7.0158 ^ _10714_/Y (sg13g2_nand3_1)
     1   62.1485    0.1282    0.3560    7.3718 ^ place10212/X (sg13g2_buf_4)
     5   91.4462    0.0926    0.2089    7.5806 ^ wire12678/X (sg13g2_buf_8)
     2   77.2615    0.1456    0.2769    7.8575 ^ wire12677/X (sg13g2_buf_4)
     3   81.9657    0.4221    0.4400    8.2975 v _10847_/Y (sg13g2_inv_1)
     2   43.3916    0.0885    0.3183    8.6158 v wire12668/X (sg13g2_buf_4)
     3   16.6128    0.3689    0.3874    9.0032 ^ _10871_/Y (sg13g2_nor3_1)
     3   15.4720    0.2229    0.2982    9.3014 v _10879_/Y (sg13g2_nand2_1)
     1   54.3984    0.7081    0.6664    9.9679 ^ _10880_/Y (sg13g2_nor2_1)
                    0.7082    0.0064    9.9742 ^ u_framer.u_fifo.g_entry[15].u_gate.u_cell/GATE (sg13g2_slgcp_1)
                    0.0498    0.0004   10.8061 ^ u_framer.u_fifo.g_entry[15].u_gate.u_cell/CLK (sg13g2_slgcp_1)
                             -0.2600   10.5461   clock uncertainty
                             -0.3408   10.2053   library setup time
                                        0.2310   slack (MET)

The launching register is clocked 3.06 ns after the edge at ``clk``, through the register tree (``clk_regs``), and
the gate 10.81 − 8.695 = 2.11 ns after it, through its own balance chain (``delaybuf_73`` to ``_86``) on the first
level of the tree. The data path takes 6.91 ns of logic and buffers, of which the three wire buffers take 0.80 ns.

Hold at fast in function mode, the spectrometer bus (``thru_in`` has a 0 ns minimum input delay at the top's mean
register latency)::

   hold/func/fast_1p32V_m40C   0.026446 ns, thru_in[231] to u_thru.stage1[231]$_DFF_P_/D
   hold/func/slow_1p08V_125C   0.13751 ns, thru_in[231] to u_thru.stage1[231]$_DFF_P_/D

The next endpoints at fast are ``u_thru.stage1[28]``, ``[25]``, ``[282]`` and ``[276]`` at +0.030 ns, all with the
50 ps hold uncertainty of the SDC counted.

Release bars on this run
------------------------

After the run, ``signoff run --release`` ran on each level of this build into folders of its own
(``build/release_check``), with the record that the run had just written in the clone's runs/signoff.csv. It
compares the main figures with that record, so on the same build it judges the release bars rather than
reproducibility::

   SIGNOFF PASS fld_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS quorn_fld: 31 passed; not applicable: frozen, rebuilt, faults

``--release`` and ``--record`` do not go together (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), so ``make release`` runs the release bars after ``make signoff``. Its
other steps were tried in the same build with ``make -j2 -o signoff release-views`` and the target's file of this
commit: ``reference`` (261 s), ``reference-sim`` (468 s), ``top-abstract``, ``handoff`` (259 s),
``handoff-clock-latency`` and ``check-port-table`` exited 0, and ``check-handoff-timing`` exited 2 on the same
seven figures as below, which the target's summary reports as a failure.

Hand-off of this run
--------------------

``make top-abstract handoff`` in run 023's build folder after the run collected 22 views (the top's LEF and timing
views are not part of ``make signoff``, and ``make handoff`` before them refused with seven faults, one for each
missing view of the top). ``make check-handoff-timing`` then failed at slow with seven figures beyond its 50 ps
bound, each a model early or small against the routed level (worst −0.060 ns, ``prof_data[23]`` clock to output at
the top); typical and fast passed. ``make handoff-clock-latency`` and ``make check-port-table`` (against the sky130
reference rebuilt at 1c6ef05) passed. The figures are in the integration notes.

Timing views with the drivers' edges (trial on this run's databases)
--------------------------------------------------------------------

The views are written without the SDC's driving cells and so, until commit a1eb2f3, with ideal edges at every
input. Written again from this run's final databases with each input's transition under the SDC's drivers
(flow/port_edges.tcl), in temporary build folders, the check's model sessions against this run's routed sessions
put every figure within the bound at every corner, the largest 0.047 ns. Setting only the clock ports' edges was
tried first and gave 21 figures over the bound, up to 0.115 ns on input setup.

The top's flow from this run's synthesized netlist, on the partition views written that way (run 023's partition
LEF), was run to global route in a temporary folder to see what the new views do to the top:

.. list-table::
   :header-rows: 1

   * - stage
     - run 023
     - new partition views
   * - placement
     - +0.436 ns
     - +0.543 ns
   * - clock tree (hold at slow)
     - +0.240 ns (−0.236 ns)
     - +0.135 ns (−0.222 ns)
   * - global route, after repair (hold at slow, fast; cells)
     - −0.005 ns (+0.199, +0.010 ns; 25,749)
     - +0.047 ns (+0.284, +0.072 ns; 26,151)

Open after this run
-------------------

- The top's hold margin at the bus inputs is 26 ps beyond the 50 ps uncertainty; run 020 had 78 ps. It passes,
  and flat timing reads the same figure.
- The top's detailed route took 52 min in three antenna rounds; one net still broke the antenna rule after them in
  the flow, and the ECO's two rounds cleared it. Sign-off's antenna check passes.
- The hand-off of this run and its comparison with the routed levels are in the integration notes (section
  Hand-off views).
