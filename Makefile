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
  flow/pdn.tcl flow/scan_replace.tcl constraints/pin_order.txt
PLACE_INPUTS := $(BUILD_DIR)/2_floorplan.odb $(SETUP) $(SDC) flow/place.tcl flow/scan_stitch.tcl flow/report.tcl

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

define check
	@mkdir -p $(BUILD_DIR)/logs
	@$(2) > $(BUILD_DIR)/logs/$(1).log 2>&1; status=$$?; \
	  grep -E "^(pass|FAIL) |failed$$|^Error|slack" $(BUILD_DIR)/logs/$(1).log; \
	  if [ $$status -ne 0 ]; then echo "$(1) failed"; exit 1; fi
endef

.PHONY: all synth floorplan place ci-place check-floorplan check-place clean FORCE
.NOTPARALLEL:
.DELETE_ON_ERROR:

all: place

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb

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

# floorplan targets, and the legality and constraint checks of CI in each mode
check-floorplan: $(BUILD_DIR)/3_place.odb
	$(call check,check_floorplan_start,CHECK_PART=start $(OPENROAD) -no_init -exit flow/check_floorplan.tcl)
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
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_STEPS := ci-function ci-place ci-early

.PHONY: ci ci-function ci-early $(CI_STEPS)

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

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
