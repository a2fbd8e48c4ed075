## part-recover, top-recover   release 1.1: power recovery on each level's signed-off database, routed and
##                            filled in build/flow/LEVEL_1_1 (the top on the recovered partition's views)
## part-recover-views, top-recover-views   GDS, final timing reports, LEF and timing views of a recovered level
## recover-layout             both recovered levels with their views
## part-recover-image, top-recover-image   picture of a recovered level (build/flow/LEVEL_1_1/6_final.png)
## release-1-1                release 1.1: make signoff-1-1, then sign-off's release bars on both 1.1 configurations
##                            side by side, the hand-off of the recovered levels with its checks and clock latency,
##                            and the sky130 reference with its bench runs and the port table. Run it as
##                            make -j3 release-1-1. Fails unless every step passes.
## signoff-1-1                release 1.1: both recovered levels from the signed-off databases, `signoff run --record`
##                            on each 1.1 configuration, then the checks of make signoff on the recovered levels

# RELEASE 1.1
# Each level's 1.1 folder holds the recovery stage (7_recover.odb) and its
# filled result under the names that every level folder uses (6_final.odb,
# .def, .v, .gds, the SPEF files and views), so that the view, hand-off and
# check scripts read it by BUILD alone. The partition's views replace 1.0's
# at the top through PART_BUILD.
PART11 := $(FLOW)/$(PART)_1_1
TOP11 := $(FLOW)/$(TOP)_1_1

# $(call openroad_in,DESIGN,FOLDER,SCRIPT,LOG,SETTINGS)
define openroad_in
	@mkdir -p $(2)/logs $(2)/reports
	@echo "$(notdir $(2)): $(4)"
	@start=$$SECONDS; \
	DESIGN=$(1) BUILD=$(2) FLOW_DIR=flow PART_BUILD=$(PART11) $(5) openroad -no_init -no_splash -exit $(3) > $(2)/logs/$(4).log 2>&1 \
	  || { tail -n 30 $(2)/logs/$(4).log; exit 1; }; \
	echo "$(notdir $(2)): $(4) took $$((SECONDS - start)) s"
endef

RECOVER_SCRIPTS := $(SIG)/flow/recover.tcl.sha $(SIG)/flow/routing.tcl.sha $(FLOW_COMMON)

.PRECIOUS: $(PART11)/6_final.odb $(TOP11)/6_final.odb

# RECOVERY
# The partition starts from its signed-off database and SPEF files; the top
# from its own, timed with the recovered partition's views.
$(PART11)/6_final.odb: $(FLOW)/$(PART)/6_final.odb $(FLOW)/$(PART)/reports/final_slow.txt $(FLOW)/$(PART)/reports/final_fast.txt \
    $(RECOVER_SCRIPTS) $(SIG)/constraints/$(PART).func.sdc.sha $(SIG)/flow/$(PART)/config.tcl.sha
	$(call openroad_in,$(PART),$(PART11),flow/recover.tcl,recover,RECOVER_FROM=$(FLOW)/$(PART)/6_final)

$(TOP11)/6_final.odb: $(FLOW)/$(TOP)/6_final.odb $(FLOW)/$(TOP)/reports/final_slow.txt $(FLOW)/$(TOP)/reports/final_fast.txt \
    $(PART11)/$(PART).lef $(foreach corner,slow typ fast,$(PART11)/$(PART)_$(corner).lib) \
    $(RECOVER_SCRIPTS) $(SIG)/constraints/$(TOP).func.sdc.sha $(SIG)/flow/$(TOP)/config.tcl.sha
	$(call openroad_in,$(TOP),$(TOP11),flow/recover.tcl,recover,RECOVER_FROM=$(FLOW)/$(TOP)/6_final)

# FINAL REPORTS, GDS AND VIEWS
# $(call recovered_views,FOLDER,DESIGN[,SETTINGS])
define recovered_views
$(1)/reports/final_%.txt: $(1)/6_final.odb $(SIG)/flow/final_report.tcl.sha $(SIG)/constraints/$(2).func.sdc.sha $(FLOW_COMMON)
	$$(call openroad_in,$(2),$(1),flow/final_report.tcl,final_report_$$*,CORNER=$$* $(3))

$(1)/$(2).lef: $(1)/6_final.odb $(SIG)/flow/abstract_lef.tcl.sha $(FLOW_COMMON)
	$$(call openroad_in,$(2),$(1),flow/abstract_lef.tcl,abstract_lef,ABSTRACT_STAGE=6_final $(3))

$(1)/$(2)_%.lib: $(1)/6_final.odb $(SIG)/flow/timing_view.tcl.sha $(SIG)/flow/port_edges.tcl.sha $(SIG)/constraints/$(2).func.sdc.sha $(FLOW_COMMON)
	$$(call openroad_in,$(2),$(1),flow/timing_view.tcl,timing_view_$$*,CORNER=$$* ABSTRACT_STAGE=6_final $(3))

# The view and the final report of a corner write the same SPEF file.
$(1)/$(2)_slow.lib: | $(1)/reports/final_slow.txt
$(1)/$(2)_fast.lib: | $(1)/reports/final_fast.txt
endef
$(eval $(call recovered_views,$(PART11),$(PART)))
$(eval $(call recovered_views,$(TOP11),$(TOP)))

$(PART11)/6_final.gds: $(PART11)/6_final.odb $(SIG)/flow/gds.py.sha
	@echo "$(PART)_1_1: gds"
	@klayout -zz -r flow/gds.py -rd design=$(PART) -rd source=$(PART11)/6_final.def -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs=$(KIT_LEFS) -rd gds=$(KIT_GDS) -rd blocks= -rd out=$@ > $(PART11)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(PART11)/logs/gds.log; rm -f $@; exit 1; }

$(TOP11)/6_final.gds: $(TOP11)/6_final.odb $(PART11)/6_final.gds $(SIG)/flow/gds.py.sha
	@echo "$(TOP)_1_1: gds"
	@klayout -zz -r flow/gds.py -rd design=$(TOP) -rd source=$(TOP11)/6_final.def -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs=$(KIT_LEFS),$(abspath $(PART11)/$(PART).lef) -rd gds=$(KIT_GDS) -rd blocks=$(PART11)/6_final.gds \
	  -rd out=$@ > $(TOP11)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(TOP11)/logs/gds.log; rm -f $@; exit 1; }

.PHONY: part-recover top-recover part-recover-views top-recover-views recover-layout
part-recover: $(PART11)/6_final.odb
top-recover: $(TOP11)/6_final.odb
part-recover-views: $(PART11)/6_final.gds $(PART11)/reports/final_slow.txt $(PART11)/reports/final_fast.txt \
  $(PART11)/$(PART).lef $(foreach corner,slow typ fast,$(PART11)/$(PART)_$(corner).lib)
top-recover-views: $(TOP11)/6_final.gds $(TOP11)/reports/final_slow.txt $(TOP11)/reports/final_fast.txt \
  $(TOP11)/$(TOP).lef $(foreach corner,slow typ fast,$(TOP11)/$(TOP)_$(corner).lib)
recover-layout: part-recover-views top-recover-views

# RELEASE 1.1 SIGN-OFF
# The steps of make signoff on the recovered levels, with logs and check
# folders of their own. The partition is signed off first, since the top's
# sign-off takes its run as the proof that the partition is clean.
CHECKS11 := build/checks_1_1
SETTINGS11 := SIGNOFF_LOG=$(CHECKS11)/signoff CHECKS=$(CHECKS11) LAYOUT_CHECKS=$(CHECKS11) \
  SCAN_STAGE=6_final SCAN_PART_FLOW=$(PART11) SCAN_TOP_FLOW=$(TOP11) \
  FLAT_TOP_NETLIST=build/signoff/$(TOP)_1_1/layout/final.v FLAT_PART_NETLIST=build/signoff/$(PART)_1_1/layout/final.v \
  FLAT_TOP_SPEF=build/signoff/$(TOP)_1_1/parasitics/{corner}.spef FLAT_PART_SPEF=build/signoff/$(PART)_1_1/parasitics/{corner}.spef \
  TM2_GDS=$(TOP11)/6_final.gds CHECK_PART_ODB=$(PART11)/6_final.odb CHECK_TOP_ODB=$(TOP11)/6_final.odb
SIGNOFF11_STEPS := signoff-$(PART)_1_1 signoff-$(TOP)_1_1 check-scan check-x check-collision check-flat-sta \
  check-clock-levels check-tm2 check-floorplan-part check-floorplan-top

.PHONY: signoff-1-1 signoff-1-1-part signoff-1-1-levels
signoff-1-1-part: part-recover-views
	@$(MAKE) --no-print-directory signoff-1-1-level LEVEL11=$(PART)_1_1 $(SETTINGS11)

signoff-1-1-levels: signoff-1-1-part top-recover-views
	@$(MAKE) --no-print-directory signoff-1-1-level LEVEL11=$(TOP)_1_1 $(SETTINGS11)

.PHONY: signoff-1-1-level signoff-1-1-checks
signoff-1-1-level:
	@rm -f $(SIGNOFF_LOG)/signoff-$(LEVEL11).*
	$(call signoff_level,$(LEVEL11))

signoff-1-1-checks:
	$(call step,check-scan,$(MAKE) --no-print-directory check-scan $(SETTINGS11))
	$(call step,check-x,$(MAKE) --no-print-directory check-x $(SETTINGS11))
	$(call step,check-collision,$(MAKE) --no-print-directory check-collision $(SETTINGS11))
	$(call step,check-flat-sta,$(MAKE) --no-print-directory check-flat-sta $(SETTINGS11))
	$(call step,check-clock-levels,$(MAKE) --no-print-directory check-clock-levels $(SETTINGS11))
	$(call step,check-tm2,$(MAKE) --no-print-directory check-tm2 $(SETTINGS11))
	$(call step,check-floorplan-part,$(MAKE) --no-print-directory check-floorplan-part $(SETTINGS11))
	$(call step,check-floorplan-top,$(MAKE) --no-print-directory check-floorplan-top $(SETTINGS11))
	$(call summary,$(SIGNOFF11_STEPS),summary.txt)

signoff-1-1: signoff-1-1-levels
	@$(MAKE) --no-print-directory signoff-1-1-checks $(SETTINGS11)

# RELEASE 1.1
# The sign-off of release 1.1, then sign-off's release bars on both 1.1
# configurations, the hand-off from the recovered levels with its checks,
# and the sky130 reference with its bench runs and the port table.
RELEASE11_DIR := build/release_1_1
HANDOFF11 := HANDOFF=build/handoff_1_1 HANDOFF_TIMING=build/handoff_timing_1_1 HANDOFF_SUFFIX=_1_1
RELEASE11_STEPS := reference reference-sim release-$(PART)_1_1 release-$(TOP)_1_1 handoff check-handoff-timing \
  handoff-clock-latency check-port-table

# The two release sign-offs run side by side under -j3, since the top's
# takes the partition's --record run as its proof.
.PHONY: release-1-1 release-1-1-levels release-1-1-part release-1-1-top release-1-1-level release-1-1-views
release-1-1-part release-1-1-top: signoff-1-1
release-1-1-part:
	@$(MAKE) --no-print-directory release-1-1-level LEVEL11=$(PART)_1_1 $(SETTINGS11) RELEASE_DIR=$(RELEASE11_DIR)

release-1-1-top:
	@$(MAKE) --no-print-directory release-1-1-level LEVEL11=$(TOP)_1_1 $(SETTINGS11) RELEASE_DIR=$(RELEASE11_DIR)

release-1-1-levels: release-1-1-part release-1-1-top

release-1-1-level:
	@rm -f $(SIGNOFF_LOG)/release-$(LEVEL11).*
	$(call release_level,$(LEVEL11))

.PHONY: release-1-1-reference
release-1-1-reference:
	@$(MAKE) --no-print-directory release-reference $(SETTINGS11)

release-1-1-views: signoff-1-1 release-1-1-reference
	@$(MAKE) --no-print-directory release-1-1-handoff $(SETTINGS11)

.PHONY: release-1-1-handoff
release-1-1-handoff:
	@rm -f $(foreach name,handoff check-handoff-timing handoff-clock-latency check-port-table,$(SIGNOFF_LOG)/$(name).status)
	$(call step,handoff,PART_BUILD=$(PART11) $(MAKE) --no-print-directory handoff $(HANDOFF11))
	$(call step,check-handoff-timing,PART_BUILD=$(PART11) $(MAKE) --no-print-directory check-handoff-timing $(HANDOFF11))
	$(call step,handoff-clock-latency,PART_BUILD=$(PART11) $(MAKE) --no-print-directory handoff-clock-latency $(HANDOFF11))
	$(call step,check-port-table,$(MAKE) --no-print-directory check-port-table $(HANDOFF11))

release-1-1: release-1-1-levels release-1-1-views
	@$(MAKE) --no-print-directory release-1-1-summary $(SETTINGS11)

.PHONY: release-1-1-summary
release-1-1-summary:
	$(call summary,$(SIGNOFF11_STEPS) $(RELEASE11_STEPS),release.txt)


# PICTURES
$(PART11)/6_final.png: $(PART11)/6_final.odb $(SIG)/scripts/layout_image.py.sha
	klayout -zz -r scripts/layout_image.py -rd source=$(PART11)/6_final.def -rd lefs=$(KIT_LEFS) -rd out=$@ -rd width=2400 -rd height=660 -rd routed=1

$(TOP11)/6_final.png: $(TOP11)/6_final.odb $(PART11)/$(PART).lef $(SIG)/scripts/layout_image.py.sha
	klayout -zz -r scripts/layout_image.py -rd source=$(TOP11)/6_final.def -rd lefs=$(KIT_LEFS),$(abspath $(PART11)/$(PART).lef) -rd out=$@ -rd width=1600 -rd height=1200 -rd routed=1

.PHONY: part-recover-image top-recover-image
part-recover-image: $(PART11)/6_final.png
top-recover-image: $(TOP11)/6_final.png
