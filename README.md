# Quorn-FLD

Quorn-FLD is the single-pulse polarimetric folder of a pulsar timing back end, ported from sky130 to IHP SG13G2 at
115 MHz. Four hardened partitions (`fld_part`) each take one channel group of dual-polarization voltage samples,
rotate them by the channel's inverse Faraday rotation, form Stokes I, Q, U and V and fold them into 512 phase bins.
The top (`quorn_fld`) drains the four sub-band profiles at every rotation, streams them on a 64-bit profile port,
and keeps a running average that software requests over APB. The block holds 18 SRAM macros and passes the
spectrometer's 288-bit bus through two register stages.

![Routed top, release 1.1](runs/quorn_fld-1.1-route-small.png)

## Status

**Release 1.2 is commit dfb0b24**, signed off at both levels. Run 038, `make -j3 release-1-2` of that commit (the
target that `make -j3 release` names since commit b67b86b) from a fresh clone into an empty build folder with the lock beside the checkout, went through without a
stop or a resume: it built the 1.0 and 1.1 databases again byte for byte, ran the ECO stage on each level's 1.1
database, and gave `SIGNOFF PASS` for both 1.2 configurations (signoff/fld_part_1_2.toml and
signoff/quorn_fld_1_2.toml) with `--record` (30 and 31 checks) and again with `--release`
(31 and 32 checks), each comparing the lock. Every own check passed on the 1.2 databases, the
hand-off with the spare lists was collected from them and passed its SDC and timing checks, and the sky130
reference netlist passed its bench runs (runs/038-release-1.2-run-of-dfb0b24.rst). The figures of 1.2 below
come from run 038 unless a row names another.

Release 1.2 is a drop-in replacement of release 1.1 that is ready for a metal-only change. It is a scripted ECO
stage on each level's signed-off 1.1 database (flow/eco_resources.tcl, `make part-eco` and `make top-eco`):
spare gate and flop groups on a regular grid with their tie cells, decaps in every gap of four sites or more, the
clock trunks' double-spacing rule restored on the nets that had it in 1.0 and routed, and delay cells placed ahead
of the one detailed route where the heavier trunks took hold below 1.1's (a first pass lists those endpoints).
Sign-off's frozen check holds ports, pins, pin order, outline, logic and placement to 1.1, and no 1.1 cell moved.
The integration notes, section ECO resources, give the spares, ties and layers for a metal-only fix.

| Release 1.2 target | Goal | Release 1.1 (run 030) | Release 1.2 (run 038) |
|---|---|---|---|
| spare cells | 1 to 3% of the level's cells, no cell over 300 um from a group | none | partition 364 in 14 groups (1.53%, 248 um at most), top 743 in 33 groups (2.81%, 287 um at most) |
| decaps | every gap of four sites or more, DRC clean | none | partition 16,571 `decap_8` and 3,273 `decap_4` (89.4% of the free row area), top 135,333 and 4,540 (91.8%); DRC passes at both levels |
| clock trunks with the double-spacing rule | every net ruled in 1.0, routed with it | none (rule taken off in 1.1) | the same 42 and 102 nets as 1.0, each routed with `clock_trunk` (`make check-trunk-rule`) |
| partition `clk` port net | near 1.0's 157 fF | 190 fF | 166.7 fF (run 035) |
| longest router iteration of the ECO route | 10 minutes | | partition 2 min 23 s, top 7 min 49 s |
| partition setup / hold | within 10 ps of 1.1 | +0.114 / +0.115 ns | +0.107 / +0.114 ns |
| top setup / hold | within 10 ps of 1.1 | +0.112 / +0.083 ns | +0.119 / +0.083 ns |
| partition power on the workload at typical | at most 24.2 mW | 24.16 mW | 24.17 mW (24.169; spares 0.05 uW, decaps 14.4 uW, run 034) |
| top power with its four partitions | at most 137.8 mW | 135.47 mW | 135.61 mW |
| mean clock arrival at slow, typ, fast | within 0.10 ns of 1.0 | registers: partition 1.552, 0.994, 0.680 ns; top 3.065, 1.954, 1.350 ns | partition 1.550, 1.001, 0.691 ns (+0.071 at most); top 3.067, 1.957, 1.354 ns (+0.036 at most); memories and partition `clk` pins +0.019 ns at most (integration notes, section Clocks) |
| clock slew at typical | 150 ps | 123 ps, 79 ps | 123 ps, 79 ps |
| IR drop per rail | 1.5% | 0.036% / 0.033%, 0.049% / 0.053% | 0.034% / 0.031% (partition VSS / VDD), 0.049% / 0.100% (top) |
| frozen against 1.1 | ports, pins, pin order, outline, logic, placement unchanged | | pass at both levels; only the spare flops (`spare_*_sdfrbpq_1_*`) excepted, as added registers tied off |
| own checks on the 1.2 levels | all pass | all pass | all pass (scan shift: 28 and 58 spare flops tied off and on no chain) |
| hand-off SDCs against sign-off | within 5 ps per port group | 0.006 ps | 0.003 ps, 162 figures |
| hand-off timing models against the routed levels | within 50 ps (own bound) | 0.040 ns | 0.039 ns (partition, slow) |
| hand-off spare lists | in the hand-off | | spares/fld_part.tsv and spares/quorn_fld.tsv |

The 1.2 levels with the spare groups framed in red and the decaps in green, and a close view of one spare group in
each (drawn by scripts/eco_image.py from the databases of run 037, which run 038 built again byte for byte):

![Partition, release 1.2, spare groups and decaps](runs/fld_part-1.2-spares-decaps.png)

![Top, release 1.2, spare groups and decaps](runs/quorn_fld-1.2-spares-decaps.png)

![A spare group of the partition](runs/fld_part-1.2-spare-group.png) ![A spare group of the top](runs/quorn_fld-1.2-spare-group.png)

**Release 1.1 is commit c67c19e**, the previous release, signed off at both levels. Run 030, `make -j3 release` from a clean checkout
into an empty build folder, built release 1.0's databases again byte for byte, ran the power recovery stage on each
level, and gave `SIGNOFF PASS` for both 1.1 configurations (signoff/fld_part_1_1.toml and
signoff/quorn_fld_1_1.toml) with `--record` (29 and 31 checks) and again with `--release` (31 and 32 checks).
Every own check passed on the recovered levels, the hand-off was collected from them and passed its SDC and timing
checks, and the sky130 reference netlist passed all 12 bench runs. The run started at commit 6cd2260 and stopped
after 65 minutes, when a final report read a SPEF file that a timing view was writing beside it. Commit c67c19e
orders the two rules, and the run was resumed at that commit in the same build folder, where make redid no
finished stage (runs/030-release-1.1-run-of-c67c19e.rst). The partition's `--record` sign-off ran without the lock
beside the checkout and reports it as not applicable; its `--release` sign-off and both of the top's compared it.
The figures of 1.1 and 1.0 below come from runs 030 and 026 unless a row names another; `make -j3 release-1-1` is release 1.1's release run.

Release 1.1 is a drop-in replacement of release 1.0 at lower power. It is a scripted ECO stage on each level's
signed-off 1.0 database (flow/recover.tcl, `make part-recover` and `make top-recover`): the clock trees' dummy loads
are removed, their leaves and delay-chain links are sized for their routed loads, and the delay chains to the
memories and clock gates are rebuilt from fewer and smaller buffers to the arrival that they had, with hold
repaired and only the changed nets routed again. Function, outline, pins, port budgets and register names stay,
sign-off's frozen check holds ports, pins, pin order, outline and logic to 1.0, and no cell of 1.0 moved.

**Release 1.0 is commit 3f385f3** (run 026, `make -j3 release` of that commit), the previous release. Its RTL,
constraints and stage scripts are those of release 1.1, and `make -j2 signoff` still builds and signs off its
databases; `make -j3 release-1-0` is its release run. The RTL is frozen at commit 216dc6b, apart from the memory
wrapper's simulation-only reset input of run 015.

| Release 1.1 target | Goal | Release 1.0 (run 026) | Release 1.1 (run 030) |
|---|---|---|---|
| partition power on the workload at typical | at most 24.2 mW | 26.95 mW | 24.16 mW (−10.4%) |
| top power with its four partitions | at most 137.8 mW | 153.12 mW | 135.47 mW (−11.5%) |
| partition setup / hold | within 10 ps of 1.0 or better | +0.079 / +0.068 ns | +0.114 / +0.115 ns |
| top setup / hold | within 10 ps of 1.0 or better | +0.073 / +0.084 ns | +0.112 / +0.083 ns |
| mean clock arrival of the registers at slow, typ, fast | within 0.10 ns of 1.0 | partition 1.479, 0.953, 0.655 ns; top 3.031, 1.947, 1.359 ns | partition 1.552, 0.994, 0.680 ns (+0.073 at most); top 3.065, 1.954, 1.350 ns (+0.034 at most) |
| clock slew at typical | 150 ps | 123 ps, 57 ps | 123 ps, 79 ps |
| frozen ports, pins, pin order, outline, logic | unchanged | | pass at both levels; 60 and 220 cells added, 33 and 61 removed, 327 and 797 resized, 0 moved |
| own checks on the 1.1 levels | all pass | all pass | all pass |
| hand-off SDCs against sign-off | within 5 ps per port group | 0.007 ps | 0.006 ps, 162 figures |
| hand-off timing models against the routed levels | within 50 ps (own bound) | 0.030 ns | 0.040 ns (partition, slow) |

Where the power went (runs 028 and 029, scripts/power_breakdown.py on the sign-offs' power of the workload at
typical): in the partition the clock tree's leaves save 2.12 mW, its delay chains 0.42 mW, the dummy clock loads
0.23 mW and the registers 0.05 mW, while the new hold delay cells cost 0.03 mW, 2.79 mW in all. In the top's own
logic the leaves save 4.79 mW, the chains 1.02 mW, the dummy loads 0.61 mW and the registers 0.10 mW, less 0.03 mW
of hold cells, and the four partitions save 11.16 mW. Memories, data cells and the top's long-net repeaters are
unchanged. The partition's goal is met by 0.04 mW.

| Target | Specification | Release 1.1 (run 030) | Release 1.0 (run 026) |
|---|---|---|---|
| partition setup at slow 1.08 V 125 C | 8.695 ns, 260 ps uncertainty, 5% OCV | +0.114 ns | +0.079 ns |
| partition hold at slow, typical and fast | 50 ps uncertainty | +0.115 ns (fast) | +0.068 ns (fast) |
| top setup at slow 1.08 V 125 C | 8.695 ns, 260 ps uncertainty, 5% OCV | +0.112 ns (port `prof_ready` to `u_framer.u_fifo.out_data[16]`) | +0.073 ns (`u_control.running` to `u_regs.u_block_count`) |
| top hold at slow, typical and fast | 50 ps uncertainty | +0.083 ns (fast, `u_merger.g_slice[3].slice[13]` to `u_merger.mem_data[109]`) | +0.084 ns (fast, `u_framer.u_fifo` to `u_merger.mem_data[102]`, scan input) |
| slew, capacitance, fanout, clock slew and port skew | Liberty limits, specification's clock limits | pass at both levels | pass at both levels |
| IR drop per rail | 1.5% in the partition, 1.5% in the top | 0.036% / 0.033% (partition VSS / VDD), 0.049% / 0.053% (top) | 0.047% / 0.038% (partition VSS / VDD), 0.058% / 0.060% (top) |
| DRC, LVS, antennas, routing | clean | pass at both levels (SRAMs as the kit's black boxes) | pass at both levels |
| power on the workload at typical | | 24.16 mW a partition, 135.47 mW the top with its partitions | 26.95 mW a partition, 153.1 mW the top with its partitions |
| sample ports | a buffer between every port and the logic | all 160, in a strip of top rows (placement of 1.0) | all 160, in a strip of top rows |
| flat timing of the whole block | met at slow and fast in both modes | pass: setup +0.113 ns (slow, inside `u_part2`), hold +0.083 ns (fast, top) | pass: setup +0.073 ns (slow, top), hold +0.068 ns (fast, inside `u_part2`) |
| cross-level clocks | boundary skew as specified | pass | pass |
| scan shift through every chain | all chains | 21 top and 4 partition chains pass | 21 top and 4 partition chains pass |
| TopMetal2 spacing (TM2.bR) in the final GDS | none under 5 um | 0 violations | 0 violations |
| sustained sample rate | 455 MS/s or more | 460 MS/s | 460 MS/s |
| coverage | 90% of lines and branches | partition 100% / 100%, top 100% / 99.6% | partition 100% / 100%, top 100% / 99.6% |
| mutants | 26 of 30 and 14 of 20 | partition 29 and 18, top 27 and 17 | partition 29 and 18, top 27 and 17 |
| partition cells at synthesis | planned 17,500 | the RTL and netlist of 1.0 | 17,554 at `CHANS` = 8 (runs/007-channel-table-size.rst) |
| outline | rectangular, near 4:3 | 1.0's outline (frozen check) | 3,300.96 x 2,475.9 um die (4:3), 3,260.64 x 2,438.1 um core |
| flat utilization at the floorplan | 52% | 1.0's floorplan | 52.05% |
| channels between partitions | at most 40 um | 1.0's floorplan | 37.8 um |
| hand-off views | from the signed-off databases | 30 files (12 of them SDCs) from the recovered levels, `make release-1-1-handoff` passes | 22 views, `make handoff` passes |
| hand-off timing models against the routed levels | within 50 ps (own bound) | top −0.023 / −0.018 / −0.016 ns at slow / typ / fast, partition −0.040 ns at slow | top −0.023 / −0.018 / −0.016 ns at slow / typ / fast, partition −0.030 ns at slow |
| detailed routing | | recovery stage: 466 nets of the partition and 1,154 of the top routed again, 0 violations and 0 antenna violations after one repair round | top 36 min, one antenna round (74 nets), none left |
| sky130 reference at 100 MHz | netlist passes the top testbench | 12 of 12 runs pass; the same netlist as run 026 | 12 of 12 runs pass; meets tt and ff, misses ss by 3.66 ns; 139 mW at tt with a default activity (estimate) |

Open items:

- Release 1.2: the partition's `clk` port net is 166.7 fF against 1.0's 157 fF (1.1: 190 fF), with the trunk rule
  back on every ruled net; the partition's power goal is met by 0.031 mW (24.169 mW).
- Mutants: the full-counter test (`make check-counter-full`) is a bench of its own, so sign-off's mutant check
  still counts that mutant as a survivor (the bars pass).
- The flow's extraction is OpenROAD's with the kit's nominal rules, scaled as `signoff` scales it; no other
  extractor was compared. Scan shift is simulated without delays.
- Density was not checked (sign-off's DRC notes it). The GDS has filler cells but no metal or active fill, which
  is left to the chip.
- No chip-level run has used the hand-off views (integration notes, section Not checked).
- Release 1.1's run 030 was resumed once in its build folder after the make rules' fault, and the partition's
  `--record` sign-off in it did not compare the lock. Runs 036 and 038 built the same 1.0 and 1.1 databases again
  from an empty folder without a stop, with the lock compared by every sign-off; they did not run the 1.1 sign-offs
  or the 1.1 hand-off.
- Release 1.1: the partition's power goal is met by only 0.04 mW. Data cells and the top's long-net repeaters were
  not sized down (`repair_timing -recover_power` crashed on the 1.0 partition, run 027). The delay chains are tuned
  at slow only, so they end up to 0.057 ns early at fast, which the recovery's hold repair takes back. The
  partition's `clk` pin load grew from 157 to 190 fF, because its port net was routed again without the tree's
  double-spacing rule; the top's tree was timed and signed off with it.

What closed the top and its hand-off, each step measured on its own run (records 019 to 026):

- The estimates before routing use wire and layer values fitted to each level's own routed extraction
  (scripts/rc_correlation), with each corner's own extraction factor.
- The top's clock root wire is left as the tree builder balanced it (run 021).
- The partition counts on 0.5 ns of minimum input delay at `rst_n` and the scan inputs, which the top provides
  from its north edge, instead of putting 1.3 ns of delay cells behind them (run 020).
- The timing views add the SDC's derates to their setup and hold values, are written without the SDC's drivers
  but with their edges, and take each clock tree path from `report_clock_latency`, because OpenSTA's model writer
  leaves a partition's own tree out of it (integration notes, sections Clocks and Timing models against the routed
  levels).
- The top's `clk` is buffered beside its pin right after the clock tree is built, so the chip's driver sees
  0.0188 pF instead of the 0.2 pF port net, and the top's timing model then agrees with the routed top (runs 025
  and 026).
- The bank clock-gate mutant is proved equivalent under the merger's drain rule, and the rule itself is proved on
  the top's run control, framer, merger and a whole partition (`make check-mutant-proofs`).

## Tools

The project needs the machine's EDA tools as installed: `signoff` (the project's sign-off command; only its
`SIGNOFF PASS` counts as signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, SymbiYosys with Yices (the mutant proofs), Python 3 with NumPy, and the IHP SG13G2 and sky130 PDKs under `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI checks: lock, model, cases, bench, coverage and mutants per level, mutant proofs, partition flow, early sign-off |
| `make cases`, `make model-test` | regenerate tests/cases from the reference model, and its self-check |
| `make part-place`, `make top-place` | each level's flow through global placement |
| `make part-gds`, `make top-gds` | each level through clock tree, routing, ECO, the ECO's mend round, fill and GDS |
| `make part-abstract`, `make top-abstract` | each level's LEF and timing views |
| `make handoff` | every signed-off view of both levels in build/handoff with a manifest, and an SDC per mode and corner with the port references resolved; fails on a view not from the signed-off database or an SDC port group that does not time within 5 ps of sign-off |
| `make check-handoff-sdc`, `make check-sdc-budget` | the hand-off's SDCs against sign-off per port group; the same on a copy with one budget moved, which must fail |
| `make check-handoff-timing`, `make handoff-clock-latency` | the hand-off's timing models against the routed levels per port group; each level's clock insertion delay |
| `make check-port-table` | every memory and clock-gate wrapper of the sky130 reference against the final netlists |
| `make -j2 signoff` | both levels from the RTL to GDS, `signoff run --record` on each, then every own check; fails unless both give SIGNOFF PASS and every check passes (runs 023 to 026: both PASS, every check passes) |
| `make -j3 release-1-0` | the release run of release 1.0: `make signoff`, then `signoff run --release` on both levels, the top's views and the hand-off with its timing check and clock latency, and the sky130 reference with its bench runs and the port table; fails unless every step passes (run 026, as `make -j3 release` of commit 3f385f3: every step passes) |
| `make part-recover`, `make top-recover` | release 1.1: the power recovery stage on each level's signed-off 1.0 database, in build/flow/LEVEL_1_1 (the top on the recovered partition's views) |
| `make -j2 signoff-1-1` | both recovered levels, `signoff run --record` on signoff/fld_part_1_1.toml and signoff/quorn_fld_1_1.toml, then every own check on the recovered levels |
| `make -j3 release-1-1` | the release run of release 1.1: the 1.0 databases, `make signoff-1-1`, then `signoff run --release` on both 1.1 configurations side by side, the hand-off of the recovered levels with its checks (`make release-1-1-handoff`, into build/handoff_1_1), and the sky130 reference with its bench runs and the port table; fails unless every step passes (run 030, from a clean checkout of c67c19e, resumed once: every step passes) |
| `make part-eco`, `make top-eco` | release 1.2: spare groups, decaps, the trunk rule and hold cells on each level's signed-off 1.1 database, in two passes, in build/flow/LEVEL_1_2 |
| `make check-trunk-rule`, `make decap-trial` | the ruled clock nets of 1.0 against the 1.2 databases; decaps in every gap of both 1.1 levels through the kit's DRC deck |
| `make part-eco-image`, `make top-eco-image` | pictures of a 1.2 level with its spare groups and decaps marked, and a close view of one spare group |
| `make -j2 signoff-1-2` | both 1.2 levels, `signoff run --record` on signoff/fld_part_1_2.toml and signoff/quorn_fld_1_2.toml, then every own check and the trunk rule check on the 1.2 levels |
| `make -j3 release` (`release-1-2`) | the release run of release 1.2: the 1.0 and 1.1 databases, `make signoff-1-2`, `signoff run --release` on both 1.2 configurations, the hand-off of the 1.2 levels with their spare lists and its checks (into build/handoff_1_2), and the sky130 reference with its bench runs and the port table; a failed step is recorded and the rest runs, and the summary fails unless every step passes (run 038, from a clean checkout of dfb0b24: every step passes) |
| `python3 scripts/power_breakdown.py build/signoff/LEVEL/power/instances.tsv` | a level's sign-off power by kind of cell and by master |
| `make check-floorplan-part`, `make check-floorplan-top` | floorplan and scan targets of a placed level |
| `make check-scan`, `make check-x` | scan shift through every chain, four-state run of the RTL |
| `make check-collision`, `make check-mutant-proofs` | the same-word assertion firing on a copy with the loop's forwarding broken; equivalence proofs of surviving mutants and the drain rule that one of them needs |
| `make check-counter-full` | the drop counters preloaded near full must hold 0xFFFF_FFFF (`COUNTER_MUTANT=1` must fail) |
| `make check-flat-sta`, `make check-clock-levels`, `make check-tm2` | flat timing, cross-level clocks, TopMetal2 spacing |
| `make reference reference-sim` | the sky130 reference netlist and its bench runs |
| `signoff run signoff/fld_part.toml` | sign-off of the partition, then `signoff/quorn_fld.toml` for the top |

## Repository

- rtl/: the RTL, one module per file, with the memory and clock-gate wrappers in rtl/sg13g2/ and rtl/sky130/.
- tb/: the top-level testbench. model/: the reference model and the case generator. tests/cases/: generated cases.
- constraints/: SDC by level and mode. flow/: the Yosys and OpenROAD scripts, one a stage. mk/: make rules.
- signoff/: sign-off configurations and the locked limits. scripts/: the project's own checks.
- doc/: the design specification, the interface specification, the design review, integration notes and the port
  table. runs/: the run table, run records and layout pictures.
