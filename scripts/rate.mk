RATE_DIR ?= build/rate
# the RTL that the fault target copies and plants its fault in
RATE_SRC ?= rtl
RATE_PYTHON ?= python3
RATE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
RATE_BUILD ?= $(RATE_DIR)/bench
RATE_LOG ?= $(RATE_BUILD)/check.log
RATE_DESIGN ?= design.json
RATE_RTL ?=
RATE_ITEMS ?=

.PHONY: check-rate fault-rate

# pairs per cycle with fewer register-file entries than the default
check-rate:
	@mkdir -p $(RATE_DIR)
	@scripts/run_check.sh rate $(RATE_LOG) $(RATE_PYTHON) tests/rate/run_rate.py \
	  --build $(RATE_BUILD) --design $(RATE_DESIGN) --rtl "$(RATE_RTL)" --only "$(RATE_ITEMS)"

# A copy of the RTL whose register file releases a write-back slot only when
# the held write-back reaches its lag bank, one edge late. The check must fail.
fault-rate:
	@rm -rf $(RATE_DIR)/faults/rtl && mkdir -p $(RATE_DIR)/faults/rtl
	@cp $(RATE_SRC)/*.sv $(RATE_DIR)/faults/rtl/
	@patch -s -d $(RATE_DIR)/faults/rtl < tests/rate/release_late.patch
	@if $(RATE_MAKE) check-rate RATE_RTL=$(RATE_DIR)/faults/rtl RATE_BUILD=$(RATE_DIR)/faults/bench \
	  > $(RATE_DIR)/faults/rate.log 2>&1; then \
	  cat $(RATE_DIR)/faults/rate.log; echo "FAIL fault-rate the check passed on the bad input"; exit 1; \
	fi; \
	grep "^FAIL" $(RATE_DIR)/faults/rate.log; \
	if grep -q "^FAIL rate/14/workload pairs_per_cycle " $(RATE_DIR)/faults/rate.log; then \
	  echo "pass fault-rate the check failed with 'FAIL rate/14/workload pairs_per_cycle'"; \
	else \
	  echo "FAIL fault-rate the check failed without 'FAIL rate/14/workload pairs_per_cycle', see $(RATE_DIR)/faults/rate.log"; exit 1; \
	fi
