## part-synth ... part-gds     partition flow stages (synth scan floorplan macros pins grid place cts groute route eco mend final gds)
## part-abstract              partition LEF and timing views for the top, from the routed partition
## top-synth ... top-gds       top-level flow stages, on the partition's abstract
## layout                     both levels from the netlists to GDS
## top-abstract               the top's LEF and timing views
## check-floorplan-part, check-floorplan-top   floorplan and scan targets of a placed level
## part-image, top-image       picture of a placed level (build/flow/NAME/3_place.png)
## part-route-image, top-route-image   picture of a routed level (build/flow/NAME/6_final.png)

FLOW := build/flow

# CONTENT SIGNATURES
# A stage depends on the signatures of its scripts and sources, not on the
# files themselves. A signature is rewritten only when the file's content
# changes, so a new checkout or a touched file rebuilds nothing.
SIG := build/sig
S = $(patsubst %,$(SIG)/%.sha,$(1))
.NOTINTERMEDIATE: $(SIG)/%.sha
$(SIG)/%.sha: %
	@mkdir -p $(dir $@)
	@sha256sum $< > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
PART := fld_part
TOP := quorn_fld

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
design_includes = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' designs/$(1).json)

# One OpenROAD session a stage, logged under the level's folder. The global
# route runs with an offscreen GUI, which alone writes the congestion map.
define openroad
	@mkdir -p $(FLOW)/$(1)/logs $(FLOW)/$(1)/reports
	@echo "$(1): $(3)"
	@start=$$SECONDS; \
	DESIGN=$(1) BUILD=$(FLOW)/$(1) FLOW_DIR=flow $(4) openroad $(5) -no_init -no_splash -exit $(2) > $(FLOW)/$(1)/logs/$(3).log 2>&1 \
	  || { tail -n 30 $(FLOW)/$(1)/logs/$(3).log; exit 1; }; \
	echo "$(1): $(3) took $$((SECONDS - start)) s"
endef

define yosys
	@mkdir -p $(FLOW)/$(1)/logs $(FLOW)/$(1)/reports
	@echo "$(1): synth"
	@start=$$SECONDS; \
	DESIGN=$(1) OUT=$(FLOW)/$(1) FLOW_DIR=flow PERIOD_PS=8695 BLACKBOXES="$(2)" \
	FILES="$(call design_files,$(1))" INCLUDES="$(call design_includes,$(1))" \
	yosys -c flow/synth.tcl > $(FLOW)/$(1)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(FLOW)/$(1)/logs/synth.log; exit 1; }; \
	echo "$(1): synth took $$((SECONDS - start)) s"
	@cmp -s $(FLOW)/$(1)/1_synth.v.new $(FLOW)/$(1)/1_synth.v \
	  && { rm $(FLOW)/$(1)/1_synth.v.new; echo "$(1): netlist unchanged"; } \
	  || mv $(FLOW)/$(1)/1_synth.v.new $(FLOW)/$(1)/1_synth.v
	@touch $(FLOW)/$(1)/1_synth.stamp
endef

FLOW_COMMON := $(SIG)/flow/common.tcl.sha

# Every stage keeps its checkpoint.
.PRECIOUS: $(FLOW)/%/1_synth.v $(FLOW)/%/1_synth.stamp $(FLOW)/%/2_1_scan.odb $(FLOW)/%/2_2_floorplan.odb $(FLOW)/%/2_3_macros.odb $(FLOW)/%/2_4_pins.odb \
  $(FLOW)/%/2_5_grid.odb $(FLOW)/%/3_1_global.odb $(FLOW)/%/3_2_stitch.odb $(FLOW)/%/3_place.odb \
  $(FLOW)/%/4_cts.odb $(FLOW)/%/5_1_groute.odb $(FLOW)/%/5_2_route.odb $(FLOW)/%/5_3_eco.odb $(FLOW)/%/5_4_mend.odb $(FLOW)/%/6_final.odb

# SYNTHESIS
# A netlist that comes out the same keeps its date, so that a change of the
# design description or of unrelated RTL rebuilds no later stage.
$(FLOW)/%/1_synth.v: $(FLOW)/%/1_synth.stamp ;

$(FLOW)/$(PART)/1_synth.stamp: $(SIG)/designs/$(PART).json.sha $(call S,$(call design_files,$(PART))) $(SIG)/flow/synth.tcl.sha $(SIG)/flow/abc.script.sha
	$(call yosys,$(PART),)

$(FLOW)/$(TOP)/1_synth.stamp: $(SIG)/designs/$(TOP).json.sha $(call S,$(call design_files,$(TOP))) $(SIG)/flow/synth.tcl.sha $(SIG)/flow/abc.script.sha
	$(call yosys,$(TOP),$(PART))

# SCAN, FLOORPLAN, MACROS, PINS AND GRID
$(FLOW)/%/2_1_scan.odb: $(FLOW)/%/1_synth.v $(SIG)/flow/scan.tcl.sha $(SIG)/flow/%/config.tcl.sha $(FLOW_COMMON)
	$(call openroad,$*,flow/scan.tcl,scan)

$(FLOW)/%/2_2_floorplan.odb: $(FLOW)/%/2_1_scan.odb $(SIG)/flow/floorplan.tcl.sha $(SIG)/flow/%/config.tcl.sha $(FLOW_COMMON)
	$(call openroad,$*,flow/floorplan.tcl,floorplan)

$(FLOW)/%/2_3_macros.odb: $(FLOW)/%/2_2_floorplan.odb $(SIG)/flow/%/macros.tcl.sha $(SIG)/flow/%/config.tcl.sha $(FLOW_COMMON)
	$(call openroad,$*,flow/$*/macros.tcl,macros)

$(FLOW)/%/2_4_pins.odb: $(FLOW)/%/2_3_macros.odb $(SIG)/flow/%/pins.tcl.sha $(SIG)/flow/%/config.tcl.sha $(FLOW_COMMON)
	$(call openroad,$*,flow/$*/pins.tcl,pins)

$(FLOW)/%/2_5_grid.odb: $(FLOW)/%/2_4_pins.odb $(SIG)/flow/%/grid.tcl.sha $(SIG)/flow/%/config.tcl.sha $(FLOW_COMMON)
	$(call openroad,$*,flow/$*/grid.tcl,grid)

# PLACEMENT
$(FLOW)/%/3_1_global.odb: $(FLOW)/%/2_5_grid.odb $(SIG)/flow/global_place.tcl.sha $(SIG)/constraints/%.func.sdc.sha $(SIG)/flow/%/config.tcl.sha $(FLOW_COMMON)
	$(call openroad,$*,flow/global_place.tcl,global_place)

$(FLOW)/%/3_2_stitch.odb: $(FLOW)/%/3_1_global.odb $(SIG)/flow/stitch.tcl.sha $(SIG)/flow/%/config.tcl.sha $(FLOW_COMMON)
	$(call openroad,$*,flow/stitch.tcl,stitch)

$(FLOW)/%/3_place.odb: $(FLOW)/%/3_2_stitch.odb $(SIG)/flow/repair.tcl.sha $(SIG)/constraints/%.func.sdc.sha $(SIG)/flow/%/config.tcl.sha $(FLOW_COMMON)
	$(call openroad,$*,flow/repair.tcl,repair)

# CLOCK TREE
$(FLOW)/%/4_cts.odb: $(FLOW)/%/3_place.odb $(SIG)/flow/cts.tcl.sha $(SIG)/constraints/%.func.sdc.sha $(SIG)/flow/%/config.tcl.sha $(FLOW_COMMON)
	$(call openroad,$*,flow/cts.tcl,cts)

# ROUTING
$(FLOW)/%/5_1_groute.odb: $(FLOW)/%/4_cts.odb $(SIG)/flow/global_route.tcl.sha $(SIG)/constraints/%.func.sdc.sha $(SIG)/flow/%/config.tcl.sha $(FLOW_COMMON)
	$(call openroad,$*,flow/global_route.tcl,global_route,QT_QPA_PLATFORM=offscreen,-gui)
	python3 scripts/congestion_image.py $(FLOW)/$*/reports/congestion.csv $(FLOW)/$*/5_1_congestion.png 1800

$(FLOW)/%/5_2_route.odb: $(FLOW)/%/5_1_groute.odb $(SIG)/flow/detail_route.tcl.sha $(SIG)/flow/routing.tcl.sha $(SIG)/flow/%/config.tcl.sha $(FLOW_COMMON)
	$(call openroad,$*,flow/detail_route.tcl,detail_route)

# ECO
# The last misses are repaired on the routed database, on its extracted wires.
$(FLOW)/%/5_3_eco.odb: $(FLOW)/%/5_2_route.odb $(SIG)/flow/eco.tcl.sha $(SIG)/flow/routing.tcl.sha $(SIG)/constraints/%.func.sdc.sha $(SIG)/flow/%/config.tcl.sha $(FLOW_COMMON)
	$(call openroad,$*,flow/eco.tcl,eco)

# A second round mends what the ECO's own routing left over its slew and
# capacitance limits, and routes only if it changed anything.
$(FLOW)/%/5_4_mend.odb: $(FLOW)/%/5_3_eco.odb $(SIG)/flow/eco.tcl.sha $(SIG)/flow/routing.tcl.sha $(SIG)/constraints/%.func.sdc.sha $(SIG)/flow/%/config.tcl.sha $(FLOW_COMMON)
	$(call openroad,$*,flow/eco.tcl,mend,ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_mend ECO_MEND_ONLY=1)

# FILL, FINAL REPORTS AND GDS
# Timing is reported in a session a corner, on extracted wires.
$(FLOW)/%/6_final.odb: $(FLOW)/%/5_4_mend.odb $(SIG)/flow/final.tcl.sha $(SIG)/flow/%/config.tcl.sha $(FLOW_COMMON)
	$(call openroad,$*,flow/final.tcl,final)

$(FLOW)/%/reports/final_slow.txt: $(FLOW)/%/6_final.odb $(SIG)/flow/final_report.tcl.sha $(SIG)/constraints/%.func.sdc.sha $(FLOW_COMMON)
	$(call openroad,$*,flow/final_report.tcl,final_report_slow,CORNER=slow)

$(FLOW)/%/reports/final_fast.txt: $(FLOW)/%/6_final.odb $(SIG)/flow/final_report.tcl.sha $(SIG)/constraints/%.func.sdc.sha $(FLOW_COMMON)
	$(call openroad,$*,flow/final_report.tcl,final_report_fast,CORNER=fast)

KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
KLAYOUT_TECH := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt

$(FLOW)/$(PART)/6_final.gds: $(FLOW)/$(PART)/6_final.odb $(SIG)/flow/gds.py.sha
	@echo "$(PART): gds"
	@klayout -zz -r flow/gds.py -rd design=$(PART) -rd source=$(FLOW)/$(PART)/6_final.def -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs=$(KIT_LEFS) -rd gds=$(KIT_GDS) -rd blocks= -rd out=$@ > $(FLOW)/$(PART)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(FLOW)/$(PART)/logs/gds.log; rm -f $@; exit 1; }

$(FLOW)/$(TOP)/6_final.gds: $(FLOW)/$(TOP)/6_final.odb $(FLOW)/$(PART)/6_final.gds $(SIG)/flow/gds.py.sha
	@echo "$(TOP): gds"
	@klayout -zz -r flow/gds.py -rd design=$(TOP) -rd source=$(FLOW)/$(TOP)/6_final.def -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs=$(KIT_LEFS),$(abspath $(FLOW)/$(PART)/$(PART).lef) -rd gds=$(KIT_GDS) -rd blocks=$(FLOW)/$(PART)/6_final.gds \
	  -rd out=$@ > $(FLOW)/$(TOP)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(FLOW)/$(TOP)/logs/gds.log; rm -f $@; exit 1; }

# PARTITION ABSTRACT
# The top is built on the routed partition. PART_ABSTRACT=4_cts lets it start
# on the partition's tree instead, whose latency is already in the views.
# Each timing view is written in a session with its corner alone.
PART_ABSTRACT ?= 6_final
PART_VIEWS := $(foreach corner,slow typ fast,$(FLOW)/$(PART)/$(PART)_$(corner).lib)

$(FLOW)/$(PART)/$(PART).lef: $(FLOW)/$(PART)/$(PART_ABSTRACT).odb $(SIG)/flow/abstract_lef.tcl.sha $(FLOW_COMMON)
	$(call openroad,$(PART),flow/abstract_lef.tcl,abstract_lef,ABSTRACT_STAGE=$(PART_ABSTRACT))

$(FLOW)/$(PART)/$(PART)_%.lib: $(FLOW)/$(PART)/$(PART_ABSTRACT).odb $(SIG)/flow/timing_view.tcl.sha $(SIG)/flow/port_edges.tcl.sha $(SIG)/constraints/$(PART).func.sdc.sha $(FLOW_COMMON)
	$(call openroad,$(PART),flow/timing_view.tcl,timing_view_$*,CORNER=$* ABSTRACT_STAGE=$(PART_ABSTRACT))

# TOP ABSTRACT
# The top's own LEF and timing views, written like the partition's from its
# final database, one corner a session.
TOP_VIEWS := $(foreach corner,slow typ fast,$(FLOW)/$(TOP)/$(TOP)_$(corner).lib)

$(FLOW)/$(TOP)/$(TOP).lef: $(FLOW)/$(TOP)/6_final.odb $(SIG)/flow/abstract_lef.tcl.sha $(FLOW_COMMON)
	$(call openroad,$(TOP),flow/abstract_lef.tcl,abstract_lef,ABSTRACT_STAGE=6_final)

$(FLOW)/$(TOP)/$(TOP)_%.lib: $(FLOW)/$(TOP)/6_final.odb $(SIG)/flow/timing_view.tcl.sha $(SIG)/flow/port_edges.tcl.sha $(SIG)/constraints/$(TOP).func.sdc.sha $(FLOW_COMMON)
	$(call openroad,$(TOP),flow/timing_view.tcl,timing_view_$*,CORNER=$* ABSTRACT_STAGE=6_final)

# A view from the final database and that corner's final report both write
# 6_final_CORNER.spef in the level folder, so the view waits for the report.
# Run side by side under -j3, the report once read the file half written.
$(FLOW)/$(TOP)/$(TOP)_slow.lib: | $(FLOW)/$(TOP)/reports/final_slow.txt
$(FLOW)/$(TOP)/$(TOP)_fast.lib: | $(FLOW)/$(TOP)/reports/final_fast.txt
ifeq ($(PART_ABSTRACT),6_final)
$(FLOW)/$(PART)/$(PART)_slow.lib: | $(FLOW)/$(PART)/reports/final_slow.txt
$(FLOW)/$(PART)/$(PART)_fast.lib: | $(FLOW)/$(PART)/reports/final_fast.txt
endif

.PHONY: top-abstract
top-abstract: $(FLOW)/$(TOP)/$(TOP).lef $(TOP_VIEWS)

$(FLOW)/$(TOP)/2_1_scan.odb: $(FLOW)/$(PART)/$(PART).lef
$(FLOW)/$(TOP)/3_1_global.odb: $(PART_VIEWS)

# CHECKS
# The flat utilization counts every level, so each check reads both levels'
# floorplans.
CHECK_PART_ODB ?= $(FLOW)/$(PART)/3_place.odb
CHECK_TOP_ODB ?= $(FLOW)/$(TOP)/3_place.odb
FLOORPLAN_AREAS := $(FLOW)/$(PART)/2_2_floorplan.odb $(FLOW)/$(TOP)/2_2_floorplan.odb

# TARGETS
.PHONY: part-synth part-scan part-floorplan part-macros part-pins part-grid part-place part-cts part-groute part-route part-eco part-mend part-final part-gds part-abstract
part-synth: $(FLOW)/$(PART)/1_synth.v
part-scan: $(FLOW)/$(PART)/2_1_scan.odb
part-floorplan: $(FLOW)/$(PART)/2_2_floorplan.odb
part-macros: $(FLOW)/$(PART)/2_3_macros.odb
part-pins: $(FLOW)/$(PART)/2_4_pins.odb
part-grid: $(FLOW)/$(PART)/2_5_grid.odb
part-place: $(FLOW)/$(PART)/3_place.odb
part-cts: $(FLOW)/$(PART)/4_cts.odb
part-groute: $(FLOW)/$(PART)/5_1_groute.odb
part-route: $(FLOW)/$(PART)/5_2_route.odb
part-eco: $(FLOW)/$(PART)/5_3_eco.odb
part-mend: $(FLOW)/$(PART)/5_4_mend.odb
part-final: $(FLOW)/$(PART)/6_final.odb $(FLOW)/$(PART)/reports/final_slow.txt $(FLOW)/$(PART)/reports/final_fast.txt
part-gds: $(FLOW)/$(PART)/6_final.gds
part-abstract: $(FLOW)/$(PART)/$(PART).lef $(PART_VIEWS)

.PHONY: top-synth top-scan top-floorplan top-macros top-pins top-grid top-place top-cts top-groute top-route top-eco top-mend top-final top-gds
top-synth: $(FLOW)/$(TOP)/1_synth.v
top-scan: $(FLOW)/$(TOP)/2_1_scan.odb
top-floorplan: $(FLOW)/$(TOP)/2_2_floorplan.odb
top-macros: $(FLOW)/$(TOP)/2_3_macros.odb
top-pins: $(FLOW)/$(TOP)/2_4_pins.odb
top-grid: $(FLOW)/$(TOP)/2_5_grid.odb
top-place: $(FLOW)/$(TOP)/3_place.odb
top-cts: $(FLOW)/$(TOP)/4_cts.odb
top-groute: $(FLOW)/$(TOP)/5_1_groute.odb
top-route: $(FLOW)/$(TOP)/5_2_route.odb
top-eco: $(FLOW)/$(TOP)/5_3_eco.odb
top-mend: $(FLOW)/$(TOP)/5_4_mend.odb
top-final: $(FLOW)/$(TOP)/6_final.odb $(FLOW)/$(TOP)/reports/final_slow.txt $(FLOW)/$(TOP)/reports/final_fast.txt
top-gds: $(FLOW)/$(TOP)/6_final.gds

.PHONY: layout
layout: part-gds part-abstract top-gds

.PHONY: check-floorplan-part check-floorplan-top
check-floorplan-part: $(CHECK_PART_ODB) $(FLOORPLAN_AREAS)
	$(call openroad,$(PART),scripts/check_floorplan.tcl,check_floorplan,CHECK_ODB=$(CHECK_PART_ODB))

check-floorplan-top: $(CHECK_TOP_ODB) $(FLOORPLAN_AREAS)
	$(call openroad,$(TOP),scripts/check_floorplan.tcl,check_floorplan,CHECK_ODB=$(CHECK_TOP_ODB))

# LAYOUT PICTURES
KIT_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

$(FLOW)/%/3_place.def: $(FLOW)/%/3_place.odb $(SIG)/flow/write_def.tcl.sha
	$(call openroad,$*,flow/write_def.tcl,write_def)

$(FLOW)/$(PART)/3_place.png: $(FLOW)/$(PART)/3_place.def $(SIG)/scripts/layout_image.py.sha
	klayout -zz -r scripts/layout_image.py -rd source=$< -rd lefs=$(KIT_LEFS) -rd out=$@ -rd width=2400 -rd height=600

$(FLOW)/$(TOP)/3_place.png: $(FLOW)/$(TOP)/3_place.def $(FLOW)/$(PART)/$(PART).lef $(SIG)/scripts/layout_image.py.sha
	klayout -zz -r scripts/layout_image.py -rd source=$< -rd lefs=$(KIT_LEFS),$(abspath $(FLOW)/$(PART)/$(PART).lef) -rd out=$@ -rd width=1800 -rd height=1200

$(FLOW)/$(PART)/6_final.png: $(FLOW)/$(PART)/6_final.odb $(SIG)/scripts/layout_image.py.sha
	klayout -zz -r scripts/layout_image.py -rd source=$(FLOW)/$(PART)/6_final.def -rd lefs=$(KIT_LEFS) -rd out=$@ -rd width=2400 -rd height=660 -rd routed=1

$(FLOW)/$(TOP)/6_final.png: $(FLOW)/$(TOP)/6_final.odb $(FLOW)/$(PART)/$(PART).lef $(SIG)/scripts/layout_image.py.sha
	klayout -zz -r scripts/layout_image.py -rd source=$(FLOW)/$(TOP)/6_final.def -rd lefs=$(KIT_LEFS),$(abspath $(FLOW)/$(PART)/$(PART).lef) -rd out=$@ -rd width=1600 -rd height=1200 -rd routed=1

.PHONY: part-image top-image part-route-image top-route-image
part-image: $(FLOW)/$(PART)/3_place.png
top-image: $(FLOW)/$(TOP)/3_place.png
part-route-image: $(FLOW)/$(PART)/6_final.png
top-route-image: $(FLOW)/$(TOP)/6_final.png
