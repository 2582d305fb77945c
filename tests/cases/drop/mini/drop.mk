# The mini block's netlist drop. The tool's branch runs on the mini block and then on the drop
# (tests/cases/drop/mini/mini.sv), whose stitch stage is a restitch from the first branch's reorder files. Both
# branches are checked, the drop's also on the restitch's own figures. The Makefile includes this file; from
# the checkout, in a work folder of its own:
#
#   make -j2 mini-drop FLOW_WORK_mini=$PWD/build/drop/mini

MINI_DROP_CONFIG := $(FLOW_ROOT)/tests/cases/drop/mini/config.mk
MINI_DROP_WORK := $(FLOW_WORK_mini)-drop
MINI_DROP_PREVIOUS := $(call flow_results,mini,ndft)/reorder
MINI_DROP_COPY := $(MINI_DROP_WORK)/previous
MINI_DROP_RESULTS := $(MINI_DROP_WORK)/results/asap7/$(FLOW_DESIGN_mini)/ndft
MINI_DROP_SETTINGS := FLOW_WORK_mini=$(MINI_DROP_WORK) FLOW_CONFIG_mini=$(MINI_DROP_CONFIG)
MINI_DROP_SCAN := $(FLOW_ROOT)/flow/mini/scan.tcl
MINI_DROP_SDC := $(FLOW_ROOT)/tests/cases/mini/mini.sdc

.PHONY: mini-drop mini-drop-first-clocktree mini-drop-first mini-drop-first-checks mini-drop-place mini-drop-run \
	mini-drop-checks
mini-drop: mini-drop-checks mini-drop-first-checks

# The first branch's clock-tree pass must get exactly the arguments of mini-ndft-run (flow/checks.mk), or
# mini-ndft-run redoes it after the restitch. The drop's branch comes first, so that under -j it restitches
# while the first branch routes, and a bad drop fails early.
mini-drop-first-clocktree:
	$(MAKE) mini-place
	$(MAKE) mini-ndft-clocktree NDFT_STITCH_ARGS='$(call ndft_stitch_args,mini,$(MINI_DROP_SCAN),place,ndft)' \
	  NDFT_FUNCPATHS_ARGS='$(addprefix --lib ,$(NDFT_LIBERTY)) --constraints $(MINI_DROP_SCAN)' \
	  NDFT_CLOCKTREE_ARGS='$(call ndft_clocktree_args,mini,$(MINI_DROP_SCAN),$(MINI_DROP_SDC))' \
	  NDFT_REORDER_ARGS='--scandef $(call flow_results,mini,ndft)/stitch/scan.def'

mini-drop-first: mini-drop-first-clocktree
	$(MAKE) mini-ndft-run

mini-drop-first-checks: mini-drop-first
	$(MAKE) mini-ndft-checks

mini-drop-place:
	$(MAKE) mini-place $(MINI_DROP_SETTINGS)

# the restitch reads a copy of the first branch's files, which that branch cannot rewrite while it routes
mini-drop-run: mini-drop-first-clocktree mini-drop-place
	mkdir -p $(MINI_DROP_COPY) && cp $(MINI_DROP_PREVIOUS)/scan.def $(MINI_DROP_PREVIOUS)/scan.stil $(MINI_DROP_COPY)/
	$(MAKE) mini-ndft-run $(MINI_DROP_SETTINGS) \
	  'NDFT_STITCH_COMMAND=restitch --scandef $(MINI_DROP_COPY)/scan.def --stil $(MINI_DROP_COPY)/scan.stil' \
	  'NDFT_STITCH_INPUTS=$(MINI_DROP_COPY)/scan.def $(MINI_DROP_COPY)/scan.stil'

# the restitch's figures, and a guard that the first branch ended with the chains that the drop started from
mini-drop-checks: mini-drop-run mini-drop-first
	$(MAKE) mini-ndft-checks $(MINI_DROP_SETTINGS)
	$(FLOW_PYTHON) $(FLOW_ROOT)/tests/cases/drop/mini/restitch_figures.py --report $(MINI_DROP_RESULTS)/stitch/report.json \
	  --scandef $(MINI_DROP_COPY)/scan.def --out $(MINI_DROP_WORK)/checks/restitch.txt
	@for file in scan.def scan.stil; do \
	  cmp -s $(MINI_DROP_COPY)/$$file $(MINI_DROP_PREVIOUS)/$$file || \
	    { echo "$(MINI_DROP_PREVIOUS)/$$file changed after the drop was restitched from it"; exit 1; }; \
	done
