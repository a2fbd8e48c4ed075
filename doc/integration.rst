Quorn-FLD integration notes
===========================

Quorn-FLD is delivered as one hardened block for IHP SG13G2, ``quorn_fld``, 3,300.96 x 2,475.9 um, with the four
partitions (``fld_part``) and 18 SRAM macros inside it. The chip instantiates the top alone. The partition's views
are delivered too, because the top's netlist and GDS refer to them. Ports, registers and frames are in the interface
specification. Every figure below comes from run 014 (top built at commit 9fbb631, partition built at commit
1a1311d, both signed off in that run) unless it names another run.

Hand-off views
--------------

``make handoff`` collects the views into build/handoff/ and writes build/handoff/manifest.tsv (file, view, sha256,
source database) and build/handoff/signoff.tsv (each level's sign-off report, verdict and database hash). It builds
nothing. Each view must either be the file that sign-off read, with the sha256 that the level's
build/signoff/NAME/report.json records under ``inputs``, or be equal to the view that the flow's own script writes
again from the signed-off ``6_final.odb`` in a fresh session (the SPEF apart from its date line). The database
itself must have the sha256 recorded at sign-off. A missing view, a view from another database or a database other
than the signed-off one stops the target, and a refused hand-off leaves no folder behind.

.. list-table:: Hand-off of run 014 (sha256 abbreviated; build/handoff/manifest.tsv has it whole)
   :header-rows: 1
   :widths: 26 38 14 22

   * - file
     - view
     - sha256
     - made by
   * - gds/quorn_fld.gds
     - GDS of the top, the partitions' GDS and the kit's cells and macros merged in
     - 2adef0d3e687
     - run 014, 9fbb631
   * - lef/quorn_fld.lef
     - LEF abstract of the top
     - 772c72e17bc1
     - run 014, 9fbb631
   * - netlist/quorn_fld.v
     - final netlist of the top, no filler, partitions as ``fld_part`` instances
     - 9dd35303318a
     - run 014, 9fbb631
   * - lib/quorn_fld_slow.lib, _typ, _fast
     - Liberty timing model of the top at slow 1.08 V 125 C, typ 1.20 V 25 C, fast 1.32 V −40 C
     - c3e131eade70, 85bda8f7f0b5, d9ef5acf30b8
     - run 014, 9fbb631
   * - spef/quorn_fld_slow.spef, _typ, _fast
     - parasitics of the top, scaled 1.12, 1.0 and 0.88 times nominal as sign-off scales them
     - 4df473874585, f1b3c1e99b4d, 46048c907183
     - run 014, 9fbb631
   * - sdc/quorn_fld.func.sdc, .shift.sdc
     - constraints of the top in functional mode and in scan shift
     - 5028ef88183b, 4b9c587716cf
     - last changed at 44dc23e, read by the top's sign-off of run 014
   * - gds/fld_part.gds
     - GDS of the partition
     - 19dc15af24e6
     - run 014, 1a1311d
   * - lef/fld_part.lef
     - LEF abstract of the partition, the one the top was built on
     - 5892570aaed7
     - run 014, 1a1311d
   * - netlist/fld_part.v
     - final netlist of the partition, no filler
     - c1ca2da21c22
     - run 014, 1a1311d
   * - lib/fld_part_slow.lib, _typ, _fast
     - Liberty timing model of the partition, the ones the top was built and signed off on
     - 3b7504973d89, ee9b59b4c174, 8414f8521552
     - run 014, 1a1311d
   * - spef/fld_part_slow.spef, _typ, _fast
     - parasitics of the partition, scaled as above
     - f7371fa02125, 08a58fdac333, 6c65390ffb81
     - run 014, 1a1311d
   * - sdc/fld_part.func.sdc, .shift.sdc
     - constraints of the partition
     - ba759193e024, 6422a91c0e5a
     - last changed at 44dc23e, read by the partition's sign-off of run 014

The partition's sign-off ends in SIGNOFF PASS. The top's ends in SIGNOFF OPEN, with setup −0.032 ns at one endpoint,
the electrical items and one gate-level run on its pending list (run 014 record). The hand-off accepts PASS and
OPEN and writes the verdict into signoff.tsv, so the open items travel with the views.

The SDCs source the sign-off command's sdc.tcl for ``at_mean_arrival``, so they read only where that file is
installed. A chip team without it must replace each ``{*}$core`` and ``{*}$apb`` with ``-clock`` and the latency in
the clock table below.

We showed the check failing three ways on copies of the run 014 views in our own build folder. The slow SPEF of the
partition's ECO database in place of the final one, and a missing ``quorn_fld_typ.lib``, gave::

   FAIL fld_part: build/flow/fld_part/6_final_slow.spef is not the view that build/flow/fld_part/6_final.odb gives
   FAIL quorn_fld: build/flow/quorn_fld/quorn_fld_typ.lib is missing
   hand-off refused: 2 faults

and the top's ECO database in place of ``6_final.odb`` gave::

   FAIL quorn_fld: build/flow/quorn_fld/6_final.odb is not the database signed off (sha256 83a6c3792604 in build/signoff/quorn_fld/report.json)

With the views restored, the hand-off passed with 22 views in 1 min 32 s, three threads.

Clocks
------

``clk`` (``clk_core``, 115 MHz) and ``apb_clk`` (``clk_apb``, 50 MHz) are asynchronous. The block has its own
trees, and its SDCs assume an ``sg13g2_buf_8`` driving each clock pin. The insertion delay below is from the pin to
the clock pins of the sinks, midway between early and late arrival, measured on the routed databases with the
hand-off's SPEF and the functional SDC (``make handoff-clock-latency``). A partition's registers are clocked at its
``clk`` pin's arrival plus its own tree, which its timing view gives as a clock tree path.

.. list-table:: Insertion delay, run 014 (ns; minimum, mean and maximum over the sinks)
   :header-rows: 1

   * - clock, sinks
     - slow
     - typ
     - fast
   * - ``clk``, 3,927 top registers
     - 2.730, 3.005, 3.356
     - 1.737, 1.934, 2.162
     - 1.210, 1.353, 1.498
   * - ``clk``, 2 average memories
     - 3.272, 3.277, 3.282
     - 2.114, 2.135, 2.156
     - 1.484, 1.510, 1.537
   * - ``clk``, the 4 partitions' ``clk`` pins
     - 1.228, 1.325, 1.396
     - 0.865, 0.900, 0.941
     - 0.620, 0.656, 0.682
   * - partition's own tree (its timing view, min and max clock tree path)
     - 1.185 to 1.623
     - 0.780 to 1.113
     - 0.547 to 0.817
   * - ``clk`` of the partition alone, its 1,965 registers, from its own pin
     - 1.324, 1.439, 1.762
     - 0.852, 0.930, 1.185
     - 0.585, 0.645, 0.855
   * - ``apb_clk``, 89 top registers
     - 0.413, 0.419, 0.425
     - 0.263, 0.269, 0.276
     - 0.180, 0.187, 0.194

The top's timing model states the same range as its clock tree path at ``clk``: 1.228 to 3.356 ns at slow, the
earliest partition pin to the latest top register. The partition alone was measured with the SDC's
``sg13g2_buf_8`` driving its 168 fF clock pin, so its figures lie up to 0.14 ns above its timing view's, which is
written without drivers.

Port budgets
------------

Every port delay in both levels' SDCs counts from the mean clock arrival at the level's own registers
(``at_mean_arrival``). Sign-off's sdc.tcl takes every register clock pin of the level except those of block
instances, so the memories and, at the top, the partitions are left out. It then names as reference pin the
register whose latency lies nearest that mean at every corner. At the top that mean is 3.005 ns after the edge at
``clk`` at slow, 1.934 ns at typ and 1.353 ns at fast, and 0.419, 0.269 and 0.187 ns after the edge at ``apb_clk``,
on the hand-off's SPEF. Sign-off's own extraction gave 3.003 ns at slow (run 014 record, clock levels). The
partition's budgets count from its own mean, 1.439, 0.930 and 0.645 ns after the edge at its ``clk`` pin.

A 3.5 ns input budget on ``smp_data`` lets the data arrive up to 3.5 ns after the clock reaches the block's average
register, which is 6.5 ns after the edge at the pin at slow. A chip whose own launching and capturing flops are
clocked at that mean latency sees the budgets as they stand.

The chip sees the top's registers, so this is the reference of the hand-off. Flat timing (``make check-flat-sta``)
counts its port delays from the same registers, the top's own with the partitions' registers left out, and names
the reference pin by the same rule. Counted from the mean over every register of the flat netlist instead, which
lies 0.2 ns earlier at slow, the spectrometer bus inputs read −0.098 ns of hold on run 014; counted from the top's
registers they read +0.093 ns.

Behind each sample port the top has one buffer in a strip of its own rows between the die's west edge and the
partitions, and it drives ``smp_ready`` the same way (run 016). At slow the port, that buffer and its wires take
0.14 ns of the 0.5 ns that the partition's 4.0 ns budget leaves.

.. list-table:: Top port budgets (constraints/quorn_fld.func.sdc; minimum delays 0 ns)
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``smp_*`` in, ``smp_ready`` out
     - ``clk``
     - 3.5 ns
   * - ``prof_*`` out, ``prof_ready`` in
     - ``clk``
     - 4.35 ns, 20 fF load on ``prof_*``
   * - ``apb_p*`` in and out
     - ``apb_clk``
     - 9.0 ns
   * - ``thru_in``, ``thru_out``
     - ``clk``
     - 4.35 ns
   * - ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``clk``
     - 4.35 ns
   * - ``apb_rst_n``, ``scan_in[20]``, ``scan_out[20]``
     - ``apb_clk``
     - 4.35 ns

Inputs are driven by ``sg13g2_buf_4`` (clocks by ``sg13g2_buf_8``) and outputs load 10 fF unless stated. Paths
between the clocks are bounded to 8.695 ns without clock latency, and each reset's path into the other domain to
17.39 ns. In scan shift every port has 10 ns against a 40 ns clock.

Timing models against the routed levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-handoff-timing`` reads each level's LEF, Liberty model and netlist in a fresh OpenROAD session as the
chip would. It checks that the three views have the same pins, puts the block under a wrapper made from its
netlist, and times it with propagated clocks and the SDC's OCV derates on cell delays. A second session times the
routed database with the hand-off's SPEF and sign-off's derates. Both use the SDC's drivers and loads, no clock
uncertainty, and a zero port delay against the port's clock at its pin, so every figure is a clock-to-output delay
or a setup or hold requirement at the port. Only paths within the port's clock count. The bound is 50 ps, the hold
uncertainty of both SDCs and the smallest margin that the chip's timing adds to the model.

Each model is written by OpenSTA's ``write_timing_model``, which sets the SDC's derates aside while it times the
block. At the chip the cell derate still reaches the model's clock-to-output arcs, because they are cell delays of
the block's instance, and it scales the clock tree, registers and wires inside them by the 5% that sign-off applies.
It never reaches the setup and hold arcs, which are timing checks. The session that writes the view therefore
measures every input's setup and hold margin against each clock as the model measures it, from the port to the worst
register (data delay less clock latency plus the register's check), once with the SDC's derates and once without.
flow/derate_checks.py adds the difference to each check value of the written model and leaves the clock-to-output
arcs as they are, since a derate in them would be counted twice at the chip. The step stops when its margin without
derates differs from the model's own by more than 1 ps, when a check has no measurement or a measurement no check,
and on a Liberty group, check attribute or table that it does not know. On run 019 every margin agreed with the
model's within 0.01 ps, which is the rounding of the written values. The model as written is kept beside the view as
LEVEL_CORNER.model.lib, and the measured margins as LEVEL_CORNER.derates.tsv.

``make check-view-derates`` runs the step on the partition's slow model and on six copies broken one way each (an
unknown check type, a check table with axes, a condition on a check, an unknown group, a missing measurement and a
margin 10 ps off), and fails if it accepts one. With the step's tolerance widened to 1 ns the target failed on the
copy with the wrong margin.

The derates add 0.09 to 0.21 ns to the partition's check values at slow (0.04 to 0.09 ns at fast) and 0.02 to
0.28 ns to the top's (0.01 to 0.12 ns at fast). The top's functional SDC also set its driving cells in the view
session, unlike the partition's, so every clock arc of the top's model held a ``sg13g2_buf_8`` into the 0.22 pF net
of ``clk``, which the chip drives again. Every ``clk`` figure of the model lay 0.131 ns late at slow (0.078 ns at
typ, 0.047 ns at fast) and every ``apb_clk`` figure 0.021 ns, with the derates and without. The SDC now leaves the
drivers out of the view session, as the partition's does.

.. list-table:: Largest difference, model less routed (ns), run 019, before and after both changes
   :header-rows: 1

   * - level, figure
     - slow, before
     - slow
     - typ
     - fast
     - worst port at slow
   * - partition, input setup
     - −0.203
     - −0.041
     - −0.031
     - −0.018
     - ``seed_dphi[20]``
   * - partition, input hold
     - −0.217
     - −0.028
     - +0.011
     - +0.008
     - ``cfg_data[11]``
   * - partition, clock to output
     - −0.054
     - −0.054
     - −0.027
     - −0.017
     - ``drn_rdata[35]``
   * - top, input setup
     - −0.402
     - −0.057
     - −0.034
     - −0.027
     - ``scan_in[18]``
   * - top, input hold
     - −0.137
     - −0.034
     - +0.020
     - +0.018
     - ``thru_in[156]``
   * - top, clock to output
     - +0.132
     - −0.050
     - −0.013
     - +0.011
     - ``prof_data[4]``

build/handoff_timing/summary.tsv lists every port group. Typ and fast pass. Three figures at slow still miss the
bound: the partition's ``drn_rdata[35]`` clock to output by 3.9 ps, the top's ``prof_data[4]`` clock to output by
0.2 ps and its ``scan_in[18]`` setup by 7 ps. Without the derates in either session, on the models as written,
``drn_rdata[35]`` differs by −0.046 ns, so the derate adds 8 ps to a difference that is there without it. The top's
two were not timed without derates after the change to its SDC. The model's arcs are written with an ideal edge at
each port, since its check values are scalar and its clock arcs are indexed by output load only, while both sessions
drive the ports with the SDC's cells. At the routed top at slow, the ``sg13g2_buf_8`` on ``clk`` takes 0.094 ns into
the port net and leaves a 0.169 ns edge, which makes the first clock buffer 0.072 ns slower than under an ideal edge
(clock path of ``thru_out[34]``). In the model session the same driver takes 0.131 ns into the pin's lumped 0.22 pF,
so the model's ``clk`` figures are about 0.035 ns early there. At ``scan_in[18]`` the view's derated setup value
(−1.876 ns at slow) lies within 2 ps of the routed top's requirement (−1.874 ns), and the model session's −1.931 ns
differs from it by the two drivers' delays into the pins' lumped capacitances (0.06 pF on ``scan_in[18]``), which
were not measured one by one.

The check also stops on a view that it cannot read. A copy of the hand-off with the partition's slow Liberty cut
short ended the model session with ``[ERROR STA-0164] ... line 729, syntax error`` and the check with
``FAIL fld_part slow: no build/tmp/handoff_timing_bad/fld_part_slow.model.tsv``. ``HANDOFF_OCV=0`` leaves the
derates out of both sessions and must then be run on a hand-off made from the models as written
(LEVEL_CORNER.model.lib), because the views' check values carry the derates.

Until the remaining figures are inside the bound, the chip should keep 60 ps in hand at slow on the top's input
setup requirements and clock-to-output delays, and the top on the partition's clock-to-output delays, or time the
block from its netlist and SPEF.

Ports and layers
----------------

The ports lie on all four edges, placed by flow/quorn_fld/pins.tcl at a minimum distance of two tracks. Shapes are
0.72 x 0.2 um on the west and east edges and 0.2 x 0.72 um on the north and south edges.

.. list-table:: Port sides of the final top (6_final.def, run 014)
   :header-rows: 1

   * - edge
     - ports
     - layers
     - span along the edge (um)
   * - west
     - ``smp_*``, 160, each group facing its partition (group 0 north)
     - Metal3
     - y 281.4 to 2,162.2
   * - east
     - ``prof_*``, 68
     - Metal3
     - y 779.5 to 835.8
   * - north, corridor
     - ``thru_in``, 288
     - Metal2, Metal4
     - x 2,226.2 to 2,443.2
   * - north, spine
     - ``apb_*``, ``clk`` (x 2,871.4), ``rst_n``, ``scan_*``, 129
     - Metal2, Metal4
     - x 2,476.8 to 3,280.3
   * - south, corridor
     - ``thru_out``, 288
     - Metal2, Metal4
     - x 2,226.2 to 2,417.3

Power, keep-outs and TopMetal2
------------------------------

The top owns TopMetal2 over its whole area. Its supply pins are the TopMetal2 straps of its grid: horizontal, 4 um
wide, 50.4 um pitch per net, VSS from y = 26.9 um and VDD from y = 52.1 um, 50 each. All but three run the full
width of the die and end on the west and east edges, where the chip connects to them. The chip has no layer above
TopMetal2, so it feeds the block from the two edges. The LEF blocks every layer from Metal1 to TopMetal2 over the
whole outline, so the chip routes nothing over the block and reaches the signal pins from outside the edge. The LEF
gives no halo. The partitions' supply pins are their TopMetal1 straps, onto which the top's TopMetal2 straps drop.

The static IR-drop limit of 3% per rail is shared as 1.5% for the partition and 1.5% for the top, because the
drops of the two levels add. Sign-off measured 0.143% on VDD and 0.117% on VSS at the top (1.71 mV at 147 mW on the
workload) and 0.060% and 0.049% in the partition, with the supply ideal at the block's pins. The drop in the chip's
grid up to the strap ends is the chip's and comes on top.

Resets
------

- ``rst_n`` resets the core domain and ``apb_rst_n`` the APB bridge, both active low, asserted asynchronously and
  released through a synchronizer in each domain.
- Each reset must be held low for at least 3 ``apb_clk`` cycles (60 ns) with both clocks running.
- After ``rst_n`` rises each partition clears its banks for 512 cycles with ``smp_ready`` low, and
  STATUS.INIT_DONE rises at the end.
- The bridge leaves reset within 8 ``apb_clk`` cycles after both resets are high. Until then every access ends
  with ``apb_pslverr`` and has no effect, and software repeats it.
- ``rst_n`` reaches every partition unregistered, and each has its own synchronizer. Its budget is 4.35 ns against
  ``clk``.
- A frame cut by a core reset has no ``prof_last``. The packetizer drops it at the next ``prof_first``.

The interface specification (section Resets) gives the full behaviour.

Rules for software and the dedisperser
--------------------------------------

- After a core reset and at every start, the dedisperser must restart all four sample streams at the first sample
  of channel 0 of one time block, and a start must be made while every stream is paused before that sample.
  Nothing on the sample port identifies a time block, so streams restarted otherwise can leave the sub-bands one
  time block apart (interface specification, sections Run control and Resets).
- A commit that must apply at a known time block is written while the sample streams pause, because the first block
  that uses it is the next one that the predictor issues.
- Each sample group's ready comes from a flop, and the block takes two samples after ``smp_ready`` falls.

Test
----

``scan_mode`` must be low in functional operation, and ``scan_en`` low outside shift. In scan shift both are high and
both clocks run at 25 MHz. With ``scan_mode`` high the reset synchronizers pass their raw reset and the memory
enables are held low. The memories are not tested by scan, and their BIST inputs are tied inactive.

.. list-table:: Scan chains of run 014 (lengths from the scan shift check on the final databases)
   :header-rows: 1

   * - chains
     - domain
     - path
     - flops per chain
   * - 0 to 15
     - ``clk``
     - ``scan_in[n]`` through partition n / 4, its chain n mod 4
     - 492, 492, 492, 489 in each partition
   * - 16 to 19
     - ``clk``
     - top
     - 982, 982, 982, 981
   * - 20
     - ``apb_clk``
     - top
     - 89

The 21 chains hold all 11,876 flops. Shift is timed at 40 ns in the shift SDCs. Capture runs at the functional
clocks with ``scan_mode`` high, and no capture mode is constrained.

Not checked
-----------

- The timing models are optimistic at the inputs by up to 0.31 ns at slow (above), so ``check-handoff-timing``
  fails on run 014.
- The top's three sign-off misses of run 014 stay open: setup −0.032 ns at one endpoint, the electrical items and
  the gate-level run from an all-ones start. Flat timing misses hold by up to 0.098 ns on the ``thru_in`` ports.
- No chip-level run used these views: no placement of the LEF, no connection of the supply straps, and no DRC or LVS
  of a chip around the GDS.
- The chip's clock tree, its edges at ``clk`` and ``apb_clk``, and its IR drop up to the strap ends are not
  modelled.
- No capture-mode constraints and no at-speed test. The memories have no test path.
- The SDCs need the sign-off command's sdc.tcl, so they were read only on this machine.
