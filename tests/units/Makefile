# cfm_clock_gate instantiates a kit ICG cell that Verilator can't read, so the
# bench monitor's behavioural model of that cell is compiled with it
VERILATOR ?= verilator
RTL := ../../rtl
BUILD ?= ../../build/units
CLOCK_GATE ?= $(RTL)/cfm_clock_gate.sv ../monitor/icg_model.sv
SEED ?= 1

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal

.PHONY: all compound correlator clean

all: compound correlator

compound: $(BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module cfm_compound_lane_tb -Mdir $(BUILD)/compound \
	  $(RTL)/cfm_compound_lane.sv $(CLOCK_GATE) cfm_compound_lane_tb.sv
	$(BUILD)/compound/Vcfm_compound_lane_tb +seed=$(SEED)

correlator: $(BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module cfm_correlator_lane_tb -Mdir $(BUILD)/correlator \
	  $(RTL)/cfm_correlator_lane.sv $(CLOCK_GATE) cfm_correlator_lane_tb.sv
	$(BUILD)/correlator/Vcfm_correlator_lane_tb +seed=$(SEED)

clean:
	rm -rf $(BUILD)/compound $(BUILD)/correlator

$(BUILD):
	mkdir -p $@
