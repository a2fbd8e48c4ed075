Reference: sky130 at 100 MHz
============================

The sky130 reference is the block's RTL with the wrappers of rtl/sky130/ in place of rtl/sg13g2/, built and checked
with ``make reference reference-sim``. Yosys synthesizes it flat at 10 ns on
``sky130_fd_sc_hd`` ss_100C_1v60. OpenROAD then buffers the unplaced netlist with the library's wire-load model,
and OpenSTA times it at tt, ss and ff with the reference SDC. The SRAM has a typical view only, which is read at
every corner, so every figure on an SRAM arc is an estimate. The testbench then runs on the buffered netlist in
Verilator at a 10 ns core clock.

Results
-------

.. list-table:: Reference netlist (build/reference/quorn_fld.v)
   :header-rows: 1

   * - item
     - value
   * - cells after synthesis
     - 55,236
   * - cells after buffering
     - 63,238 (7,951 buffers, 1,304 inverters, 12,998 flops, 129 clock gates, 20 macros)
   * - area
     - 6.35 mm², of which 5.69 mm² macros and 0.66 mm² cells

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
     - +2.659
     - 0
     - 0
     - -0.328
     - +3.873
     - +7.736, +0.365
   * - ss_100C_1v60
     - -3.411
     - -333.3
     - 508
     - -0.639
     - +3.318
     - +5.762, +0.731
   * - ff_n40C_1v95
     - +3.541
     - 0
     - 0
     - -0.222
     - +4.067
     - +8.429, +0.232

.. list-table:: Testbench runs on the reference netlist, 10 ns core clock, random start
   :header-rows: 1

   * - run
     - result
     - core cycles
   * - test=workload
     - pass, ``FIGURE sample_rate_msps 400.0``
     - 16,208
   * - test=loop
     - pass
     - 19,074
   * - test=average
     - pass
     - 23,650
   * - test=commit_table
     - pass
     - 32,831
   * - test=errors
     - pass
     - 11,072
   * - test=saturate
     - pass
     - 12,878
   * - test=restart
     - pass
     - 18,826
   * - test=backpressure, case=stall
     - pass
     - 241,873
   * - test=reset_core, case=after_reset
     - pass
     - 75,481
   * - test=reset_apb, case=after_reset
     - pass
     - 38,662
   * - test=reset_both, case=after_reset
     - pass
     - 47,865
   * - test=reset_random, case=after_reset, seed=7
     - pass
     - 63,125

The sample rate is four samples a cycle at 100 MHz, as expected for the old part's clock.

The reference meets 100 MHz at tt and ff and misses it at ss. The failing endpoints at ss are spread over the
pipeline rather than on one path: the detector (147 endpoints, worst -2.24 ns), the accumulate lanes of both banks
(243, worst -1.65 ns), the predictor's 48-bit phase add (16, worst -3.41 ns) and the merger's lanes (worst
-2.44 ns). The RTL is pipelined for SG13G2 at its slow corner, and sky130 cells at 1.60 V and 100 C are slower, so
no mapping change closes ss. Every hold miss starts at an input port with a 0 ns minimum delay and ideal clocks:
``thru_in`` into its first stage (288 endpoints at tt and ff) and the removal checks of ``rst_n`` and ``apb_rst_n``
at their synchronizers (8 at every corner). Register-to-register and SRAM hold paths meet at every corner.

::

   setup_wns -3.411
   setup_violations 508
   hold_violations 296
   max_slew_violations 324

The 324 slew violations are the SRAM address pins against the macro's 0.04 ns limit. The 4 unclocked register
pins that ``check_setup`` reports are the ``clk1`` pins of the average macros, which are tied low with port 1
unused.

Buffering before timing
-----------------------

The first synthesized netlist was timed as Yosys wrote it. A reset net and several select nets drove thousands of
pins, so no figure meant anything:

::

   3840   13.942  388.419  298.015  298.378 ^ _091001_/Y (sky130_fd_sc_hd__o21ai_0)
                                  -393.660   slack (VIOLATED)

``repair_design`` of the resizer found the fanout violations but left them on an unplaced netlist.
With ``-pre_placement`` it built the buffer trees, and ``repair_timing -setup`` followed. The mapping was then
changed twice. These steps ran on the RTL of their time, so the last row is not comparable to the others.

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
   * - final run, current RTL
     - +2.659
     - -3.411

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
- No power figure.
