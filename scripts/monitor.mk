MONITOR_DIR ?= build/monitor
# the RTL that the fault targets copy and plant their faults in
MONITOR_SRC ?= rtl
MONITOR_PYTHON ?= python3
MONITOR_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
MONITOR_BUILD ?= $(MONITOR_DIR)/bench
MONITOR_LOG ?= $(MONITOR_BUILD)/check.log
MONITOR_DESIGN ?= design.json
MONITOR_RTL ?=
MONITOR_RUNS ?=
MONITOR_COMPOUND_LIMIT ?= 5
MONITOR_LAG_LIMIT ?= 8
MONITOR_COMPOUND_CUT ?= 4
MONITOR_LAG_CUT ?= 7
monitor_comma := ,

.PHONY: check-monitor fault-monitor fault-monitor-bound fault-monitor-compound fault-monitor-cover \
  fault-monitor-next fault-monitor-compound-limit fault-monitor-lag-limit fault-monitor-never fault-monitor-wait \
  fault-monitor-held

# the bench of the design description with the monitor bound into the design, every run
check-monitor:
	@mkdir -p $(MONITOR_DIR)
	@scripts/run_check.sh monitor $(MONITOR_LOG) $(MONITOR_PYTHON) tests/monitor/run_monitor.py \
	  --build $(MONITOR_BUILD) --design $(MONITOR_DESIGN) --rtl "$(MONITOR_RTL)" --only "$(MONITOR_RUNS)" \
	  --compound-limit $(MONITOR_COMPOUND_LIMIT) --lag-limit $(MONITOR_LAG_LIMIT)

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
	@status=0; for fault in fault-monitor-bound fault-monitor-compound fault-monitor-cover fault-monitor-next \
	  fault-monitor-compound-limit fault-monitor-lag-limit fault-monitor-never fault-monitor-wait fault-monitor-held; do \
	  $(MONITOR_MAKE) $$fault || status=1; done; \
	  exit $$status

# a copy of the RTL with the lag write-back registered once more
fault-monitor-bound:
	@rm -rf $(MONITOR_DIR)/faults/rtl && mkdir -p $(MONITOR_DIR)/faults/rtl
	@cp $(MONITOR_SRC)/*.sv $(MONITOR_DIR)/faults/rtl/
	@patch -s -d $(MONITOR_DIR)/faults/rtl < tests/monitor/lag_writeback_late.patch
	$(call monitor_expect_failure,check-monitor MONITOR_RTL=$(MONITOR_DIR)/faults/rtl \
	  MONITOR_BUILD=$(MONITOR_DIR)/faults/bound,monitor-bound,FAIL monitor/lag/)

# A copy of the RTL with the compound write four cycles late, on the
# workload run. Up to three cycles late stay within the bound on that run.
fault-monitor-compound:
	@rm -rf $(MONITOR_DIR)/faults/compound_rtl && mkdir -p $(MONITOR_DIR)/faults/compound_rtl
	@cp $(MONITOR_SRC)/*.sv $(MONITOR_DIR)/faults/compound_rtl/
	@patch -s -d $(MONITOR_DIR)/faults/compound_rtl < tests/monitor/compound_write_late.patch
	$(call monitor_expect_failure,check-monitor MONITOR_RTL=$(MONITOR_DIR)/faults/compound_rtl \
	  MONITOR_BUILD=$(MONITOR_DIR)/faults/compound MONITOR_RUNS="test=workload",monitor-compound,FAIL monitor/compound/)

# the random runs alone, without the forwarding run
fault-monitor-cover:
	$(call monitor_expect_failure,check-monitor MONITOR_LOG=$(MONITOR_DIR)/faults/cover.check.log \
	  MONITOR_RUNS="test=random$(monitor_comma)seed=1 test=random$(monitor_comma)seed=2 test=random$(monitor_comma)seed=3",monitor-cover,FAIL monitor/cover/W2-R0/same)

# Every run but forwarding, config and bypass, the only runs whose 8-pixel
# tiles make a read in the cycle after the write. The reset run still makes
# same-cycle reads.
fault-monitor-next:
	$(call monitor_expect_failure,check-monitor MONITOR_LOG=$(MONITOR_DIR)/faults/next.check.log \
	  MONITOR_RUNS="test=workload test=random$(monitor_comma)seed=1 test=random$(monitor_comma)seed=2 \
	  test=random$(monitor_comma)seed=3 test=limits test=reset test=backpressure",monitor-next,FAIL monitor/cover/W2-R0/next)

# each bound cut by one, on the clean RTL and every run
fault-monitor-compound-limit:
	$(call monitor_expect_failure,check-monitor MONITOR_COMPOUND_LIMIT=$(MONITOR_COMPOUND_CUT) \
	  MONITOR_LOG=$(MONITOR_DIR)/faults/compound-limit.check.log,monitor-compound-limit,FAIL monitor/compound/)

fault-monitor-lag-limit:
	$(call monitor_expect_failure,check-monitor MONITOR_LAG_LIMIT=$(MONITOR_LAG_CUT) \
	  MONITOR_LOG=$(MONITOR_DIR)/faults/lag-limit.check.log,monitor-lag-limit,FAIL monitor/lag/)

# A copy of the RTL with 16 entries, where the next occupant of a slot can
# fill it at the edge of the last hit's operand read. A slot comes round at
# I+8 there, after its release at the write-back edge I+7, so no slot wait
# is expected.
fault-monitor-never:
	@rm -rf $(MONITOR_DIR)/faults/never_rtl && mkdir -p $(MONITOR_DIR)/faults/never_rtl
	@cp $(MONITOR_SRC)/*.sv $(MONITOR_DIR)/faults/never_rtl/
	@patch -s -d $(MONITOR_DIR)/faults/never_rtl < tests/monitor/lag_entries_16.patch
	$(call monitor_expect_failure,check-monitor MONITOR_RTL=$(MONITOR_DIR)/faults/never_rtl \
	  MONITOR_BUILD=$(MONITOR_DIR)/faults/never,monitor-never,FAIL monitor/never/fill-meets-read)

# a copy of the RTL with 14 entries, where a write-back slot comes round at its release edge
fault-monitor-wait:
	@rm -rf $(MONITOR_DIR)/faults/wait_rtl && mkdir -p $(MONITOR_DIR)/faults/wait_rtl
	@cp $(MONITOR_SRC)/*.sv $(MONITOR_DIR)/faults/wait_rtl/
	@patch -s -d $(MONITOR_DIR)/faults/wait_rtl < tests/monitor/lag_entries_14.patch
	$(call monitor_expect_failure,check-monitor MONITOR_RTL=$(MONITOR_DIR)/faults/wait_rtl \
	  MONITOR_BUILD=$(MONITOR_DIR)/faults/wait,monitor-wait,FAIL monitor/never/slot-wait)

# a copy of the RTL whose packer takes a result one edge after it is written
fault-monitor-held:
	@rm -rf $(MONITOR_DIR)/faults/held_rtl && mkdir -p $(MONITOR_DIR)/faults/held_rtl
	@cp $(MONITOR_SRC)/*.sv $(MONITOR_DIR)/faults/held_rtl/
	@patch -s -d $(MONITOR_DIR)/faults/held_rtl < tests/monitor/packer_take_late.patch
	$(call monitor_expect_failure,check-monitor MONITOR_RTL=$(MONITOR_DIR)/faults/held_rtl \
	  MONITOR_BUILD=$(MONITOR_DIR)/faults/held,monitor-held,FAIL monitor/held/)
