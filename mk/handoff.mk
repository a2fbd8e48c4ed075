## handoff                    both levels' GDS, LEF, Liberty, netlist, SPEF and an SDC per mode and corner in
##                            build/handoff, with a manifest; builds nothing, and fails on a missing view, one not
##                            from the signed-off database, or an SDC whose port groups do not time as at sign-off
## check-handoff-sdc          the hand-off's SDCs read on its own views, each port group against sign-off's slack
## check-sdc-budget           the same on a copy of the partition's slow functional SDC with one budget moved, which
##                            must fail
## check-handoff-timing       the hand-off's Liberty models against the routed levels, port group by port group
## handoff-clock-latency      each level's clock insertion delay per corner, on its routed database
## check-view-derates         the Liberty derate step on a written model, and on broken copies that it must refuse
## check-port-table           the sky130 reference's memory and clock-gate wrappers against the final netlists

HANDOFF := build/handoff
HANDOFF_THREADS := 3

# The database stage, the suffix of each level's folder under build/flow and
# each level's sign-off configuration (its folder under build/signoff) that
# the hand-off is taken from. Release 1.1 sets HANDOFF_SUFFIX=_1_1.
HANDOFF_STAGE ?= 6_final
HANDOFF_SUFFIX ?=
HANDOFF_SIGNOFF_PART ?= $(PART)$(HANDOFF_SUFFIX)
HANDOFF_SIGNOFF_TOP ?= $(TOP)$(HANDOFF_SUFFIX)
HANDOFF_SPARES ?=
HANDOFF_SIGNOFF_NAMES = --signoff-name=$(PART)=$(HANDOFF_SIGNOFF_PART) --signoff-name=$(TOP)=$(HANDOFF_SIGNOFF_TOP)

# The views are taken as they stand. Each must be the file that sign-off read
# (build/signoff/LEVEL/report.json lists them with their sha256), or equal to
# the view written again from the signed-off database in a fresh session.
# The SDCs are written per mode and corner from the constraints that sign-off
# read, and the hand-off stands only if each of them, read with the staged
# views alone, times every port group within HANDOFF_SDC_BOUND of sign-off.
HANDOFF_SDC_BOUND := 0.005

.PHONY: handoff
handoff:
	python3 scripts/handoff/collect.py --flow $(FLOW) --signoff build/signoff --out $(HANDOFF) \
	  --work build/handoff_check --threads $(HANDOFF_THREADS) --stage $(HANDOFF_STAGE) --folder-suffix "$(HANDOFF_SUFFIX)" $(HANDOFF_SIGNOFF_NAMES) \
	  --bound $(HANDOFF_SDC_BOUND) $(HANDOFF_SPARES) $(PART) $(TOP)

# HAND-OFF SDC
# The check of make handoff, again on the hand-off as it stands. Sign-off
# records each endpoint's worst slack, not each port group's, so the check
# replays sign-off's session of each mode and corner (its Liberty files,
# database, SPEF and effective.sdc), requires it to list every endpoint slack
# of sta.tsv again, and takes each group's worst slack from there.
.PHONY: check-handoff-sdc
check-handoff-sdc:
	python3 scripts/handoff/check_sdc.py --handoff $(HANDOFF) --signoff build/signoff --work build/handoff_check/sdc \
	  --threads $(HANDOFF_THREADS) --bound $(HANDOFF_SDC_BOUND) $(HANDOFF_SIGNOFF_NAMES) $(PART) $(TOP)

# The first -max input budget of the partition's slow functional SDC (the
# samples, 4.0 ns) is moved by 0.1 ns in a copy, and the check must fail on
# that group's setup.
SDC_BUDGET := build/sdc_budget

.PHONY: check-sdc-budget
check-sdc-budget:
	@rm -rf $(SDC_BUDGET); mkdir -p $(SDC_BUDGET)/sdc
	@sdc=$(HANDOFF)/sdc/$(PART).func.slow.sdc; copy=$(SDC_BUDGET)/sdc/$(PART).func.slow.sdc; \
	sed '0,/ -max 4.0 \[get_ports /s// -max 4.1 [get_ports /' $$sdc > $$copy; \
	if cmp -s $$sdc $$copy; then echo "FAIL no -max 4.0 input budget in $$sdc"; exit 1; fi; \
	diff $$sdc $$copy; \
	if python3 scripts/handoff/check_sdc.py --handoff $(HANDOFF) --sdc-dir $(SDC_BUDGET)/sdc --signoff build/signoff \
	    --work $(SDC_BUDGET)/work --threads $(HANDOFF_THREADS) --bound $(HANDOFF_SDC_BOUND) $(HANDOFF_SIGNOFF_NAMES) \
	    --mode func --corner slow $(PART) > $(SDC_BUDGET)/check.log 2>&1; then \
	  cat $(SDC_BUDGET)/check.log; echo "FAIL the check passed $$copy"; exit 1; \
	fi; \
	grep '^FAIL\|refused\|faults' $(SDC_BUDGET)/check.log; \
	grep -q '^FAIL $(PART) func slow group 1 .* setup: hand-off' $(SDC_BUDGET)/check.log \
	  || { echo "FAIL the check failed, but not on the moved budget"; exit 1; }; \
	echo "the check refuses the copy with the moved budget"

# HAND-OFF TIMING
# Each level's Liberty model, under a wrapper made from its netlist, against
# its routed database and SPEF, one session a corner each. Figures are the
# clock-to-output delay and the input setup and hold requirement, all from
# the clock port's edge. The bound is the 50 ps hold uncertainty of both SDCs,
# the smallest margin that chip-level timing adds to the model's figures.
# HANDOFF_OCV=0 times both sessions without OCV derates. The models' setup
# and hold values carry the derates, so that run wants a hand-off made from
# the models as written before (LEVEL_CORNER.model.lib in the flow folder).
HANDOFF_OCV ?= 1
HANDOFF_TIMING ?= build/handoff_timing
HANDOFF_BOUND := 0.050
HANDOFF_CORNERS := slow typ fast

.PHONY: check-handoff-timing
check-handoff-timing:
	@mkdir -p $(HANDOFF_TIMING)
	@for level in $(PART) $(TOP); do \
	  python3 scripts/handoff/wrapper.py $(HANDOFF)/netlist/$$level.v $$level $(HANDOFF_TIMING)/$${level}_chip.v || exit 1; \
	  for corner in $(HANDOFF_CORNERS); do \
	    rm -f $(HANDOFF_TIMING)/$${level}_$$corner.*; \
	    DESIGN=$$level CORNER=$$corner OCV=$(HANDOFF_OCV) HANDOFF=$(HANDOFF) WRAPPER=$(HANDOFF_TIMING)/$${level}_chip.v \
	    OUT=$(HANDOFF_TIMING)/$${level}_$$corner.model.tsv \
	      openroad -threads $(HANDOFF_THREADS) -no_init -no_splash -exit scripts/handoff/timing_model.tcl \
	      > $(HANDOFF_TIMING)/$${level}_$$corner.model.log 2>&1 \
	      || { tail -n 5 $(HANDOFF_TIMING)/$${level}_$$corner.model.log; echo "FAIL $$level $$corner: model session"; }; \
	    DESIGN=$$level OCV=$(HANDOFF_OCV) BUILD=$(FLOW)/$${level}$(HANDOFF_SUFFIX) FLOW_DIR=flow THREADS=$(HANDOFF_THREADS) CORNER=$$corner \
	    STAGE=$(HANDOFF_STAGE) SPEF=$(HANDOFF)/spef/$${level}_$$corner.spef OUT=$(HANDOFF_TIMING)/$${level}_$$corner.routed.tsv \
	    VIEW_SCRIPT=scripts/handoff/timing_routed.tcl \
	      openroad -no_init -no_splash -exit scripts/handoff/session.tcl \
	      > $(HANDOFF_TIMING)/$${level}_$$corner.routed.log 2>&1 \
	      || { tail -n 5 $(HANDOFF_TIMING)/$${level}_$$corner.routed.log; echo "FAIL $$level $$corner: routed session"; }; \
	  done; \
	done
	python3 scripts/handoff/compare_timing.py --dir $(HANDOFF_TIMING) --bound $(HANDOFF_BOUND) \
	  --levels $(PART) $(TOP) --corners $(HANDOFF_CORNERS)

# VIEW DERATES
# flow/timing_view.tcl moves each setup and hold value of the written model by
# the derate that it measured, and sets each clock tree path to the measured
# latency. The step runs here on the partition's model as written, which it
# must pass, and on copies broken one way each, which it must refuse: a check
# type it does not know, a check table with axes, a condition on a check, a
# group it does not know, a missing measurement, a margin that the measurement
# does not reproduce, a clock tree path whose written delay is not the measured
# delay to the sink pin, a missing latency and a latency of a clock tree path
# that the model does not have.
VIEW_DERATES := build/view_derates
VIEW_DERATE_SOURCE ?= $(FLOW)/$(PART)/$(PART)_slow

.PHONY: check-view-derates
check-view-derates:
	@mkdir -p $(VIEW_DERATES)
	@model=$(VIEW_DERATE_SOURCE).model.lib; derates=$(VIEW_DERATE_SOURCE).derates.tsv; trees=$(VIEW_DERATE_SOURCE).clock_trees.tsv; \
	python3 flow/derate_checks.py --liberty $$model --derates $$derates --clock-trees $$trees --out $(VIEW_DERATES)/good.lib || exit 1; \
	sed '0,/timing_type : setup_rising;/s//timing_type : recovery_rising;/' $$model > $(VIEW_DERATES)/type.lib; \
	sed '0,/rise_constraint(scalar) {/s//rise_constraint(template_1) {/' $$model > $(VIEW_DERATES)/table.lib; \
	sed '0,/timing_type : hold_rising;/s//timing_type : hold_rising;\n        when : "scan_mode";/' $$model > $(VIEW_DERATES)/when.lib; \
	sed '0,/      timing() {/s//      internal_power() {\n      }\n      timing() {/' $$model > $(VIEW_DERATES)/group.lib; \
	sed '2d' $$derates > $(VIEW_DERATES)/missing.tsv; \
	awk -F'\t' 'BEGIN { OFS = "\t" } NR == 2 { $$5 = sprintf("%.5f", $$5 + 0.01) } { print }' $$derates > $(VIEW_DERATES)/margin.tsv; \
	awk -F'\t' 'BEGIN { OFS = "\t" } NR == 2 { $$5 = sprintf("%.5f", $$5 + 0.01) } { print }' $$trees > $(VIEW_DERATES)/network.tsv; \
	sed '2d' $$trees > $(VIEW_DERATES)/no_latency.tsv; \
	awk -F'\t' 'BEGIN { OFS = "\t" } { print } NR == 2 { $$1 = $$1 "_extra"; print }' $$trees > $(VIEW_DERATES)/extra.tsv; \
	out=$(VIEW_DERATES); \
	for broken in $$out/type.lib:$$derates:$$trees $$out/table.lib:$$derates:$$trees $$out/when.lib:$$derates:$$trees \
	    $$out/group.lib:$$derates:$$trees $$model:$$out/missing.tsv:$$trees $$model:$$out/margin.tsv:$$trees \
	    $$model:$$derates:$$out/network.tsv $$model:$$derates:$$out/no_latency.tsv $$model:$$derates:$$out/extra.tsv; do \
	  liberty=$${broken%%:*}; rest=$${broken#*:}; table=$${rest%%:*}; tree_table=$${rest#*:}; \
	  if python3 flow/derate_checks.py --liberty $$liberty --derates $$table --clock-trees $$tree_table \
	      --out $(VIEW_DERATES)/broken.lib; then \
	    echo "FAIL $$broken: accepted"; exit 1; \
	  fi; \
	done; \
	echo "derate step passes the written model and refuses 9 broken copies"

# CLOCK LATENCY
# Each level's insertion delay at each clock port and corner, on its routed
# database and the hand-off's SPEF.
.PHONY: handoff-clock-latency
handoff-clock-latency:
	@mkdir -p $(HANDOFF_TIMING)
	@printf 'level\tcorner\tclock\tsinks\tcount\tmin_ns\tmean_ns\tmax_ns\n' > $(HANDOFF_TIMING)/clock_latency.tsv
	@for level in $(PART) $(TOP); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    DESIGN=$$level BUILD=$(FLOW)/$${level}$(HANDOFF_SUFFIX) FLOW_DIR=flow THREADS=$(HANDOFF_THREADS) CORNER=$$corner \
	    STAGE=$(HANDOFF_STAGE) SPEF=$(HANDOFF)/spef/$${level}_$$corner.spef OUT=$(HANDOFF_TIMING)/clock_latency.tsv \
	    VIEW_SCRIPT=scripts/handoff/clock_latency.tcl \
	      openroad -no_init -no_splash -exit scripts/handoff/session.tcl > $(HANDOFF_TIMING)/clock_latency_$${level}_$$corner.log 2>&1 \
	      || { tail -n 5 $(HANDOFF_TIMING)/clock_latency_$${level}_$$corner.log; exit 1; }; \
	  done; \
	done
	@column -t -s "$$(printf '\t')" $(HANDOFF_TIMING)/clock_latency.tsv

# WRAPPER CELLS
# Every memory and clock-gate wrapper of the sky130 reference netlist against
# the same wrapper in the final netlists of both levels, for the port table.
PORT_TABLE_REFERENCE ?= build/reference/quorn_fld.v
PORT_TABLE_TOP ?= $(FLOW)/$(TOP)$(HANDOFF_SUFFIX)/$(HANDOFF_STAGE).v
PORT_TABLE_PART ?= $(FLOW)/$(PART)$(HANDOFF_SUFFIX)/$(HANDOFF_STAGE).v

.PHONY: check-port-table
check-port-table:
	python3 scripts/wrapper_cells.py --reference $(PORT_TABLE_REFERENCE) --top $(PORT_TABLE_TOP) --part $(PORT_TABLE_PART) \
	  --part-instances u_part0 u_part1 u_part2 u_part3 --out build/wrapper_cells.tsv
