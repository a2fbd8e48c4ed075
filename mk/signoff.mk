## signoff                    both levels from the RTL to GDS, the sign-off command on each, then the project's own
##                            layout checks: flat timing, cross-level clocks, TopMetal2 spacing, scan shift and unknowns

SIGNOFF_JOBS ?= 6

# From a clean checkout this builds every stage. The sign-off command's
# verdict is its last line; SIGNOFF OPEN and PARTIAL exit 0, FAIL and ERROR
# do not, and stop the target. The own checks read the sign-off runs'
# netlists and parasitics, so they come last.
.PHONY: signoff
signoff: layout
	signoff run signoff/fld_part.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/quorn_fld.toml -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory check-flat-sta
	$(MAKE) --no-print-directory check-clock-levels
	$(MAKE) --no-print-directory check-tm2
	$(MAKE) --no-print-directory check-scan SCAN_STAGE=6_final
	$(MAKE) --no-print-directory check-x
