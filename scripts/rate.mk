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

COMPARE_BUILD ?= $(RATE_DIR)/compare
COMPARE_LOG ?= $(COMPARE_BUILD)/check.log
COMPARE_PATCH ?= tests/rate/release_late.patch
COMPARE_DEPTHS ?= 12 14 16 18 20
COMPARE_STREAMS ?=
COMPARE_JOBS ?= 4

.PHONY: compare-release fault-compare-release

# port traces of the register file with and without the late release of a
# held write-back slot, the old side being a patched copy of the RTL
compare-release:
	@rm -rf $(COMPARE_BUILD)/old_rtl && mkdir -p $(COMPARE_BUILD)/old_rtl
	@cp $(RATE_SRC)/*.sv $(COMPARE_BUILD)/old_rtl/
	@patch -s -d $(COMPARE_BUILD)/old_rtl < $(COMPARE_PATCH)
	@scripts/run_check.sh compare $(COMPARE_LOG) $(RATE_PYTHON) tests/rate/run_compare.py \
	  --build $(COMPARE_BUILD) --design $(RATE_DESIGN) --old $(COMPARE_BUILD)/old_rtl --new "$(RATE_RTL)" \
	  --depths "$(COMPARE_DEPTHS)" --only "$(COMPARE_STREAMS)" --jobs $(COMPARE_JOBS)

# The old side becomes a copy whose packer takes a result one edge late. At
# 20 entries the traces must then differ.
fault-compare-release:
	@mkdir -p $(RATE_DIR)/faults
	@if $(RATE_MAKE) compare-release COMPARE_PATCH=tests/monitor/packer_take_late.patch COMPARE_DEPTHS=20 \
	  COMPARE_BUILD=$(RATE_DIR)/faults/compare > $(RATE_DIR)/faults/compare.log 2>&1; then \
	  cat $(RATE_DIR)/faults/compare.log; echo "FAIL fault-compare-release the comparison passed on the bad input"; exit 1; \
	fi; \
	grep "^FAIL" $(RATE_DIR)/faults/compare.log; \
	if grep -q "^FAIL compare/20/workload traces differ " $(RATE_DIR)/faults/compare.log; then \
	  echo "pass fault-compare-release the comparison failed with 'FAIL compare/20/workload traces differ'"; \
	else \
	  echo "FAIL fault-compare-release the comparison failed without 'FAIL compare/20/workload traces differ', see $(RATE_DIR)/faults/compare.log"; exit 1; \
	fi
