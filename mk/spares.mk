## part-eco, top-eco         release 1.2: spare groups, decaps and the clock trunks' spacing rule on each level's
##                            1.1 database, routed and filled in build/flow/LEVEL_1_2 (the top on the 1.2 partition)
## part-eco-views, top-eco-views   GDS, final timing reports, LEF, timing views and spare list of a 1.2 level
## eco-layout                 both 1.2 levels with their views
## part-eco-image, top-eco-image   pictures of a 1.2 level with its spares and decaps marked
## decap-trial                decaps in every gap of both 1.1 levels after routing, through the kit's DRC deck (every
##                            rule at the partition, Metal1 and Via1 at the top), and as the control the partition with
##                            its sg13g2_decap_4 cells 0.10 um off their sites, which must give M1.b markers
## check-trunk-rule           the clock nets ruled in each level's 1.0 database carry the trunk rule in its 1.2
##                            database, and are routed
## check-trunk-rule-demo      the same check against the 1.1 partition, which has no ruled net and must fail
## signoff-1-2                release 1.2: both 1.2 levels, `signoff run --record` on each 1.2 configuration, then
##                            the checks of make signoff and the trunk rule check on the 1.2 levels
## release, release-1-2       release 1.2: make signoff-1-2, sign-off's release bars on both 1.2 configurations, the
##                            hand-off of the 1.2 levels with its spare lists and checks, and the sky130 reference with
##                            its bench runs and the port table; a failed step is recorded and the rest goes on,
##                            and the summary at the end fails. Run it as make -j3 release-1-2.

# RELEASE 1.2
# Each level's 1.2 folder holds the ECO stage (8_eco.odb) and its filled
# result under the names that every level folder uses, as in 1.1. The top is
# timed with the 1.2 partition's views.
PART12 := $(FLOW)/$(PART)_1_2
TOP12 := $(FLOW)/$(TOP)_1_2
SETTINGS_PART12 := PART_BUILD=$(PART12)

ECO_SCRIPTS := $(SIG)/flow/eco_resources.tcl.sha $(SIG)/flow/routing.tcl.sha $(FLOW_COMMON)

.PRECIOUS: $(PART12)/6_final.odb $(TOP12)/6_final.odb

# TRUNK NETS
# The clock nets that carry the tree builder's rule in the 1.0 database.
$(PART12)/trunk_nets.txt: $(FLOW)/$(PART)/6_final.odb $(SIG)/scripts/ruled_nets.py.sha
	@mkdir -p $(dir $@)
	python3 scripts/ruled_nets.py list $(FLOW)/$(PART)/6_final.def > $@

$(TOP12)/trunk_nets.txt: $(FLOW)/$(TOP)/6_final.odb $(SIG)/scripts/ruled_nets.py.sha
	@mkdir -p $(dir $@)
	python3 scripts/ruled_nets.py list $(FLOW)/$(TOP)/6_final.def > $@

# ECO
# Each level starts from its 1.1 database and SPEF files. The 1.1 views are
# prerequisites too, since they write the same SPEF files. The stage runs
# twice: the first pass (LEVEL_1_2/first) lists the endpoints whose hold fell
# below 1.1's, and the second puts a delay cell before each ahead of its route.
PART_ECO_DEPS := $(PART11)/6_final.odb $(foreach corner,slow fast,$(PART11)/reports/final_$(corner).txt $(PART11)/$(PART)_$(corner).lib) \
  $(PART12)/trunk_nets.txt $(ECO_SCRIPTS) $(SIG)/constraints/$(PART).func.sdc.sha $(SIG)/flow/$(PART)/config.tcl.sha
TOP_ECO_DEPS := $(TOP11)/6_final.odb $(foreach corner,slow fast,$(TOP11)/reports/final_$(corner).txt $(TOP11)/$(TOP)_$(corner).lib) \
  $(PART12)/$(PART).lef $(foreach corner,slow typ fast,$(PART12)/$(PART)_$(corner).lib) \
  $(TOP12)/trunk_nets.txt $(ECO_SCRIPTS) $(SIG)/constraints/$(TOP).func.sdc.sha $(SIG)/flow/$(TOP)/config.tcl.sha

.PRECIOUS: $(PART12)/first/6_final.odb $(TOP12)/first/6_final.odb

$(PART12)/first/6_final.odb: $(PART_ECO_DEPS)
	$(call openroad_in,$(PART),$(PART12)/first,flow/eco_resources.tcl,eco,ECO_FROM=$(PART11)/6_final TRUNK_NETS=$(PART12)/trunk_nets.txt)

$(PART12)/6_final.odb: $(PART12)/first/6_final.odb $(PART_ECO_DEPS)
	$(call openroad_in,$(PART),$(PART12),flow/eco_resources.tcl,eco,ECO_FROM=$(PART11)/6_final TRUNK_NETS=$(PART12)/trunk_nets.txt \
	  HOLD_FROM=$(PART12)/first/hold_endpoints.tsv)

$(TOP12)/first/6_final.odb: $(TOP_ECO_DEPS)
	$(call openroad_in,$(TOP),$(TOP12)/first,flow/eco_resources.tcl,eco,ECO_FROM=$(TOP11)/6_final TRUNK_NETS=$(TOP12)/trunk_nets.txt $(SETTINGS_PART12))

$(TOP12)/6_final.odb: $(TOP12)/first/6_final.odb $(TOP_ECO_DEPS)
	$(call openroad_in,$(TOP),$(TOP12),flow/eco_resources.tcl,eco,ECO_FROM=$(TOP11)/6_final TRUNK_NETS=$(TOP12)/trunk_nets.txt $(SETTINGS_PART12) \
	  HOLD_FROM=$(TOP12)/first/hold_endpoints.tsv)

# FINAL REPORTS, GDS, VIEWS AND SPARE LISTS
$(eval $(call recovered_views,$(PART12),$(PART),$(SETTINGS_PART12)))
$(eval $(call recovered_views,$(TOP12),$(TOP),$(SETTINGS_PART12)))

$(PART12)/6_final.gds: $(PART12)/6_final.odb $(SIG)/flow/gds.py.sha
	@echo "$(PART)_1_2: gds"
	@klayout -zz -r flow/gds.py -rd design=$(PART) -rd source=$(PART12)/6_final.def -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs=$(KIT_LEFS) -rd gds=$(KIT_GDS) -rd blocks= -rd out=$@ > $(PART12)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(PART12)/logs/gds.log; rm -f $@; exit 1; }

$(TOP12)/6_final.gds: $(TOP12)/6_final.odb $(PART12)/6_final.gds $(SIG)/flow/gds.py.sha
	@echo "$(TOP)_1_2: gds"
	@klayout -zz -r flow/gds.py -rd design=$(TOP) -rd source=$(TOP12)/6_final.def -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs=$(KIT_LEFS),$(abspath $(PART12)/$(PART).lef) -rd gds=$(KIT_GDS) -rd blocks=$(PART12)/6_final.gds \
	  -rd out=$@ > $(TOP12)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(TOP12)/logs/gds.log; rm -f $@; exit 1; }

# The spare list of a level: every spare instance with its master, place and
# orientation, from the final database.
$(PART12)/spares.tsv: $(PART12)/6_final.odb $(SIG)/scripts/spare_list.tcl.sha
	DESIGN=$(PART) ODB=$< OUT=$@ openroad -no_init -no_splash -exit scripts/spare_list.tcl > $(PART12)/logs/spare_list.log 2>&1 \
	  || { tail -n 20 $(PART12)/logs/spare_list.log; exit 1; }

$(TOP12)/spares.tsv: $(TOP12)/6_final.odb $(SIG)/scripts/spare_list.tcl.sha
	DESIGN=$(TOP) ODB=$< OUT=$@ openroad -no_init -no_splash -exit scripts/spare_list.tcl > $(TOP12)/logs/spare_list.log 2>&1 \
	  || { tail -n 20 $(TOP12)/logs/spare_list.log; exit 1; }

.PHONY: part-eco top-eco part-eco-views top-eco-views eco-layout
part-eco: $(PART12)/6_final.odb
top-eco: $(TOP12)/6_final.odb
part-eco-views: $(PART12)/6_final.gds $(PART12)/reports/final_slow.txt $(PART12)/reports/final_fast.txt \
  $(PART12)/$(PART).lef $(foreach corner,slow typ fast,$(PART12)/$(PART)_$(corner).lib) $(PART12)/spares.tsv
top-eco-views: $(TOP12)/6_final.gds $(TOP12)/reports/final_slow.txt $(TOP12)/reports/final_fast.txt \
  $(TOP12)/$(TOP).lef $(foreach corner,slow typ fast,$(TOP12)/$(TOP)_$(corner).lib) $(TOP12)/spares.tsv
eco-layout: part-eco-views top-eco-views

# TRUNK RULE
.PHONY: check-trunk-rule check-trunk-rule-demo
check-trunk-rule:
	python3 scripts/ruled_nets.py compare $(FLOW)/$(PART)/6_final.def $(PART12)/6_final.def --rule clock_trunk
	python3 scripts/ruled_nets.py compare $(FLOW)/$(TOP)/6_final.def $(TOP12)/6_final.def --rule clock_trunk

check-trunk-rule-demo:
	! python3 scripts/ruled_nets.py compare $(FLOW)/$(PART)/6_final.def $(PART11)/6_final.def --rule clock_trunk

# RELEASE 1.2 SIGN-OFF
CHECKS12 := build/checks_1_2
SETTINGS12 := SIGNOFF_LOG=$(CHECKS12)/signoff CHECKS=$(CHECKS12) LAYOUT_CHECKS=$(CHECKS12) \
  SCAN_STAGE=6_final SCAN_PART_FLOW=$(PART12) SCAN_TOP_FLOW=$(TOP12) \
  FLAT_TOP_NETLIST=build/signoff/$(TOP)_1_2/layout/final.v FLAT_PART_NETLIST=build/signoff/$(PART)_1_2/layout/final.v \
  FLAT_TOP_SPEF=build/signoff/$(TOP)_1_2/parasitics/{corner}.spef FLAT_PART_SPEF=build/signoff/$(PART)_1_2/parasitics/{corner}.spef \
  TM2_GDS=$(TOP12)/6_final.gds CHECK_PART_ODB=$(PART12)/6_final.odb CHECK_TOP_ODB=$(TOP12)/6_final.odb
SIGNOFF12_STEPS := signoff-$(PART)_1_2 signoff-$(TOP)_1_2 check-scan check-x check-collision check-flat-sta \
  check-clock-levels check-tm2 check-floorplan-part check-floorplan-top check-trunk-rule

# Each step writes its status and never stops make; only a summary fails.
# signoff-1-2 ends in the summary of its steps; release-1-2 builds on the
# steps alone (signoff-1-2-steps), so that a failed sign-off or check is
# recorded and the release bars, hand-off and reference still run, and its
# own summary, which names every step, fails at the end.
.PHONY: signoff-1-2 signoff-1-2-part signoff-1-2-levels signoff-1-2-steps signoff-1-2-check-steps signoff-1-2-checks
signoff-1-2-part: part-eco-views
	@$(MAKE) --no-print-directory signoff-1-1-level LEVEL11=$(PART)_1_2 $(SETTINGS12)

signoff-1-2-levels: signoff-1-2-part top-eco-views
	@$(MAKE) --no-print-directory signoff-1-1-level LEVEL11=$(TOP)_1_2 $(SETTINGS12)

signoff-1-2-check-steps:
	$(call step,check-scan,$(MAKE) --no-print-directory check-scan $(SETTINGS12))
	$(call step,check-x,$(MAKE) --no-print-directory check-x $(SETTINGS12))
	$(call step,check-collision,$(MAKE) --no-print-directory check-collision $(SETTINGS12))
	$(call step,check-flat-sta,$(MAKE) --no-print-directory check-flat-sta $(SETTINGS12))
	$(call step,check-clock-levels,$(MAKE) --no-print-directory check-clock-levels $(SETTINGS12))
	$(call step,check-tm2,$(MAKE) --no-print-directory check-tm2 $(SETTINGS12))
	$(call step,check-floorplan-part,$(MAKE) --no-print-directory check-floorplan-part $(SETTINGS12))
	$(call step,check-floorplan-top,$(MAKE) --no-print-directory check-floorplan-top $(SETTINGS12))
	$(call step,check-trunk-rule,$(MAKE) --no-print-directory check-trunk-rule)

signoff-1-2-checks: signoff-1-2-check-steps
	$(call summary,$(SIGNOFF12_STEPS),summary.txt)

signoff-1-2-steps: signoff-1-2-levels
	@$(MAKE) --no-print-directory signoff-1-2-check-steps $(SETTINGS12)

signoff-1-2: signoff-1-2-steps
	@$(MAKE) --no-print-directory signoff-1-2-summary $(SETTINGS12)

.PHONY: signoff-1-2-summary
signoff-1-2-summary:
	$(call summary,$(SIGNOFF12_STEPS),summary.txt)

# RELEASE 1.2
RELEASE12_DIR := build/release_1_2
HANDOFF12 := HANDOFF=build/handoff_1_2 HANDOFF_TIMING=build/handoff_timing_1_2 HANDOFF_SUFFIX=_1_2 HANDOFF_SPARES=--spares
RELEASE12_STEPS := reference reference-sim release-$(PART)_1_2 release-$(TOP)_1_2 handoff check-handoff-timing \
  handoff-clock-latency check-port-table

.PHONY: release-1-2 release-1-2-levels release-1-2-part release-1-2-top release-1-2-views release-1-2-reference \
  release-1-2-handoff release-1-2-summary
release-1-2-part release-1-2-top: signoff-1-2-steps
release-1-2-part:
	@$(MAKE) --no-print-directory release-1-1-level LEVEL11=$(PART)_1_2 $(SETTINGS12) RELEASE_DIR=$(RELEASE12_DIR)

release-1-2-top:
	@$(MAKE) --no-print-directory release-1-1-level LEVEL11=$(TOP)_1_2 $(SETTINGS12) RELEASE_DIR=$(RELEASE12_DIR)

release-1-2-levels: release-1-2-part release-1-2-top

release-1-2-reference:
	@$(MAKE) --no-print-directory release-reference $(SETTINGS12)

release-1-2-views: signoff-1-2-steps release-1-2-reference
	@$(MAKE) --no-print-directory release-1-2-handoff $(SETTINGS12)

release-1-2-handoff:
	@rm -f $(foreach name,handoff check-handoff-timing handoff-clock-latency check-port-table,$(SIGNOFF_LOG)/$(name).status)
	$(call step,handoff,PART_BUILD=$(PART12) $(MAKE) --no-print-directory handoff $(HANDOFF12))
	$(call step,check-handoff-timing,PART_BUILD=$(PART12) $(MAKE) --no-print-directory check-handoff-timing $(HANDOFF12))
	$(call step,handoff-clock-latency,PART_BUILD=$(PART12) $(MAKE) --no-print-directory handoff-clock-latency $(HANDOFF12))
	$(call step,check-port-table,$(MAKE) --no-print-directory check-port-table $(HANDOFF12))

release-1-2: release-1-2-levels release-1-2-views
	@$(MAKE) --no-print-directory release-1-2-summary $(SETTINGS12)

release-1-2-summary:
	$(call summary,$(SIGNOFF12_STEPS) $(RELEASE12_STEPS),release.txt)

.PHONY: release
release: release-1-2

# PICTURES
# The whole level with its spare groups and decaps marked, and a close view
# of one spare group (PART_SPARE_GROUP, TOP_SPARE_GROUP) with its neighbours.
PART_SPARE_GROUP ?= spare_grid_c0r0
TOP_SPARE_GROUP ?= spare_east_c1r3
spare_window = $(shell awk -F'\t' -v group=$(2)_ '$$1 ~ "^"group { x0 = (x0 == "" || $$3 < x0) ? $$3 : x0; y0 = (y0 == "" || $$4 < y0) ? $$4 : y0; \
  x1 = $$3 > x1 ? $$3 : x1; y1 = $$4 > y1 ? $$4 : y1 } END { if (x0 != "") printf "%.1f,%.1f,%.1f,%.1f", x0 - 20, y0 - 20, x1 + 40, y1 + 25 }' $(1))

$(PART12)/6_final_eco.png: $(PART12)/6_final.odb $(SIG)/scripts/eco_image.py.sha
	klayout -zz -r scripts/eco_image.py -rd source=$(PART12)/6_final.def -rd lefs=$(KIT_LEFS) -rd out=$@ -rd width=2400 -rd height=660 -rd routed=1

$(TOP12)/6_final_eco.png: $(TOP12)/6_final.odb $(PART12)/$(PART).lef $(SIG)/scripts/eco_image.py.sha
	klayout -zz -r scripts/eco_image.py -rd source=$(TOP12)/6_final.def -rd lefs=$(KIT_LEFS),$(abspath $(PART12)/$(PART).lef) -rd out=$@ -rd width=1600 -rd height=1200 -rd routed=1

$(PART12)/spare_group.png: $(PART12)/spares.tsv $(SIG)/scripts/eco_image.py.sha
	klayout -zz -r scripts/eco_image.py -rd source=$(PART12)/6_final.def -rd lefs=$(KIT_LEFS) -rd out=$@ -rd width=1200 -rd height=1000 -rd routed=1 \
	  -rd window=$(call spare_window,$<,$(PART_SPARE_GROUP))

$(TOP12)/spare_group.png: $(TOP12)/spares.tsv $(PART12)/$(PART).lef $(SIG)/scripts/eco_image.py.sha
	klayout -zz -r scripts/eco_image.py -rd source=$(TOP12)/6_final.def -rd lefs=$(KIT_LEFS),$(abspath $(PART12)/$(PART).lef) -rd out=$@ -rd width=1200 -rd height=1000 \
	  -rd routed=1 -rd window=$(call spare_window,$<,$(TOP_SPARE_GROUP))

.PHONY: part-eco-image top-eco-image
part-eco-image: $(PART12)/6_final_eco.png $(PART12)/spare_group.png
top-eco-image: $(TOP12)/6_final_eco.png $(TOP12)/spare_group.png

# DECAP TRIAL
DECAP_TRIAL := build/decap_trial
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc
KIT_CELL_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
DRC_TABLES_BEOL := -rd no_feol=true -rd no_beol=true -rd no_offgrid=true -rd no_angle=true -rd no_pin=true -rd no_forbidden=true

.PHONY: decap-trial
decap-trial:
	@mkdir -p $(DECAP_TRIAL)/$(PART)/logs $(DECAP_TRIAL)/$(TOP)/logs
	DESIGN=$(PART) BUILD=$(DECAP_TRIAL)/$(PART) FLOW_DIR=flow TRIAL_FROM=$(PART11)/6_final.odb TRIAL_DEF=$(DECAP_TRIAL)/$(PART)/trial.def \
	  openroad -no_init -no_splash -exit scripts/decap_trial/trial.tcl > $(DECAP_TRIAL)/$(PART)/logs/trial.log 2>&1
	grep '^trial:' $(DECAP_TRIAL)/$(PART)/logs/trial.log
	klayout -zz -r flow/gds.py -rd design=$(PART) -rd source=$(DECAP_TRIAL)/$(PART)/trial.def -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs=$(KIT_LEFS) -rd gds=$(KIT_GDS) -rd blocks= -rd out=$(DECAP_TRIAL)/$(PART)/trial.gds > $(DECAP_TRIAL)/$(PART)/logs/gds.log 2>&1
	klayout -b -r $(KIT_DRC) -rd input=$(DECAP_TRIAL)/$(PART)/trial.gds -rd report=$(abspath $(DECAP_TRIAL)/$(PART))/trial.lyrdb \
	  -rd topcell=$(PART) -rd run_mode=deep -rd threads=6 -rd no_offgrid=true > $(DECAP_TRIAL)/$(PART)/logs/drc.log 2>&1
	python3 scripts/decap_trial/markers.py $(DECAP_TRIAL)/$(PART)/trial.lyrdb $(DECAP_TRIAL)/$(PART)/trial.def $(KIT_CELL_LEF)
	python3 scripts/decap_trial/shift.py $(DECAP_TRIAL)/$(PART)/trial.def $(DECAP_TRIAL)/$(PART)/shifted.def 100
	klayout -zz -r flow/gds.py -rd design=$(PART) -rd source=$(DECAP_TRIAL)/$(PART)/shifted.def -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs=$(KIT_LEFS) -rd gds=$(KIT_GDS) -rd blocks= -rd out=$(DECAP_TRIAL)/$(PART)/shifted.gds > $(DECAP_TRIAL)/$(PART)/logs/gds_shifted.log 2>&1
	klayout -b -r $(KIT_DRC) -rd input=$(DECAP_TRIAL)/$(PART)/shifted.gds -rd report=$(abspath $(DECAP_TRIAL)/$(PART))/shifted.lyrdb \
	  -rd topcell=$(PART) -rd run_mode=deep -rd threads=4 $(DRC_TABLES_BEOL) -rd tables=metal1 > $(DECAP_TRIAL)/$(PART)/logs/drc_shifted.log 2>&1
	python3 scripts/decap_trial/markers.py $(DECAP_TRIAL)/$(PART)/shifted.lyrdb $(DECAP_TRIAL)/$(PART)/shifted.def $(KIT_CELL_LEF) \
	  | tee $(DECAP_TRIAL)/$(PART)/shifted.txt
	@grep -q 'M1.b [1-9]' $(DECAP_TRIAL)/$(PART)/shifted.txt || { echo "FAIL the control gave no M1.b marker"; exit 1; }
	DESIGN=$(TOP) BUILD=$(DECAP_TRIAL)/$(TOP) FLOW_DIR=flow PART_BUILD=$(PART11) TRIAL_FROM=$(TOP11)/6_final.odb TRIAL_DEF=$(DECAP_TRIAL)/$(TOP)/trial.def \
	  openroad -no_init -no_splash -exit scripts/decap_trial/trial.tcl > $(DECAP_TRIAL)/$(TOP)/logs/trial.log 2>&1
	grep '^trial:' $(DECAP_TRIAL)/$(TOP)/logs/trial.log
	klayout -zz -r flow/gds.py -rd design=$(TOP) -rd source=$(DECAP_TRIAL)/$(TOP)/trial.def -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs=$(KIT_LEFS),$(abspath $(PART11)/$(PART).lef) -rd gds=$(KIT_GDS) -rd blocks=$(PART11)/6_final.gds \
	  -rd out=$(DECAP_TRIAL)/$(TOP)/trial.gds > $(DECAP_TRIAL)/$(TOP)/logs/gds.log 2>&1
	klayout -b -r $(KIT_DRC) -rd input=$(DECAP_TRIAL)/$(TOP)/trial.gds -rd report=$(abspath $(DECAP_TRIAL)/$(TOP))/trial.lyrdb \
	  -rd topcell=$(TOP) -rd run_mode=deep -rd threads=6 $(DRC_TABLES_BEOL) -rd 'tables=metal1 via1' > $(DECAP_TRIAL)/$(TOP)/logs/drc.log 2>&1
	python3 scripts/decap_trial/markers.py $(DECAP_TRIAL)/$(TOP)/trial.lyrdb $(DECAP_TRIAL)/$(TOP)/trial.def $(KIT_CELL_LEF)
