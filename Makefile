# normanton-dft: tool tests, test-block bench and physical-design flows

PYTHON ?= python3
export NDFT_CACHE ?= $(CURDIR)/build/cache

.PHONY: all test ci tb
all: test

include flow/flow.mk
include flow/checks.mk
include tb/cpu/bench.mk
-include tests/faults/faults.mk

# unit tests of the tool; the fix-hold test on the mini block needs CTS databases that only a full
# bring-up of the clock-tree pass builds, so it has a target of its own
test:
	$(PYTHON) -m pytest tests/unit -q --ignore=tests/unit/test_holdfix_openroad.py

.PHONY: test-clocktree-openroad
test-clocktree-openroad:
	$(PYTHON) -m pytest tests/unit/test_holdfix_openroad.py -q

tb: tb-cpu

# the continuous-integration run: unit tests, bench, and the reduced CPU core through the tool's flow, side by
# side, the flow with every core the machine has
CI_CORES ?= $(shell nproc)
ci:
	$(MAKE) -j3 --output-sync=target test tb-cpu ci-reduced FLOW_CORES=$(CI_CORES)

.PHONY: ci-reduced
ci-reduced:
	$(MAKE) cpu-reduced-ndft-run
	$(MAKE) cpu-reduced-ndft-checks
