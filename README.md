# Quorn-FLD

Quorn-FLD is the single-pulse polarimetric folder of a pulsar timing back end, ported from sky130 to IHP SG13G2 at
115 MHz. Four hardened partitions (`fld_part`) each take one channel group of dual-polarization voltage samples,
rotate them by the channel's inverse Faraday rotation, form Stokes I, Q, U and V and fold them into 512 phase bins.
The top (`quorn_fld`) drains the four sub-band profiles at every rotation, streams them on a 64-bit profile port,
and keeps a running average that software requests over APB. The block holds 18 SRAM macros and passes the
spectrometer's 288-bit bus through two register stages.

![Routed top](runs/quorn_fld-route-small.png)

## Status

The block is **not signed off**. No single `make signoff` from a clean checkout has yet given SIGNOFF PASS at both
levels. The figures below name their runs: run 014 (the clean build of the last session, top built at 9fbb631 and
partition at 1a1311d), run 016 (the top rebuilt on run 014's partition with the sample strip, the early memory
clocks and the ECO's mend rounds, built stage by stage from commit 66b3f27's flow), run 017 (`make -j2 signoff`
from a clean checkout of commit 5cb24b5) and run 018 (the sign-off of run 016's top, and the partition rebuilt with
the flow of commit aed12cb). The RTL is frozen at commit 216dc6b, apart from the memory wrapper's
simulation-only reset input of run 015.

- **Partition (`fld_part`).** Run 014's layout passes all 29 checks of its `signoff` run. In run 017 the ECO worked
  hold to 0.1 ns, and its sign-off failed one check, electrical (two pins up to 305.8 fF against 300 fF and 66.8 fF
  against 64 fF). With the margin back at 0.05 ns and the mend rounds (run 018) it passes 28 checks and misses
  one memory output by 0.62 fF (64.62 fF against 64), which the flow's own extraction read under the limit.
- **Top (`quorn_fld`).** Run 016's layout, on run 014's partition, passes every check of its `signoff` run that had
  ended when these figures were written (run 018): slack, electrical, clocks, IR drop, routing, antenna, gate-level
  runs, coverage, mutants and the rest. DRC, LVS and the check of the levels had not ended when that run was
  stopped. Flat timing, clock levels, scan shift and TopMetal2 spacing pass on it too. In run 017 the top, built on
  that run's partition, stopped in its ECO at −0.942 ns setup, before the mend rounds existed, and `make signoff`
  ended there.

| Target | Specification | Measured | Source |
|---|---|---|---|
| partition setup at slow 1.08 V 125 C | 8.695 ns, 260 ps uncertainty, 5% OCV | +0.038 ns | run 014, partition sign-off |
| partition hold at slow, typical and fast | 50 ps uncertainty | +0.075 ns (fast) | run 014, partition sign-off |
| partition IR drop per rail | 1.5% | 0.060% VDD, 0.049% VSS | run 014, partition sign-off |
| partition DRC, LVS, routing, antennas | clean | clean (SRAMs as the kit's black boxes) | run 014 and run 017, partition sign-off |
| partition slew, capacitance, fanout | Liberty limits | pass in run 014; two pins over in run 017, one by 0.62 fF in run 018 | partition sign-off |
| top setup at slow 1.08 V 125 C | 8.695 ns, 260 ps uncertainty, 5% OCV | +0.056 ns | run 018, top sign-off of run 016's layout |
| top hold at slow, typical and fast | 50 ps uncertainty | +0.057 ns (fast) | run 018, top sign-off of run 016's layout |
| top slew, capacitance, fanout | Liberty limits | pass | run 018 |
| top IR drop per rail | 1.5% | pass | run 018 |
| top routing, antennas, clocks | clean | pass | run 018 |
| top DRC and LVS | clean | clean in run 014; not judged on run 016's layout (run 018 stopped before they ended) | top sign-off |
| sample ports | a buffer between every port and the logic | all 160, in a strip of top rows | run 016 floorplan check, run 018 sign-off |
| flat timing of the whole block | met | setup +0.038 ns, hold +0.057 ns (fast), both modes | run 018, `make check-flat-sta` |
| cross-level clocks | boundary skew as specified | pass, largest 0.385 ns | run 018, `make check-clock-levels` |
| scan shift through every chain | all chains | 21 top and 4 partition chains pass | run 018, `make check-scan` |
| TopMetal2 spacing (TM2.bR) in the final GDS | none under 5 um | 0 violations | run 018, `make check-tm2` |
| sustained sample rate | 455 MS/s or more | 460 MS/s | run 018, bench run `test=workload` |
| coverage | 90% of lines and branches | partition 100% / 100%, top pass (3 of 3 items) | run 017 (partition), run 018 (top) |
| mutants | 26 of 30 and 14 of 20 | partition 28 and 18, top 27 and 17 | run 017 (partition), run 018 (top) |
| partition cells at synthesis | planned 17,500 | 17,554 at `CHANS` = 8 | runs/007-channel-table-size.rst |
| outline | rectangular, near 4:3 | 3,300.96 x 2,475.9 um die (4:3), 3,260.64 x 2,438.1 um core | run 016, floorplan check |
| flat utilization at the floorplan | 52% | 52.05% | run 016, floorplan check |
| channels between partitions | at most 40 um | 37.8 um | run 016, floorplan check |
| detailed routing of the top | | 42 min, two antenna rounds (run 014: 71 min, three) | run 016 |
| sky130 reference at 100 MHz | netlist passes the top testbench | 12 of 12 runs pass at commit c67faae; meets tt and ff, misses ss by 3.00 ns (3.66 ns after the wrapper change of run 015), no SRAM arc among the misses; 139 mW at tt with a default activity (estimate) | runs/reference-100mhz.rst, run 015 |

Closed in runs 015 to 018:

- Every sample port and `smp_ready` has a buffer of the top's own, in a strip of top rows at the west edge.
- The average memories are clocked 1 ns ahead of the registers that write them, so their inputs need no hold
  cells, and no slew miss is left at them.
- The ECO mends, on routed wires, the slew and capacitance misses that repair leaves, in a second round too.
- Flat timing counts its port delays from the top's registers, as the top's sign-off does, and passes.
- The memory wrapper's same-word check waits for the partition's reset; the top's gate-level runs pass from all
  ones, and `make check-collision` shows the check firing once the loop's forwarding is broken.
- The bench places table writes, counter clears, swaps, seed waits and a start in the cycles where they meet
  other requests, for every row of the interface specification's table "Where requests meet", at RTL and on both
  netlists, and it catches the U and V average memory enabled in scan mode.
- Detailed routing of the top takes 42 minutes instead of 71, with diodes placed at global route.

Open items:

- One `make signoff` from a clean checkout of the current commit, which the mend rounds and the partition's hold
  margin have not yet had. Run 017 showed that the top's setup through the output queue's write data moves by
  0.6 ns at detailed route when the partition's views change, because that data fans out to 1,056 flops across the
  framer. The ECO's mend now buffers such a driver on its routed wires, but the path has no structural margin.
- The partition's memory output 0.62 fF over its limit after the mend (the mend needs a margin below each limit),
  and the top's DRC, LVS and levels check, which run 018 did not reach on run 016's layout.
- Mutants: the top's survivors are answered by proofs (scripts/mutant_proofs, `make check-mutant-proofs`), except
  bit 19 of a drop counter, which acts only at a full count of 2^32 - 1 drops. In the partition the bank clock-gate
  enable proof does not close, and the reset synchronizer's first stage without reset is not equivalent, so
  `make check-mutant-proofs` fails. They are listed here rather than in signoff/pending, which holds only items of
  the sign-off command.
- The hand-off's Liberty models are written without OCV derates, and their input setup and hold requirements lie
  up to 0.31 ns (top) and 0.22 ns (partition) below the routed levels' at slow, against a 50 ps bound
  (`make check-handoff-timing` fails; integration notes, section Port budgets). The hand-off views are still those of
  run 014.
- The flow's extraction is OpenROAD's with the kit's nominal rules, scaled as `signoff` scales it; no other
  extractor was compared. Scan shift is simulated without delays.
- Release 1.0 waits for the closing `make signoff`.

## Tools

The project needs the machine's EDA tools as installed: `signoff` (the project's sign-off command; only its
`SIGNOFF PASS` counts as signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and the IHP SG13G2 and sky130 PDKs under `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI checks: lock, model, cases, bench, coverage and mutants per level, partition flow, early sign-off |
| `make cases`, `make model-test` | regenerate tests/cases from the reference model, and its self-check |
| `make part-place`, `make top-place` | each level's flow through global placement |
| `make part-gds`, `make top-gds` | each level through clock tree, routing, ECO, the ECO's mend round, fill and GDS |
| `make part-abstract`, `make top-abstract` | each level's LEF and timing views |
| `make handoff` | every signed-off view of both levels in build/handoff with a manifest; fails on a view not from the signed-off database |
| `make check-handoff-timing`, `make handoff-clock-latency` | the hand-off's timing models against the routed levels per port group; each level's clock insertion delay |
| `make check-port-table` | every memory and clock-gate wrapper of the sky130 reference against the final netlists |
| `make -j2 signoff` | both levels from the RTL to GDS, `signoff run --record` on each, then every own check; fails unless both give SIGNOFF PASS and every check passes (run 017 ran it once, to a failed ECO) |
| `make check-floorplan-part`, `make check-floorplan-top` | floorplan and scan targets of a placed level |
| `make check-scan`, `make check-x` | scan shift through every chain, four-state run of the RTL |
| `make check-collision`, `make check-mutant-proofs` | the same-word assertion firing on a copy with the loop's forwarding broken; equivalence proofs of surviving mutants |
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
