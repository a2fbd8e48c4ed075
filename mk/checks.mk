## check-scan                 scan shift through every chain of both levels (SCAN_STAGE=3_place or 3_2_stitch)
## check-x                    four-state run of the RTL with no unknown output after reset
## check-collision            loop case on a copy without the read suppression: the same-word assertion must fire
## check-mutant-proofs        equivalence proofs of the mutants that the bench cannot catch
## check-counter-full         drop counters preloaded near full must hold 0xFFFF_FFFF (COUNTER_MUTANT=1: must fail)

CHECKS := build/checks
SCAN_STAGE ?= 3_place
SCAN_PART_FLOW ?= build/flow/fld_part
SCAN_TOP_FLOW ?= build/flow/quorn_fld

# SCAN SHIFT
# The top links the partition's netlist and its chain lengths, so the
# partition runs first.
.PHONY: check-scan check-scan-part check-scan-top
check-scan: check-scan-part check-scan-top

check-scan-part:
	python3 scripts/scan_shift/scan_shift.py --level fld_part --odb $(SCAN_PART_FLOW)/$(SCAN_STAGE).odb \
	  --out $(CHECKS)/scan_shift/fld_part

check-scan-top: check-scan-part
	python3 scripts/scan_shift/scan_shift.py --level quorn_fld --odb $(SCAN_TOP_FLOW)/$(SCAN_STAGE).odb \
	  --part $(CHECKS)/scan_shift/fld_part --out $(CHECKS)/scan_shift/quorn_fld

# UNKNOWN OUTPUTS
.PHONY: check-x
check-x:
	python3 scripts/xcheck/xcheck.py --out $(CHECKS)/xcheck/rtl

# SAME-WORD ASSERTION
.PHONY: check-collision
check-collision:
	python3 scripts/collision/collision.py --out $(CHECKS)/collision

# MUTANT PROOFS
.PHONY: check-mutant-proofs
check-mutant-proofs:
	python3 scripts/mutant_proofs/prove.py --out $(CHECKS)/mutant_proofs

# FULL COUNTERS
COUNTER_MUTANT ?=
.PHONY: check-counter-full
check-counter-full:
	python3 scripts/counter_full/counter_full.py --out $(CHECKS)/counter_full$(if $(COUNTER_MUTANT),_mutant) \
	  $(if $(COUNTER_MUTANT),--mutant)
