## signoff                    both levels from the RTL to GDS, `signoff run --record` on each, then the project's own
##                            checks: scan shift, unknowns, the same-word assertion, flat timing, cross-level clocks,
##                            TopMetal2 spacing and the floorplan of each level. Fails unless both levels give
##                            SIGNOFF PASS and every check passes. With -j 2 the partition's sign-off runs beside the
##                            top's flow.
## release-1-0                the release run of release 1.0: make signoff, then sign-off's release bars on both
##                            levels (against the figures that the run recorded), the top's LEF and timing views, the
##                            hand-off of both levels with its timing against the routed levels and each level's clock
##                            latency, and the sky130 reference with its bench runs and the port table. Run it as
##                            make -j3 release-1-0: the reference then builds beside the flow. Fails unless every step
##                            passes.

SIGNOFF_JOBS ?= 6
SIGNOFF_LOG := build/checks/signoff

# Each step leaves its exit status in the log folder, so that one miss does
# not hide the others. The verdict of the sign-off command is its last line,
# and only SIGNOFF PASS counts.
define step
	@mkdir -p $(SIGNOFF_LOG)
	@echo "=== $(1)"
	@start=$$SECONDS; { $(2); } > $(SIGNOFF_LOG)/$(1).log 2>&1; status=$$?; \
	  tail -n 20 $(SIGNOFF_LOG)/$(1).log; \
	  echo "$$status $$((SECONDS - start))" > $(SIGNOFF_LOG)/$(1).status; \
	  echo "=== $(1): exit $$status after $$((SECONDS - start)) s"
endef

define signoff_level
	$(call step,signoff-$(1),signoff run signoff/$(1).toml --record -j $(SIGNOFF_JOBS) \
	  && tail -n 1 $(SIGNOFF_LOG)/signoff-$(1).log | grep -q '^SIGNOFF PASS')
endef

# One line a step from its status file, into FILE; fails if any step failed
# or left no status.
define summary
	@for name in $(1); do \
	  if [ -f $(SIGNOFF_LOG)/$$name.status ]; then read status seconds < $(SIGNOFF_LOG)/$$name.status; \
	  else status=missing; seconds=0; fi; \
	  [ "$$status" = 0 ] && verdict=PASS || verdict=FAIL; \
	  printf '%-4s %-24s exit %s, %s s\n' $$verdict $$name $$status $$seconds; \
	done | tee $(SIGNOFF_LOG)/$(2); \
	! grep -q '^FAIL' $(SIGNOFF_LOG)/$(2)
endef

SIGNOFF_STEPS := signoff-fld_part signoff-quorn_fld check-scan check-x check-collision check-flat-sta check-clock-levels \
  check-tm2 check-floorplan-part check-floorplan-top

.PHONY: signoff signoff-part signoff-top
signoff-part: part-gds part-abstract
	@rm -f $(SIGNOFF_LOG)/signoff-fld_part.*
	$(call signoff_level,fld_part)

signoff-top: layout
	@rm -f $(SIGNOFF_LOG)/signoff-quorn_fld.*
	$(call signoff_level,quorn_fld)

# The top's LVS takes the partition's own sign-off as the proof that the
# partition is clean, so in one run the top is judged after the partition.
.PHONY: signoff-levels
signoff-levels: signoff-part layout
	@rm -f $(SIGNOFF_LOG)/signoff-quorn_fld.*
	$(call signoff_level,quorn_fld)

signoff: signoff-levels
	$(call step,check-scan,$(MAKE) --no-print-directory check-scan SCAN_STAGE=6_final)
	$(call step,check-x,$(MAKE) --no-print-directory check-x)
	$(call step,check-collision,$(MAKE) --no-print-directory check-collision)
	$(call step,check-flat-sta,$(MAKE) --no-print-directory check-flat-sta)
	$(call step,check-clock-levels,$(MAKE) --no-print-directory check-clock-levels)
	$(call step,check-tm2,$(MAKE) --no-print-directory check-tm2)
	$(call step,check-floorplan-part,$(MAKE) --no-print-directory check-floorplan-part)
	$(call step,check-floorplan-top,$(MAKE) --no-print-directory check-floorplan-top)
	$(call summary,$(SIGNOFF_STEPS),summary.txt)

# RELEASE
# signoff run --release compares the main figures with runs/signoff.csv and
# cannot record in the same run, so it runs after make signoff has recorded
# this build's figures, into folders of its own. The hand-off builds the top's
# views from the signed-off database first (make signoff leaves them out).
RELEASE_DIR := build/release
RELEASE_STEPS := reference reference-sim release-fld_part release-quorn_fld top-abstract handoff check-handoff-timing \
  handoff-clock-latency check-port-table

define release_level
	$(call step,release-$(1),signoff run signoff/$(1).toml --release -j $(SIGNOFF_JOBS) --out $(RELEASE_DIR)/$(1) \
	  && tail -n 1 $(SIGNOFF_LOG)/release-$(1).log | grep -q '^SIGNOFF PASS')
endef

.PHONY: release-1-0 release-levels release-views release-reference
release-reference:
	@rm -f $(SIGNOFF_LOG)/reference.status $(SIGNOFF_LOG)/reference-sim.status
	$(call step,reference,$(MAKE) --no-print-directory reference)
	$(call step,reference-sim,$(MAKE) --no-print-directory reference-sim)

release-levels: signoff
	@rm -f $(SIGNOFF_LOG)/release-*.status
	$(call release_level,fld_part)
	$(call release_level,quorn_fld)

release-views: signoff release-reference
	@rm -f $(foreach name,top-abstract handoff check-handoff-timing handoff-clock-latency check-port-table,$(SIGNOFF_LOG)/$(name).status)
	$(call step,top-abstract,$(MAKE) --no-print-directory top-abstract)
	$(call step,handoff,$(MAKE) --no-print-directory handoff)
	$(call step,check-handoff-timing,$(MAKE) --no-print-directory check-handoff-timing)
	$(call step,handoff-clock-latency,$(MAKE) --no-print-directory handoff-clock-latency)
	$(call step,check-port-table,$(MAKE) --no-print-directory check-port-table)

release-1-0: release-levels release-views
	$(call summary,$(SIGNOFF_STEPS) $(RELEASE_STEPS),release.txt)
