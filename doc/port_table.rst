Quorn-FLD port table
====================

The sky130 reference is the same RTL as the SG13G2 block with only the memory and clock-gate wrappers swapped. It
is synthesized at the old part's 100 MHz and timed with the reference SDC (constraints/reference/quorn_fld.sdc).
This table lists every sky130 memory and clock-gate instance against its SG13G2 replacement, and every constraint of
the reference SDC against the final SG13G2 ones, with the reason for each difference.

The instances were compared between the reference netlist that ``make reference`` writes (build/reference/quorn_fld.v)
and the final netlists, ``6_final.v`` of the top and of the partition, in run 026, ``make -j3 release`` from a
clean checkout of commit 3f385f3 (release 1.0), whose databases are the signed-off ones of the hand-off. ``make
check-port-table`` lists every memory and clock-gate cell of each by its wrapper's instance path and fails when a
wrapper is in one netlist only. It found the same 18 memory wrappers and 97 clock-gate wrappers in both. The
constraints were compared with constraints/quorn_fld.func.sdc and quorn_fld.shift.sdc, and with
constraints/fld_part.func.sdc and fld_part.shift.sdc, as of commit d900926. None of them changed since, so run 026
read the same files.

Instance names are RTL hierarchy paths. The reference netlist is flat, so they appear there as prefixes of the
flattened cell names (``u_part0.u_bank0.u_macro0.u_macro``). The SG13G2 top keeps each partition as an instance of
``fld_part``, so the same cell is ``u_bank0.u_macro0.u_macro`` in the partition's netlist under ``u_part0``.
``u_partN`` stands for each of ``u_part0`` to ``u_part3``, so a row with it covers four instances.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 28 25 25

   * - Wrapper instance
     - sky130 reference
     - SG13G2
     - Reason
   * - ``u_partN.u_bank0.u_macro0``
     - ``u_macro``, ``sky130_sram_2kbyte_1rw1r_32x512_8``, port 0 writes, port 1 reads
     - ``u_macro``, ``RM_IHPSG13_2P_512x32_c2_bm_bist``, port A writes, port B reads
     - Both are 512 words of 32 bits with one write and one read port, so the bank maps one to one.
   * - ``u_partN.u_bank0.u_macro1``
     - ``u_macro``, ``sky130_sram_2kbyte_1rw1r_32x512_8``, port 0 writes, port 1 reads
     - ``u_macro``, ``RM_IHPSG13_2P_512x32_c2_bm_bist``, port A writes, port B reads
     - Both are 512 words of 32 bits with one write and one read port, so the bank maps one to one.
   * - ``u_partN.u_bank1.u_macro0``
     - ``u_macro``, ``sky130_sram_2kbyte_1rw1r_32x512_8``, port 0 writes, port 1 reads
     - ``u_macro``, ``RM_IHPSG13_2P_512x32_c2_bm_bist``, port A writes, port B reads
     - Both are 512 words of 32 bits with one write and one read port, so the bank maps one to one.
   * - ``u_partN.u_bank1.u_macro1``
     - ``u_macro``, ``sky130_sram_2kbyte_1rw1r_32x512_8``, port 0 writes, port 1 reads
     - ``u_macro``, ``RM_IHPSG13_2P_512x32_c2_bm_bist``, port A writes, port B reads
     - Both are 512 words of 32 bits with one write and one read port, so the bank maps one to one.
   * - ``u_merger.u_avg_qi``
     - ``u_macro_low`` (bits 31 to 0) and ``u_macro_high`` (bits 63 to 32), two
       ``sky130_sram_2kbyte_1rw1r_32x512_8`` on port 0
     - ``u_macro``, ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - The sky130 kit has no 64-bit macro. Two 32-bit macros share address and control, and port 1 is unused.
   * - ``u_merger.u_avg_vu``
     - ``u_macro_low`` (bits 31 to 0) and ``u_macro_high`` (bits 63 to 32), two
       ``sky130_sram_2kbyte_1rw1r_32x512_8`` on port 0
     - ``u_macro``, ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - The sky130 kit has no 64-bit macro. Two 32-bit macros share address and control, and port 1 is unused.

The reference has 20 macros against the 18 of the SG13G2 block.

Wrapper behaviour
~~~~~~~~~~~~~~~~~

Both wrappers give the same cycle behaviour at their ports. Read address and enable are sampled at a rising edge,
the word is valid at the next rising edge, and it is held until the next read. A write at one edge is seen by a
read at the next edge. The differences lie inside the wrappers.

- The sky130 select (``csb0``, ``csb1``) and write enable (``web0``) are active low, so the wrapper inverts them.
  The SG13G2 enables are active high.
- The sky130 macro registers its inputs on the rising edge, writes and reads on the falling edge, and drives read
  data only until the next rising edge (in its model, from 3 ns after the falling edge to 1 ns after the rising
  edge, and never after a write). The SG13G2 macro drives read data after the rising edge and holds it. Each sky130
  wrapper therefore has a hold register of one flag and one word. It takes the word at the edge after a read, and a
  mux passes the macro's output in the cycle after a read and the hold register otherwise.
- The read data of the sky130 macro arrives in the second half of the cycle, 0.38 to 0.53 ns after the falling
  edge in its typical view. The capture flops beside the macro therefore have about half a period less 0.5 ns
  (4.5 ns at 100 MHz). On SG13G2 they have the period less 6.62 ns at the slow corner (2.08 ns at 115 MHz before
  uncertainty and OCV). Every read is captured at the next rising edge on both parts, so the accumulate loop keeps its four edges.
- A word written on one port and read on the other at the same edge reads undefined data on both macros. The
  sky130 macro does both at the same falling edge. Both two-port wrappers keep the assertion against it, and
  both take the partition's synchronized reset on ``rst_n``, which only the assertion uses.
- With ``scan_mode`` high both wrappers hold every select inactive.
- The sky130 macro has no BIST or delay pins, so nothing is tied there. The SG13G2 wrappers tie BIST inputs
  inactive and ``A_DLY`` and ``B_DLY`` high.
- The sky130 Liberty limits slew at the address and mask pins to 0.04 ns. The masks are tied high, and the
  reference netlist is not placed, so nothing repairs the address pins.

Clock gates
-----------

Every ``clk_gate`` holds one latch-based integrated clock gate with a scan enable. The sky130 cell
``sky130_fd_sc_hd__sdlclkp_1`` and the SG13G2 cell ``sg13g2_slgcp_1`` have the same function and pins (``CLK``,
``GATE``, ``SCE`` on ``scan_en``, ``GCLK``), both at drive strength 1 with the tree buffered after them. The leaf
instance is ``u_cell`` in both, so every row has the same reason: the same gate, taken from the other kit.

.. list-table::
   :header-rows: 1
   :widths: 46 10 22 22

   * - Wrapper instance
     - Count
     - sky130 reference
     - SG13G2
   * - ``u_partN.u_bank0.u_gate``, ``u_partN.u_bank1.u_gate``
     - 8
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``sg13g2_slgcp_1``
   * - ``u_partN.u_chan_table.g_entry[0].u_gate`` to ``g_entry[7].u_gate`` (``CHANS`` = 8)
     - 32
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``sg13g2_slgcp_1``
   * - ``u_partN.u_drain.u_gate``
     - 4
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``sg13g2_slgcp_1``
   * - ``u_partN.u_phase.u_gate``
     - 4
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``sg13g2_slgcp_1``
   * - ``u_partN.u_rotator.u_gate``
     - 4
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``sg13g2_slgcp_1``
   * - ``u_partN.u_seed_queue.u_entry0_gate``, ``u_entry1_gate``, ``u_block_gate``
     - 12
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``sg13g2_slgcp_1``
   * - ``u_framer.u_fifo.g_entry[0].u_gate`` to ``g_entry[15].u_gate``
     - 16
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``sg13g2_slgcp_1``
   * - ``g_port[0].u_port.u_rdata_gate`` to ``g_port[3].u_port.u_rdata_gate``
     - 4
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``sg13g2_slgcp_1``
   * - ``u_merger.g_slice[0].u_gate`` to ``g_slice[3].u_gate``
     - 4
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``sg13g2_slgcp_1``
   * - ``u_merger.u_read_gate``
     - 1
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``sg13g2_slgcp_1``
   * - ``u_regs.u_active.u_gate``, ``u_regs.u_start_phase.u_gate``, ``u_regs.u_block_inc_frac.u_gate``,
       ``u_regs.u_block_inc_int.u_gate``, ``u_regs.u_dphi.u_gate``, ``u_regs.u_quant.u_gate``,
       ``u_regs.u_tab_cossin.u_gate``, ``u_regs.u_tab_offset.u_gate``
     - 8
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``sg13g2_slgcp_1``

The 97 gates are in both netlists, 64 of them in the partitions and 33 in the top, so neither synthesis nor the
SG13G2 flow removed, merged or cloned one. An earlier issue of this table counted 129, at ``CHANS`` = 16.

Constraints
-----------

The reference SDC is written for this port from the SG13G2 budgets. A budget that is a share of the core period
keeps its share at 10 ns, and a budget against the APB clock or an outside load keeps its value. The reference is
timed in functional mode only, on the flat netlist buffered with the library's wire-load model, with ideal clocks.
The SG13G2 rows give the top's SDC unless they name the partition's.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Constraint
     - sky130 reference
     - SG13G2
     - Reason
   * - ``clk_core`` period
     - 10.0 ns
     - 8.695 ns
     - 100 MHz is the old part's clock and 115 MHz the new target.
   * - ``clk_apb`` period
     - 20.0 ns
     - 20.0 ns
     - The APB clock is 50 MHz on both parts.
   * - setup uncertainty
     - 0.30 ns
     - 0.26 ns
     - 0.26 ns is 3% of the SG13G2 period, and the reference keeps 3%.
   * - hold uncertainty
     - 0.05 ns
     - 0.05 ns
     - A hold check is made at one edge and does not depend on the period.
   * - OCV derates
     - 0.95 early, 1.05 late, cells and nets
     - 0.95 early, 1.05 late, cells and nets
     - Unchanged.
   * - mode
     - ``scan_en`` and ``scan_mode`` at 0
     - the same in ``func``, both at 1 in ``shift`` (quorn_fld.shift.sdc)
     - The reference netlist has no scan chains, so it has no shift mode.
   * - APB and core crossings
     - set_max_delay 10.0 without clock latency, no hold check
     - set_max_delay 8.695 without clock latency, no hold check
     - Each crossing is bounded by one core period on both parts.
   * - reset into the other domain (``rst_n`` to ``clk_apb``, ``apb_rst_n`` to ``clk_core``)
     - no exception, timed between the clock edges
     - set_max_delay 17.39 ns (two core periods) without clock latency
     - The reference's 10 ns and 20 ns clocks share edges every 20 ns, so the tool times these paths at their
       nearest edges, which is no easier than the bound. 8.695 ns and 20 ns have no common period, so the SG13G2
       SDC states the bound: the reference edge at most one period late, and one period for the path.
   * - drivers
     - ``sky130_fd_sc_hd__buf_8`` on clocks, ``sky130_fd_sc_hd__buf_4`` on other inputs
     - ``sg13g2_buf_8`` on clocks, ``sg13g2_buf_4`` on other inputs
     - The same drive class in each kit.
   * - loads
     - 10 fF, 20 fF on ``prof_*``
     - 10 fF, 20 fF on ``prof_*``
     - The neighbours are the same.
   * - samples, west (``smp_*`` in, ``smp_ready`` out)
     - 4.03 ns
     - 3.5 ns
     - About 40% of the core period on both parts: the SG13G2 budget scaled to the 10 ns period (3.5 x 10 / 8.695).
   * - profiles, east (``prof_*`` out, ``prof_ready`` in)
     - 5.0 ns
     - 4.35 ns
     - Half the core period on both parts.
   * - APB, north
     - 9.0 ns
     - 9.0 ns
     - The APB clock is unchanged.
   * - spectrometer bus, ``thru_in`` and ``thru_out``
     - 5.0 ns
     - 4.35 ns
     - Half the core period on both parts.
   * - ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - 5.0 ns
     - 4.35 ns
     - Half the core period on both parts.
   * - ``apb_rst_n``, ``scan_in[20]``, ``scan_out[20]``
     - 4.35 ns
     - 4.35 ns
     - These are timed against the APB clock, which is unchanged.
   * - minimum input and output delay
     - 0.0 ns
     - 0.0 ns
     - Unchanged.
   * - port delay reference
     - ``at_mean_arrival`` of each clock
     - ``at_mean_arrival`` of each clock
     - The reference is not placed, so it resolves to the ideal clock edge.
   * - SRAM pin slew
     - 0.04 ns at address and mask, from the macro's Liberty
     - the SG13G2 macros' own Liberty limits
     - Neither SDC adds a limit. The reference counts its violations and has no layout to repair them.
   * - scan shift
     - none
     - both clocks at 40 ns, every top port 10 ns in and out; the partition's sample, reset and test ports 12.5 ns
       and its spine ports 20 ns
     - The reference netlist has no scan chains.
   * - partition samples (``smp_*`` in, ``smp_ready`` out)
     - none
     - 4.0 ns in and out, minimum −0.5 ns in and −0.3 ns on ``smp_ready``
     - The reference is synthesized flat and timed from the top, so the partition pins are internal nets. The
       top's 3.5 ns at the die edge leaves 0.5 ns for the wire to the partition. The top clocks the partition
       about 0.4 ns after its own registers at fast, and the top's output hold at ``smp_ready[3]`` read −0.05 ns,
       so the partition takes those hold margins.
   * - partition spine (``seed_*``, ``cfg_*``, ``drn_*``, ``sts_*``)
     - none
     - 4.35 ns in and out
     - Internal nets in the reference. Half the core period, registered on both sides of the boundary.
   * - partition reset and test (``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``)
     - none
     - 6.5 ns in and out, minimum 0.5 ns on ``rst_n`` and ``scan_in``
     - Internal nets in the reference. These ports are not registered at the boundary. The top brings ``rst_n``
       and the scan inputs from its north edge and holds each instance's pins to the 0.5 ns in its own hold repair,
       so the partition puts no delay cells behind them.
   * - partition and top drivers and loads
     - none
     - ``sg13g2_buf_8`` on ``clk``, ``sg13g2_buf_4`` on inputs, 10 fF; none in either level's timing view
     - The timing views are written without drivers, because the model would count the driving cell into every
       arc and the level above applies its own.
   * - corners
     - sky130_fd_sc_hd tt_025C_1v80, ss_100C_1v60 and ff_n40C_1v95, SRAM TT_1p8V_25C at each
     - slow, typical and fast for cells and macros
     - The sky130 SRAM has a typical view only. Every reference figure on an SRAM arc is an estimate.
