DESIGN := jewelry_cfm
BUILD_DIR := build/$(DESIGN)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
OPENROAD ?= openroad
YOSYS ?= yosys

# abc hangs when TMPDIR is long and TERM is unset
export TMPDIR := /tmp
export TERM ?= xterm
export BUILD_DIR FLOW_HOME PLATFORM_DIR RTL_FILES

SETUP := flow/settings.tcl flow/setup.tcl
SDC := $(wildcard constraints/*.sdc)
SYNTH_INPUTS := $(RTL_FILES) flow/settings.tcl flow/synth.tcl flow/abc.script constraints/$(DESIGN)_func.sdc
FLOORPLAN_INPUTS := $(BUILD_DIR)/1_synth.v $(SETUP) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
  flow/pdn.tcl flow/scan_replace.tcl constraints/pin_order.txt scripts/outline.tcl
PLACE_INPUTS := $(BUILD_DIR)/2_floorplan.odb $(SETUP) $(SDC) flow/place.tcl flow/scan_stitch.tcl flow/report.tcl
CTS_INPUTS := $(BUILD_DIR)/3_place.odb $(SETUP) $(SDC) flow/corners.tcl flow/clock_edit.tcl flow/cts.tcl
ROUTE_INPUTS := $(BUILD_DIR)/4_cts.odb $(SETUP) $(SDC) flow/corners.tcl flow/route.tcl
ECO_INPUTS := $(BUILD_DIR)/5_route.odb $(SETUP) $(SDC) flow/corners.tcl flow/clock_edit.tcl flow/reroute.tcl flow/eco.tcl
CLOCK_FIX_INPUTS := $(BUILD_DIR)/5_eco.odb $(SETUP) $(SDC) flow/corners.tcl flow/clock_edit.tcl flow/reroute.tcl flow/clock_fix.tcl
HOLD_SWAP_INPUTS := $(BUILD_DIR)/5_clock.odb $(SETUP) $(SDC) flow/corners.tcl flow/hold_swap.tcl
HOLD_FIX_INPUTS := $(BUILD_DIR)/5_swap.odb $(SETUP) $(SDC) flow/corners.tcl flow/reroute.tcl flow/hold_fix.tcl
CLOCK_SWAP_INPUTS := $(BUILD_DIR)/5_hold.odb $(SETUP) $(SDC) flow/corners.tcl flow/clock_swap.tcl
SETUP_SWAP_INPUTS := $(BUILD_DIR)/5_clock_swap.odb $(SETUP) $(SDC) flow/corners.tcl flow/setup_swap.tcl
FINAL_INPUTS := $(BUILD_DIR)/5_setup_swap.odb $(SETUP) $(SDC) flow/corners.tcl flow/final.tcl
VIEWS_INPUTS := $(BUILD_DIR)/6_final.odb $(SETUP) $(SDC) flow/corners.tcl flow/views.tcl

# stream-out: the cells' own layouts under the routed DEF, the SRAMs left as
# their LEF abstracts
KLAYOUT ?= klayout
PYTHON ?= python3
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
GDS_FILES := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# a stage reruns when the content of its inputs changes, never on dates alone
define inputs_hash
	@mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	@{ echo "$(RTL_FILES)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# one tool run at a time, timed
define run
	@echo "$(1): $(2)"
	@/usr/bin/time -f "$(1): %e s elapsed, %M kB peak" -o $(BUILD_DIR)/logs/$(1).time $(2) > $(BUILD_DIR)/logs/$(1).log 2>&1 \
	  || { tail -30 $(BUILD_DIR)/logs/$(1).log; exit 1; }
	@cat $(BUILD_DIR)/logs/$(1).time
endef

# A stage that routes an edited database runs a second time, in a new
# session, when the router stopped with DRT-1231: the stage has listed the
# pins without access in its .access file, whose nets the second run takes up
# before routing. A clean run starts without that file.
define run_routing
	@rm -f $(BUILD_DIR)/$(3).access
	@echo "$(1): $(2)"
	@/usr/bin/time -f "$(1): %e s elapsed, %M kB peak" -o $(BUILD_DIR)/logs/$(1).time $(2) > $(BUILD_DIR)/logs/$(1).log 2>&1 \
	  || { grep -q "DRT-1231" $(BUILD_DIR)/logs/$(1).log && test -s $(BUILD_DIR)/$(3).access \
	       && mv $(BUILD_DIR)/logs/$(1).log $(BUILD_DIR)/logs/$(1).first.log && echo "$(1): again after DRT-1231" \
	       && /usr/bin/time -f "$(1): %e s elapsed, %M kB peak" -o $(BUILD_DIR)/logs/$(1).time $(2) > $(BUILD_DIR)/logs/$(1).log 2>&1; } \
	  || { tail -30 $(BUILD_DIR)/logs/$(1).log; exit 1; }
	@cat $(BUILD_DIR)/logs/$(1).time
endef

define check
	@mkdir -p $(BUILD_DIR)/logs
	@$(2) > $(BUILD_DIR)/logs/$(1).log 2>&1; status=$$?; \
	  grep -E "^(pass|FAIL) |failed$$|^Error|slack" $(BUILD_DIR)/logs/$(1).log; \
	  if [ $$status -ne 0 ]; then echo "$(1) failed"; exit 1; fi
endef

.PHONY: all synth floorplan place cts route eco finish views picture ci-place check-floorplan check-floorplan-db check-place clean FORCE
.NOTPARALLEL:
.DELETE_ON_ERROR:

all: place

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_eco.odb
finish: $(BUILD_DIR)/6_final.gds
views: $(BUILD_DIR)/views/$(DESIGN).lef
picture: $(BUILD_DIR)/reports/layout.png

$(BUILD_DIR)/synth.inputs: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	$(call inputs_hash,$(SYNTH_INPUTS))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.inputs
	$(call run,synth,$(YOSYS) -c flow/synth.tcl)

$(BUILD_DIR)/floorplan.inputs: $(BUILD_DIR)/1_synth.v FORCE
	$(call inputs_hash,$(FLOORPLAN_INPUTS))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.inputs
	$(call run,floorplan,$(OPENROAD) -no_init -exit flow/floorplan.tcl)

$(BUILD_DIR)/place.inputs: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call inputs_hash,$(PLACE_INPUTS))

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/place.inputs
	$(call run,place,$(OPENROAD) -no_init -exit flow/place.tcl)

$(BUILD_DIR)/cts.inputs: $(BUILD_DIR)/3_place.odb FORCE
	$(call inputs_hash,$(CTS_INPUTS))

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/cts.inputs
	$(call run,cts,$(OPENROAD) -no_init -exit flow/cts.tcl)

$(BUILD_DIR)/route.inputs: $(BUILD_DIR)/4_cts.odb FORCE
	$(call inputs_hash,$(ROUTE_INPUTS))

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/route.inputs
	$(call run,route,$(OPENROAD) -no_init -exit flow/route.tcl)

# slew, setup and hold repaired on the routed wires, only the touched nets
# routed again, in rounds: a later round with nothing left passes its input on
$(BUILD_DIR)/eco.inputs: $(BUILD_DIR)/5_route.odb FORCE
	$(call inputs_hash,$(ECO_INPUTS))

$(BUILD_DIR)/5_eco.odb: $(BUILD_DIR)/eco.inputs
	$(call run_routing,eco_1,env ECO_ROUND=1 $(OPENROAD) -no_init -exit flow/eco.tcl,5_eco_1)
	$(call run_routing,eco_2,env ECO_ROUND=2 $(OPENROAD) -no_init -exit flow/eco.tcl,5_eco_2)
	$(call run_routing,eco_3,env ECO_ROUND=3 $(OPENROAD) -no_init -exit flow/eco.tcl,5_eco_3)
	$(call run_routing,eco_4,env ECO_ROUND=4 $(OPENROAD) -no_init -exit flow/eco.tcl,5_eco_4)
	cp $(BUILD_DIR)/5_eco_4.odb $@

# the clock misses that the rounds leave: a late gated branch and a slow leaf
$(BUILD_DIR)/clock_fix.inputs: $(BUILD_DIR)/5_eco.odb FORCE
	$(call inputs_hash,$(CLOCK_FIX_INPUTS))

$(BUILD_DIR)/5_clock.odb: $(BUILD_DIR)/clock_fix.inputs
	$(call run_routing,clock_fix,$(OPENROAD) -no_init -exit flow/clock_fix.tcl,5_clock)

# the last hold misses, by a slower flavour of a cell on the path
$(BUILD_DIR)/hold_swap.inputs: $(BUILD_DIR)/5_clock.odb FORCE
	$(call inputs_hash,$(HOLD_SWAP_INPUTS))

$(BUILD_DIR)/5_swap.odb: $(BUILD_DIR)/hold_swap.inputs
	$(call run,hold_swap,$(OPENROAD) -no_init -exit flow/hold_swap.tcl)

# hold buffers where no swap serves, their nets routed again
$(BUILD_DIR)/hold_fix.inputs: $(BUILD_DIR)/5_swap.odb FORCE
	$(call inputs_hash,$(HOLD_FIX_INPUTS))

$(BUILD_DIR)/5_hold.odb: $(BUILD_DIR)/hold_fix.inputs
	$(call run_routing,hold_fix,$(OPENROAD) -no_init -exit flow/hold_fix.tcl,5_hold)

# late clock branches sped up by SLVT clock buffers, no routing
$(BUILD_DIR)/clock_swap.inputs: $(BUILD_DIR)/5_hold.odb FORCE
	$(call inputs_hash,$(CLOCK_SWAP_INPUTS))

$(BUILD_DIR)/5_clock_swap.odb: $(BUILD_DIR)/clock_swap.inputs
	$(call run,clock_swap,$(OPENROAD) -no_init -exit flow/clock_swap.tcl)

# the last setup misses, by a faster flavour of a cell on the path, no routing
$(BUILD_DIR)/setup_swap.inputs: $(BUILD_DIR)/5_clock_swap.odb FORCE
	$(call inputs_hash,$(SETUP_SWAP_INPUTS))

$(BUILD_DIR)/5_setup_swap.odb: $(BUILD_DIR)/setup_swap.inputs
	$(call run,setup_swap,$(OPENROAD) -no_init -exit flow/setup_swap.tcl)

$(BUILD_DIR)/final.inputs: $(BUILD_DIR)/5_setup_swap.odb FORCE
	$(call inputs_hash,$(FINAL_INPUTS))

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/final.inputs
	$(call run,final,$(OPENROAD) -no_init -exit flow/final.tcl)

# The technology file finds its LEFs relative to the DEF's folder, so it is
# written there. From elsewhere the signal vias are lost with a warning only.
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(call run,klayout_tech,$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD_DIR)/klayout.lyt \
	  --lef-files $(LEF_FILES) --reference-dir $(BUILD_DIR))
	$(call run,gds,env GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(BUILD_DIR)/6_final.def -rd in_files="$(GDS_FILES)" -rd seal_file= \
	  -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map= -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py)

$(BUILD_DIR)/views.inputs: $(BUILD_DIR)/6_final.odb FORCE
	$(call inputs_hash,$(VIEWS_INPUTS))

# one corner a session, so that each Liberty view holds its own corner alone
$(BUILD_DIR)/views/$(DESIGN).lef: $(BUILD_DIR)/views.inputs $(BUILD_DIR)/6_final.gds
	$(call run,views_func,env VIEW_STEP=func $(OPENROAD) -no_init -exit flow/views.tcl)
	$(call run,views_func_941,env VIEW_STEP=func_941 $(OPENROAD) -no_init -exit flow/views.tcl)
	$(call run,views_shift,env VIEW_STEP=shift $(OPENROAD) -no_init -exit flow/views.tcl)
	$(call run,views_ss,env VIEW_STEP=ss $(OPENROAD) -no_init -exit flow/views.tcl)
	$(call run,views_ff,env VIEW_STEP=ff $(OPENROAD) -no_init -exit flow/views.tcl)

$(BUILD_DIR)/reports/layout.png: $(BUILD_DIR)/6_final.odb flow/picture.tcl
	$(call run,picture,env QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl)

# floorplan targets, and the legality and constraint checks of CI in each mode
check-floorplan: $(BUILD_DIR)/3_place.odb
	$(call check,check_floorplan_start,CHECK_PART=start $(OPENROAD) -no_init -exit flow/check_floorplan.tcl)
	$(call check,check_floorplan_placed,CHECK_PART=placed $(OPENROAD) -no_init -exit flow/check_floorplan.tcl)

# the same floorplan check on the placed database as it stands, without rebuilding it
check-floorplan-db:
	$(call check,check_floorplan_placed,CHECK_PART=placed $(OPENROAD) -no_init -exit flow/check_floorplan.tcl)

check-place: $(BUILD_DIR)/3_place.odb
	$(call check,check_place_func,CHECK_MODE=func $(OPENROAD) -no_init -exit flow/check_place.tcl)
	$(call check,check_place_shift,CHECK_MODE=shift $(OPENROAD) -no_init -exit flow/check_place.tcl)

ci-place: check-place check-floorplan

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# continuous integration: functional sign-off, the flow through placement and the early constraint check
SIGNOFF ?= signoff
# one layout, signed off at two speed grades: 1.125 GHz (888 ps) and 1.0625 GHz (941 ps)
SIGNOFF_CONFIG := signoff/$(DESIGN)_1125.toml
SIGNOFF_CONFIG_941 := signoff/$(DESIGN).toml
CI_STEPS := ci-function ci-function-941 ci-monitor ci-rate ci-units ci-place ci-early

.PHONY: ci ci-function ci-function-941 ci-monitor ci-rate ci-units ci-early $(CI_STEPS)

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# the same RTL and bench under the 941 ps configuration's locked limits
ci-function-941:
	$(SIGNOFF) run $(SIGNOFF_CONFIG_941) --only lock,design,bench --out build/signoff/ci-function-941

ci-monitor: check-monitor

# the rate at 12 and 14 register-file entries
ci-rate: check-rate

# the compound and correlator lanes' own benches, both filter modes
ci-units:
	$(MAKE) -C tests/units compound correlator BUILD=$(CURDIR)/build/units

ci-early: $(BUILD_DIR)/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.odb --out build/signoff/ci-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci step $$step: pass"; \
	  else failed=$$((failed + 1)); echo "ci step $$step: FAIL"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

-include scripts/checks.mk
include scripts/monitor.mk
include scripts/rate.mk
include scripts/views.mk

# the whole sign-off: every stage to GDS and the hand-off views, the sign-off
# command at 888 ps and at 941 ps on the one database (side by side, each
# with its own folder, and one after the other with --record, since both
# renew runs/signoff.csv), then the project's own checks on the final layout, the bench monitor and the read-back of the
# hand-off views (SIGNOFF_FLAGS=--record renews runs/signoff.csv,
# SIGNOFF_FLAGS=--release applies the release bars)
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS = $(if $(findstring --record,$(SIGNOFF_FLAGS)),1,2)

.PHONY: signoff signoff-1125 signoff-941 own-and-views
signoff: finish views picture
	@status=0; \
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) --output-sync=target signoff-1125 signoff-941 || status=1; \
	$(MAKE) --no-print-directory own-and-views || status=1; \
	exit $$status

signoff-1125:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_1125

signoff-941:
	$(SIGNOFF) run $(SIGNOFF_CONFIG_941) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)

# the own checks, the bench monitor and the view check (against the 888 ps
# sign-off run's parasitics and timing)
own-and-views:
	@status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory check-monitor || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	exit $$status
