033 Top ECO resources for release 1.2 (development)
====================================================

flow/eco_resources.tcl on the top's signed-off 1.1 database (build/flow/quorn_fld_1_1/6_final.odb, sha256
ef934a983a93), timed with the 1.1 partition's views because the 1.2 partition did not exist yet, four threads,
written outside the build folder. Figures are the flow's own; the top's flow setup reads +0.163 ns at the start
against +0.112 ns at sign-off, a difference that was not traced.

Spares and decaps
-----------------

The east grid has 4 columns and 8 rows at 268 x 305 um from (2342, 171) um. Its points on the two average
memories move along their columns into the 180 um between the memories' halos, and the second of each such pair is
left out, which leaves 29 points. The west strip (x 20.16 to 30.24 um) holds the 164 input buffers of the samples;
it is narrower than a scan flop, so its groups have no flop, and only the 4 of its 8 points that its cells need
are kept. The top's groups take one mux and one exclusive-or, because its logic has 78 and 80 of them among
26,458 cells::

    spares: 33 grid points, farthest cell 292.9 um from a point
    spares: 33 groups, 743 cells, 2.81% of 26458 standard cells, farthest cell _19022_ 287.1 um from a group,
      group spread 62.6 um, tie nets within 91.4 um
    decaps: 135342 sg13g2_decap_8 and 4540 sg13g2_decap_4, 1751901 um2, 91.8% of the free row area

A 4 x 9 grid at 268 x 271 um, tried first, would have needed 36 east and 7 west points, 3.6% of the cells with
these mixes.

Clock trunks
------------

.. list-table:: Top trials (1.1 at the start: setup +0.163 ns (flow), hold +0.083 ns at fast, mean register arrival 3.065 / 1.350 ns)
   :header-rows: 1

   * - trial
     - router
     - setup
     - hold (fast)
     - mean arrival slow / fast
   * - trunks routed again, decaps after routing
     - 0 violations, longest pass 1 min 50 s
     - −0.121
     - +0.071 (2 of 8 endpoints repaired)
     - 3.144 / 1.384
   * - 1.1 wires kept, the router mends the rule
     - 0 violations
     - −0.101
     - +0.097
     - 3.140 / 1.380

In both the 102 trunk nets came out about 9% heavier (the 36 whose names the comparison matched went from 1.097 to
1.194 pF at slow), and the worst path became the clock-gate check of the framer's FIFO entry 7: its enable leaves
``u_merger.swapped[0]`` on the register tree and meets the gate's clock at the end of the 11-buffer chain that
release 1.1 tuned to its routed arrival, and the two trees no longer moved together. A trial with decaps placed
before routing was stopped with the fault of run 032 before it reported.

The stage as committed
----------------------

``make top-eco`` then ran the stage as run 032 left it (trunks routed again with the decaps in place, one route,
no hold repair) on the 1.2 partition's views, in the development build, in 1,439 s::

    eco: 27201 cells, 509542 um2, WNS 0.170 ns, TNS 0.00 ns, hold slow 0.239 ns, hold fast 0.064 ns
    eco: mean register arrival at slow 3.067 ns, 3.065 ns at the start
    eco: mean register arrival at fast 1.354 ns, 1.349 ns at the start
    eco: clock port net clk 18.7 fF, 18.8 fF at the start
    eco: 0 router violations, 0 antenna violations after 0 repair rounds, 0 trunk nets unrouted, 0 cells moved

Its router passes took 7 min 53 s, 7 min 19 s, 1 min 19 s and 47 s, then a few seconds each, 17 min 40 s in all,
so no pass reached 10 minutes. Setup held (+0.170 ns in the flow against +0.163 at the start), the mean register
arrival moved by 2 and 5 ps, and hold at fast fell by 0.019 ns, outside the 10 ps asked of release 1.2.
``make check-trunk-rule``: ``PASS trunk rule: the same 102 nets, each routed with clock_trunk``. The scan shift
check passed on both 1.2 levels (21 top chains, 4016 scan flops, 58 spare flops tied off and on no chain), and so
did both floorplan checks. Pictures: quorn_fld-1.2-spares-decaps.png and quorn_fld-1.2-spare-group.png (group
``spare_east_c1r3``).

Sign-off
--------

``signoff run signoff/quorn_fld_1_2.toml --record -j 6`` on the development build, after the partition's PASS of
run 032 (2,700 s)::

    PASS  frozen ...
    PASS  ir           2 of 2 items passed, 2687 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... power_mw=135.59 ... setup_slack_ns=0.11945 hold_slack_ns=0.063511 ...
    SIGNOFF PASS quorn_fld_1_2: 31 passed; not applicable: rebuilt, faults, record

Against release 1.1 (run 030): setup +0.119 ns (1.1 +0.112), hold +0.064 ns (1.1 +0.083, 9 ps outside the 10 ps
band asked of 1.2), 135.59 mW with the partitions (goal 137.8 mW, 1.1 135.47 mW). TM2.bR on the 1.2 GDS: 0
violations.
