032 Partition ECO resources for release 1.2 (development)
==========================================================

``make part-eco`` runs flow/eco_resources.tcl on the partition's signed-off 1.1 database
(build/flow/fld_part_1_1/6_final.odb, sha256 bab6ad24b496) in the development build, four threads. Figures are the
flow's own (OpenROAD extraction, slow setup, fast hold); no sign-off has run on a 1.2 database yet.

Spares and decaps
-----------------

The grid has 8 columns and 3 rows at 270 x 193 um from (135, 96) um. Ten points fall on the memories and their
halos, and their nearest clear places along the column lie more than half a pitch away, so 14 groups stand: the
left region's 3 x 3 and five in the band between the memory rows. Each group is 4 ``nand2_1``, 4 ``nor2_1``,
2 ``inv_2``, 2 ``mux2_1``, 2 ``xor2_1``, an ``a21oi_1``, an ``o21ai_1``, 2 ``sdfrbpq_1`` and a ``buf_4``, with
6 ``tielo`` and a ``tiehi``, since the kit's fanout limit of 8 holds on tie nets::

    spares: 14 groups, 364 cells, 1.53% of 23793 standard cells, farthest cell edge_diode_173 248.0 um from a group,
      group spread 84.2 um, tie nets within 51.3 um
    decaps: 16592 sg13g2_decap_8 and 3269 sg13g2_decap_4, 234457 um2, 89.4% of the free row area

The spread comes from one group (``spare_grid_c2r1``, 680 x 285 um) in a region 78% full beside the memory halo;
the others keep their cells within 14 to 42 um.

Clock trunks
------------

The 42 nets that carry the tree builder's rule in the 1.0 database (scripts/ruled_nets.py) take the rule
``clock_trunk``: the tree builder's width, doubled spacing on Metal3 to TopMetal2 (0.42 um on Metal3 to Metal5)
and the kit's spacing on Metal1 and Metal2. Four runs routed them.

.. list-table:: Partition runs (1.1 at the start: setup +0.114, hold +0.115 ns at fast, mean register arrival 1.552 / 0.680 ns, ``clk`` port net 189.5 fF)
   :header-rows: 1

   * - run
     - router
     - setup
     - hold (fast)
     - mean arrival slow / fast
     - ``clk`` port net
   * - 1: trunks routed again, decaps placed before routing
     - 0 violations, 6 min 21 s, longest pass 2 min 11 s
     - +0.107
     - +0.101
     - 1.551 / 0.692
     - 166.7 fF
   * - 2: trunks routed again, decaps after routing, then hold repair (15 cells) and a second route
     - 0 violations, routes of 3 and 6 min
     - +0.005
     - +0.115
     - 1.606 / 0.714
     - 184.7 fF
   * - 3: 1.1 wires kept, the router mends the rule
     - 0 violations, one tile of the fifth pass 11 min 11 s, 14 min 45 s in all
     - not recorded (stopped after routing)
     -
     -
     -
   * - 4: run 1, then hold repair (15 cells) in the sites of nearby decaps and a second route
     - 0 violations in both routes
     - +0.005
     - +0.115
     - 1.606 / 0.714
     - 184.7 fF

Run 4 repeated run 1's router passes exactly (696, 291, 287 and 0 violations) and then ended on the figures of
run 2 to the picosecond, so it is the hold repair's pass, not the decaps, that moved the trunks: across it the
``clk`` port net went from 166.7 to 184.7 fF, so the ruled trunks were routed again, and they came out 5 to 43% heavier than in
1.1 (``clknet_0_clk`` 85 to 99 fF, a channel-table entry clock 92 to 131 fF), because the doubled spacing finds
few free pairs of Metal3 tracks between the finished signal wires. The latest sinks moved by up to 0.05 ns and the
worst setup path, ``u_front.out_chan[2]`` to ``u_phase.phase_high[15]``, lost 0.10 ns to the skew between the
register tree and the phase clock gate's tree. Run 3's long tile is the same kind of stall that made release 1.1
drop the rule. The stage therefore keeps run 1's single route and does not repair hold, which leaves the fast hold
0.014 ns below 1.1's, 0.004 ns outside the 10 ps asked of release 1.2. Run 5, the stage as committed, repeated
run 1 to the picosecond in 529 s::

    eco: 24157 cells, 342259 um2, WNS 0.107 ns, TNS 0.00 ns, hold slow 0.179 ns, hold fast 0.101 ns
    eco: mean register arrival at slow 1.551 ns, 1.552 ns at the start
    eco: mean register arrival at fast 0.692 ns, 0.680 ns at the start
    eco: clock port net clk 166.7 fF, 189.5 fF at the start
    eco: 0 router violations, 0 antenna violations after 0 repair rounds, 0 trunk nets unrouted, 0 cells moved

``make check-trunk-rule``'s comparison on the partition: ``PASS trunk rule: the same 42 nets, each routed with
clock_trunk``. The ``clk`` port net is 166.7 fF, 9.7 fF above 1.0's 157 fF and 22.8 fF below 1.1's. Sign-off's
frozen check with ``keep`` ports, pins, pin order, outline, logic and placement against the 1.1 database first
failed on the 28 spare flops as added registers, and passes with them named in ``except``
(``spare_*_sdfrbpq_1_*``); no 1.1 cell moved.

Sign-off
--------

``make signoff-1-2-part`` (``signoff run signoff/fld_part_1_2.toml --record``, development build, 1,332 s)::

    PASS  frozen       7 of 7 items passed, 84 s
            note: logic: frozen.except allows 28 changes
    PASS  constrained  19 of 19 items passed, 520 s
    SIGNOFF PASS fld_part_1_2: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... power_mw=24.163 ... setup_slack_ns=0.10692 hold_slack_ns=0.10063 ...

.. list-table:: Partition, release 1.1 (run 030) against the 1.2 development build (sign-off figures)
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2 development
     - asked of 1.2
   * - setup / hold
     - +0.114 / +0.115 ns
     - +0.107 / +0.101 ns
     - within 10 ps of 1.1: setup met, hold missed by 4 ps
   * - power on the workload at typical
     - 24.16 mW
     - 24.163 mW
     - at most 24.2 mW: met
   * - ``clk`` port net
     - 189.5 fF (flow)
     - 166.7 fF (flow)
     - near 1.0's 157 fF
   * - cell area (no filler or decap)
     - 337,382 um²
     - 342,259 um²
     -

DRC, LVS, routing, antennas, IR drop, gate simulation, equivalence and the crossings all pass with the spares and
decaps in. Sign-off's constrained check passes with the spare flops' clock pins tied low. The own checks of the
release (scan shift, unknowns, flat timing and the rest) have not run on the 1.2 databases.

Pictures: fld_part-1.2-spares-decaps.png (spare groups framed in red, decaps in green, other cells and wires
muted) and fld_part-1.2-spare-group.png (group ``spare_grid_c0r0``), drawn by scripts/eco_image.py from run 5.

A run that removed every decap for the hold repair and placed them again under the same names did not finish its
filler placement in an hour (the backtrace stood in the database's instance hash table) and was stopped, and one
that destroyed decaps while it walked the instance list crashed; neither reached a result.
