CHECK_DIR := build/checks
CHECK_FROM ?= build/jewelry_cfm
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
CHECK_OPENROAD = env FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -exit -threads 4
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# inputs: the newest database that serves each check
newest = $(firstword $(wildcard $(addprefix $(CHECK_FROM)/,$(1))) $(CHECK_FROM)/$(firstword $(1)))
XPROP_INPUT ?= $(firstword $(wildcard $(CHECK_FROM)/6_final.odb) $(CHECK_FROM)/1_synth.v)
SCAN_DB ?= $(call newest,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)
SCAN_CHAINS ?= $(CHECK_FROM)/reports/scan_chains.txt
VT_DB ?= $(CHECK_FROM)/6_final.odb
CLOCK_DB ?= $(call newest,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)
CLOCK_CORNERS ?= ss ff
OUTLINE_DB ?= $(CHECK_FROM)/6_final.odb

OWN_CHECKS := check-xprop check-scan check-vt check-clock check-outline
.PHONY: own-checks $(OWN_CHECKS) own-check-faults $(OWN_CHECKS:check-%=fault-%)

own-checks:
	@status=0; for check in $(OWN_CHECKS); do $(CHECK_MAKE) $$check || status=1; done; exit $$status

check-xprop:
	@CHECK_DIR=$(CHECK_DIR) scripts/run_check.sh xprop $(CHECK_DIR)/xprop.log scripts/gate_sim.sh xprop $(XPROP_INPUT)

check-scan:
	@CHECK_DIR=$(CHECK_DIR) scripts/run_check.sh scan $(CHECK_DIR)/scan.log scripts/gate_sim.sh scan $(SCAN_DB) $(SCAN_CHAINS)

check-vt:
	@VT_DB=$(VT_DB) scripts/run_check.sh vt $(CHECK_DIR)/vt.log $(CHECK_OPENROAD) scripts/check_vt.tcl

check-clock:
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner CLOCK_WORK=$(CHECK_DIR)/clock \
	    scripts/run_check.sh clock/$$corner $(CHECK_DIR)/clock_$$corner.log $(CHECK_OPENROAD) scripts/check_clock.tcl \
	    || status=1; \
	done; exit $$status

check-outline:
	@OUTLINE_DB=$(OUTLINE_DB) scripts/run_check.sh outline $(CHECK_DIR)/outline.log $(CHECK_OPENROAD) scripts/check_outline.tcl

# Each fault target plants a fault in a copy of the check's input under
# build/checks/faults and passes only if the check then fails as it should.
FAULT_DIR := $(CHECK_DIR)/faults

define expect_failure
	@mkdir -p $(FAULT_DIR)
	@if $(CHECK_MAKE) $(1) > $(FAULT_DIR)/$(2).log 2>&1; then \
	  cat $(FAULT_DIR)/$(2).log; echo "FAIL fault-$(2) the check passed on the bad input"; exit 1; \
	fi; \
	grep "^FAIL" $(FAULT_DIR)/$(2).log; \
	if grep -q "^$(3)" $(FAULT_DIR)/$(2).log; then \
	  echo "pass fault-$(2) the check failed with '$(3)'"; \
	else \
	  echo "FAIL fault-$(2) the check failed without '$(3)', see $(FAULT_DIR)/$(2).log"; exit 1; \
	fi
endef

own-check-faults:
	@status=0; for fault in $(OWN_CHECKS:check-%=fault-%); do $(CHECK_MAKE) $$fault || status=1; done; exit $$status

fault-xprop:
	@scripts/plant_fault.sh xprop $(XPROP_INPUT) $(FAULT_DIR)/xprop$(suffix $(XPROP_INPUT))
	$(call expect_failure,check-xprop XPROP_INPUT=$(FAULT_DIR)/xprop$(suffix $(XPROP_INPUT)),xprop,FAIL xprop/out_valid)

fault-scan:
	@scripts/plant_fault.sh scan $(SCAN_DB) $(FAULT_DIR)/scan.odb
	$(call expect_failure,check-scan SCAN_DB=$(FAULT_DIR)/scan.odb,scan,FAIL scan/chain3)

fault-vt:
	@scripts/plant_fault.sh vt $(VT_DB) $(FAULT_DIR)/vt.odb
	$(call expect_failure,check-vt VT_DB=$(FAULT_DIR)/vt.odb,vt,FAIL vt/slvt)

fault-clock:
	@scripts/plant_fault.sh clock $(CLOCK_DB) $(FAULT_DIR)/clock.odb
	$(call expect_failure,check-clock CLOCK_DB=$(FAULT_DIR)/clock.odb,clock,FAIL clock/ss/u_lag_bank0_pixel0)

fault-outline:
	@scripts/plant_fault.sh outline $(OUTLINE_DB) $(FAULT_DIR)/outline.odb
	$(call expect_failure,check-outline OUTLINE_DB=$(FAULT_DIR)/outline.odb,outline,FAIL outline/die)

# faults for the scan-chain items of the floorplan check in CI, planted in
# the placed database and in a copy of the flow settings
CHAINS_DB ?= $(CHECK_FROM)/3_place.odb
CHAIN_FAULTS := fault-chains-seven fault-chains-stitch fault-chains-setting
.PHONY: fault-chains $(CHAIN_FAULTS)

fault-chains:
	@status=0; for fault in $(CHAIN_FAULTS); do $(CHECK_MAKE) $$fault || status=1; done; exit $$status

fault-chains-seven:
	@scripts/plant_fault.sh chains-seven $(CHAINS_DB) $(FAULT_DIR)/chains-seven.odb
	$(call expect_failure,check-floorplan-db BUILD_DIR=$(FAULT_DIR)/chains-seven CHECK_DB=$(FAULT_DIR)/chains-seven.odb,chains-seven,FAIL scan chain 7)

fault-chains-stitch:
	@scripts/plant_fault.sh chains-stitch $(CHAINS_DB) $(FAULT_DIR)/chains-stitch.odb
	$(call expect_failure,check-floorplan-db BUILD_DIR=$(FAULT_DIR)/chains-stitch CHECK_DB=$(FAULT_DIR)/chains-stitch.odb,chains-stitch,FAIL scan chain 2)

fault-chains-setting:
	@scripts/plant_fault.sh chains-setting flow/settings.tcl $(FAULT_DIR)/chains-setting.tcl
	$(call expect_failure,check-floorplan-db BUILD_DIR=$(FAULT_DIR)/chains-setting CHECK_DB=$(CHAINS_DB) CHECK_SETTINGS=$(FAULT_DIR)/chains-setting.tcl,chains-setting,FAIL settings scan chains)
