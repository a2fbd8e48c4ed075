019 Wire limit, hold at the endpoints and make signoff
=====================================================

Run 017 stopped in the top's ECO at -0.942 ns, and run 018 left the partition's memory output 0.62 fF over its
limit. This record covers the causes found on run 017's databases, the trials judged at global route, one
``make -j2 signoff`` from a clean checkout of commit 2974593 into an empty build folder, and the ECO changes tried
on that build's routed top afterwards.

Causes
------

Partition capacitance. Sign-off read ``u_bank0.u_macro0.u_macro/B_DOUT[10]`` at 64.62 fF against 64 fF. The
flow's extraction read the same net at 64.6 fF (``report_net``), but ``report_check_types -violators`` listed
nothing, because it takes a slack under 1 fF as zero. The mend now measures every memory output and buffers those
above 97% of the limit in the memory's Liberty view (commit 3815ae2). On run 018's mended partition it buffered that
pin alone, and setup (+0.044 ns) and hold (+0.045 ns at fast) stayed as they were.

Top setup at global route. Repair's own wire limit at the top was 1,471 um, so single small gates drove the output
queue's write data and read select across the framer:

::

   _10341_/Y (sg13g2_a21oi_1)   fanout 7, 0.24 pF, slew 3.06 ns, delay 2.26 ns

Hold repair then put delay cells on nets that also carry the merger's long adder paths (a lane register's output
and a sum bit), and setup went from +0.083 to -0.305 ns in that step alone.

Trials
------

Each trial reran repair, the clock tree and global route on run 017's placement, with run 017's partition views.

.. list-table::
   :header-rows: 1

   * - variant
     - WNS at global route (ns)
     - hold at fast (ns)
     - cells
   * - run 017 as built
     - -0.305
     - -0.244
     - 24,098
   * - delay cells at the hold endpoints only (from run 017's clock tree)
     - -0.299
     - -0.138
     - 24,692
   * - wires to 500 um
     - +0.036
     - -0.099
     - 26,371
   * - wires to 500 um and delay cells at the hold endpoints
     - +0.014
     - +0.068
     - 26,813

The last variant became commit 2974593. The endpoint pass puts a ``dlygate4sd3_1`` in front of each hold endpoint
whose setup slack is at least 1 ns, in two rounds, and repair takes the rest.

make signoff
------------

``make -j2 signoff`` ran from a clean checkout of commit 2974593 and took 3 h 8 min, with four threads a flow stage
and six jobs a sign-off run. The partition's sign-off ran beside the top's flow, and the top's after it.

.. list-table::
   :header-rows: 1

   * - level, stage
     - WNS (ns)
     - TNS (ns)
     - hold slow / fast (ns)
     - cell area (um²)
   * - partition, detailed route
     - -0.063
     - -0.06
     - -0.011 / not reported
     - 343,849
   * - partition, ECO and mend
     - +0.048
     - 0
     - +0.231 / +0.053
     - 344,948
   * - top, placement
     - +0.635
     - 0
     -
     - 421,315
   * - top, clock tree
     - +0.182
     - 0
     - -0.149 / -0.259
     - 475,500
   * - top, global route after repair
     - -0.037
     - -0.04
     - +0.179 / -0.006
     - 529,562
   * - top, detailed route
     - -0.743
     - -5.72
     - -0.097 / not reported
     - 530,258
   * - top, ECO and mend
     - -0.267
     - -0.58
     - +0.238 / +0.092
     - 537,476

The partition's ECO buffered ``B_DOUT[10]`` (0.0627 pF), ``B_DOUT[17]`` and ``u_bank1`` ``B_DOUT[16]``. Its
sign-off passed every check:

::

   SIGNOFF PASS fld_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   figures: ... power_mw=26.504 period_ns=8.695 setup_slack_ns=0.047677 hold_slack_ns=0.076052 ...

At the top, global route ended at -0.037 ns on ``scan_in[15]`` into ``u_part3``, and the output queue's paths
were met. Detailed routing took 59 minutes with three antenna rounds (95, 4 and 2 nets) and took the queue's clock
gate enables to -0.743 ns (``g_port[2].u_port.rvalid`` through a ``nor3_1`` at a 1.03 ns edge into
``u_framer.u_fifo.g_entry[11].u_gate.u_cell/GATE``). The ECO repaired those, but its repair took the level's wire
limit and buffered the routed scan input nets again, so the top's sign-off failed slack alone:

::

   FAIL  slack        41 of 42 items passed, 87 s
           fail setup/func/slow_1p08V_125C: -0.11493 ns (at least 0), scan_in[13] to u_part3/scan_in[1]; 2 of 8897
           endpoints miss, by 0.1843 ns in all
   PASS  drc          3 of 3 items passed, 1672 s
   PASS  lvs          11 of 11 items passed, 1190 s
   SIGNOFF FAIL quorn_fld (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record

Electrical, clocks, IR drop, routing, antennas, gate-level runs, coverage, mutants, levels and goals passed, and the
top's whole sign-off run took 28 minutes (run 018's DRC had not ended after two hours on a busier machine). The own
checks of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - signoff-fld_part
     - PASS, 1,455 s
   * - signoff-quorn_fld
     - FAIL (slack), 1,678 s
   * - check-scan
     - PASS, 21 top and 4 partition chains
   * - check-x
     - PASS, 1,112 edges, no unknown output
   * - check-collision
     - PASS
   * - check-flat-sta
     - FAIL in func mode at slow: -0.236 ns, ``scan_in[13]`` to an SCD pin in ``u_part3``; rst_n +0.043 ns; the
       other three mode and corner pairs pass
   * - check-clock-levels
     - PASS at slow and fast
   * - check-tm2
     - PASS
   * - check-floorplan-part, check-floorplan-top
     - PASS

Flat timing reads the same path, since OpenSTA keeps the scan data input's setup check of a scan flop with its
enable held low.

ECO changes on the routed top
-----------------------------

Two ECO changes followed, each tried on a routed top and committed after this run had started, so ``make signoff``
has not yet run with them.

- Commit 1519a06 leaves the wire limit out of the ECO's repair. On the top routed from run 017's placement the ECO
  with the limit buffered 61 long routed nets and took setup from -0.067 to -0.187 ns (scan_in[12] into
  ``u_part3``), and stopped itself. Without it the same database ended at -0.018 ns.
- Commit d969296 works the top's ECO to 0.2 ns of setup instead of 0.05 ns. Rerouting the nets of resized cells
  took back up to 0.14 ns. From the same database the ECO ended at +0.193 ns, hold +0.057 ns at fast.

With both, the ECO and mend of commit d969296 ran on this run's routed top (its 5_2_route database and the
partition of this run). They ended at -0.041 ns in the flow's own report (``scan_in[13]`` into ``u_part3``), hold
+0.094 ns at fast, and the sign-off of that layout, from a GDS streamed again with ``flow/gds.py``, read:

::

   PASS  electrical   19 of 19 items passed, 76 s
   PASS  slack        42 of 42 items passed, 77 s
   PASS  lvs          11 of 11 items passed, 1152 s
   PASS  gatesim      24 of 24 items passed, 1232 s
   PASS  drc          3 of 3 items passed, 1852 s
   FAIL  record       15 of 18 items passed, 0 s
           fail cell_area_um2: 5.3607e+05, recorded as 4.7201e+05 (within 9.44e+03)
   figures: ... power_mw=151.85 period_ns=8.695 setup_slack_ns=0.018465 hold_slack_ns=0.020188 ...

That run, ``signoff run signoff/quorn_fld.toml -j 6`` in a checkout of commit d969296 without ``--record`` and
without the lock, passed the other 29 checks, the bench with the new release-edge step among them. The record check
compared its figures with the rows of run 014 that runs/signoff.csv held in that checkout, and only a run with
``--record`` writes new ones.

Flat timing (``make check-flat-sta`` with that sign-off run's netlist and parasitics and this run's partition)
passed both modes at fast and shift mode at slow, and failed function mode at slow by 0.023 ns at one endpoint:

::

   worst setup -0.023 ns, scan_in[13] to u_part3/u_seed_queue.pin_entry[15]$_DFF_P_/SCD
   rst_n setup 0.226 ns, rst_n to u_part3/u_rst_sync.stage1$_DFF_PN0_/RESET_B

The scan inputs of the two southern partitions enter at the north edge and cross the die, so their setup in
function mode has no structural margin: +0.018 ns at sign-off, and flat timing reads the path 0.04 to 0.12 ns worse
than the partition's views do. Repair can only size the buffers of that wire. Moving those chains' ports to the south edge was tried from this run's floorplan (the ports
of chains 8 to 15 between the corridor and the core's east edge). The placement moved: global route ended at
-0.534 ns on ``prof_ready`` into the framer, and detailed routing took 80 minutes and ended at -1.327 ns on
``thru_out[166]``, with 30,145 cells and one antenna violation left. Its ECO, with commits 1519a06 and d969296,
ended at -0.588 ns on the same output. That variant was not taken.

What did not run: ``make signoff`` with commits 1519a06 and d969296.
