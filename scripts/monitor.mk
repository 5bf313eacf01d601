MONITOR_DIR := build/monitor
MONITOR_PYTHON ?= python3
MONITOR_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
MONITOR_BUILD ?= $(MONITOR_DIR)/bench
MONITOR_RTL ?= rtl
MONITOR_RUNS ?=
monitor_comma := ,

.PHONY: check-monitor fault-monitor fault-monitor-bound fault-monitor-compound fault-monitor-cover

# the bench of design.json with the monitor bound into the design, every run
check-monitor:
	@mkdir -p $(MONITOR_DIR)
	@scripts/run_check.sh monitor $(MONITOR_BUILD)/check.log $(MONITOR_PYTHON) tests/monitor/run_monitor.py \
	  --build $(MONITOR_BUILD) --rtl $(MONITOR_RTL) --only "$(MONITOR_RUNS)"

# Each fault target runs the check on bad input and passes only if the check
# fails with the expected line.
define monitor_expect_failure
	@mkdir -p $(MONITOR_DIR)/faults
	@if $(MONITOR_MAKE) $(1) > $(MONITOR_DIR)/faults/$(2).log 2>&1; then \
	  cat $(MONITOR_DIR)/faults/$(2).log; echo "FAIL fault-$(2) the check passed on the bad input"; exit 1; \
	fi; \
	grep "^FAIL" $(MONITOR_DIR)/faults/$(2).log; \
	if grep -q "^$(3)" $(MONITOR_DIR)/faults/$(2).log; then \
	  echo "pass fault-$(2) the check failed with '$(3)'"; \
	else \
	  echo "FAIL fault-$(2) the check failed without '$(3)', see $(MONITOR_DIR)/faults/$(2).log"; exit 1; \
	fi
endef

fault-monitor:
	@status=0; for fault in fault-monitor-bound fault-monitor-compound fault-monitor-cover; do $(MONITOR_MAKE) $$fault || status=1; done; \
	  exit $$status

# a copy of the RTL with the lag write-back registered once more
fault-monitor-bound:
	@rm -rf $(MONITOR_DIR)/faults/rtl && mkdir -p $(MONITOR_DIR)/faults/rtl
	@cp rtl/*.sv $(MONITOR_DIR)/faults/rtl/
	@patch -s -d $(MONITOR_DIR)/faults/rtl < tests/monitor/lag_writeback_late.patch
	$(call monitor_expect_failure,check-monitor MONITOR_RTL=$(MONITOR_DIR)/faults/rtl \
	  MONITOR_BUILD=$(MONITOR_DIR)/faults/bound,monitor-bound,FAIL monitor/lag/)

# A copy of the RTL with the compound write four cycles late, on the
# workload run. Up to three cycles late stay within the bound on that run.
fault-monitor-compound:
	@rm -rf $(MONITOR_DIR)/faults/compound_rtl && mkdir -p $(MONITOR_DIR)/faults/compound_rtl
	@cp rtl/*.sv $(MONITOR_DIR)/faults/compound_rtl/
	@patch -s -d $(MONITOR_DIR)/faults/compound_rtl < tests/monitor/compound_write_late.patch
	$(call monitor_expect_failure,check-monitor MONITOR_RTL=$(MONITOR_DIR)/faults/compound_rtl \
	  MONITOR_BUILD=$(MONITOR_DIR)/faults/compound MONITOR_RUNS="test=workload",monitor-compound,FAIL monitor/compound/)

# the random runs alone, without the forwarding run
fault-monitor-cover:
	$(call monitor_expect_failure,check-monitor \
	  MONITOR_RUNS="test=random$(monitor_comma)seed=1 test=random$(monitor_comma)seed=2 test=random$(monitor_comma)seed=3",monitor-cover,FAIL monitor/cover/W2-R0/same)
