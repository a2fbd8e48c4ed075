# Quorn-FLD

Quorn-FLD is the single-pulse polarimetric folder of a pulsar timing back end, ported from sky130 to IHP SG13G2 at
115 MHz. Four hardened partitions (`fld_part`) each take one channel group of dual-polarization voltage samples,
rotate them by the channel's inverse Faraday rotation, form Stokes I, Q, U and V and fold them into 512 phase bins.
The top (`quorn_fld`) drains the four sub-band profiles at every rotation, streams them on a 64-bit profile port,
and keeps a running average that software requests over APB. The block holds 18 SRAM macros and passes the
spectrometer's 288-bit bus through two register stages.

![Routed top](runs/quorn_fld-route-small.png)

## Status

The block is **not signed off**. The figures below come from run 020, one `make -j2 signoff` from a clean checkout
of commit 44055ee (3 h 2 min), unless a row names another run. Commits after it change the top's clock tree step
(tried in run 021 on run 020's placement), the wire values of the estimates before routing, which are now fitted to
each level's own extraction (tried in run 022 from run 021's clock tree), the fast corner's extraction scale, the
timing views (they now carry the SDC's OCV derates on their setup and hold values), the mutant proofs and CI. Runs
021 and 022 are not clean builds, and no `make signoff` has run with these commits. The RTL is frozen
at commit 216dc6b, apart from the memory wrapper's simulation-only reset input of run 015.

- **Partition (`fld_part`).** SIGNOFF PASS in run 020, all 28 checks: setup +0.039 ns, hold +0.075 ns, 26.7 mW.
- **Top (`quorn_fld`).** SIGNOFF FAIL in run 020 on slack alone: −0.531 ns at slow in function mode from
  `g_port[2].u_port.rvalid` into the output queue's clock gates and write data (35 endpoints). The other 29 checks
  pass, DRC, LVS, electrical, clocks, IR drop, gate-level runs and levels among them. A buffer that the clock step
  put on the wire from `clk` to the tree caused most of it (run 020 record); run 021, without that buffer, ended
  its ECO at −0.244 ns on the same paths, and run 022, with the fitted wire values, its detailed route at
  −0.248 ns against run 021's −0.860 ns and its ECO at +0.219 ns. Run 022's layout passes every design check of
  its sign-off (setup +0.219 ns, hold +0.063 ns; only `record` failed, against run 020's figures) and flat timing
  at every mode and corner, but it is a trial on run 020's placement and partition, not a clean build.
- **Own checks in run 020.** Scan shift, four-state run, same-word check, clock levels, TopMetal2 spacing and both
  floorplan checks pass. Flat timing fails in function mode at slow (−0.531 ns) on the same paths; the scan inputs
  and `rst_n` into the partitions, which decided run 019, now pass there (+0.180 and +0.112 ns).
- **Mutant proofs.** `make check-mutant-proofs` passes at the current commit (every proof holds, every control
  fails), and CI runs it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| partition setup at slow 1.08 V 125 C | 8.695 ns, 260 ps uncertainty, 5% OCV | +0.039 ns | run 020, partition sign-off |
| partition hold at slow, typical and fast | 50 ps uncertainty | +0.075 ns | run 020, partition sign-off |
| partition slew, capacitance, fanout | Liberty limits | pass | run 020, partition sign-off |
| partition IR drop, DRC, LVS, routing, antennas | 1.5% per rail; clean | pass (SRAMs as the kit's black boxes) | run 020, partition sign-off |
| top setup at slow 1.08 V 125 C | 8.695 ns, 260 ps uncertainty, 5% OCV | −0.531 ns (`g_port[2].u_port.rvalid` into `u_framer.u_fifo`); +0.219 ns on run 022's trial layout | run 020, top sign-off; run 022, sign-off of the trial layout |
| top hold at slow, typical and fast | 50 ps uncertainty | +0.078 ns | run 020, top sign-off |
| top slew, capacitance, fanout | Liberty limits | pass | run 020, top sign-off |
| top IR drop, DRC, LVS, routing, antennas, clocks | 1.5% per rail; clean | pass | run 020, top sign-off |
| sample ports | a buffer between every port and the logic | all 160, in a strip of top rows | run 020, sign-off and floorplan check |
| flat timing of the whole block | met | fails in function mode at slow, −0.531 ns on the same paths; the other three mode and corner pairs pass. Run 022's trial layout passes all four (+0.031 ns at slow) | run 020, `make check-flat-sta`; run 022, scripts/flat_sta |
| cross-level clocks | boundary skew as specified | pass | run 020, `make check-clock-levels` |
| scan shift through every chain | all chains | 21 top and 4 partition chains pass | run 020, `make check-scan` |
| TopMetal2 spacing (TM2.bR) in the final GDS | none under 5 um | 0 violations | run 020, `make check-tm2` |
| sustained sample rate | 455 MS/s or more | 460 MS/s | run 020, bench run `test=workload` |
| coverage | 90% of lines and branches | pass at both levels | run 020 |
| mutants | 26 of 30 and 14 of 20 | pass at both levels | run 020 |
| partition cells at synthesis | planned 17,500 | 17,554 at `CHANS` = 8 | runs/007-channel-table-size.rst |
| outline | rectangular, near 4:3 | 3,300.96 x 2,475.9 um die (4:3), 3,260.64 x 2,438.1 um core | run 020, sign-off goals |
| flat utilization at the floorplan | 52% | 52.05% | run 016, floorplan check |
| channels between partitions | at most 40 um | 37.8 um | run 016, floorplan check |
| detailed routing of the top | | 49 min, two antenna rounds (run 021: 43 min) | run 020 |
| sky130 reference at 100 MHz | netlist passes the top testbench | 12 of 12 runs pass at commit 2974593; meets tt and ff, misses ss by 3.66 ns; 139 mW at tt with a default activity (estimate) | runs/reference-100mhz.rst |

Closed in runs 020 and 021 and the work before them:

- The estimates before routing take the extraction's capacitance scale of each corner (1.12 at slow, 0.88 at fast).
  The partition's setup after detailed routing went from −0.063 ns (run 019) to +0.008 ns.
- The partition counts on 0.5 ns of minimum input delay at `rst_n` and the scan inputs, which the top provides
  from its north edge, instead of putting 1.3 ns of delay cells behind them. The far partition's scan and reset
  paths no longer limit the top.
- The top's clock root wire is left as the tree builder balanced it (commit 3651fde, run 021): hold delay cells at
  global route 1,369 against 2,815 in run 020.
- The bank clock-gate mutant is proved equivalent under the merger's drain rule, after a fault in the proof
  script that freed some compared conditions was fixed, so every mutant proof passes.
- The timing views add the SDC's derates to their setup and hold values (integration notes, section Timing models
  against the routed levels).
- Each level's estimates before routing use wire and layer values fitted to its own routed extraction
  (scripts/rc_correlation). On the top the worst 200 endpoints at global route read a median of 0.045 ns more
  slack than routed, against 0.750 ns with the platform's values, and run 022's detailed route lost 0.33 ns to its
  global route instead of 0.81 ns.
- Every two-corner extraction of the flow wrote its fast SPEF at 0.786 times nominal, not 0.88, because
  `adjust_rc` does not chain. Each corner now passes its own factor.

Open items:

- One `make signoff` from a clean checkout of the current commit. The output queue's paths from
  `g_port[2].u_port.rvalid` decide the top: they lost about 0.8 ns between global and detailed routing with the
  platform's wire values and 0.33 ns with the fitted ones (run 022), most of the rest being coupling on long Metal5
  nets. Short nets read pessimistic at global route with either set of values, so the partition's global route
  reads −0.358 ns with the fitted values against +0.008 ns routed.
- Mutants: the full-counter test is not part of the sign-off bench, so the sign-off's mutant check still counts it
  as a survivor (the bars pass). The bank proof holds only under the merger's drain rule, which is taken from the
  interface specification (section Partition ports) and not proved on the merger.
- The hand-off's Liberty models now carry the derates, but `make check-handoff-timing` still fails at slow on
  three port groups by up to 7 ps over its 50 ps bound on run 019's databases, from the drivers of the model's ports (integration notes).
  The hand-off views are still those of run 014, and a sign-off must run with the new views before `make handoff`
  can collect them.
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
| `make -j2 signoff` | both levels from the RTL to GDS, `signoff run --record` on each, then every own check; fails unless both give SIGNOFF PASS and every check passes (run 020: partition PASS, top FAIL on slack) |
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
