017 make signoff from a clean checkout
======================================

``make -j2 signoff`` ran once from a clean checkout of commit 5cb24b5 into an empty build folder. That commit has
the sample strip, the early memory clocks and the capacitance margin of run 016, and the ECO's second slew repair
with hold worked to 0.1 ns, but not yet the ECO's mend of routed misses. The RTL differs from run 014 only in the
memory wrapper's simulation-only reset input (run 015), and both synthesized netlists came out byte for byte as in
run 014. Four threads ran each flow stage, and each sign-off ran with six jobs.

The run did not reach its end. The partition's sign-off ended in SIGNOFF FAIL, and the top's ECO stopped itself on
setup, so no sign-off of the top and none of the own checks ran.

Partition
---------

The partition's stages up to detailed routing repeated run 014 to the last figure. The ECO, with hold worked to
0.1 ns instead of 0.05 ns, ended at +0.044 ns setup and +0.084 ns hold at fast (run 014: +0.038 and +0.052 ns).

::

   FAIL  electrical   17 of 19 items passed, 128 s
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst output2801/X 305.8 fF (at most 300),
                u_bank0.u_macro0.u_macro/B_DOUT[10] 66.83 fF (at most 64)
   SIGNOFF FAIL fld_part (not signed off): 27 passed; failed: electrical

Every other check passed, DRC, LVS, IR drop, gate-level runs, coverage and mutants among them: setup +0.044 ns,
hold +0.104 ns, 26.5 mW. The wider hold margin loaded memory read data, so the margin is now 0.05 ns in the
partition and 0.1 ns at the top only (``eco_hold_margin``).

The mutant check kept its bars (93% and 90%), with one survivor that run 014 did not draw, the partition reset
synchronizer's first stage without its reset. It is not equivalent under the specified reset (the partition leaves
reset one edge early), and it stands in signoff/pending under ``check-mutant-proofs``.

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold slow / fast (ns)
     - cell area (um²)
   * - placement
     - +0.510
     - 0
     -
     - 385,088
   * - clock tree
     - +0.145
     - 0
     - -0.278 / -0.305
     - 437,318
   * - global route, after repair
     - -0.305
     - -1.06
     - -0.018 / -0.244
     - 467,745
   * - detailed route, extracted
     - -0.871
     - -34.17
     - +0.007 / not reported
     - 468,997
   * - ECO, extracted
     - -0.942
     - -15.56
     - +0.214 / +0.037
     - 475,409

::

   [ERROR FLW-0080] the ECO failed: setup from -0.871 to -0.942 ns

The top was built on this run's partition, whose views differ from run 014's, and from the clock tree on it took
another course than run 016. The worst routed path is the output queue's again:

::

   u_merger.swapped[0]$_DFF_PN0_/CLK ... 2.95
   _10341_/Y (sg13g2_a21oi_1)   fanout 7, 0.27 pF, slew 3.49 ns, delay 2.66 ns   10.69
   u_framer.u_fifo.g_entry[5].entry[46]$_DFF_P_/D                                  11.62
   slack -0.87

One ``a21oi_1`` drives a word bit of the queue's write data to all sixteen entries. At global route the same net
was estimated well inside its limits, so repair left it. The ECO of this commit sizes before it buffers and could
not mend it. The mend of routed misses that followed (commit 66b3f27) puts a buffer behind exactly such a driver
(run 016: ``_10451_/Y`` at 2.92 ns, mended). The path itself stays the top's weakest: the queue's write data fans
out to 1,056 flops across the framer, and its routed setup moved by 0.6 ns between run 016 (-0.278 ns) and this
build, whose partition differs.

What did not run: the top's sign-off, the own checks (scan shift, four-state run, same-word check, flat timing,
clock levels, TopMetal2 spacing, floorplan checks) and the summary of ``make signoff``, because make stopped at the
failed ECO.
