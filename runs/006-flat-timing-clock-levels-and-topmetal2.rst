006 Flat timing, clock levels and TopMetal2 spacing
===================================================

Three of the project's own checks are written for what sign-off leaves out at a hierarchy: timing across the partition boundary
with the partitions as their full netlists, the clock's insertion delay at every level, and the kit's TopMetal2
rule TM2.bR. Each is meant for the routed levels. Until those existed they were run on the placed levels, and every
figure below is from placement.

Flat timing
-----------

``make check-flat-sta`` runs one OpenSTA session for each mode (func, shift) and corner (slow 1.08 V 125 C, fast
1.32 V -40 C). A session reads the kit's Liberty and the SRAM views of its corner (the fast SRAM views are at
-55 C, the only fast ones in the kit), the partition's and the top's netlists, and links ``quorn_fld`` with the four
partitions as netlists. It stops if a timing view of ``fld_part`` is loaded, if an instance links to a leaf cell or
an empty module, or if any master becomes a black box. It then reads the top's SPEF and the partition's SPEF once
for each instance with ``-path u_partN``, and the top's SDC of the mode. The default inputs are sign-off's
``layout/final.v`` and ``parasitics/CORNER.spef`` of each level.

A session fails on negative setup or hold slack, on a loaded net without parasitics, on an SDC name that matches
nothing, on a missing file, and on ideal clocks or missing parasitics. Drivers without a load (514 here, the unused
A_DOUT pins of the partition SRAMs and two unread address bits) have no wires and are left out of the count. The
report gives WNS, TNS and worst hold, the worst path of each, and the worst path through the partition pins in
each direction and through each bus.

``make check-flat-sta-placed`` writes netlists and placement wire estimates (``estimate_parasitics -placement
-spef_file``) from both levels' ``3_place.odb`` and runs the same sessions with ideal clocks. It was also run with
no SPEF at all. Both runs fail, as they must, on ideal clocks, and the first also on missing parasitics.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns), no wires
     - hold WNS (ns), no wires
     - setup WNS (ns), estimated wires
     - hold WNS (ns), estimated wires
   * - func
     - slow
     - +1.080
     - -0.743 (948 endpoints)
     - +0.100
     - -0.681 (652 endpoints)
   * - func
     - fast
     - +3.092
     - -0.309 (976 endpoints)
     - +2.372
     - -0.284 (632 endpoints)
   * - shift
     - slow
     - +26.755
     - +0.191
     - +22.500
     - +0.295
   * - shift
     - fast
     - +28.489
     - +0.046
     - +26.239
     - +0.091

The hold misses are the SRAM inputs, which are not repaired before the tree. The worst is the merger's write data
into the average macros:

::

   worst hold -0.681 ns, u_merger.mem_data[119]$_SDFF_PP0_/Q to u_merger.u_avg_vu.u_macro/A_DIN[55]

With estimated wires at the slow corner in functional mode, the worst setup path lies inside a partition, and the
paths across the boundary keep at least 0.8 ns:

::

   worst setup 0.100 ns, u_part0/u_rotator.sine[2]$_DFF_P_/Q to u_part0/u_rotator.y_imag[4]$_DFF_P_/D
   setup into partitions 1.589 ns, rst_n to u_part3/u_rst_sync.stage2$_DFF_PN0_/RESET_B
   setup out of partitions 0.837 ns, u_part3/u_bank1.u_lane_i.stored[7]$_DFF_P_/Q to scan_out[15]
     seed_* setup 6.454 ns, g_port[3].u_port.seed_valid$_DFF_PN0_/Q to u_part3/u_seed_queue.push$_DFF_PN0_/D
     drn_* setup 5.295 ns, u_part3/u_drain.drn_rdata[4]$_DFF_P_/Q to g_port[3].u_port.rdata[4]$_DFF_P_/D
     sts_* hold 1.150 ns, u_part0/u_accum.sts_swap$_DFF_PN0_/Q to g_port[0].u_port.swap$_DFF_PN0_/D

The partition's own placement reported WNS -0.916 ns at one point of the flow, and the flat session on that
database gave the same -0.916 ns, on a rotator path inside ``u_part0``, so the partition SPEF read with ``-path``
reaches the partitions' nets. Across the boundary, the top driver of ``u_part0/seed_phase[0]`` sees 0.0348 pF with both SPEFs
and 0.0312 pF with the top's alone, so the partition's part of a boundary net is counted too.

To show the other failures, one net was deleted from a copy of the partition's SPEF, and one cell of a copy of
its netlist was renamed to a master that does not exist:

::

   annotation: 4 loaded nets unannotated, 0 partially annotated, 514 drivers without a load left out
     unannotated u_part0/_17103_/Y
   FAIL 4 loaded nets unannotated and 0 partially annotated

   FAIL link_design found no Liberty cell or module for 1 masters and made black boxes of them

On the routed defaults every session stops at once with ``FAIL missing build/signoff/quorn_fld/layout/final.v``.
A session takes 20 to 35 s at 4 threads with 120,000 cells.

Clock levels
------------

``make check-clock-levels`` times the functional SDC with propagated clocks at slow and fast. For every register
and SRAM clock pin on ``clk_core`` it takes the latency from the ``clk`` port, midway between early and late
arrival, and reports count, minimum, maximum and mean for the top and for each partition. It gives the arrival
behind each partition's ``clk`` pin and the partition's own share of the latency. For each partition and bus
(``seed_*``, ``cfg_*`` and ``drn_*`` inward, ``drn_*`` and ``sts_*`` outward) it takes the flop pair of the worst
setup path through each pin and reports the capture latency less the launch latency.

It fails on missing files, missing parasitics, a level without registers, a bus without a flop pair, and on any
clock net with more than 64 loads, which means that the tree of that level is not built yet. On the placed levels
it fails for that reason (51 such nets). With the partition's ``4_cts.odb`` and the top's ``3_place.odb`` it still
fails on the top's 27 nets, and the figures show the unbuffered top clock net, not a design:

::

   level      pins         count  min (ns)  max (ns) mean (ns)
   quorn_fld  registers     4472    11.125    39.065    29.242
   u_part0    clk_pin          2    13.612    13.683    13.648
   u_part0    registers     2285    18.654    18.972    18.791
   u_part3    registers     2285    40.606    40.919    40.732
   FAIL 27 clock nets drive more than 64 loads, so the tree is not built

Inside each partition the 2,285 registers spread over 0.32 ns at slow, behind an input slew that the top's
unbuilt net makes far too slow. The latencies and boundary skews mean nothing until the top has its tree.

TopMetal2 spacing
-----------------

``scripts/tm2_spacing.py`` reads TopMetal2 drawing (134/0, found by name in the kit's layer properties) of a GDS
with KLayout's Python module, takes the lines wider than 5 um as what survives shrinking by 2.5 um and growing
back, and finds every pair under 5 um apart whose projection is over 50 um, as the kit's recommended rule deck
states TM2.bR. Shielding is turned off in the separation check, because each wide line lies on its own outline in
the other input and would otherwise hide every pair. ``make check-tm2`` runs it on the top's ``6_final.gds``,
which does not exist yet, so it fails:

::

   FAIL build/flow/quorn_fld/6_final.gds not found

``make check-tm2-demo`` draws two 6 um lines over 60 um, first 4 um and then 5 um apart. The first must fail and
the second pass:

::

   drew two 6.0 um TopMetal2 lines 4.0 um apart over 60.0 um in build/checks/tm2/demo_bad.gds
   pairs under 5.0 um with a parallel run over 50.0 um: 1
     space 4.000 um, run 60.000 um, at (0.000, 6.000) to (60.000, 10.000)
   FAIL TM2.bR, 1 violations
   drew two 6.0 um TopMetal2 lines 5.0 um apart over 60.0 um in build/checks/tm2/demo_good.gds
   pairs under 5.0 um with a parallel run over 50.0 um: 0
   PASS TM2.bR, 0 violations

Further runs tried exactly 50 um (pass) and 50.5 um (fail), lines exactly 5 um wide (pass), a 6 um line 3 um
from a 2 um line (fail), a U-shaped notch (fail) and offset lines overlapping by 40 and 60 um (pass, fail).

``make check-tm2-grid`` writes a DEF from the top's ``2_5_grid.odb``, imports it with the platform's layer map and
the LEFs (given as absolute paths, since KLayout reads relative ones from the DEF's folder) and checks that GDS:

::

   TopMetal2 134/0: 102 merged shapes, 1362280 um2, 0 wider than 5.0 um
   PASS TM2.bR, 0 violations

The grid's TopMetal2 straps are 4 um wide at a 50.4 um pitch, so the rule cannot bind on them. It will bind once
a strap or ring is wider than 5 um.

Not checked yet
---------------

- Every figure here rests on placement. Nothing has been read from routed netlists or extracted SPEF, and no run
  has passed, because the levels are not routed and sign-off has written no ``final.v`` or SPEF for them.
- Clock latency and boundary skew need the top's tree. The limit of 64 loads that tells a missing tree is the script's own,
  and the check sets no bound on the skew itself.
- The SPEF file names of sign-off's corners are taken as ``parasitics/<corner>.spef``. If its names differ, the
  check fails on the missing file and ``FLAT_TOP_SPEF`` and ``FLAT_PART_SPEF`` must be set.
- The sessions read the kit's Liberty. Sign-off reads the platform's copies, which are a different revision, so
  the figures can differ slightly.
- TM2.bR has not been run on a final GDS, and the streamed grid has only the LEF abstracts of the cells and
  partitions, which hold no TopMetal2.
