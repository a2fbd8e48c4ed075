005 Scan shift and unknown outputs
==================================

Two of the project's own checks now run on the placed levels and on the RTL. ``make check-scan`` flushes every scan chain
of both levels in simulation, and ``make check-x`` runs the whole RTL in four states from unknown state through
both resets and one register read.

Scan shift
----------

Each level's netlist is written from its database (``3_place.odb``, or ``SCAN_STAGE=3_2_stitch``) with
``write_verilog``. The same session follows every chain from ``scan_in`` through buffers and SCD pins to
``scan_out`` and counts its flops. Verilator then simulates shift with ``scan_mode``, ``scan_en`` and both resets
high and both clocks at 40 ns. The cell models come from the typical Liberty through Yosys ``read_liberty``, which
leaves out ``sg13g2_slgcp_1`` and ``sg13g2_lgcp_1``, so the check writes those two itself. The SRAMs use the kit's functional
models. Every other input is given random values each cycle, and flops and memories start at random.

A pseudo-random bit stream goes into each chain. The observed length is the lag at which ``scan_out`` repeats it
exactly over 320 bits, and it must equal the traced length. At the top the partition's netlist is linked into the
four instances, so chains 0 to 15 are flushed from the top's ports through the partitions.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - traced and observed length
     - scan flops on no chain
     - time
   * - fld_part
     - 0 to 3
     - 572, 572, 572, 569
     - 0 of 2,285
     - 20 s
   * - quorn_fld
     - 0 to 15 (partitions)
     - 572, 572, 572, 569 in each partition
     - 0 of 4,561
     - 71 s
   * - quorn_fld
     - 16 to 19 (core), 20 (APB)
     - 1,118 each, and 89
     -
     -

Every chain passed, on ``3_place.odb`` and on ``3_2_stitch.odb`` alike, and none is inverted. The time is
almost all the Verilator build (19 s and 61 to 70 s at 4 jobs), and the shift itself takes under 0.1 s.

To show that it fails, the script has a fault option that edits a copy of the netlist. Cutting one scan input of
partition chain 1 gives no lag at all:

::

   python3 scripts/scan_shift/scan_shift.py --level fld_part --odb build/flow/fld_part/3_place.odb \
     --out build/checks/scan_shift/fault_cut --fault cut --chain 1 --position 300
   fault: cut at u_front.out_data[18]$_DFF_P_ (position 300 of chain 1), SCD \sample_word[5]  -> 1'b0
       1     572      none  FAIL
   FAIL chain 1: traced 572 flops, observed lag none (0 ones in 320)
   fld_part: scan shift FAILED in 22 s

Feeding one flop of top chain 16 from the scan input of the flop before it makes the chain one flop short:

::

   python3 scripts/scan_shift/scan_shift.py --level quorn_fld --odb build/flow/quorn_fld/3_place.odb \
     --part build/checks/scan_shift/fld_part --out build/checks/scan_shift/fault_skip --fault skip --chain 16 --position 500
   fault: skip at g_port[0].u_port.cfg_data[9]$_DFF_P_ (position 500 of chain 16), SCD \port_cfg_data[34]  -> \g_port[0].u_port.ready
      16    1118      1117  FAIL
   FAIL chain 16: traced 1118 flops, observed lag 1117 (154 ones in 320)
   quorn_fld: scan shift FAILED in 71 s

An inverted scan input (``--fault invert --chain 2 --position 10`` on the partition) is seen at the right lag
but with the wrong polarity:

::

       2     572   572 inv  FAIL
   FAIL chain 2: traced 572 flops, observed lag 572 inv (161 ones in 320)

Every one of these runs exits with 1, and so does a run on a database that does not exist.

Unknown outputs
---------------

The bench ``scripts/xcheck/quorn_fld_xcheck.v`` runs the RTL in Icarus with the kit's cell models (for the clock
gate cell) and SRAM models. Every flop starts unknown, both resets fall at 1 ns, and from the fourth ``clk`` edge
on every output is sampled at each rising edge of ``clk`` and ``apb_clk``. ``prof_data`` counts only while
``prof_valid`` is high, ``apb_prdata`` only while ``apb_pready`` is high, and ``thru_out`` from the third ``clk``
edge. The resets are held for 8 ``apb_clk`` cycles, and 16 cycles after their release the bench reads ID. The run
then goes on for 700 ``clk`` cycles, past the clear that follows reset. The script fails if the top has an output
that the bench does not judge.

::

   10 output ports judged: scan_out smp_ready prof_valid prof_data prof_first prof_last apb_prdata apb_pready apb_pslverr thru_out
   ID read returned 51464c44 after 8 apb_clk cycles
   xcheck: 1112 edges checked, 0 unknown, 0 failures, smp_ready 1111 at 6769.9 ns
   xcheck passed in 0 s

No output was unknown. Compiling and simulating take under a second. To show that it fails, ``prof_last`` was left
unconnected in a copy of ``rtl/quorn_fld.v``, and in a second copy the reset of the profile FIFO's output register
was removed from ``rtl/qf_fifo.v``:

::

   sed 's/\.prof_last   (prof_last)/.prof_last   ()/' rtl/quorn_fld.v > build/checks/xcheck/fault/quorn_fld.v
   python3 scripts/xcheck/xcheck.py --out build/checks/xcheck/fault --replace rtl/quorn_fld.v=build/checks/xcheck/fault/quorn_fld.v
   X prof_last = z at 33.100 ns on apb_clk
   FAIL prof_last unknown at 1112 of 1112 edges
   xcheck FAILED in 0 s

   sed '/out_data  <= {WIDTH{1.b0}};/d' rtl/qf_fifo.v > build/checks/xcheck/fault_reset/qf_fifo.v
   python3 scripts/xcheck/xcheck.py --out build/checks/xcheck/fault_reset --replace rtl/qf_fifo.v=build/checks/xcheck/fault_reset/qf_fifo.v
   X prof_first = x at 33.100 ns on apb_clk
   X prof_last = x at 33.100 ns on apb_clk
   FAIL prof_first unknown at 1112 of 1112 edges
   FAIL prof_last unknown at 1112 of 1112 edges
   xcheck FAILED in 1 s

Not checked
-----------

- Shift is simulated without delays, and two-state, so hold on the shift paths and any unknown value in shift are
  not seen. Capture, the change of ``scan_en`` and at-speed paths are not simulated.
- The databases are those before the clock tree and routing. The check must be run again on later stages once the
  flow writes them.
- The trace follows buffers, delay cells and inverters. No chain of the design is inverted, so a correctly
  inverted chain has only been seen to fail when the trace did not expect it.
- The unknown-output run is RTL only. An ``if`` on an unknown value takes its else branch there, so unknown values
  that a netlist would show can be hidden. It covers one reset of both domains together, no core or APB reset
  alone, no samples, no frames and no write.
