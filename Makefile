# normanton-dft: tool tests, test-block bench and physical-design flows

PYTHON ?= python3
export NDFT_CACHE ?= $(CURDIR)/build/cache

.PHONY: all test ci tb
all: test

include flow/flow.mk
include flow/checks.mk
include tb/cpu/bench.mk
-include tests/faults/faults.mk

# unit tests of the tool
test:
	$(PYTHON) -m pytest tests/unit -q

tb: tb-cpu

# the continuous-integration run: unit tests, bench, and the reduced CPU core through the tool's flow
ci: test tb-cpu ci-reduced

.PHONY: ci-reduced
ci-reduced:
	$(MAKE) cpu-reduced-ndft-run
	$(MAKE) cpu-reduced-ndft-checks
