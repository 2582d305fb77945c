# normanton-dft: tool tests, test-block bench and physical-design flows

PYTHON ?= python3
export NDFT_CACHE ?= $(CURDIR)/build/cache

.PHONY: all test ci tb
all: test

include flow/flow.mk
include flow/checks.mk
include flow/release.mk
include flow/l2/block.mk
include flow/cpu/drop.mk
include flow/drc.mk
include tb/cpu/bench.mk
include model/l2/model.mk
include tb/l2/bench.mk
-include tests/faults/faults.mk
include tests/cases/drop/mini/drop.mk
include tests/cases/crossing_plant/plant.mk

$(foreach block,$(RESET_CHECK_BLOCKS),$(eval $(call reset_check_block,$(block))))

# unit tests of the tool; the fix-hold test on the mini block needs its CTS database, so it has a target of
# its own
test:
	$(PYTHON) -m pytest tests/unit -q --ignore=tests/unit/test_holdfix_openroad.py

# the mini block's tool branch to CTS in a work folder of its own, and a copy with late clock leaves
CLOCKTREE_MINI := $(CURDIR)/build/clocktree-mini
CLOCKTREE_MINI_SCAN := $(CURDIR)/tests/cases/mini/scan.tcl
CLOCKTREE_MINI_LATE := $(CURDIR)/tests/cases/clocktree/late_leaves.tcl

.PHONY: clocktree-mini test-clocktree-openroad
clocktree-mini: FLOW_WORK_mini := $(CLOCKTREE_MINI)
clocktree-mini:
	$(MAKE) mini-ndft-cts FLOW_WORK_mini=$(CLOCKTREE_MINI) \
	  NDFT_STITCH_ARGS='$(call ndft_stitch_args,mini,$(CLOCKTREE_MINI_SCAN),place,ndft)' \
	  NDFT_FUNCPATHS_ARGS='$(addprefix --lib ,$(NDFT_LIBERTY)) --constraints $(CLOCKTREE_MINI_SCAN)'
	cd $(call flow_results,mini,ndft) && [ 4_cts_skewed.odb -nt 4_cts_flow.odb ] && \
	  [ 4_cts_skewed.odb -nt $(CLOCKTREE_MINI_LATE) ] || \
	  $(call flow_orfs,mini,ndft,$(FLOW_SEED),func) run RUN_SCRIPT=$(CLOCKTREE_MINI_LATE) RUN_LOG_NAME_STEM=4_late_leaves

test-clocktree-openroad: clocktree-mini
	$(PYTHON) -m pytest tests/unit/test_holdfix_openroad.py -q

tb: tb-cpu

# the continuous-integration run: the reduced CPU core through the tool's flow, the mini block's netlist drop
# restitched, the planted faults, unit tests and bench, four jobs at a time, the flows with every core the
# machine has. The reduced core's route and routed ECO round are the run's critical path, so the other parts run
# at a lower scheduling priority (CI_SIDE_NICE) and take the cores that the router leaves; each part prints its
# wall time.
CI_CORES ?= $(shell nproc)
CI_SIDE_NICE ?= 10
CI_SIDE := ci-restitch faults-run test tb-cpu
ci:
	$(MAKE) -j4 --output-sync=target ci-timed-ci-reduced $(CI_SIDE:%=ci-side-%) FLOW_CORES=$(CI_CORES)

.PHONY: ci-timed-ci-reduced $(CI_SIDE:%=ci-side-%)
ci-timed-ci-reduced:
	@start=$$(date +%s); $(MAKE) ci-reduced; status=$$?; \
	  echo "ci: ci-reduced ended with status $$status after $$(( $$(date +%s) - start )) s"; exit $$status

$(CI_SIDE:%=ci-side-%): ci-side-%:
	@start=$$(date +%s); nice -n $(CI_SIDE_NICE) $(MAKE) $*; status=$$?; \
	  echo "ci: $* ended with status $$status after $$(( $$(date +%s) - start )) s"; exit $$status

.PHONY: ci-reduced
ci-reduced:
	$(MAKE) cpu-reduced-reset-check
	$(MAKE) cpu-reduced-ndft-run
	$(MAKE) cpu-reduced-ndft-checks

# the mini drop in a work folder of its own, so that it shares no stamps with another run of the mini block,
# restitched and taken through the clock-tree pass; make mini-drop takes it through routing and the ECO
CI_RESTITCH_WORK := $(FLOW_BUILD)/ci-restitch
.PHONY: ci-restitch
ci-restitch:
	$(MAKE) mini-drop-clocktree FLOW_WORK_mini=$(CI_RESTITCH_WORK)/mini
