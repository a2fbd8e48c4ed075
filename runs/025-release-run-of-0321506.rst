025 Release run of 0321506: the same databases, the hand-off timing check fails again
=====================================================================================

Run 025 is ``make -j3 release`` from a fresh clone of commit 0321506 into an empty build folder. Against run 024's
commit it adds the proof of the merger's drain rule (scripts/mutant_proofs) and the clock tree step of the timing
views, which sets each clock tree path to the latency that ``report_clock_latency`` gives with the sinks' own
trees, since OpenSTA's model writer leaves a partition's tree out of it. It ran from 07:36 to 11:12 (3 h 36 min) beside run 024
and a trial. Every step passed except ``check-handoff-timing``, as in run 024, so release 1.0 was not made from it.

The summary of the target (build/checks/signoff/release.txt)::

   PASS signoff-fld_part         exit 0, 1144 s
   PASS signoff-quorn_fld        exit 0, 1762 s
   PASS check-scan               exit 0, 86 s
   PASS check-x                  exit 0, 1 s
   PASS check-collision          exit 0, 236 s
   PASS check-flat-sta           exit 0, 192 s
   PASS check-clock-levels       exit 0, 51 s
   PASS check-tm2                exit 0, 2 s
   PASS check-floorplan-part     exit 0, 3 s
   PASS check-floorplan-top      exit 0, 3 s
   PASS reference                exit 0, 273 s
   PASS reference-sim            exit 0, 474 s
   PASS release-fld_part         exit 0, 1045 s
   PASS release-quorn_fld        exit 0, 1207 s
   PASS top-abstract             exit 0, 229 s
   PASS handoff                  exit 0, 391 s
   FAIL check-handoff-timing     exit 2, 94 s
   PASS handoff-clock-latency    exit 0, 44 s
   PASS check-port-table         exit 0, 0 s

Sign-off's lines, first with ``--record`` and then with ``--release``::

   SIGNOFF PASS fld_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS quorn_fld: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS fld_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS quorn_fld: 31 passed; not applicable: frozen, rebuilt, faults

Repeat of run 024
-----------------

The final databases of both levels are byte for byte run 024's (sha256 e4d5d0f014df for the partition, the one of
run 023 too, and af35ade60c4d for the top), and so are the synthesized netlists, the partition's timing views
and the top's, and the sky130 reference netlist. Every sign-off figure but the RTL simulation time, every stage figure of the flows and every
figure of the own checks equals run 024's, so that record's tables and worst paths stand for this run. The
hand-off differs from run 024's only in the time stamps of the GDS records and the date lines of the SPEF files.
runs/signoff.csv is written from this run; its figures equal run 024's.

On this top the latest ``clk`` sink is a top register at every corner, so the clock tree step found every value
that OpenSTA wrote correct and changed none: the top's Liberty views are byte for byte run 024's. The step's
table (build/flow/quorn_fld/quorn_fld_fast.clock_trees.tsv) gives ``clk`` 0.815 to 1.518 ns at fast (rise).

Hand-off timing
---------------

``make check-handoff-timing`` ended as in run 024::

   FAIL quorn_fld slow profiles clock to output, min: prof_data[3] differs by +0.063 ns
   FAIL quorn_fld slow profiles setup: prof_ready differs by -0.063 ns
   FAIL quorn_fld slow thru setup: thru_in[192] differs by -0.063 ns
   FAIL quorn_fld slow thru clock to output, min: thru_out[108] differs by +0.063 ns
   14 differences over 0.05 ns or untimed views; figures in build/handoff_timing/summary.tsv

The failing figures are run 024's to the picosecond: 14 at slow, all in the top's ``clk`` domain, worst +0.063 ns
on ``prof_data[3]`` clock to output (min) and −0.063 ns on ``thru_in[192]`` and ``prof_ready`` setup. The top's
worst is +0.045 ns at typ and +0.029 ns at fast, and the partition's figures lie within 0.030 ns.

Two attempts on the models came before. Run 019 added the SDC's derates to the check values and wrote the top's
view without the SDC's drivers, which took the worst figure from −0.402 to −0.057 ns. Commit a1eb2f3 wrote every
view with the edges of the SDC's drivers, which took run 023's worst from −0.060 to +0.047 ns, within the bound.
On the new top of runs 024 and 025 the same views read +0.063 ns.

Cause
-----

The model gives ``clk`` a pin capacitance of 0.2045 pF, mostly the port net itself. It runs from the pin on the
north edge to the head of the register tree's delay chain (``delaybuf_87_clk_core``, 90 um away) and to the root of
the memory and partition tree (``clkbuf_0_clk`` at (2,554, 1,323) um, about 1.5 mm away). Timed at slow with the
check's derates, on run 024's databases:

.. list-table::
   :header-rows: 1

   * - session
     - load on the SDC's ``sg13g2_buf_8`` at ``clk``
     - its delay, max / min
   * - model (the chip's view)
     - 0.2045 pF lumped
     - 0.123 / 0.123 ns
   * - routed top
     - 0.172 pF of wire and 0.031 pF of pins
     - 0.072 / 0.065 ns

The routed delay is the arrival at ``delaybuf_87_clk_core/A`` with the driver less the arrival with the driver's
ideal 0.149 ns edge. The driver alone makes the model 0.051 ns late on the latest and 0.058 ns late on the earliest
arrival, against 0.056 and 0.063 ns in the check, so it accounts for about nine tenths of the miss. ``apb_clk``
has 0.034 pF and one load about 150 um away, and its driver's delay agrees within 1 ps.

Trial of the fix
----------------

Commit 19c6ad5 puts an ``sg13g2_buf_16`` beside the top's ``clk`` pin right after the clock tree is built
(``clock_port_buffers`` in flow/quorn_fld/config.tcl, step CLOCK PORT BUFFERS in flow/cts.tcl). It takes every load
of the port net onto a new clock net with the port net's non-default rule, so the long wire lies inside the
model's arcs and both trees move together. A trial ran the top from run 024's placement through clock tree,
routing, ECO, mend and GDS with the partition of run 024 unchanged, wrote the top's views and ran the hand-off
timing check on a hand-off assembled from them. Sign-off did not run in the trial.

.. list-table::
   :header-rows: 1

   * - item
     - run 024
     - trial
   * - ``clk`` pin capacitance in the top's slow view
     - 0.2045 pF
     - 0.0188 pF
   * - clock tree (setup, hold at slow and fast)
     - +0.135, −0.222, −0.188 ns
     - +0.133, −0.215, −0.185 ns
   * - global route after repair
     - +0.047, +0.284, +0.072 ns (927 delay cells)
     - +0.156, +0.286, +0.068 ns (852 delay cells)
   * - detailed route
     - −0.138 ns, one antenna net left
     - +0.083 ns, no antenna net left
   * - ECO and mend
     - +0.181, +0.224, +0.072 ns
     - +0.073, +0.272, +0.084 ns
   * - mean routed ``clk`` arrival at slow: registers, memories, partition pins
     - 2.998, 1.940, 1.081 ns
     - 3.031, 1.982, 1.113 ns
   * - hand-off timing check, worst of the top at slow, typ, fast
     - +0.063, +0.045, +0.029 ns, fails
     - −0.023, −0.018, −0.016 ns, passes
   * - hand-off timing check, worst of the partition
     - −0.030 ns at slow
     - −0.030 ns at slow

The trial's check printed ``every port within 0.05 ns of the routed level``. The buffer went into the top row at
(2,876.16, 2,453.22) um. The insertion delay rose by about 0.03 to 0.04 ns at slow and the registers' arrival
against the memories' moved by 9 ps. The ECO ended 0.108 ns lower than in run 024 in the flow's own timing.

A full ``signoff run signoff/quorn_fld.toml`` on the trial's top (its own --out) ran for 54 min and was stopped
during DRC for lack of time, so it gave no verdict. Until then it had passed 26 checks, among
them slack (setup +0.073 ns at slow, hold +0.084 ns at fast), electrical, clocks, sdc, routing, antenna, ir,
power, equiv, gatesim, coverage and mutants. LVS ended in an error that comes from the trial's build folder,
which held no sign-off report of the partition::

   ERROR lvs          11 of 12 items passed, 924 s
           error inside/fld_part: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

DRC, levels, goals and the remaining checks did not run to the end.

The fix changes flow/cts.tcl, which the partition's clock tree stage reads too. The partition sets no
``clock_port_buffers``, so the step does nothing there, but its rebuild was not run. Release 1.0 needs a clean
``make -j3 release`` of a commit with the fix, which did not fit in the time left after this run.
