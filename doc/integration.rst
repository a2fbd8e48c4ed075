Quorn-FLD integration notes
===========================

Quorn-FLD is delivered as one hardened block for IHP SG13G2, ``quorn_fld``, 3,300.96 x 2,475.9 um, with the four
partitions (``fld_part``) and 18 SRAM macros inside it. The chip instantiates the top alone. The partition's views
are delivered too, because the top's netlist and GDS refer to them. Ports, registers and frames are in the interface
specification. The views are those of release 1.2, made by run 038 (``make -j3 release-1-2`` from a clean checkout
of commit dfb0b24 into an empty build folder, without a stop, both 1.2 configurations SIGNOFF PASS with
``--record`` and ``--release``, every step passed). Release 1.2 keeps every port, pin, outline, budget and LEF file
of release 1.1, so the sections below that give 1.1's figures (run 030, commit c67c19e) say so; the 1.2 figures of
the hand-off's checks and clocks are given beside them.

Release 1.2 replaces release 1.1 in place. It is an ECO on 1.1's signed-off databases that adds spare cells with
their tie cells, decaps and 23 hold delay cells, and routes the clock trunks again with their spacing rule (section
ECO resources). Function, ports, pins, outline and register names stay, and no 1.1 cell moved. The block with its
partitions takes 135.6 mW on the workload at typical (1.1: 135.5 mW). The mean clock arrivals at the registers are
within 0.071 ns of release 1.0's at every corner (partition 1.550 / 1.001 / 0.691 ns, top 3.067 / 1.957 / 1.354 ns at
slow / typ / fast, from the 1.2 hand-off's latency table).

Release 1.1 (commit c67c19e, run 030) replaced release 1.0 (commit 3f385f3, run 026) in place. It is an ECO on 1.0's signed-off databases
that changes only the sizes and number of buffers, mostly in the clock trees, and keeps the outline, pins, ports,
port budgets, function and register names, so that the LEF of each level is 1.0's file. The block with its
partitions takes 135.5 mW on the workload at typical instead of 153.1 mW. The mean clock arrivals moved by at most
0.073 ns (the partition's registers at slow) and 0.034 ns at the top's registers (section Clocks), and the
timing models and SDCs pass the same checks as 1.0's did.

Hand-off views
--------------

``make handoff`` collects the views into build/handoff/ and writes build/handoff/manifest.tsv (file, view, sha256,
source database) and build/handoff/signoff.tsv (each level's sign-off report, verdict and database hash). It builds
nothing apart from the SDCs, which it writes per mode and corner (section Delivered SDCs): the top's LEF and timing
views come from ``make top-abstract``, which ``make signoff`` does not run, so the hand-off of a sign-off run is
``make top-abstract handoff``. Each view must either be the file that sign-off read,
with the sha256 that the level's build/signoff/NAME/report.json records under ``inputs``, or be equal to the view
that the flow's own script writes again from the signed-off ``6_final.odb`` in a fresh session (the SPEF apart from
its date line). The database itself must have the sha256 recorded at sign-off. A missing view, a view from another
database or a database other than the signed-off one stops the target, and a refused hand-off leaves no folder
behind. The database stage and each level's sign-off configuration are make variables, ``HANDOFF_STAGE`` (default
``6_final``) and ``HANDOFF_SIGNOFF_PART`` and ``HANDOFF_SIGNOFF_TOP`` (default the level's name, the folder under
build/signoff/).

Release 1.1's hand-off is made the same way from the recovered levels (build/flow/LEVEL_1_1 and their sign-off
under build/signoff/LEVEL_1_1) into build/handoff_1_1 by ``make release-1-1-handoff``, which ``make release-1-1`` runs
after both 1.1 sign-offs. It times the views and reports the clock latency as below.

.. list-table:: Hand-off of release 1.1, run 030 (sha256 abbreviated; build/handoff_1_1/manifest.tsv has it whole)
   :header-rows: 1
   :widths: 26 38 14 22

   * - file
     - view
     - sha256
     - made by
   * - gds/quorn_fld.gds
     - GDS of the top, the partitions' GDS and the kit's cells and macros merged in
     - 22660bfc1557
     - run 030, c67c19e
   * - lef/quorn_fld.lef
     - LEF abstract of the top
     - bb329ae98887
     - run 030, c67c19e (the same file as release 1.0's)
   * - netlist/quorn_fld.v
     - final netlist of the top, no filler, partitions as ``fld_part`` instances
     - 9f779b70db27
     - run 030, c67c19e
   * - lib/quorn_fld_slow.lib, _typ, _fast
     - Liberty timing model of the top at slow 1.08 V 125 C, typ 1.20 V 25 C, fast 1.32 V −40 C
     - 799441869c7b, 50495e0e28e5, b91299bf8666
     - run 030, c67c19e
   * - spef/quorn_fld_slow.spef, _typ, _fast
     - parasitics of the top, scaled 1.12, 1.0 and 0.88 times nominal as sign-off scales them
     - 601ac701d3a0, ddddc74e51f1, 67cdb6f31a0f
     - run 030, c67c19e
   * - sdc/quorn_fld.func.slow.sdc, .typ, .fast, and the same for shift
     - constraints of the top in functional mode and in scan shift, one file per corner
     - in manifest.tsv
     - the hand-off of run 030, from release 1.0's constraints (f2b49e5da6cd and 4b9c587716cf), which the top's
       1.1 sign-off read
   * - gds/fld_part.gds
     - GDS of the partition
     - 9c0f8d8804fd
     - run 030, c67c19e
   * - lef/fld_part.lef
     - LEF abstract of the partition, the one the top was built on
     - 5892570aaed7
     - run 030, c67c19e (the same file as release 1.0's)
   * - netlist/fld_part.v
     - final netlist of the partition, no filler
     - ead38ed00f10
     - run 030, c67c19e
   * - lib/fld_part_slow.lib, _typ, _fast
     - Liberty timing model of the partition, the ones the top's recovery and 1.1 sign-off read
     - d493baa3aa61, 43889ca147b8, 8788f7e5f639
     - run 030, c67c19e
   * - spef/fld_part_slow.spef, _typ, _fast
     - parasitics of the partition, scaled as above
     - 844777978a80, bef21026b27e, 000e8d23b9c0
     - run 030, c67c19e
   * - sdc/fld_part.func.slow.sdc, .typ, .fast, and the same for shift
     - constraints of the partition, one file per mode and corner
     - in manifest.tsv
     - the hand-off of run 030, from release 1.0's constraints (97026f768500 and 1b28d39f848a), which the
       partition's 1.1 sign-off read

Both 1.1 sign-offs end in SIGNOFF PASS (build/handoff_1_1/signoff.tsv, sign-off 1.6d; database sha256 bab6ad24b496
for the partition and ef934a983a93 for the top). ``make release-1-1-handoff`` took 601 s for the hand-off, 95 s for
the timing check and 48 s for the clock latency, while both release sign-offs ran beside it. The LEF of each level
is release 1.0's file, so outlines, pins and obstructions did not change. Against the development build of runs 028
and 029, which started from the same databases, the netlists and Liberty views are the same files, the SPEF files
differ only in their date lines and the GDS files only in their date records.

Release 1.2's hand-off is made the same way from the 1.2 levels (build/flow/LEVEL_1_2 and their sign-off under
build/signoff/LEVEL_1_2) into build/handoff_1_2 by ``make release-1-2-handoff``, which ``make release`` (release
1.2) runs after both 1.2 sign-offs, and it adds each level's spare list.

.. list-table:: Hand-off of release 1.2, run 038 (sha256 abbreviated; build/handoff_1_2/manifest.tsv has it whole)
   :header-rows: 1
   :widths: 26 38 14 22

   * - file
     - view
     - sha256
     - made by
   * - gds/quorn_fld.gds
     - GDS of the top, the partitions' GDS and the kit's cells and macros merged in
     - 63bc0dc448f1
     - run 038, dfb0b24
   * - lef/quorn_fld.lef
     - LEF abstract of the top
     - bb329ae98887
     - run 038, dfb0b24 (the same file as releases 1.0 and 1.1)
   * - netlist/quorn_fld.v
     - final netlist of the top, no filler, spare and hold cells included
     - 47b52a20466f
     - run 038, dfb0b24
   * - lib/quorn_fld_slow.lib, _typ, _fast
     - Liberty timing model of the top at slow, typ and fast
     - 6609ad9a660d, 21e58b3ac7a5, 17f2b04731f8
     - run 038, dfb0b24
   * - spef/quorn_fld_slow.spef, _typ, _fast
     - parasitics of the top, scaled as sign-off scales them
     - e26a2c52700e, 7b6f0ae00247, 2855f187ad93
     - run 038, dfb0b24
   * - spares/quorn_fld.tsv
     - spare cells of the top: instance, master, origin in um and orientation
     - a798780a1e8a
     - run 038, dfb0b24
   * - sdc/quorn_fld.func.slow.sdc, .typ, .fast, and the same for shift
     - constraints of the top, one file per mode and corner
     - in manifest.tsv
     - run 038, dfb0b24, from release 1.0's constraints
   * - gds/fld_part.gds
     - GDS of the partition
     - 980c43be6f72
     - run 038, dfb0b24
   * - lef/fld_part.lef
     - LEF abstract of the partition
     - 5892570aaed7
     - run 038, dfb0b24 (the same file as releases 1.0 and 1.1)
   * - netlist/fld_part.v
     - final netlist of the partition, no filler, spare and hold cells included
     - 34811273b47d
     - run 038, dfb0b24
   * - lib/fld_part_slow.lib, _typ, _fast
     - Liberty timing model of the partition at slow, typ and fast
     - f27cd481e616, 2623ca2953d2, 9d358faacf0b
     - run 038, dfb0b24
   * - spef/fld_part_slow.spef, _typ, _fast
     - parasitics of the partition, scaled as sign-off scales them
     - 5cd677a35bbf, cd9f503df9c5, 940501b2c4b9
     - run 038, dfb0b24
   * - spares/fld_part.tsv
     - spare cells of the partition: instance, master, origin in um and orientation
     - a9976912e17b
     - run 038, dfb0b24
   * - sdc/fld_part.func.slow.sdc, .typ, .fast, and the same for shift
     - constraints of the partition, one file per mode and corner
     - in manifest.tsv
     - run 038, dfb0b24, from release 1.0's constraints


Both 1.2 sign-offs end in SIGNOFF PASS (build/handoff_1_2/signoff.tsv, sign-off 1.6d; database sha256 85ef845e7fa6
for the partition and 68db6b4c321b for the top). In run 038 ``make release-1-2-handoff`` took 624 s for the
hand-off, 97 s for the timing check and 44 s for the clock latency. Its SDCs agree with sign-off in all 162
port-group figures (largest difference 0.003 ps), and its timing models agree with the routed levels within
0.039 / 0.028 / 0.019 ns (partition, slow / typ / fast) and 0.023 / 0.018 / 0.016 ns (top). The netlists, Liberty
views and spare lists are the same files as the development build's of run 037; the GDS and SPEF files carry their
run's dates.

Release 1.1's hand-off of run 030 is still made by ``make -j3 release-1-1``.

Release 1.0's hand-off (run 026, commit 3f385f3) is still made by ``make -j3 release-1-0``, and the same rules
build 1.0's databases byte for byte (run 030 did so on its way to 1.1: sha256 e4d5d0f014df for the partition and
82170c5c0864 for the top).

The hand-off also accepts OPEN and writes the verdict into signoff.tsv, so that open items would travel with the
views.

The Liberty views of both releases are written with the edges that the SDC's driving cells give at the input ports
and with each clock tree path from ``report_clock_latency`` (sections Clocks and Timing models against the routed
levels). Run 023's hand-off had neither.

The check was seen to fail three ways on copies of the run 014 views. The slow SPEF of the partition's ECO database
in place of the final one, and a missing ``quorn_fld_typ.lib``, gave::

   FAIL fld_part: build/flow/fld_part/6_final_slow.spef is not the view that build/flow/fld_part/6_final.odb gives
   FAIL quorn_fld: build/flow/quorn_fld/quorn_fld_typ.lib is missing
   hand-off refused: 2 faults

and the top's ECO database in place of ``6_final.odb`` gave::

   FAIL quorn_fld: build/flow/quorn_fld/6_final.odb is not the database signed off (sha256 83a6c3792604 in build/signoff/quorn_fld/report.json)

In run 023's build, ``make handoff`` before ``make top-abstract`` refused the hand-off with seven faults, one for
each of the top's LEF, Liberty and SPEF files, which were not yet written.

Delivered SDCs
~~~~~~~~~~~~~~

The hand-off holds one SDC per level, mode and corner, sdc/LEVEL.MODE.CORNER.sdc, twelve in all. The chip team
reads the file of the mode and corner that it times, with the hand-off's Liberty and SPEF files of the same corner,
the kit's cells and memories at that corner and, at the top, the partition's Liberty of the corner. Each file is
plain SDC. Nothing is sourced, and no variable or procedure is used.

Our constraints (constraints/LEVEL.MODE.sdc) count every port delay from the mean clock arrival at the level's
registers, which sign-off's sdc.tcl finds in the session that reads them (section Port budgets). Sign-off times
one corner per session, so ``at_mean_arrival`` names a different register at each corner. A delivered file gives
each ``set_input_delay`` and ``set_output_delay`` the ``-clock`` and ``-reference_pin`` that sign-off used at its
corner. A timer then counts each budget from the clock's propagated arrival at that register, derates included, as
sign-off did.

.. list-table:: Reference pins of the delivered SDCs, the same in both modes, and the mean clock arrival after the edge at the port (hand-off of run 030)
   :header-rows: 1

   * - level, clock
     - slow
     - typ
     - fast
   * - partition, ``clk``
     - ``u_drain.request_bin[3]$_DFF_P_/CLK``, 1.552 ns
     - ``u_drain.drn_rdata[63]$_DFF_P_/CLK``, 0.994 ns
     - ``u_drain.drn_rdata[62]$_DFF_P_/CLK``, 0.680 ns
   * - top, ``clk``
     - ``u_merger.mem_data[4]$_SDFF_PP0_/CLK``, 3.065 ns
     - ``u_framer.u_fifo.g_entry[13].entry[4]$_DFF_P_/CLK``, 1.954 ns
     - ``u_framer.u_fifo.g_entry[9].entry[5]$_DFF_P_/CLK``, 1.350 ns
   * - top, ``apb_clk``
     - ``u_apb_front.u_sync_ack.stage1$_DFF_PN0_/CLK``, 0.419 ns
     - the same pin, 0.264 ns
     - the same pin, 0.180 ns

The pins differ from release 1.0's because the recovery moved the registers' arrivals, and sign-off names the
register nearest the new mean. The budgets themselves did not change.

Release 1.2's SDCs (hand-off of run 038) name other registers again, since the ECO moved the mean arrivals by up to 11 ps
and the register nearest the mean changed; the budgets are the same:

.. list-table:: Reference pins of release 1.2's delivered SDCs, the same in both modes (hand-off of run 038)
   :header-rows: 1

   * - level, clock
     - slow
     - typ
     - fast
   * - partition, ``clk``
     - ``u_bank1.u_lane_i.history2[7]$_DFF_P_/CLK``, 1.550 ns
     - ``u_bank0.u_lane_u.history2[7]$_DFF_P_/CLK``, 1.001 ns
     - ``u_bank0.u_lane_u.sum[13]$_SDFF_PN0_/CLK``, 0.691 ns
   * - top, ``clk``
     - ``u_merger.average[19]$_DFF_P_/CLK``, 3.067 ns
     - ``u_framer.u_fifo.g_entry[10].entry[64]$_DFF_P_/CLK``, 1.957 ns
     - ``u_framer.u_fifo.g_entry[8].entry[38]$_DFF_P_/CLK``, 1.354 ns
   * - top, ``apb_clk``
     - ``u_apb_front.hold_wdata[11]$_DFFE_PP_/CLK``, 0.415 ns
     - ``u_apb_front.apb_pready$_DFF_PN0_/CLK``, 0.261 ns
     - ``u_apb_front.hold_wdata[5]$_DFFE_PP_/CLK``, 0.177 ns

Everything else in a file is the constraint file as sign-off read it, comments included: clocks, uncertainty,
derates, case analysis, the bounds between the clocks, drivers and loads. Ports and clocks are named one by one, and
a whole bus as ``BUS[*]``. The partition's SDCs and the top's functional SDC leave their drivers out only in the
session that writes the timing view, so the delivered files set them, as sign-off does. Each file ends with
``set_propagated_clock`` on the level's clocks, which sign-off sets after it reads the SDC. Sign-off also times with
on-chip variation and with recovery, removal and clock-gating checks, which the chip's timer must have on as well.
The standard cells' Liberty is the flow platform's copy (``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3),
which sign-off reads. The kit's own copy is revision 0.1.4 and timed the partition's paths about 2% slower.

``make handoff`` writes each file in a fresh OpenROAD session (scripts/handoff/resolve_sdc.tcl) on the signed-off
database and the hand-off's SPEF of the corner, with the clock tree marked as built, as sign-off marks it. The
session runs the constraint file as sign-off does, logs every SDC command that the file runs with the arguments that
the timer got, and writes those commands in place of the statements that ran them. The constraint files must be the
ones that sign-off read, with the sha256 in report.json.

Before the folder is put in place, ``make handoff`` times every delivered SDC against sign-off
(scripts/handoff/check_sdc.py). ``make check-handoff-sdc`` runs the same check on the hand-off as it stands. For each
mode and corner that sign-off timed, a fresh OpenSTA session (``sta``) reads the staged netlist, SPEF and Liberty
files, the kit's Liberty files and the SDC, and nothing else. It writes the constraints back with ``write_sdc``,
which must give sign-off's effective.sdc byte for byte. It then times each port group, the ports of one
``set_input_delay`` or ``set_output_delay`` statement: setup where the statement sets ``-max`` and hold where it
sets ``-min``, on the worst path that starts at an input group's ports or ends at an output group's ports. Recovery
and removal count as setup and hold.

Sign-off records each endpoint's worst slack (sta.tsv), not each port group's. That gives an output group's figure,
but not an input group's, whose worst path can end at a register whose own worst path starts elsewhere. The check
therefore replays sign-off's session of each mode and corner in OpenROAD on sign-off's own files, as its sta.tcl
names them: its Liberty files, its layout database and extraction, and effective.sdc, read in the units in which
sign-off wrote it (ns and fF), with sign-off's timer settings. The replay must list every endpoint slack and both
worst slacks of sta.tsv again, to the last of its six decimals. Each output group's figure must equal the worst of
its ports in sta.tsv, and no input group may read more than a path from its ports that sta.tsv lists. The replay's
figure for the group is then sign-off's.

The check fails when a figure lies more than 5 ps from sign-off's (``HANDOFF_SDC_BOUND``), and on a missing file, a
warning or error while the SDC is read, a statement that names no port, a session that ends in error and a group
without a path. A group whose every port is held by case analysis has no path in either session, and the check
names it instead (the partition's functional ``-min`` on ``scan_en`` and ``scan_mode``).

On the hand-off of run 030 every replay gave sta.tsv again (9,332 and 8,900 endpoint slacks for the partition's
modes, 20,571 and 20,267 for the top's, the same counts as release 1.0's), and the check passed with 162 figures,
54 port groups at three corners. Three are the held group above. The typical SPEF files are sign-off's extraction,
and there the figures are equal. At slow and fast the hand-off's SPEF files carry the corner's capacitance scale in
every value, while sign-off's give it in the unit line, and the figures differ by rounding:

.. list-table:: Largest difference of a port group, hand-off less sign-off, hand-off of run 030 (ps)
   :header-rows: 1

   * - level, mode
     - groups
     - slow
     - typ
     - fast
   * - partition, functional
     - 13
     - 0.005 (spine inputs, setup)
     - 0
     - 0.002
   * - partition, shift
     - 9
     - 0.006 (spine inputs, setup)
     - 0
     - 0.002
   * - top, functional
     - 24
     - 0.002
     - 0
     - 0.001
   * - top, shift
     - 8
     - 0.003 (profile outputs, setup)
     - 0
     - 0.001

The smallest slack of any group is 0.112 ns at sign-off.

``make check-sdc-budget`` runs the check on a copy of the partition's slow functional SDC whose sample input budget
is moved from 4.0 to 4.1 ns, and fails unless the check fails on that group's setup. On the hand-off of run 026 it
took 11 s and gave::

   FAIL fld_part func slow: build/sdc_budget/sdc/fld_part.func.slow.sdc does not read as sign-off's effective.sdc (diff build/sdc_budget/work/fld_part.func.slow.handoff.sdc build/signoff/fld_part/timing/func/slow_1p08V_125C/effective.sdc)
   FAIL fld_part func slow group 1 (line 44, set_input_delay max, smp_valid and 38 more) setup: hand-off 0.610433 ns, sign-off 0.710434 ns, -100.0 ps
   port groups checked against sign-off: 2 faults
   the check refuses the copy with the moved budget

On the same hand-off, copies of that SDC with an unknown command added, with one port misspelt, and with a port list
that matches nothing under ``-quiet`` each ended the hand-off session in error, and a missing file was reported as
missing. The check failed each time.

Clocks
------

``clk`` (``clk_core``, 115 MHz) and ``apb_clk`` (``clk_apb``, 50 MHz) are asynchronous. The block has its own
trees, and its SDCs assume an ``sg13g2_buf_8`` driving each clock pin. The top's ``clk`` pin drives only an
``sg13g2_buf_16`` beside it (``clock_port_buf_clk``, in the top row at x 2,876 um), which drives the long net to the
trees' roots, so the chip's driver sees 0.0188 pF at slow. The insertion delay below is from the pin to
the clock pins of the sinks, midway between early and late arrival, measured on the routed databases with the
hand-off's SPEF and the functional SDC, drivers included (``make handoff-clock-latency``). A partition's registers
are clocked at its ``clk`` pin's arrival plus its own tree, which its timing view gives as a clock tree path.

.. list-table:: Insertion delay, run 030 (ns; minimum, mean and maximum over the sinks)
   :header-rows: 1

   * - clock, sinks
     - slow
     - typ
     - fast
   * - ``clk``, 3,927 top registers
     - 2.794, 3.065, 3.389
     - 1.786, 1.954, 2.175
     - 1.247, 1.350, 1.535
   * - ``clk``, 2 average memories
     - 1.966, 1.985, 2.004
     - 1.241, 1.256, 1.271
     - 0.863, 0.874, 0.884
   * - ``clk``, the 4 partitions' ``clk`` pins
     - 1.076, 1.123, 1.163
     - 0.744, 0.765, 0.801
     - 0.523, 0.557, 0.589
   * - partition's own tree (its timing view, min and max clock tree path, rise)
     - 1.194 to 1.914
     - 0.782 to 1.283
     - 0.541 to 0.915
   * - ``clk`` of the partition alone, its 1,965 registers, from its own pin
     - 1.274, 1.552, 1.994
     - 0.823, 0.994, 1.322
     - 0.566, 0.680, 0.935
   * - ``clk`` of the partition alone, its 8 memories
     - 1.487, 1.610, 1.680
     - 0.934, 1.012, 1.056
     - 0.635, 0.688, 0.716
   * - ``apb_clk``, 89 top registers
     - 0.412, 0.419, 0.434
     - 0.257, 0.264, 0.275
     - 0.174, 0.180, 0.188

Release 1.1 must keep each mean within 0.10 ns of release 1.0's at every corner, since the chip's tree and the
budgets between the levels are planned on them. Where the recovery rebuilt a delay chain, it tuned the chain back to
1.0's arrival at slow (a chain to a memory 0.02 ns ahead of it). The partition's registers moved most, by 0.073 ns at
slow, after the leaves of their tree were sized down to their loads:

.. list-table:: Mean insertion delay, release 1.1 less release 1.0 (runs 030 and 026, ns)
   :header-rows: 1

   * - clock, sinks
     - slow
     - typ
     - fast
   * - ``clk``, top registers
     - +0.034
     - +0.007
     - −0.009
   * - ``clk``, average memories
     - +0.003
     - +0.001
     - +0.001
   * - ``clk``, partitions' ``clk`` pins
     - +0.010
     - +0.006
     - +0.004
   * - ``clk`` of the partition alone, registers
     - +0.073
     - +0.041
     - +0.025
   * - ``clk`` of the partition alone, memories
     - +0.006
     - −0.007
     - −0.015
   * - ``apb_clk``, top registers
     - +0.003
     - −0.002
     - −0.004

Release 1.2 keeps the same rule. Its means, from the latency table of run 038's hand-off, less release 1.0's
(run 026; 1.0's figure taken as 1.1's mean of run 030 less the difference above):

.. list-table:: Mean insertion delay of release 1.2 and its difference from release 1.0 (runs 038 and 026, ns)
   :header-rows: 1

   * - clock, sinks
     - slow
     - typ
     - fast
   * - ``clk``, top registers
     - 3.067 (+0.036)
     - 1.957 (+0.010)
     - 1.354 (−0.005)
   * - ``clk``, average memories
     - 1.997 (+0.015)
     - 1.268 (+0.013)
     - 0.886 (+0.013)
   * - ``clk``, partitions' ``clk`` pins
     - 1.108 (−0.005)
     - 0.754 (−0.005)
     - 0.548 (−0.005)
   * - ``clk`` of the partition alone, registers
     - 1.550 (+0.071)
     - 1.001 (+0.048)
     - 0.691 (+0.036)
   * - ``clk`` of the partition alone, memories
     - 1.623 (+0.019)
     - 1.030 (+0.011)
     - 0.708 (+0.005)
   * - ``apb_clk``, top registers
     - 0.415 (−0.001)
     - 0.261 (−0.005)
     - 0.177 (−0.007)

The 1.2 partition's ``clk`` port net is 166.7 fF (run 035), routed again with the trunk rule.

The average memories are clocked about 1 ns before the top's registers at slow, which gives their read paths time
and their inputs hold (run 016 record). The partition alone was measured with the SDC's ``sg13g2_buf_8`` driving its
190 fF clock pin (157 fF in release 1.0, before the recovery rerouted the port net without the tree's
double-spacing rule), so its figures
lie above its timing view's, which is written without drivers. The top's tree drives the new pin load in its 1.1
sign-off and in flat timing.

Each timing view gives every clock port a min and max clock tree path, the earliest and latest latency from the
port to the clock pins inside, timed without derates and without source latency. OpenSTA's
``write_timing_model`` chooses those two sinks by their whole latency, which at a block instance includes the
block's own clock tree path, but writes only the delay to the chosen sink's pin. At fast the latest sink of run
023's top was a partition, so its fast view gave ``clk`` a maximum of 0.547 ns (the wire and buffers to
``u_part1/clk``) against a minimum of 0.796 ns. ``flow/timing_view.tcl`` now takes each value from
``report_clock_latency -include_internal_latency`` instead, which adds the partition's tree.

.. list-table:: Latest ``clk`` sinks of the top without derates, run 023 (rise, ns)
   :header-rows: 1

   * - sink
     - slow
     - typ
     - fast
   * - top register ``u_regs.u_block_inc_int``
     - 3.132
     - 2.011
     - 1.401
   * - ``u_part1/clk`` pin
     - 1.030
     - 0.728
     - 0.547
   * - ``u_part1/clk`` pin and the partition's own tree
     - 2.829
     - 1.948
     - 1.440

The earliest sink at every corner is the average memory ``u_merger.u_avg_qi``, so the minimum needs no
correction, and at slow and typ the latest sink is a top register. On run 023's final top the corrected views
differ from run 023's hand-off only in the fast maximum of ``clk``, which becomes 1.440 ns rise and 1.467 ns
fall.

In the top of runs 026 and 030 the latest ``clk`` sink is a top register at every corner, so no clock tree path
of the top's views holds a partition's own tree (build/flow/quorn_fld_1_1/quorn_fld_CORNER.clock_trees.tsv):

.. list-table:: Clock tree paths of the top's views, run 030 (ns, rise / fall)
   :header-rows: 1

   * - clock, path
     - slow
     - typ
     - fast
   * - ``clk``, minimum
     - 1.955 / 2.089
     - 1.234 / 1.345
     - 0.858 / 0.914
   * - ``clk``, maximum
     - 3.378 / 3.460
     - 2.168 / 2.277
     - 1.530 / 1.580
   * - ``apb_clk``, minimum
     - 0.393 / 0.380
     - 0.246 / 0.242
     - 0.167 / 0.162
   * - ``apb_clk``, maximum
     - 0.415 / 0.400
     - 0.264 / 0.258
     - 0.181 / 0.175

The latest ``clk`` sink comes 0.05 to 0.12 ns earlier than in release 1.0's views (3.425 / 3.579 ns at slow),
and the earliest, an average memory, is where it was.

Port budgets
------------

Every port delay in both levels' SDCs counts from the mean clock arrival at the level's own registers
(``at_mean_arrival``). The delivered SDCs name the register that stands for it at each corner (section Delivered
SDCs). Sign-off's sdc.tcl takes every register clock pin of the level except those of block
instances, so the memories and, at the top, the partitions are left out. It then names as reference pin the
register whose latency lies nearest that mean at every corner. At the top that mean is 3.065 ns after the edge at
``clk`` at slow, 1.954 ns at typ and 1.350 ns at fast, and 0.419, 0.264 and 0.180 ns after the edge at ``apb_clk``,
on the hand-off's SPEF (release 1.0: 3.031, 1.947 and 1.359 ns, and 0.416, 0.266 and 0.184 ns). Sign-off's own
extraction gave the same 3.065 ns at slow (run 030, clock check, port skew). The partition's budgets count from
its own mean, 1.552, 0.994 and 0.680 ns after the edge at its ``clk`` pin (release 1.0: 1.479, 0.953 and
0.655 ns).

A 3.5 ns input budget on ``smp_data`` lets the data arrive up to 3.5 ns after the clock reaches the block's average
register, which is 6.57 ns after the edge at the pin at slow. A chip whose own launching and capturing flops are
clocked at that mean latency sees the budgets as they stand.

The chip sees the top's registers, so this is the reference of the hand-off. Flat timing (``make check-flat-sta``)
counts its port delays from the same registers, the top's own with the partitions' registers left out, and names
the reference pin by the same rule. Counted from the mean over every register of the flat netlist instead, which
lies 0.2 ns earlier at slow, the spectrometer bus inputs read −0.098 ns of hold on run 014; counted from the top's
registers they read +0.093 ns. In run 030 flat timing counted from the top's registers reads +0.083 ns of hold at
fast (the merger's slices into its memory data register), and the top's 1.1 sign-off +0.083 ns, both on paths
between registers. Release 1.0 read +0.068 ns (inside ``u_part2``) and +0.084 ns (run 026).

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

``make check-view-derates`` runs the step on the partition's slow model and on nine copies broken one way each (an
unknown check type, a check table with axes, a condition on a check, an unknown group, a missing measurement, a
margin 10 ps off, a clock tree path whose delay to the sink pin is 10 ps off, a missing latency and a latency for
a clock pin that the model does not have), and fails if it accepts one. With the step's tolerance widened to 1 ns
the target failed on the copy with the wrong margin. The three clock tree copies were seen refused on the
partition's fast model written from run 023's database, each for its own reason.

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

build/handoff_timing/summary.tsv lists every port group. On run 019's views three figures at slow missed the
bound: the partition's ``drn_rdata[35]`` clock to output by 3.9 ps, the top's ``prof_data[4]`` clock to output by
0.2 ps and its ``scan_in[18]`` setup by 7 ps. The model's arcs were written with an ideal edge at each port, since
its check values are scalar and its clock arcs are indexed by output load only, while both sessions drive the ports
with the SDC's cells. At the routed top at slow, the ``sg13g2_buf_8`` on ``clk`` takes 0.094 ns into the port net
and leaves a 0.169 ns edge, which makes the first clock buffer 0.072 ns slower than under an ideal edge (clock path
of ``thru_out[34]``). In the model session the same driver takes 0.131 ns into the pin's lumped 0.22 pF, so the
model's ``clk`` figures were about 0.035 ns early there.

Run 023's hand-off, still written with ideal edges, failed the check at slow with seven figures over the bound,
every one a model earlier or smaller than the routed level; typical and fast passed:

.. list-table:: Figures over the bound, run 023's hand-off (ns, model less routed, slow)
   :header-rows: 1

   * - level, port group, figure
     - difference
     - port
   * - partition, spine, clock to output (max)
     - −0.057
     - ``sts_drop``
   * - partition, test, clock to output (max)
     - −0.054
     - ``scan_out[2]``
   * - partition, samples, clock to output (max)
     - −0.053
     - ``smp_ready``
   * - top, profiles, clock to output (max)
     - −0.060
     - ``prof_data[23]``
   * - top, test, input setup
     - −0.052
     - ``scan_in[11]``
   * - top, test, clock to output (max)
     - −0.056
     - ``scan_out[18]``
   * - top, thru, clock to output (max)
     - −0.058
     - ``thru_out[121]``

Commit a1eb2f3 writes each view with the edge that the SDC's driving cell gives at each input port, clocks
included. flow/port_edges.tcl reads the level with its functional SDC, drivers and all, and the view's own SPEF in a
session of its own, since OpenSTA cannot take a driving cell away once it is set, and writes each input's rise and
fall transition (LEVEL_CORNER.edges.tsv beside the view). flow/timing_view.tcl sets them with
``set_input_transition`` before ``write_timing_model``, so the drivers' delays stay out of the model and their
edges are in it. It stops when a port has no driven edge (``FLW-0007``, seen with the partition SDC's ``buf_4``
limited to ``cfg_*``: ``input drn_bin[0] has no driven edge``) or when the edges and the inputs differ in number.
At slow the SDC's drivers give the top's ``clk`` a 0.169 ns rising edge, the partition's 0.142 ns, and the data
inputs up to 0.153 ns (``thru_in[107]``; ``scan_mode`` 0.177 ns).

Written that way from run 023's databases, and compared with run 023's routed sessions, every figure lies within
the bound at every corner:

.. list-table:: Largest difference at slow, model less routed (ns), run 023's databases
   :header-rows: 1

   * - level, figure
     - views as handed off (ideal edges)
     - views with the drivers' edges
   * - partition, input setup
     - −0.044
     - −0.030
   * - partition, input hold
     - −0.037
     - +0.022
   * - partition, clock to output
     - −0.057
     - +0.030
   * - top, input setup
     - −0.052
     - −0.047 (``scan_in[18]``)
   * - top, input hold
     - −0.042
     - +0.038
   * - top, clock to output
     - −0.060
     - +0.046

The edges move the clock-to-output figures from early to late, and with them the models' earliest clock-to-output
delays, which a chip's hold check reads. Setting only the clock ports' edges, with ideal data edges, was tried
first on the same databases and made the input checks worse (top ``scan_in[11]`` setup −0.115 ns, 21 figures
over), because the data inputs' own edges then no longer offset the clock's.

Run 025's hand-off was the first written this way from a clean build, and the check failed on it at slow with 14
figures over the bound, all of the top's ``clk`` domain. The partition's figures lay within 0.030 ns at every
corner (``cfg_data[1]`` setup at slow) and the top's ``apb_clk`` figures within 0.013 ns. Every ``clk`` figure of
the top read the model's clock later than the routed top's, by nearly the same amount in each port group:

.. list-table:: The top's ``clk`` figures, run 025 (ns, model less routed, largest in each port group)
   :header-rows: 1

   * - port group
     - slow
     - typ
     - fast
   * - ``prof_*``, clock to output (min)
     - +0.063 (``prof_data[3]``)
     - +0.045
     - +0.029
   * - ``prof_ready``, input setup
     - −0.063
     - −0.045
     - −0.029
   * - ``thru_*``, clock to output (min), input setup
     - +0.063, −0.063
     - +0.045, −0.045
     - +0.029, −0.029
   * - test ports, clock to output (min), input setup
     - +0.063, −0.061
     - +0.045, −0.043
     - +0.029, −0.027
   * - ``smp_*``, clock to output (min), input setup
     - +0.054, −0.055
     - +0.029, −0.029
     - +0.014, −0.015

The model gave ``clk`` a pin capacitance of 0.2045 pF. Most of it was the port net itself, which runs from the pin
on the north edge to the head of the register tree's delay chain, 90 um away, and to the root of the memory and
partition tree at (2,554, 1,323) um, about 1.5 mm away. The chip's driver sees that capacitance lumped, and the
routed top sees the net's resistance between the driver and most of it. On run 025's top the SDC's
``sg13g2_buf_8`` took 0.123 ns into the lumped pin and 0.072 ns into the routed net at slow, which made the model
0.051 ns late on the latest arrival and 0.058 ns on the earliest, about nine tenths of the miss. Commit 19c6ad5
puts a clock buffer beside the pin after the clock tree is built (section Clocks), which leaves the chip's driver
0.0188 pF and keeps the long wire inside the model's arcs. Run 026 is the first hand-off with it, and the check
passes there at every corner:

.. list-table:: Largest difference in each level and corner, run 026 (ns, model less routed)
   :header-rows: 1

   * - level
     - slow
     - typ
     - fast
   * - top
     - −0.023 (``thru_in[103]`` hold)
     - −0.018 (``thru_in[103]`` hold)
     - −0.016 (``thru_in[103]`` hold)
   * - partition
     - −0.030 (``cfg_data[1]`` setup)
     - −0.023 (``drn_bin[0]`` setup)
     - −0.018 (``drn_bin[8]`` setup)

Release 1.1's views, written by the same scripts from the recovered databases, pass the check at every corner too:

.. list-table:: Largest difference in each level and corner, run 030 (ns, model less routed)
   :header-rows: 1

   * - level
     - slow
     - typ
     - fast
   * - top
     - −0.023 (``thru_in[103]`` hold)
     - −0.018 (``thru_in[103]`` hold)
     - −0.016 (``thru_in[103]`` hold)
   * - partition
     - −0.040 (``scan_in[0]`` setup)
     - −0.031 (``cfg_data[15]`` setup)
     - −0.023 (``cfg_data[15]`` setup)

The partition's largest figure grew by 0.010 ns at slow. A chip built on this hand-off needs no more than the 50 ps
that its hold uncertainty already adds to the models.

The check also stops on a view that it cannot read. A copy of the hand-off with the partition's slow Liberty cut
short ended the model session with ``[ERROR STA-0164] ... line 729, syntax error`` and the check with
``FAIL fld_part slow: no build/tmp/handoff_timing_bad/fld_part_slow.model.tsv``. ``HANDOFF_OCV=0`` leaves the
derates out of both sessions and must then be run on a hand-off made from the models as written
(LEVEL_CORNER.model.lib), because the views' check values carry the derates.

Ports and layers
----------------

The ports lie on all four edges, placed by flow/quorn_fld/pins.tcl at a minimum distance of two tracks. Shapes are
0.72 x 0.2 um on the west and east edges and 0.2 x 0.72 um on the north and south edges.

.. list-table:: Port sides of the final top (6_final.def, run 023; the LEF of runs 026 and 030 is the same file)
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
     - x 2,238.7 to 2,458.6
   * - north, spine
     - ``apb_*``, ``clk`` (x 2,881.9), ``rst_n``, ``scan_*``, 129
     - Metal2, Metal4
     - x 2,486.4 to 3,280.3
   * - south, corridor
     - ``thru_out``, 288
     - Metal2, Metal4
     - x 2,238.7 to 2,429.8

Power, keep-outs and TopMetal2
------------------------------

The top owns TopMetal2 over its whole area. Its supply pins are the TopMetal2 straps of its grid: horizontal, 4 um
wide, 50.4 um pitch per net, VSS from y = 26.9 um and VDD from y = 52.1 um, 50 each in run 014's LEF, all but three
running the full width of the die and ending on the west and east edges, where the chip connects to them. Run
023's LEF gives the supply pins 146 shapes on VDD and 148 on VSS, all 4 um wide on TopMetal2, of which 48 and 49
run the full width; the straps were not counted one by one there. The chip has no layer above
TopMetal2, so it feeds the block from the two edges. The LEF blocks every layer from Metal1 to TopMetal2 over the
whole outline, so the chip routes nothing over the block and reaches the signal pins from outside the edge. The LEF
gives no halo. The partitions' supply pins are their TopMetal1 straps, onto which the top's TopMetal2 straps drop.

The static IR-drop limit of 3% per rail is shared as 1.5% for the partition and 1.5% for the top, because the
drops of the two levels add. Sign-off measured 0.053% on VDD and 0.049% on VSS at the top (0.640 mV and 0.585 mV,
135.5 mW on the workload with the partitions) and 0.033% and 0.036% in the partition (run 030), with the supply
ideal at the block's pins. Release 1.0 read 0.060% and 0.058% at the top and 0.038% and 0.047% in the partition
(run 026), and run 014 0.143% and 0.117% at the top. The drop in the chip's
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
  of channel 0 of one time block, and a start must be made while every stream is paused before that sample. The
  streams stay paused until STATUS.RUNNING reads 1. Nothing on the sample port identifies a time block, so streams
  restarted otherwise can leave the sub-bands one time block apart (interface specification, sections Run control
  and Resets).
- A commit that must apply at a known time block is written while the sample streams pause, because the first block
  that uses it is the next one that the predictor issues.
- Each sample group's ready comes from a flop, and a sample moves only at an edge at which ``smp_valid`` and
  ``smp_ready`` are both high.

Test
----

``scan_mode`` must be low in functional operation, and ``scan_en`` low outside shift. In scan shift both are high and
both clocks run at 25 MHz. With ``scan_mode`` high the reset synchronizers pass their raw reset and the memory
enables are held low. The memories are not tested by scan, and their BIST inputs are tied inactive.

.. list-table:: Scan chains of both releases (lengths from the floorplan check of the placed levels; the scan shift check passed on the final databases of runs 026 and 030)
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

ECO resources (release 1.2)
---------------------------

Release 1.2 adds spare cells and decaps to each level, so that a later logic fix can be made in metal alone. Its
databases are built by ``make part-eco`` and ``make top-eco`` on the 1.1 databases, each in two passes: the first
lists the endpoints whose hold at fast fell below 1.1's, because the clock trunks routed again with their rule come
out heavier, and the second places a delay cell before each of them ahead of its one detailed route. Both levels
give SIGNOFF PASS with setup and hold inside 10 ps of 1.1 in release run 038, whose databases are those of the
development build of runs 035 and 037 byte for byte. The figures below are those of run 038.

.. list-table:: Spare groups
   :header-rows: 1

   * - level
     - grid
     - groups
     - cells
   * - ``fld_part``
     - 8 x 3 points at 270 x 193 um from (135, 96) um, points on the memories left out
     - 14, each 4 ``nand2_1``, 4 ``nor2_1``, 2 ``inv_2``, 2 ``mux2_1``, 2 ``xor2_1``, ``a21oi_1``, ``o21ai_1``,
       2 ``sdfrbpq_1``, ``buf_4``, 6 ``tielo``, ``tiehi``
     - 364 (1.53% of the level's cells)
   * - ``quorn_fld``
     - 4 x 8 points at 268 x 305 um from (2342, 171) um in the east region, points on the average memories moved
       between them; the west strip's points that its input buffers need
     - 29 east groups with one ``mux2_1`` and one ``xor2_1`` each, 4 west groups without flops
     - 743 (2.81%)

Every placed standard cell lies within 300 um (Manhattan, centre to centre) of a group: 248 um at most in the
partition, 287 um in the top. Spare instances and their nets are named ``spare_GRID_cCOLrROW_...``, and
each 1.2 level writes its spare list (build/flow/LEVEL_1_2/spares.tsv: instance, master, origin in um,
orientation), which the 1.2 hand-off carries as spares/LEVEL.tsv.

- Ties: every spare input is tied, in groups of at most eight inputs to one ``tielo`` or ``tiehi`` of its own
  group, because the kit's fanout limit of 8 holds on tie nets. The flops' ``CLK``, ``D``, ``SCD`` and ``SCE`` are
  tied low and ``RESET_B`` high. Outputs are open.
- A spare flop is on no scan chain and adds no clock load. A fix that uses one connects its ``CLK`` to the output
  net of the nearest clock-tree leaf (``clkbuf_leaf_*``, at most eight sinks each, so a leaf with eight sinks
  cannot take it), and its ``SCD`` and ``SCE`` stay tied, so the chains and the test patterns stay as they are.
  The scan and floorplan checks hold every ``spare_*`` flop tied off and off the chains.
- A metal-only change may use Metal1 to Metal5 in the partition and up to TopMetal1 at the top, as the levels
  route. Base layers, cells and places stay, which sign-off's ``base_layers`` frozen item checks.
- Hold cells: 15 ``sg13g2_dlygate4sd1_1`` in the partition (11 on scan inputs, 4 on memory address inputs) and 8
  at the top (``u_merger.mem_data``), named ``eco_hold_*`` with a number appended, within 23 um of their pins.
  They are ordinary cells of the level and no spares.
- Decaps (``sg13g2_decap_8`` and ``sg13g2_decap_4``) fill every gap of four sites or more: 16,571 and 3,273 in the
  partition (89.4% of its free row area), 135,333 and 4,540 in the top (91.8%). Plain filler takes the rest. The trial of run 031 found no DRC marker
  with decaps beside any cell of either level.

Not checked
-----------

- No chip-level run used these views: no placement of the LEF, no connection of the supply straps, and no DRC or LVS
  of a chip around the GDS.
- The chip's clock tree, its edges at ``clk`` and ``apb_clk``, and its IR drop up to the strap ends are not
  modelled.
- No capture-mode constraints and no at-speed test. The memories have no test path.
- The delivered SDCs were read only by OpenSTA. No other timer has read them, and the chip's timer must accept
  ``-reference_pin`` on port delays.
- Density rules were not run (sign-off's DRC notes it). The GDS has filler cells but no metal or active fill,
  which the chip must add.
