# Quorn-FLD

Quorn-FLD is the single-pulse polarimetric folder of a pulsar timing back end, ported from sky130 to IHP SG13G2 at
115 MHz. Four hardened partitions (`fld_part`) each take one channel group of dual-polarization voltage samples,
rotate them by the channel's inverse Faraday rotation, form Stokes I, Q, U and V and fold them into 512 phase bins.
The top (`quorn_fld`) drains the four sub-band profiles at every rotation, streams them on a 64-bit profile port,
and keeps a running average that software requests over APB. The block holds 18 SRAM macros and passes the
spectrometer's 288-bit bus through two register stages.

![Routed partition](runs/fld_part-route-small.png)

## Status

The block is **not signed off**: the partition is, and the top is not yet. Figures are from the clean build and the
sign-off runs of run 014 (runs/014-clean-build-and-signoff.rst): the partition built at commit 1a1311d and signed
off at 0d9750e, the top built at 9fbb631 and signed off at d5d9bd4. The RTL is frozen at commit 216dc6b.

- **Partition (`fld_part`): SIGNOFF PASS.** Its whole `signoff` run passes all 29 checks that apply, DRC, LVS, IR
  drop, routing, antenna, equivalence, crossings, gate-level runs, coverage and mutants among them.
- **Top (`quorn_fld`): SIGNOFF OPEN.** It reaches GDS on the signed-off partition, and its `signoff` run leaves
  three checks open, each listed in signoff/pending: setup by 32 ps at one endpoint of the output queue, electrical
  (edges into two average-memory inputs, nine register outputs over 300 fF, and the 160 sample ports that run
  straight to the partitions' pins), and one gate-level run from an all-ones start. The other 27 checks pass, DRC, LVS, IR drop, routing,
  clocks, crossings, equivalence, bench, coverage, mutants and the check of its hardened partitions among them.

| Target | Specification | Measured | Source |
|---|---|---|---|
| partition setup at slow 1.08 V 125 C | 8.695 ns, 260 ps uncertainty, 5% OCV | +0.038 ns | run 014, partition sign-off |
| partition hold at slow, typical and fast | 50 ps uncertainty | +0.075 ns (fast) | run 014, partition sign-off |
| partition IR drop per rail | 1.5% | 0.060% VDD, 0.049% VSS | run 014, partition sign-off |
| partition DRC, LVS, routing, antennas | clean | clean (SRAMs as the kit's black boxes) | run 014, partition sign-off |
| top setup at slow 1.08 V 125 C | 8.695 ns, 260 ps uncertainty, 5% OCV | −0.032 ns, one endpoint | run 014, top sign-off |
| top hold at slow, typical and fast | 50 ps uncertainty | +0.014 ns | run 014, top sign-off |
| top IR drop per rail | 1.5% | 0.143% VDD, 0.117% VSS | run 014, top sign-off |
| top LVS, routing, antennas, clocks | clean | pass | run 014, top sign-off |
| top DRC | clean | clean (the partitions' GDS included, SRAMs as the kit's black boxes) | run 014, top sign-off |
| flat timing of the whole block | met | setup −0.044 ns (1 endpoint), hold −0.098 ns on the spectrometer bus inputs | run 014, `make check-flat-sta` |
| TopMetal2 spacing (TM2.bR) in the final GDS | none under 5 um | 0 violations | run 014, `make check-tm2` |
| sustained sample rate | 455 MS/s or more | 460.0 MS/s | run 014, bench run `test=workload` |
| coverage | 90% of lines and branches | partition 100% / 98.8%, top 100% / 99.1% | run 014 |
| mutants | 26 of 30 and 14 of 20 | partition 29 and 18, top 27 and 16 | run 014 |
| partition cells at synthesis | planned 17,500 | 17,554 at `CHANS` = 8 | runs/007-channel-table-size.rst |
| outline | rectangular, near 4:3 | 3,300.96 x 2,475.9 um die (4:3), 3,260.64 x 2,438.1 um core | run 014, floorplan check |
| flat utilization at the floorplan | 52% | 52.05% | run 014, floorplan check |
| channels between partitions | at most 40 um | 37.8 um | runs/008-outline-at-rtl-freeze.rst |
| sky130 reference at 100 MHz | netlist passes the top testbench | 12 of 12 runs pass; meets tt and ff, misses ss by 3.00 ns on no SRAM arc; 139 mW at tt with a default activity (estimate) | runs/reference-100mhz.rst |

Open items:

- The top's three sign-off misses above. A second ECO round on the routed top is the next step for setup and the
  electrical items. The same-word check of the memory wrapper must move where it can wait for reset.
- Flat timing fails hold at the spectrometer bus inputs by up to 0.098 ns, because the flat session counts port
  delays from the mean clock arrival of all registers, which lies 0.2 ns before the top's own; the budget of these
  ports at the flat level is open.
- Surviving mutants: at the top the drain's and merger's never-reset flags, bit 19 of a drop counter, two test-mode
  mutants, a port's configuration flag and a drain clear bit; in the partition a channel-table entry's reset, the
  swap constant of the accumulator and the bank gate's reset term. Both levels pass their mutant bars, but these
  mutants have no test that catches them. Reading the RTL against the specification, only one of them (the U and V
  average memory enabled in scan mode) changes a specified behaviour at the ports; the never-reset flags are
  flushed by the clock edges of any reset of the specified length, bit 19 of the counter changes only at its full
  count of 2^32 - 1 drops, and the clear bit changes only the order of the bins cleared. This reading is not a
  proof, and the test for the scan-mode case has not been run to the end.
- The hand-off's Liberty models are written without OCV derates, and their input setup and hold requirements lie
  up to 0.31 ns (top) and 0.22 ns (partition) below the routed levels' at slow, against a 50 ps bound
  (integration notes, section Port budgets).
- The flow's extraction is OpenROAD's with the kit's nominal rules, scaled as `signoff` scales it; no other
  extractor was compared.
- The bench cannot place a table or counter write in the exact cycle of the matching event, and scan shift is
  simulated without delays.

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
| `make part-gds`, `make top-gds` | each level through clock tree, routing, ECO, fill and GDS |
| `make part-abstract`, `make top-abstract` | each level's LEF and timing views |
| `make handoff` | every signed-off view of both levels in build/handoff with a manifest; fails on a view not from the signed-off database |
| `make check-handoff-timing`, `make handoff-clock-latency` | the hand-off's timing models against the routed levels per port group; each level's clock insertion delay |
| `make check-port-table` | every memory and clock-gate wrapper of the sky130 reference against the final netlists |
| `make signoff` | both levels from the RTL to GDS, `signoff` on each, then the own layout checks (run 014 ran these steps one by one; the target has not yet run as one command) |
| `make check-floorplan-part`, `make check-floorplan-top` | floorplan and scan targets of a placed level |
| `make check-scan`, `make check-x` | scan shift through every chain, four-state run of the RTL |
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
