018 Sign-off of the mended layouts
==================================

These runs judged the layouts that the ECO's mend rounds give, each level on its own, ahead of the next
``make signoff`` from a clean checkout. Neither is that run.

Top
---

The top of run 016, on run 014's partition, was signed off with ``signoff run signoff/quorn_fld.toml -j 6`` in run
016's build folder. Its flow files were those of run 016 (the flow of commit 66b3f27, whose ECO placed a driver's
mend buffer at the driver's instance instead of at its pin; this top's mend had one such buffer, behind
``_10451_/Y``). The RTL, bench, constraints, sign-off configuration and scripts were checked out from commit
c0d4000, with an empty pending list. The GDS was streamed again from the mended database with the flow's
``gds.py``.

Every check that had ended when this record was written passed:

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir            2 of 2 items passed
   PASS  routing       6 of 6 items passed
   PASS  antenna       1 of 1 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants       2 of 2 items passed

The worst paths in sign-off's timing reports (func mode):

::

   setup, slow   +0.0564 ns  u_merger.swapped[1]$_DFF_PN0_ to u_framer.u_fifo.g_entry[3].u_gate.u_cell
                 +0.0783 ns  g_port[0].u_port.rvalid$_DFF_PN0_ to u_framer.u_fifo.g_entry[9].entry[38]$_DFF_P_
   hold, fast    +0.0566 ns  u_merger.g_slice[3].slice[0]$_DFF_P_ to u_framer.u_fifo.g_entry[2].entry[59]$_DFF_P_
                 +0.0602 ns  u_regs.u_block_inc_int.q[3]$_DFF_PN0_ to u_regs.u_active.q[35]$_DFF_PN0_
   hold, slow    +0.1806 ns; hold, typ +0.1302 ns

Lock, design, size, structure, placement, equiv, parasitics, corners, crossings, grid, bench, rtl, coverage, power,
exceptions, constrained, sdc and macros passed too. The mutant survivors are those of run 014 less the U and V
average memory enabled in scan mode, which the bench's new scan-mode step catches (17 of 20 control mutants). DRC,
LVS and the check of the levels had not ended after two hours, with one DRC deck still running, and the run was
stopped there, so they are not judged here.

The own checks on the same layout, with the sign-off run's netlist and parasitics and run 014's partition:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-flat-sta``
     - PASS in both modes at slow and fast: setup +0.038 ns, hold +0.179 ns at slow and +0.057 ns at fast, the
       port delays counted from the top's registers
   * - ``make check-clock-levels``
     - PASS at slow and fast: top registers at 2.629 to 3.228 ns (mean 2.992) at slow, the average memories at
       1.848 ns, partition registers at a mean of 2.435 to 2.616 ns, largest boundary skew 0.385 ns
   * - ``make check-scan SCAN_STAGE=6_final``
     - PASS: 21 chains and 4,016 scan flops at the top, 4 chains and 1,965 in the partition
   * - ``make check-tm2``
     - PASS, 0 pairs under 5 um with a parallel run over 50 um
   * - floorplan check of the placed top
     - PASS, every sample port behind one buffer in the strip

Partition
---------

The partition was rebuilt from a clean checkout of commit c0d4000 and then, from its routed database, with the
ECO of commit aed12cb (hold to 0.05 ns, the mend buffer at the driver's pin, memory outputs with under 0.3 ns of
read-path slack left alone). Before those two fixes its ECO stopped itself twice on setup (-0.141 and -0.166 ns),
both times behind a mend buffer on a memory read output, which the mend then placed at the memory's corner.

The ECO ended at +0.044 ns setup and +0.045 ns hold at fast. It upsized two output buffers and put buffers behind
``u_bank0.u_macro0`` ``B_DOUT[17]`` and ``u_bank1.u_macro0`` ``B_DOUT[16]``, and the mend round found nothing
left on its own extraction. Sign-off then read one pin 0.62 fF over:

::

   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bank0.u_macro0.u_macro/B_DOUT[10] 64.62 fF
                (at most 64)

The flow's own extraction read that pin under its limit, so the mend needs a small margin below each limit. The
other 28 checks passed, DRC, LVS, IR drop (0.060%), gate-level runs, coverage (100% of lines and branches) and
mutants (28 of 30 and 18 of 20) among them, with setup +0.044 ns, hold +0.067 ns and 26.5 mW:

::

   SIGNOFF FAIL fld_part (not signed off): 28 passed; failed: electrical
