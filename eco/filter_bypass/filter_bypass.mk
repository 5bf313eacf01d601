ECO := filter_bypass
ECO_DIR := build/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/$(ECO)/rtl.patch eco/$(ECO)/tb.patch
ECO_SCRIPTS := eco/$(ECO)/common.tcl
ECO_START_DIR := $(BUILD_DIR)
ECO_ENV := env BUILD_DIR=$(ECO_DIR) ECO_START=$(ECO_START_DIR)/6_final.odb ECO_START_SPEF=$(ECO_START_DIR)/6_final.spef \
  ECO_START_CHAINS=$(ECO_START_DIR)/reports/scan_chains.txt
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# a stage reruns when the content of its inputs changes
define eco_inputs_hash
	@mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

define eco_run
	@echo "$(ECO) $(1): $(2)"
	@/usr/bin/time -f "$(ECO) $(1): %e s elapsed, %M kB peak" -o $(ECO_DIR)/logs/$(1).time $(2) > $(ECO_DIR)/logs/$(1).log 2>&1 \
	  || { tail -30 $(ECO_DIR)/logs/$(1).log; exit 1; }
	@cat $(ECO_DIR)/logs/$(1).time
endef

.PHONY: $(ECO) $(ECO)-src $(ECO)-synth $(ECO)-place $(ECO)-route $(ECO)-finish $(ECO)-views $(ECO)-picture

$(ECO): $(ECO)-synth $(ECO)-finish $(ECO)-views $(ECO)-picture
$(ECO)-src: $(ECO_SRC)/patched
$(ECO)-synth: $(ECO_DIR)/1_synth.v
$(ECO)-place: $(ECO_DIR)/7_place.odb
$(ECO)-route: $(ECO_DIR)/5_eco.odb
$(ECO)-finish: $(ECO_DIR)/6_final.gds
$(ECO)-views: $(ECO_DIR)/views/$(DESIGN).lef
$(ECO)-picture: $(ECO_DIR)/reports/layout.png

# the patched copy of the RTL, model and testbench
$(ECO_DIR)/src.inputs: FORCE
	$(call eco_inputs_hash,$(RTL_FILES) $(wildcard tb/*.sv) $(ECO_PATCHES))

$(ECO_SRC)/patched: $(ECO_DIR)/src.inputs
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

# synthesis of the patched RTL with the 1.0 settings, the reference netlist
$(ECO_DIR)/synth.inputs: $(ECO_SRC)/patched FORCE
	$(call eco_inputs_hash,$(ECO_RTL) flow/settings.tcl flow/synth.tcl flow/abc.script constraints/$(DESIGN)_func.sdc)

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/synth.inputs
	$(call eco_run,synth,env BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" $(YOSYS) -c flow/synth.tcl)

# the edit, placement and routing on the 1.0 database
$(ECO_DIR)/edit.inputs: $(ECO_START_DIR)/6_final.odb FORCE
	$(call eco_inputs_hash,$(ECO_START_DIR)/6_final.odb $(SETUP) flow/corners.tcl $(ECO_SCRIPTS) eco/$(ECO)/edit.tcl)

$(ECO_DIR)/7_edit.odb: $(ECO_DIR)/edit.inputs
	$(call eco_run,edit,$(ECO_ENV) $(OPENROAD) -no_init -exit eco/$(ECO)/edit.tcl)

$(ECO_DIR)/place.inputs: $(ECO_DIR)/7_edit.odb FORCE
	$(call eco_inputs_hash,$(ECO_DIR)/7_edit.odb $(ECO_START_DIR)/reports/scan_chains.txt $(SETUP) $(SDC) \
	  flow/corners.tcl $(ECO_SCRIPTS) eco/$(ECO)/place.tcl)

$(ECO_DIR)/7_place.odb: $(ECO_DIR)/place.inputs
	$(call eco_run,place,$(ECO_ENV) $(OPENROAD) -no_init -exit eco/$(ECO)/place.tcl)

$(ECO_DIR)/route.inputs: $(ECO_DIR)/7_place.odb FORCE
	$(call eco_inputs_hash,$(ECO_DIR)/7_place.odb $(ECO_START_DIR)/6_final.spef $(SETUP) $(SDC) \
	  flow/corners.tcl $(ECO_SCRIPTS) eco/$(ECO)/route.tcl)

$(ECO_DIR)/5_eco.odb: $(ECO_DIR)/route.inputs
	$(call eco_run,route_1,$(ECO_ENV) ECO_ROUND=1 $(OPENROAD) -no_init -exit eco/$(ECO)/route.tcl)
	$(call eco_run,route_2,$(ECO_ENV) ECO_ROUND=2 $(OPENROAD) -no_init -exit eco/$(ECO)/route.tcl)
	$(call eco_run,route_3,$(ECO_ENV) ECO_ROUND=3 $(OPENROAD) -no_init -exit eco/$(ECO)/route.tcl)
	cp $(ECO_DIR)/7_route_3.odb $@

# fill, netlist, extraction, stream-out, views and picture as for 1.0
$(ECO_DIR)/final.inputs: $(ECO_DIR)/5_eco.odb FORCE
	$(call eco_inputs_hash,$(ECO_DIR)/5_eco.odb $(SETUP) $(SDC) flow/corners.tcl flow/final.tcl)

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/final.inputs
	$(call eco_run,final,env BUILD_DIR=$(ECO_DIR) $(OPENROAD) -no_init -exit flow/final.tcl)

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(call eco_run,klayout_tech,$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(ECO_DIR)/klayout.lyt \
	  --lef-files $(LEF_FILES) --reference-dir $(ECO_DIR))
	$(call eco_run,gds,env GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(ECO_DIR)/6_final.def -rd in_files="$(GDS_FILES)" -rd seal_file= \
	  -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map= -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py)

$(ECO_DIR)/views.inputs: $(ECO_DIR)/6_final.odb FORCE
	$(call eco_inputs_hash,$(ECO_DIR)/6_final.odb $(SETUP) $(SDC) flow/corners.tcl flow/views.tcl)

$(ECO_DIR)/views/$(DESIGN).lef: $(ECO_DIR)/views.inputs $(ECO_DIR)/6_final.gds
	$(call eco_run,views_func,env BUILD_DIR=$(ECO_DIR) VIEW_STEP=func $(OPENROAD) -no_init -exit flow/views.tcl)
	$(call eco_run,views_shift,env BUILD_DIR=$(ECO_DIR) VIEW_STEP=shift $(OPENROAD) -no_init -exit flow/views.tcl)
	$(call eco_run,views_ss,env BUILD_DIR=$(ECO_DIR) VIEW_STEP=ss $(OPENROAD) -no_init -exit flow/views.tcl)
	$(call eco_run,views_ff,env BUILD_DIR=$(ECO_DIR) VIEW_STEP=ff $(OPENROAD) -no_init -exit flow/views.tcl)

$(ECO_DIR)/reports/layout.png: $(ECO_DIR)/6_final.odb flow/picture.tcl
	$(call eco_run,picture,env BUILD_DIR=$(ECO_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl)
