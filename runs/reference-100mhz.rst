Reference: sky130 at 100 MHz
============================

The sky130 reference is the block's RTL with the wrappers of rtl/sky130/ in place of rtl/sg13g2/, built and checked
with ``make reference reference-sim``. Yosys synthesizes it flat at 10 ns on
``sky130_fd_sc_hd`` ss_100C_1v60. OpenROAD then buffers the unplaced netlist with the library's wire-load model,
and OpenSTA times it at tt, ss and ff with the reference SDC and estimates its power. The SRAM has a typical view
only, which is read at every corner, so every figure on an SRAM arc or of the SRAM's power is an estimate. The
testbench then runs on the buffered netlist in Verilator at a 10 ns core clock.

The last rebuild ran on the frozen RTL (commit 216dc6b, no file under rtl/ or designs/ changed since). The design
description lists 33 files, and the reference takes the same list with its three rtl/sg13g2/ entries replaced by
rtl/sky130/ (``REFERENCE_FILES`` in mk/reference.mk, as printed in the build log). The three sky130 wrappers have
module headers equal to their SG13G2 counterparts. ``make reference REFERENCE_THREADS=3`` rebuilt synthesis,
buffering, timing and power in 5 min, and ``make reference-sim REFERENCE_THREADS=3`` ran the bench in 11 min. The
synthesized and the buffered netlist came out identical in two rebuilds.

Results
-------

.. list-table:: Reference netlist (build/reference/quorn_fld.v)
   :header-rows: 1

   * - item
     - value
   * - cells after synthesis
     - 53,373
   * - cells after buffering
     - 60,774 (7,344 buffers, 1,284 inverters, 11,718 flops, 97 clock gates, 20 macros)
   * - area
     - 6.30 mm², of which 5.69 mm² macros and 0.61 mm² cells

.. list-table:: Timing at 100 MHz, ideal clocks, wire-load model
   :header-rows: 1

   * - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - failing endpoints
     - hold WNS (ns)
     - SRAM read to capture flop (ns, estimate)
     - SRAM inputs, setup and hold (ns, estimate)
   * - tt_025C_1v80
     - +2.726
     - 0
     - 0
     - -0.328
     - +3.873
     - +7.681, +0.365
   * - ss_100C_1v60
     - -3.001
     - -285.1
     - 277
     - -0.639
     - +3.318
     - +5.836, +0.732
   * - ff_n40C_1v95
     - +3.548
     - 0
     - 0
     - -0.222
     - +4.067
     - +8.425, +0.232

.. list-table:: Power at 100 MHz, default activity (mW, every figure an estimate)
   :header-rows: 1

   * - corner
     - sequential
     - combinational
     - clock
     - SRAM macros
     - total
   * - tt_025C_1v80
     - 32.98
     - 4.15
     - 1.69
     - 100.33
     - 139.14
   * - ss_100C_1v60
     - 26.66
     - 3.46
     - 1.25
     - 100.33
     - 131.69
   * - ff_n40C_1v95
     - 38.17
     - 4.81
     - 2.10
     - 100.33
     - 145.39

No workload trace exists for the flat reference netlist, so the power is OpenSTA's ``report_power`` with a default
activity (flow/reference/power.tcl): every data input toggles 0.1 times a clock period with a duty of 0.5, the tool
propagates that through logic and registers, and the clocks toggle at every edge. The SRAM's power comes from its
typical view at every corner and is the same 100.33 mW at each. The wires are the wire-load model's. These figures
show the split between macros and logic, and are not comparable with the SG13G2 sign-off power, which is measured
on the workload.

.. list-table:: Testbench runs on the reference netlist, 10 ns core clock, random start
   :header-rows: 1

   * - run
     - result
     - core cycles
   * - test=workload
     - pass, ``FIGURE sample_rate_msps 400.0``
     - 14,288
   * - test=loop, case=loop+edges
     - pass
     - 45,002
   * - test=average
     - pass
     - 21,346
   * - test=commit_table
     - pass
     - 31,463
   * - test=errors, case=errors+tail, ready=tail, pause=blocks
     - pass
     - 39,618
   * - test=saturate, case=saturate+quant
     - pass
     - 31,468
   * - test=restart
     - pass
     - 16,778
   * - test=backpressure, case=stall
     - pass
     - 212,031
   * - test=reset_core, case=after_reset
     - pass
     - 63,179
   * - test=reset_apb, case=after_reset
     - pass
     - 34,566
   * - test=reset_both, case=after_reset
     - pass
     - 41,722
   * - test=reset_random, case=after_reset, seed=7
     - pass
     - 50,867

The sample rate is four samples a cycle at 100 MHz, as expected for the old part's clock.

The reference meets 100 MHz at tt and ff and misses it at ss. The 277 failing endpoints at ss are spread over the
pipeline rather than on one path, and none of them crosses an SRAM arc: the predictor's 48-bit phase add (16 endpoints, worst -3.00 ns), the average
frame counter (32, worst -3.00 ns), the merger's lanes and collect registers (28, worst -2.99 ns), the detector
and its Stokes registers in each partition (168, worst -2.15 ns), the accumulate lanes of bank 1 (24, worst
-0.39 ns) and the register file's block counter (7, worst -0.004 ns). The RTL is pipelined for SG13G2 at its slow
corner, and sky130 cells at 1.60 V and 100 C are slower, so no mapping change closes ss. Every hold miss starts at
an input port with a 0 ns minimum delay and ideal clocks: ``thru_in`` into its first stage (288 endpoints at tt and
ff) and the removal checks of ``rst_n`` and ``apb_rst_n`` at their synchronizers (8 at every corner).
Register-to-register and SRAM hold paths meet at every corner.

::

   setup_wns -3.001
   setup_violations 277
   hold_violations 8
   max_slew_violations 324

The 324 slew violations are the SRAM address pins against the macro's 0.04 ns limit. The 4 unclocked register
pins that ``check_setup`` reports are the ``clk1`` pins of the average macros, which are tied low with port 1
unused.

Rebuild after the wrapper change
--------------------------------

Since the figures above, the RTL changed in the profile memory's wrapper only: ``sram_2p_512x32`` takes the
partition's synchronized reset for its same-word assertion, in its SG13G2 and sky130 versions alike, and
``fld_bank`` connects it. ``make reference`` and ``make reference-sim`` (``REFERENCE_THREADS=3``) ran again from a
clean checkout of commit 2974593. Flat synthesis mapped the design differently from before:

.. list-table::
   :header-rows: 1

   * - item
     - commit 216dc6b
     - commit 2974593
   * - cells after synthesis
     - 53,373
     - 53,111
   * - cells after buffering
     - 60,774
     - 60,504 (7,344 repair buffers, 1,255 inverters, 11,718 flops, 97 clock gates, 20 macros)
   * - area
     - 6.30 mm²
     - 6.30 mm²
   * - setup WNS at tt / ss / ff (ns)
     - +2.726 / -3.001 / +3.548
     - +2.537 / -3.656 / +3.478
   * - failing setup endpoints at ss
     - 277
     - 717 (TNS -577.79 ns)
   * - hold WNS at tt / ss / ff (ns)
     - -0.328 / -0.639 / -0.222
     - -0.328 / -0.639 / -0.222
   * - SRAM read to capture flop at ss (ns, estimate)
     - +3.318
     - +3.318
   * - total power at tt / ss / ff (mW, estimate)
     - 139.14 / 131.69 / 145.39
     - 139.11 / 131.66 / 145.36

The failing endpoints at ss of this build were not sorted by unit again. All twelve testbench runs passed on the
new netlist, with the same core cycle counts as in the table above except the average run, which now runs the
collision tests too (``test=average`` with ``+collide``, 83,161 cycles).

Rebuild at commit 1c6ef05
-------------------------

``make reference REFERENCE_THREADS=3`` and ``make reference-sim REFERENCE_THREADS=3`` ran from a fresh clone of commit
1c6ef05 into an empty build folder (14 min together), beside run 023. No file under rtl/ or designs/ changed
since 2974593. Every timing and power figure of the build log equals the column of commit 2974593 above (setup WNS
+2.537 / −3.656 / +3.478 ns, setup TNS at ss −577.79 ns, hold WNS −0.328 / −0.639 / −0.222 ns, total power
139.11 / 131.66 / 145.36 mW). All twelve testbench runs passed (``test=workload`` again with
``FIGURE sample_rate_msps 400.0``). Their core cycle counts equal those of the table above except
``test=reset_core``, 64,225 against 63,179, since the bench's reset runs changed after commit 2974593.

Rebuild in the release runs
---------------------------

``make -j3 release`` rebuilt the reference from empty build folders three times, at commit 332cbeb (run 024), at
commit 0321506 (run 025) and at commit 3f385f3 (run 026, release 1.0), with ``REFERENCE_THREADS`` at its default of
4. No file under rtl/ or designs/ changed since 2974593. Every buffered netlist is byte for byte the netlist of the
rebuild at 1c6ef05, and every timing and power figure equals that rebuild's. All twelve testbench runs passed in
each, with the cycle counts of the rebuild at 1c6ef05 and ``FIGURE sample_rate_msps 400.0`` in ``test=workload``.
In run 026 ``make reference`` took 225 s and ``make reference-sim`` 540 s, beside the level flows.

Buffering before timing
-----------------------

The first synthesized netlist was timed as Yosys wrote it. A reset net and several select nets drove thousands of
pins, so no figure meant anything:

::

   3840   13.942  388.419  298.015  298.378 ^ _091001_/Y (sky130_fd_sc_hd__o21ai_0)
                                  -393.660   slack (VIOLATED)

``repair_design`` of the resizer found the fanout violations but left them on an unplaced netlist.
With ``-pre_placement`` it built the buffer trees, and ``repair_timing -setup`` followed. The mapping was then
changed twice. These steps ran on the RTL of their time, so the last two rows are not comparable to the others.

.. list-table:: Setup WNS (ns) by step
   :header-rows: 1

   * - step
     - tt
     - ss
   * - as synthesized, mapped at tt
     - -393.66
     - not run
   * - buffered before timing
     - +0.437
     - -9.860
   * - Booth multipliers and Kogge-Stone carry (``synth -booth``, ``-extra-map +/choices/kogge-stone.v``)
     - +1.673
     - -5.759
   * - mapping and repair on the ss Liberty
     - +2.542
     - -3.261
   * - run on the RTL with ``CHANS`` = 16
     - +2.659
     - -3.411
   * - rebuild on the frozen RTL, ``CHANS`` = 8
     - +2.726
     - -3.001

An ABC script with SOP balancing (``&syn2``, ``&if -g``) was also tried and made ss worse (-5.18 ns), so the
default script stays.

Netlist simulation
------------------

The first runs used the kit's cell models as they are, with ``-DFUNCTIONAL -DUNIT_DELAY=``. Every run failed,
because no APB access completed:

::

   ERROR at 8343.342 ns, core cycle 834: apb_pready expected within 400 apb_clk cycles of an access to 000 (normal), never rose

The kit's flip-flops are user-defined primitives, and Verilator updates them at once on the clock edge. Three
``dfxtp_1`` in a chain showed it, and a unit delay did not help:

::

   UNIT_DELAY=''    after edge 1: 111 (expect 100)
   UNIT_DELAY='#1'  after edge 1: 111 (expect 100)

flow/reference/sim_cells.v now replaces the three flip-flop primitives (``udp_dff$P``, ``$PR``, ``$PS``) with
modules that update through nonblocking assignments. The run-time copy of the kit's primitives drops only those
three, and every cell, latch and mux primitive comes from the kit. The chain then gave 100 and 110.

The next run passed 7 of 12. The other 5 read random values from staged registers after the power-on reset:

::

   ERROR at 1103.233 ns, core cycle 110: apb_prdata of START_PHASE (010) expected 00000000, got 2e477705

A register behind a closed clock gate, whose reset is high from the first instant, sees no reset edge and no
clock edge. The kit's primitive acts on the reset level. The replacement modules now also apply a reset or set
that is high 1 ns after time zero. All 12 runs then passed, on that netlist and on the final one.

The netlist carries no assertions, so the wrapper's same-word assertion is absent. The kit's SRAM model prints a
warning for the same case, and ``reference-sim`` fails a run that shows it. None did.

Wrappers
--------

Before the full runs, the sky130 and SG13G2 wrappers were driven side by side in a short Verilator bench that is not part
of the repository, so this comparison cannot be rerun from it, with random reads, writes and ``scan_mode``, no same-word access, and a comparison of ``rd_data`` at
every rising edge once a written word had been read. Over 40,000 cycles, 79,804 comparisons gave no mismatch.
Without the hold register the same bench gave 26,836 mismatches.

Not checked
-----------

- No placement, clock tree, routing or extraction. Timing uses ideal clocks and the wire-load model, and hold is
  not repaired.
- The SRAM address slew limit is not repaired, and the SRAM has no ss or ff view.
- The reference has no scan insertion and no shift-mode timing.
- No equivalence check between the reference netlist and the RTL. The testbench runs are the only evidence.
- The netlist runs are two-state, from one random start (``+verilator+seed+1``). No four-state or all-ones start
  was run.
- Power has no workload activity: the figures rest on a default input activity and on the SRAM's typical view.
