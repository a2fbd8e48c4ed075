# Quorn-FLD

Quorn-FLD is the single-pulse polarimetric folder of a pulsar timing back end, ported from sky130 to IHP SG13G2 at
115 MHz. Four hardened partitions (`fld_part`) each take one channel group of dual-polarization voltage samples,
rotate them by the channel's inverse Faraday rotation, form Stokes I, Q, U and V and fold them into 512 phase bins.
The top (`quorn_fld`) drains the four sub-band profiles at every rotation, streams them on a 64-bit profile port,
and keeps a running average that software requests over APB. The block holds 18 SRAM macros and passes the
spectrometer's 288-bit bus through two register stages.

![Routed top](runs/quorn_fld-route-small.png)

## Status

The block is **not signed off**. The figures below come from run 019, one `make -j2 signoff` from a clean checkout
of commit 2974593 (3 h 8 min), unless a row names another run. The ECO changes that followed it (commits 1519a06
and d969296) have been tried on that run's routed top, but no `make signoff` has run with them yet. The RTL is
frozen at commit 216dc6b, apart from the memory wrapper's simulation-only reset input of run 015.

- **Partition (`fld_part`).** SIGNOFF PASS in run 019, all 28 checks: setup +0.048 ns, hold +0.076 ns, 26.5 mW.
- **Top (`quorn_fld`).** SIGNOFF FAIL in run 019 on slack alone: −0.115 ns at slow in function mode from
  `scan_in[13]` into `u_part3` (two endpoints). The other 29 checks pass, DRC, LVS, electrical, clocks, IR drop,
  gate-level runs and levels among them. The ECO of commit d969296, run on the same routed top, gave a layout
  that passes every design check of its sign-off (setup +0.018 ns, hold +0.020 ns), and flat timing misses on it by
  0.023 ns on the same path. That layout is not from a clean build.
- **Own checks in run 019.** Scan shift, four-state run, same-word check, clock levels, TopMetal2 spacing and both
  floorplan checks pass. Flat timing fails in function mode at slow (−0.236 ns) on the same scan input path.

| Target | Specification | Measured | Source |
|---|---|---|---|
| partition setup at slow 1.08 V 125 C | 8.695 ns, 260 ps uncertainty, 5% OCV | +0.048 ns | run 019, partition sign-off |
| partition hold at slow, typical and fast | 50 ps uncertainty | +0.076 ns | run 019, partition sign-off |
| partition slew, capacitance, fanout | Liberty limits | pass | run 019, partition sign-off |
| partition IR drop, DRC, LVS, routing, antennas | 1.5% per rail; clean | pass (SRAMs as the kit's black boxes) | run 019, partition sign-off |
| top setup at slow 1.08 V 125 C | 8.695 ns, 260 ps uncertainty, 5% OCV | −0.115 ns (`scan_in[13]` into `u_part3`); +0.018 ns with the ECO of d969296 on the same route | run 019, top sign-off |
| top hold at slow, typical and fast | 50 ps uncertainty | +0.017 ns | run 019, top sign-off |
| top slew, capacitance, fanout | Liberty limits | pass | run 019, top sign-off |
| top IR drop, DRC, LVS, routing, antennas, clocks | 1.5% per rail; clean | pass | run 019, top sign-off |
| sample ports | a buffer between every port and the logic | all 160, in a strip of top rows | run 019, sign-off and floorplan check |
| flat timing of the whole block | met | fails in function mode at slow, −0.236 ns on `scan_in[13]`; the other three mode and corner pairs pass | run 019, `make check-flat-sta` |
| cross-level clocks | boundary skew as specified | pass | run 019, `make check-clock-levels` |
| scan shift through every chain | all chains | 21 top and 4 partition chains pass | run 019, `make check-scan` |
| TopMetal2 spacing (TM2.bR) in the final GDS | none under 5 um | 0 violations | run 019, `make check-tm2` |
| sustained sample rate | 455 MS/s or more | 460 MS/s | run 019, bench run `test=workload` |
| coverage | 90% of lines and branches | pass at both levels | run 019 |
| mutants | 26 of 30 and 14 of 20 | pass at both levels | run 019 |
| partition cells at synthesis | planned 17,500 | 17,554 at `CHANS` = 8 | runs/007-channel-table-size.rst |
| outline | rectangular, near 4:3 | 3,300.96 x 2,475.9 um die (4:3), 3,260.64 x 2,438.1 um core | run 019, sign-off goals |
| flat utilization at the floorplan | 52% | 52.05% | run 016, floorplan check |
| channels between partitions | at most 40 um | 37.8 um | run 016, floorplan check |
| detailed routing of the top | | 59 min, three antenna rounds (run 016: 42 min, two) | run 019 |
| sky130 reference at 100 MHz | netlist passes the top testbench | 12 of 12 runs pass at commit 2974593; meets tt and ff, misses ss by 3.66 ns; 139 mW at tt with a default activity (estimate) | runs/reference-100mhz.rst |

Closed in run 019 and the work before it:

- The partition's memory outputs are measured in the ECO's mend and buffered above 97% of their limit, since the
  flow's own check passes a pin that is less than 1 fF over. The partition signs off.
- The top buffers nets longer than 500 um before routing, and at global route it puts hold delay cells in front of
  the hold endpoints alone. Setup at global route was −0.037 ns in run 019 against −0.305 ns in run 017, and the
  output queue's paths no longer lead there.
- The top's sign-off, DRC and LVS included, passes every check but slack, and takes under half an hour.
- Bench tests catch the partition reset synchronizer's mutant (the `reset_core` run checks the clk edge at which a
  partition leaves reset) and the full drop counter's mutant (`make check-counter-full`, a bench of its own).
- The sky130 reference netlist passes all twelve bench runs at the current RTL.

Open items:

- One `make signoff` from a clean checkout of the current commit. The scan inputs of the two southern partitions
  enter at the north edge and cross the die, so their setup in function mode has no structural margin: +0.018 ns
  at sign-off after the current ECO, and flat timing reads that path worse than the block's views. Moving those
  ports to the south edge moved the placement, and that trial missed by 0.534 ns at global route and by 1.327 ns
  after detailed routing (run 019).
- Mutants: the top's survivors are answered by proofs (scripts/mutant_proofs, `make check-mutant-proofs`) or by
  tests, but the full-counter test is not part of the sign-off bench, so the sign-off's mutant check still counts
  it. In the partition the bank clock-gate enable proof does not close; the mutant is taken as equivalent on a
  written argument and bench evidence only, so `make check-mutant-proofs` fails. This is listed here rather than
  in signoff/pending, which holds only items of the sign-off command.
- The Liberty models now carry the OCV derates in their setup and hold values, and the top's are written without
  its SDC's drivers. On run 019, `make check-handoff-timing` still fails on three figures at slow: the partition's
  `drn_rdata[35]` clock to output (-0.054 ns), the top's `prof_data[4]` clock to output (-0.050 ns) and its
  `scan_in[18]` setup (-0.057 ns), against a 50 ps bound (integration notes, section Timing models against the
  routed levels). Typ and fast pass. Run 019's sign-off read the earlier partition views and top SDC, and `make handoff`
  collects only the files that sign-off read, so the new views wait for the next sign-off run.
- The flow's extraction is OpenROAD's with the kit's nominal rules, scaled as `signoff` scales it; no other
  extractor was compared. Scan shift is simulated without delays.
- Release 1.0 waits for the closing `make signoff`.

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
| `make handoff` | every signed-off view of both levels in build/handoff with a manifest; fails on a view not from the signed-off database |
| `make check-handoff-timing`, `make handoff-clock-latency` | the hand-off's timing models against the routed levels per port group; each level's clock insertion delay |
| `make check-port-table` | every memory and clock-gate wrapper of the sky130 reference against the final netlists |
| `make -j2 signoff` | both levels from the RTL to GDS, `signoff run --record` on each, then every own check; fails unless both give SIGNOFF PASS and every check passes (run 019: partition PASS, top FAIL on slack) |
| `make check-floorplan-part`, `make check-floorplan-top` | floorplan and scan targets of a placed level |
| `make check-scan`, `make check-x` | scan shift through every chain, four-state run of the RTL |
| `make check-collision`, `make check-mutant-proofs` | the same-word assertion firing on a copy with the loop's forwarding broken; equivalence proofs of surviving mutants |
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
