Flow runs
=========

Each row is a run that decided something, and its record has the details. Timing is at the slow corner with 5%
derates and 260 ps of setup uncertainty. Up to placement the clocks are ideal. From the clock tree on they are
propagated, hold is given at slow and at fast, and from detailed routing on the wires are extracted at nominal RC,
with each corner in a session of its own. Cell area leaves out the macros and the filler.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um²)
   * - 001
     - fld_part
     - synthesis
     -
     -
     - not run
     - not run
     - not run
     - 299,409
   * - 001
     - quorn_fld
     - synthesis
     -
     -
     - not run
     - not run
     - not run
     - 408,318
   * - 002
     - fld_part
     - placement, test inputs free
     - -0.147
     - -12.55
     - not run
     - not run
     - not run
     - 342,388
   * - 002
     - fld_part
     - placement, scan_en over four cycles
     - +0.019
     - 0
     - not run
     - not run
     - not run
     - 336,880
   * - 003
     - quorn_fld
     - global placement, DPL-0036
     -
     -
     - not run
     - not run
     - not run
     -
   * - 003
     - quorn_fld
     - placement
     - +0.092
     - 0
     - not run
     - not run
     - not run
     - 467,671
   * - 004
     - fld_part
     - placement
     - +0.215
     - 0
     - not run
     - not run
     - not run
     - 337,065
   * - 004
     - quorn_fld
     - placement
     - +0.144
     - 0
     - not run
     - not run
     - not run
     - 467,389
   * - 008
     - fld_part
     - placement, 8 entries, 4:3 outline
     - +0.293
     - 0
     - not run
     - not run
     - not run
     - 307,428
   * - 008
     - quorn_fld
     - placement, 8 entries, 4:3 outline
     - +0.629
     - 0
     - not run
     - not run
     - not run
     - 383,606
   * - 009
     - fld_part
     - global route, band at 70%, Metal3 and Metal5 at 0.3 and 0.15
     - +0.173 at the tree
     - 0
     - +0.104 / -0.112 at the tree
     - not converging
     - not run
     -
   * - 009
     - fld_part
     - global route, band at 70%, Metal3 and Metal5 at 0.25 and 0.1
     - +0.058
     - 0
     - +0.118 / +0.047
     - 0
     - not run
     - 347,184
   * - 010
     - fld_part
     - GDS
     - +0.005
     - 0
     - +0.082 / +0.028
     - 0
     - 0
     - 347,249
   * - 011
     - fld_part
     - whole sign-off run
     - -0.010
     - -0.010
     - +0.026 (worst of slow and fast)
     - 0
     - 0 (kit deck)
     - 347,250
   * - 012
     - quorn_fld
     - global route, on the routed partition
     - -0.298
     - -1.36
     - -0.051 / -0.311
     - 0
     - not run
     - 473,352
   * - 012
     - quorn_fld
     - GDS
     - -0.861
     - -24.01
     - -0.110 / -0.072
     - 0
     - 0, and 1 antenna net
     - 475,132
   * - 013
     - quorn_fld
     - ECO on the GDS of run 012, nominal wires
     - +0.055
     - 0
     - -0.051 / -0.013
     - 0
     - not run
     - 476,498
   * - 014
     - fld_part
     - clean build to GDS, ECO, sign-off PASS
     - +0.038
     - 0
     - +0.231 / +0.075
     - 0
     - 0 (sign-off)
     - 344,852
   * - 014
     - quorn_fld
     - clean build to GDS, ECO, SIGNOFF OPEN (3 checks)
     - -0.032
     - -0.03
     - +0.166 / +0.049
     - 0
     - 0 (sign-off)
     - 472,014
   * - 016
     - quorn_fld
     - global route, sample strip and early memory clocks
     - +0.016
     - 0
     - +0.028 / -0.246
     - 0
     - not run
     - 464,169
   * - 016
     - quorn_fld
     - ECO and mend round on its own route, no sign-off
     - +0.056
     - 0
     - +0.231 / +0.057
     - 0
     - 0 (router)
     - 467,197
   * - 017
     - fld_part
     - make signoff from a clean checkout, SIGNOFF FAIL (electrical)
     - +0.044
     - 0
     - +0.307 / +0.104
     - 0
     - 0 (sign-off)
     - 345,222
   * - 017
     - quorn_fld
     - make signoff from a clean checkout, stopped in the ECO
     - -0.942
     - -15.56
     - +0.214 / +0.037
     - 0
     - 0 (router)
     - 475,409
   * - 019
     - quorn_fld
     - global route with the wire limit and hold at the endpoints, on run 017's placement
     - +0.014
     - 0
     - +0.267 / +0.068
     - 0
     - not run
     - 525,908
   * - 019
     - fld_part
     - make signoff from a clean checkout, SIGNOFF PASS
     - +0.048
     - 0
     - +0.231 / +0.053
     - 0
     - 0 (sign-off)
     - 344,948
   * - 019
     - quorn_fld
     - make signoff from a clean checkout, SIGNOFF FAIL (slack)
     - -0.267
     - -0.58
     - +0.238 / +0.092
     - 0
     - 0 (sign-off)
     - 537,476
   * - 019
     - quorn_fld
     - ECO of commit d969296 on the clean build's routed top, sign-off of that layout
     - -0.041
     - -0.04
     - +0.235 / +0.094
     - 0
     - see record
     - 536,070
   * - 020
     - fld_part
     - make signoff from a clean checkout, scaled estimates, SIGNOFF PASS
     - +0.039
     - 0
     - +0.277 / +0.054
     - 0
     - 0 (sign-off)
     - 346,901
   * - 020
     - quorn_fld
     - make signoff from a clean checkout, clock root wire buffered, SIGNOFF FAIL (slack)
     - -0.531
     - -5.19
     - +0.195 / +0.073
     - 0
     - 0 (sign-off)
     - 579,309
   * - 021
     - quorn_fld
     - trial on run 020's placement, clock root wire left alone, to the final database
     - -0.244
     - -0.74
     - +0.227 / +0.041
     - 0
     - not run
     - 535,348
   * - 022
     - quorn_fld
     - trial of wire values fitted to the extraction, global route to GDS from run 021's clock tree; sign-off
       passes every design check, fails record
     - +0.219
     - 0
     - +0.219 / +0.063
     - 0
     - 0 (sign-off)
     - 515,734
   * - 023
     - fld_part
     - make signoff from a clean checkout of 1c6ef05, fitted wire values, derated views, SIGNOFF PASS
     - +0.079
     - 0
     - +0.081 / +0.068
     - 0
     - 0 (sign-off)
     - 347,296
   * - 023
     - quorn_fld
     - make signoff from a clean checkout of 1c6ef05, SIGNOFF PASS, every own check passes
     - +0.231
     - 0
     - +0.138 / +0.026
     - 0
     - 0 (sign-off)
     - 519,818
   * - 024
     - fld_part
     - make release from a clean checkout of 332cbeb, SIGNOFF PASS with --record and --release, the same database as run 023
     - +0.079
     - 0
     - +0.081 / +0.068
     - 0
     - 0 (sign-off)
     - 347,296
   * - 024
     - quorn_fld
     - make release from a clean checkout of 332cbeb, SIGNOFF PASS with --record and --release, every own check passes, the hand-off timing check fails at slow (+0.063 ns against 0.050 ns)
     - +0.087
     - 0
     - +0.224 / +0.060
     - 0
     - 0 (sign-off)
     - 524,051
   * - 025
     - fld_part
     - make release from a clean checkout of 0321506, SIGNOFF PASS with --record and --release, the same database as run 023
     - +0.079
     - 0
     - +0.081 / +0.068
     - 0
     - 0 (sign-off)
     - 347,296
   * - 025
     - quorn_fld
     - make release from a clean checkout of 0321506, SIGNOFF PASS with --record and --release, every own check passes, the hand-off timing check fails at slow (+0.063 ns against 0.050 ns)
     - +0.087
     - 0
     - +0.224 / +0.060
     - 0
     - 0 (sign-off)
     - 524,051
   * - 026
     - fld_part
     - make release from a clean checkout of 3f385f3 (release 1.0), SIGNOFF PASS with --record and --release, the same database as run 023
     - +0.079
     - 0
     - +0.081 / +0.068
     - 0
     - 0 (sign-off)
     - 347,296
   * - 026
     - quorn_fld
     - make release from a clean checkout of 3f385f3 (release 1.0), SIGNOFF PASS with --record and --release, every step passes, the hand-off timing models within 0.030 ns of the routed levels
     - +0.073
     - 0
     - +0.272 / +0.084
     - 0
     - 0 (sign-off)
     - 522,955
   * - 028
     - fld_part
     - release 1.1 power recovery on run 026's database, attempt 1: chains rebuilt to their arrival, SIGNOFF PASS with --record, 24.13 mW
     - +0.123
     - 0
     - +0.174 / +0.078
     - 0
     - 0 (sign-off)
     - 336,510
   * - 028
     - fld_part
     - attempt 2: chains tuned in order of arrival, hold repaired to 0.1 ns, SIGNOFF PASS with --record, 24.14 mW
     - +0.117
     - 0
     - +0.178 / +0.094
     - 0
     - 0 (sign-off)
     - 336,858
   * - 028
     - fld_part
     - attempt 3: buffers sized for their routed loads, hold repaired to 0.12 ns, SIGNOFF PASS with --record, 24.16 mW
     - +0.114
     - 0
     - +0.178 / +0.115
     - 0
     - 0 (sign-off)
     - 337,382
   * - 029
     - quorn_fld
     - release 1.1 power recovery on run 026's database, attempt 2 (attempt 1: hold +0.043 ns at fast), not signed off
     - +0.216 (flow)
     - 0
     - +0.247 / +0.060 (flow)
     - 0
     - 0 (flow)
     - 498,630
   * - 029
     - quorn_fld
     - attempt 3, on the partition of attempt 3: SIGNOFF PASS with --record, 135.47 mW with the partitions
     - +0.112
     - 0
     - +0.247 / +0.083
     - 0
     - 0 (sign-off)
     - 499,929
   * - 030
     - fld_part
     - make release from a clean checkout (release 1.1, c67c19e; stopped once and resumed in the same build folder): release 1.0's databases again, the recovery stage, SIGNOFF PASS with --record and --release, the databases of run 028's attempt 3
     - +0.114
     - 0
     - +0.178 / +0.115
     - 0
     - 0 (sign-off)
     - 337,382
   * - 030
     - quorn_fld
     - the same run: SIGNOFF PASS with --record and --release, every step passes, the databases of run 029's attempt 3, 135.47 mW with the partitions
     - +0.112
     - 0
     - +0.247 / +0.083
     - 0
     - 0 (sign-off)
     - 499,929
   * - 031
     - both
     - decap trial on the 1.1 databases: 0 DRC markers with decaps in every gap, 534 M1.b with decaps off their sites
     -
     -
     -
     -
     - 0 (kit deck)
     -
   * - 032
     - fld_part
     - release 1.2 ECO stage (development): 14 spare groups, 19,861 decaps, 42 trunks routed again with their rule; flow figures
     - +0.107
     - 0
     - +0.179 / +0.101
     - 0
     - 0 (router)
     - 342,259
   * - 033
     - quorn_fld
     - release 1.2 ECO trials on the 1.1 partition: 33 spare groups, trunks routed again or mended; flow figures
     - −0.101
     - −0.19
     - +0.283 / +0.097
     - 0
     - 0 (router)
     - 509,563
   * - 033
     - quorn_fld
     - release 1.2 ECO stage as committed, on the 1.2 partition: 33 spare groups, 139,882 decaps, 102 trunks routed again; flow figures
     - +0.170
     - 0
     - +0.239 / +0.064
     - 0
     - 0 (router)
     - 509,542
   * - 034
     - fld_part
     - the 10 ps band as goals in the 1.2 configuration, the hold goal pending: SIGNOFF OPEN (development, run 032's database); own checks and the hand-off with spare lists pass
     - +0.107
     - 0
     - +0.179 / +0.101
     - 0
     - 0 (sign-off)
     - 342,259
   * - 035
     - fld_part
     - two-pass ECO stage, 15 delay cells before the route: SIGNOFF PASS (development, no --record), band met
     - +0.107
     - 0
     - +0.179 / +0.114
     - 0
     - 0 (sign-off)
     - 342,480
   * - 035
     - quorn_fld
     - two-pass ECO stage on that partition, 8 delay cells: SIGNOFF PASS (development, no --record), band met, 135.61 mW
     - +0.119
     - 0
     - +0.239 / +0.083
     - 0
     - 0 (sign-off)
     - 509,660
   * - 036
     - both
     - make release-1-2 of c865621 from an empty folder, no stop: 1.0, 1.1 and 1.2 databases byte for byte, both 1.2 sign-offs OPEN on hold, own checks pass, make stopped before the release bars and hand-off
     - +0.107 / +0.119
     - 0
     - +0.101 / +0.064 (fast)
     - 0
     - 0 (sign-off)
     -
   * - 037
     - both
     - own checks and hand-off with spare lists on run 035's two-pass databases (development): all pass; pictures drawn again
     - +0.107 / +0.119
     - 0
     - +0.114 / +0.083 (fast)
     - 0
     - 0 (sign-off)
     -
   * - 038
     - both
     - make release-1-2 of dfb0b24 from an empty folder, no stop, lock compared: 1.0, 1.1 and 1.2 databases byte for byte, both 1.2 sign-offs SIGNOFF PASS with --record and --release, own checks, hand-off and reference pass; release 1.2
     - +0.107 / +0.119
     - 0
     - +0.114 / +0.083 (fast)
     - 0
     - 0 (sign-off)
     -

Records: ``001-first-synthesis.rst``, ``002-test-inputs-at-placement.rst``, ``003-top-port-buffers.rst``,
``004-placed-levels.rst``, ``008-outline-at-rtl-freeze.rst``, ``009-partition-congestion.rst``,
``010-partition-to-gds.rst``, ``011-partition-signoff.rst``, ``012-top-on-the-routed-partition.rst``,
``013-eco-stage-and-signoff-timing.rst``, ``014-clean-build-and-signoff.rst``,
``015-same-word-assertion-after-reset.rst``, ``016-sample-strip-early-memory-clocks-and-eco-mend.rst``,
``017-make-signoff-from-a-clean-checkout.rst``, ``018-signoff-of-the-mended-layouts.rst``,
``019-wire-limit-endpoint-hold-and-make-signoff.rst``, ``020-scaled-estimates-pin-budget-and-clock-root.rst``, ``023-make-signoff-both-levels-pass.rst``,
``024-release-run-of-332cbeb.rst``, ``025-release-run-of-0321506.rst``,
``026-release-1.0-run-of-3f385f3.rst``, ``027-power-of-release-1.0-and-trials.rst``,
``028-partition-power-recovery.rst``, ``029-top-power-recovery.rst``, ``030-release-1.1-run-of-c67c19e.rst``,
``031-decap-trial.rst``, ``032-partition-eco-resources.rst``, ``033-top-eco-resources-trials.rst``,
``034-release-1.2-band-goals-checks-and-hand-off.rst``, ``035-hold-cells-ahead-of-the-eco-route.rst``,
``036-release-1.2-run-of-c865621.rst``, ``037-release-1.2-checks-and-hand-off-of-the-two-pass-levels.rst`` and
``038-release-1.2-run-of-dfb0b24.rst``.
Records 005, 006 and
007 cover the scan and unknown-output checks, the flat timing and TopMetal2 checks, and the channel-table size. The
placed levels are in ``fld_part-place.png`` and ``quorn_fld-place.png``, with cells in blue, macros in grey, and the
areas closed to cells (macros, partitions, halos and channels) hatched. The routed levels are ``fld_part-route.png``
and ``quorn_fld-route.png``, with Metal2 in green, Metal3 in red, Metal5 in orange and TopMetal1 in purple. The
congestion maps at global route (``fld_part-groute-congestion.png`` and ``quorn_fld-groute-congestion.png``) run
from white through yellow to red, with overflow in black. The macros and partitions read as full there, because
their lower layers are blocked. The pictures of the routed levels, both congestion maps and the
small pictures (``quorn_fld-route-small.png``, ``fld_part-route-small.png``, drawn by scripts/layout_image.py at
800 pixels wide) are of run 026, the partition's drawn from run 025's database, which run 026 built again byte for
byte. ``quorn_fld-1.1-route-small.png`` and ``fld_part-1.1-route-small.png`` are release 1.1's levels, drawn the same
way from the development build of runs 028 and 029, whose databases run 030 built again byte for byte. ``fld_part-1.2-spares-decaps.png``, ``fld_part-1.2-spare-group.png``, ``quorn_fld-1.2-spares-decaps.png`` and
``quorn_fld-1.2-spare-group.png`` are the two-pass levels of run 035, drawn in run 037 by scripts/eco_image.py with the spare
groups framed in red and the decaps in green. The others are of run 014.
