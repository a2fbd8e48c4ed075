## handoff                    both levels' GDS, LEF, Liberty, netlist, SPEF and SDC in build/handoff, with a manifest;
##                            builds nothing, and fails on a missing view or one not from the signed-off database
## check-handoff-timing       the hand-off's Liberty models against the routed levels, port group by port group

HANDOFF := build/handoff
HANDOFF_THREADS := 3

# The views are taken as they stand. Each must be the file that sign-off read
# (build/signoff/LEVEL/report.json lists them with their sha256), or equal to
# the view written again from the signed-off database in a fresh session.
.PHONY: handoff
handoff:
	python3 scripts/handoff/collect.py --flow $(FLOW) --signoff build/signoff --out $(HANDOFF) \
	  --work build/handoff_check --threads $(HANDOFF_THREADS) $(PART) $(TOP)
