# the tool's branch: stitch arguments for each block, and the checks after routing (chain trace, shift
# simulation, replay)

NDFT_LIBERTY := $(foreach vt,LVT RVT SLVT,$(filter-out %FAKE.lib,$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_*)))) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x21.lib

NDFT_LIBERTY_FAST := $(foreach vt,LVT RVT SLVT,$(filter-out %FAKE.lib %_250407.lib.gz,$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_*)))) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x21.lib

# the post-route repair restores functional hold to the margin of the flow's own hold repair (ps there, ns here)
FLOW_HOLD_SLACK_MARGIN := $(shell sed -n 's/^export HOLD_SLACK_MARGIN ?= *//p' $(FLOW_ROOT)/flow/common.mk)
$(if $(FLOW_HOLD_SLACK_MARGIN),,$(error flow/common.mk sets no HOLD_SLACK_MARGIN))
NDFT_FUNC_HOLD_MARGIN := $(shell awk 'BEGIN { print $(FLOW_HOLD_SLACK_MARGIN) / 1000 }')

# $(call ndft_stitch_args,block,constraints,place variant,variant)
ndft_stitch_args = --db $(call flow_results,$(1),$(3))/3_place.odb $(addprefix --lib ,$(NDFT_LIBERTY)) \
	--constraints $(2) --out-dir $(call flow_results,$(1),$(4))/stitch --out-db $(call flow_results,$(1),$(4))/3_place.odb

# $(call ndft_clocktree_args,block,constraints,sdc): reorder and fix-hold time shift mode with the block's SDC
# read in its shift mode, and estimate wires as the flow did
ndft_clocktree_args = $(addprefix --lib ,$(NDFT_LIBERTY)) $(addprefix --lib-fast ,$(NDFT_LIBERTY_FAST)) \
	--constraints $(2) --sdc $(3) --rc-script $(FLOW_ROOT)/flow/scripts/set_rc.tcl

# $(call ndft_variant_args,block,constraints,sdc,place variant,variant): the arguments of the branch's tool steps
ndft_variant_args = NDFT_STITCH_ARGS='$(call ndft_stitch_args,$(1),$(2),$(4),$(5))' \
	  NDFT_CLOCKTREE_ARGS='$(call ndft_clocktree_args,$(1),$(2),$(3))' \
	  NDFT_FUNCPATHS_ARGS='$(addprefix --lib ,$(NDFT_LIBERTY)) --constraints $(2)' \
	  NDFT_REORDER_ARGS='--scandef $(call flow_results,$(1),$(5))/stitch/scan.def' \
	  NDFT_ECO_ARGS='--route-script $(FLOW_ROOT)/flow/scripts/route_layers.tcl --threads $(FLOW_CORES) \
	    --func-hold-margin $(NDFT_FUNC_HOLD_MARGIN)'

# $(call ndft_variant,block,constraints,sdc,place variant,variant): the tool's branch from one placement, and
# its checks after routing
define ndft_variant
$(1)-$(5)-run:
	$$(MAKE) $(1)-$(5) $(call ndft_variant_args,$(1),$(2),$(3),$(4),$(5))
$(1)-$(5)-checks:
	@mkdir -p $(FLOW_WORK_$(1))/checks$(patsubst ndft%,%,$(5))
	$(FLOW_PYTHON) $(FLOW_ROOT)/flow/scripts/ndft_checks.py \
	  --results $(call flow_results,$(1),$(5)) --placed $(call flow_results,$(1),$(4))/3_place.odb \
	  --constraints $(2) --out $(FLOW_WORK_$(1))/checks$(patsubst ndft%,%,$(5)) --clock-tree-pass
# the branch up to the tool's clock-tree pass (fix-hold after CTS), and its checks there, without routing
$(1)-$(5)-clocktree-run:
	$$(MAKE) $(1)-$(5)-clocktree $(call ndft_variant_args,$(1),$(2),$(3),$(4),$(5))
$(1)-$(5)-clocktree-checks:
	@mkdir -p $(FLOW_WORK_$(1))/checks-clocktree$(patsubst ndft%,%,$(5))
	$(FLOW_PYTHON) $(FLOW_ROOT)/flow/scripts/ndft_checks.py \
	  --results $(call flow_results,$(1),$(5)) --placed $(call flow_results,$(1),$(4))/3_place.odb \
	  --constraints $(2) --out $(FLOW_WORK_$(1))/checks-clocktree$(patsubst ndft%,%,$(5)) --clock-tree-pass \
	  --until clocktree
.PHONY: $(1)-$(5)-run $(1)-$(5)-checks $(1)-$(5)-clocktree-run $(1)-$(5)-clocktree-checks
endef

# $(call ndft_block,block,constraints,sdc): the committed seed's branch and one for each further seed
define ndft_block
$(call ndft_variant,$(1),$(2),$(3),place,ndft)
$(foreach seed,$(FLOW_EXTRA_SEEDS),$(call ndft_variant,$(1),$(2),$(3),place-seed$(seed),ndft-seed$(seed))$(flow_newline))
endef

$(eval $(call ndft_block,mini,$(FLOW_ROOT)/flow/mini/scan.tcl,$(FLOW_ROOT)/tests/cases/mini/mini.sdc))
$(eval $(call ndft_block,cpu-reduced,$(FLOW_ROOT)/flow/cpu/scan.tcl,$(FLOW_ROOT)/flow/cpu/cpu_core.sdc))
$(eval $(call ndft_block,cpu,$(FLOW_ROOT)/flow/cpu/scan.tcl,$(FLOW_ROOT)/flow/cpu/cpu_core.sdc))

# Asynchronous reset assertion: every path from a live asynchronous clear or preset, through its arc, to a data
# pin of a register that this reset does not reset, in the synthesized netlist in functional mode
# (flow/scripts/reset_assert_check.tcl). The check fails when it lists a path or cannot run. Evaluated in the
# Makefile, after every block's work folder is defined.
RESET_CHECK_BLOCKS := cpu cpu-reduced cpu-drop l2
RESET_CHECK_CASE := test_mode 0 scan_en 0
define reset_check_block
.PHONY: $(1)-reset-check
$(1)-reset-check: $(FLOW_WORK_$(1))/stamps/place/synth.done
	@mkdir -p $(FLOW_WORK_$(1))/checks
	RESET_CHECK_LIBERTY='$(NDFT_LIBERTY)' RESET_CHECK_NETLIST=$(call flow_results,$(1),place)/1_synth.v \
	  RESET_CHECK_TOP=$(FLOW_DESIGN_$(1)) RESET_CHECK_CASE='$(RESET_CHECK_CASE)' \
	  RESET_CHECK_REPORT=$(FLOW_WORK_$(1))/checks/reset_assert.tsv \
	  sta -no_init -no_splash -exit $(FLOW_ROOT)/flow/scripts/reset_assert_check.tcl \
	  > $(FLOW_WORK_$(1))/checks/reset_assert.log 2>&1; status=$$$$?; \
	  grep -v '^Warning' $(FLOW_WORK_$(1))/checks/reset_assert.log; exit $$$$status
endef
