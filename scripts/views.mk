VIEWS_DIR ?= build/jewelry_cfm/views
VIEWS_LEF ?= $(VIEWS_DIR)/jewelry_cfm.lef
VIEWS_DB ?= build/jewelry_cfm/6_final.odb
VIEWS_NETLIST ?= build/jewelry_cfm/6_final.v
VIEWS_SIGNOFF ?= build/signoff/jewelry_cfm_1125
VIEWS_WORK ?= build/checks/views
VIEWS_FAULTS ?= build/checks/faults/views
VIEWS_TOLERANCE ?= 20
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
STA ?= sta
PYTHON ?= python3
VIEWS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: check-views fault-views fault-views-order fault-views-corner fault-views-netlist fault-views-spef

# The Liberty slacks may differ from flat timing by VIEWS_TOLERANCE ps. Flat
# timing counts the budgets from the reference register's late arrival for
# setup and its early one for hold, up to 10 ps from the mean that the Liberty
# session uses, and the models keep only the late clock-to-output, which makes
# output hold up to 22 ps later. A clock driver left in the models' constraints
# moves every arc by about 25 ps at SS and a corner mix-up by far more, so
# both still fail.
check-views:
	@scripts/run_check.sh views $(VIEWS_WORK)/check.log $(PYTHON) scripts/check_views.py \
	  --views $(VIEWS_DIR) --lef $(VIEWS_LEF) --db $(VIEWS_DB) --netlist $(VIEWS_NETLIST) \
	  --signoff $(VIEWS_SIGNOFF) --work $(VIEWS_WORK) --platform $(PLATFORM_DIR) \
	  --openroad "$(OPENROAD) -no_init -exit -threads 4" --sta "$(STA) -no_splash -exit -threads 4" \
	  --tolerance $(VIEWS_TOLERANCE)

# passes only if check-views fails with the expected line
define views_expect_failure
	@mkdir -p $(VIEWS_FAULTS)
	@if $(VIEWS_MAKE) $(1) > $(VIEWS_FAULTS)/$(2).log 2>&1; then \
	  cat $(VIEWS_FAULTS)/$(2).log; echo "FAIL fault-$(2) the check passed on the bad input"; exit 1; \
	fi; \
	grep "^FAIL" $(VIEWS_FAULTS)/$(2).log; \
	if grep -q "^$(3)" $(VIEWS_FAULTS)/$(2).log; then \
	  echo "pass fault-$(2) the check failed with '$(3)'"; \
	else \
	  echo "FAIL fault-$(2) the check failed without '$(3)', see $(VIEWS_FAULTS)/$(2).log"; exit 1; \
	fi
endef

fault-views:
	@status=0; for fault in fault-views-order fault-views-corner fault-views-netlist fault-views-spef; do $(VIEWS_MAKE) $$fault || status=1; done; exit $$status

# two neighbouring pins of the north edge trade places in a copy of the LEF
fault-views-order:
	@mkdir -p $(VIEWS_FAULTS)
	@$(PYTHON) scripts/check_views.py --swap $(VIEWS_LEF) $(VIEWS_FAULTS)/jewelry_cfm.lef 'in_data[3]' 'in_data[4]'
	$(call views_expect_failure,check-views VIEWS_LEF=$(VIEWS_FAULTS)/jewelry_cfm.lef VIEWS_WORK=$(VIEWS_FAULTS)/work,views-order,FAIL views/lef/order)

# a copy of the views whose fast-corner Liberty is written in a session with
# both corners loaded
fault-views-corner:
	@rm -rf $(VIEWS_FAULTS)/corner && mkdir -p $(VIEWS_FAULTS)/corner
	@cp $(VIEWS_DIR)/* $(VIEWS_FAULTS)/corner/
	@env FAULT_DB=$(VIEWS_DB) FAULT_SPEF=$(VIEWS_DIR)/jewelry_cfm.spef FAULT_SDC=$(VIEWS_DIR)/jewelry_cfm_func.sdc \
	  FAULT_LIB=$(VIEWS_FAULTS)/corner/jewelry_cfm_ff.lib $(OPENROAD) -no_init -exit scripts/views_mixed_corners.tcl \
	  > $(VIEWS_FAULTS)/corner.plant.log 2>&1 || { tail -20 $(VIEWS_FAULTS)/corner.plant.log; exit 1; }
	@if cmp -s $(VIEWS_DIR)/jewelry_cfm_ff.lib $(VIEWS_FAULTS)/corner/jewelry_cfm_ff.lib; then \
	  echo "FAIL fault-views-corner the planted view equals the clean one"; exit 1; fi
	@echo "fault: jewelry_cfm_ff.lib written with the ss and ff corners loaded"
	$(call views_expect_failure,check-views VIEWS_DIR=$(VIEWS_FAULTS)/corner VIEWS_LEF=$(VIEWS_FAULTS)/corner/jewelry_cfm.lef \
	  VIEWS_WORK=$(VIEWS_FAULTS)/corner-work,views-corner,FAIL views/timing/ff/)

# a copy of the views whose netlist has one buffer at another drive strength
fault-views-netlist:
	@rm -rf $(VIEWS_FAULTS)/netlist && mkdir -p $(VIEWS_FAULTS)/netlist
	@cp $(VIEWS_DIR)/* $(VIEWS_FAULTS)/netlist/
	@$(PYTHON) scripts/check_views.py --resize $(VIEWS_DIR)/jewelry_cfm.v $(VIEWS_FAULTS)/netlist/jewelry_cfm.v
	$(call views_expect_failure,check-views VIEWS_DIR=$(VIEWS_FAULTS)/netlist VIEWS_LEF=$(VIEWS_FAULTS)/netlist/jewelry_cfm.lef \
	  VIEWS_WORK=$(VIEWS_FAULTS)/netlist-work,views-netlist,FAIL views/netlist/final)

# a copy of the views whose SPEF has the capacitances of one net doubled
fault-views-spef:
	@rm -rf $(VIEWS_FAULTS)/spef && mkdir -p $(VIEWS_FAULTS)/spef
	@cp $(VIEWS_DIR)/* $(VIEWS_FAULTS)/spef/
	@$(PYTHON) scripts/check_views.py --scale $(VIEWS_DIR)/jewelry_cfm.spef $(VIEWS_FAULTS)/spef/jewelry_cfm.spef
	$(call views_expect_failure,check-views VIEWS_DIR=$(VIEWS_FAULTS)/spef VIEWS_LEF=$(VIEWS_FAULTS)/spef/jewelry_cfm.lef \
	  VIEWS_WORK=$(VIEWS_FAULTS)/spef-work,views-spef,FAIL views/spef/signoff/ss)
