## reference      synthesize the sky130 reference at 100 MHz, time it and estimate its power (build/reference)
## reference-sim  run the testbench on the sky130 reference netlist (Verilator)

REFERENCE_DIR := build/reference
REFERENCE_DESIGN := designs/quorn_fld.json
REFERENCE_SDC := constraints/reference/quorn_fld.sdc
REFERENCE_NETLIST := $(REFERENCE_DIR)/quorn_fld.v
REFERENCE_SYNTH_NETLIST := $(REFERENCE_DIR)/quorn_fld.synth.v
REFERENCE_THREADS := 4

# LIBRARIES
# Mapping and buffering use the slow corner. The SRAM has a typical view only.
REFERENCE_SYNTH_CORNER := ss_100C_1v60
REFERENCE_CORNERS := tt_025C_1v80 ss_100C_1v60 ff_n40C_1v95
SKY130_HD := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SKY130_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SKY130_SRAM_NAME := sky130_sram_2kbyte_1rw1r_32x512_8

REFERENCE_ENV = REFERENCE_TOP=quorn_fld \
  REFERENCE_SDC=$(REFERENCE_SDC) \
  REFERENCE_SYNTH_NETLIST=$(REFERENCE_SYNTH_NETLIST) \
  REFERENCE_NETLIST=$(REFERENCE_NETLIST) \
  REFERENCE_DONT_USE=$(PDK_ROOT)/sky130A/libs.tech/openlane/sky130_fd_sc_hd/drc_exclude.cells \
  REFERENCE_TECH_LEF=$(SKY130_HD)/techlef/sky130_fd_sc_hd__nom.tlef \
  REFERENCE_CELL_LEF=$(SKY130_HD)/lef/sky130_fd_sc_hd.lef \
  REFERENCE_SRAM_LEF=$(SKY130_SRAM)/lef/$(SKY130_SRAM_NAME).lef \
  REFERENCE_SRAM_LIB=$(SKY130_SRAM)/lib/$(SKY130_SRAM_NAME)_TT_1p8V_25C.lib

# The block's RTL with the sky130 wrappers in place of the SG13G2 ones.
REFERENCE_FILES = $(shell python3 -c 'import json, sys; print(" ".join(f.replace("rtl/sg13g2/", "rtl/sky130/") for f in json.load(open(sys.argv[1]))["files"]))' $(REFERENCE_DESIGN))

.PHONY: reference
reference: $(REFERENCE_NETLIST) $(foreach corner,$(REFERENCE_CORNERS),$(REFERENCE_DIR)/sta.$(corner).txt $(REFERENCE_DIR)/power.$(corner).txt)
	@grep -H '_wns\|_tns' $(REFERENCE_DIR)/sta.*.txt
	@grep -H '_power_mw' $(REFERENCE_DIR)/power.*.txt

# Rebuilt when a source's content changes (signatures, in mk/flow.mk).
$(REFERENCE_SYNTH_NETLIST): $(call S,$(REFERENCE_DESIGN) $(wildcard rtl/*.v rtl/sky130/*.v) flow/reference/synth.tcl mk/reference.mk)
	mkdir -p $(REFERENCE_DIR)
	$(REFERENCE_ENV) REFERENCE_FILES="$(REFERENCE_FILES)" REFERENCE_PERIOD_PS=10000 \
	REFERENCE_CELL_LIB=$(SKY130_HD)/lib/sky130_fd_sc_hd__$(REFERENCE_SYNTH_CORNER).lib \
	yosys -c flow/reference/synth.tcl > $(REFERENCE_DIR)/synth.log 2>&1 || { tail -20 $(REFERENCE_DIR)/synth.log; exit 1; }

$(REFERENCE_NETLIST): $(REFERENCE_SYNTH_NETLIST) $(call S,$(REFERENCE_SDC) flow/reference/buffer.tcl)
	$(REFERENCE_ENV) REFERENCE_CELL_LIB=$(SKY130_HD)/lib/sky130_fd_sc_hd__$(REFERENCE_SYNTH_CORNER).lib \
	openroad -no_splash -threads $(REFERENCE_THREADS) -exit flow/reference/buffer.tcl > $(REFERENCE_DIR)/buffer.log 2>&1 \
	  || { tail -20 $(REFERENCE_DIR)/buffer.log; exit 1; }

$(REFERENCE_DIR)/sta.%.txt: $(REFERENCE_NETLIST) $(call S,$(REFERENCE_SDC) flow/reference/sta.tcl)
	$(REFERENCE_ENV) REFERENCE_CELL_LIB=$(SKY130_HD)/lib/sky130_fd_sc_hd__$*.lib REFERENCE_STA_REPORT=$@.part \
	sta -no_splash -exit flow/reference/sta.tcl > $(REFERENCE_DIR)/sta.$*.log 2>&1 || { tail -20 $(REFERENCE_DIR)/sta.$*.log; exit 1; }
	mv $@.part $@

# Power with a default activity, not the workload's (flow/reference/power.tcl).
$(REFERENCE_DIR)/power.%.txt: $(REFERENCE_NETLIST) $(call S,$(REFERENCE_SDC) flow/reference/power.tcl)
	$(REFERENCE_ENV) REFERENCE_CELL_LIB=$(SKY130_HD)/lib/sky130_fd_sc_hd__$*.lib REFERENCE_POWER_REPORT=$@.part \
	sta -no_splash -exit flow/reference/power.tcl > $(REFERENCE_DIR)/power.$*.log 2>&1 || { tail -20 $(REFERENCE_DIR)/power.$*.log; exit 1; }
	mv $@.part $@

.PHONY: reference-sim
reference-sim: $(REFERENCE_NETLIST) flow/reference/sim.sh flow/reference/sim_cells.v
	$(REFERENCE_ENV) REFERENCE_DESIGN=$(REFERENCE_DESIGN) REFERENCE_SIM_DIR=$(REFERENCE_DIR)/sim \
	REFERENCE_JOBS=$(REFERENCE_THREADS) \
	REFERENCE_CELL_DIR=$(SKY130_HD)/verilog \
	REFERENCE_SRAM_MODEL=$(SKY130_SRAM)/verilog/$(SKY130_SRAM_NAME).v \
	bash flow/reference/sim.sh
