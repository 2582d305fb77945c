# the tool's branch: stitch arguments for each block, and the checks after routing (chain trace, shift
# simulation, replay)

NDFT_LIBERTY := $(foreach vt,LVT RVT SLVT,$(filter-out %FAKE.lib,$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_*)))) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x21.lib

# $(call ndft_stitch_args,block,constraints)
ndft_stitch_args = --db $(call flow_results,$(1),place)/3_place.odb $(addprefix --lib ,$(NDFT_LIBERTY)) \
	--constraints $(2) --out-dir $(call flow_results,$(1),ndft)/stitch --out-db $(call flow_results,$(1),ndft)/3_place.odb

# $(call ndft_block,block,constraints)
define ndft_block
$(1)-ndft-run:
	$$(MAKE) $(1)-ndft NDFT_STITCH_ARGS='$(call ndft_stitch_args,$(1),$(2))'

$(1)-ndft-checks:
	@mkdir -p $(FLOW_WORK_$(1))/checks
	$(FLOW_PYTHON) $(FLOW_ROOT)/flow/scripts/ndft_checks.py \
	  --results $(call flow_results,$(1),ndft) --placed $(call flow_results,$(1),place)/3_place.odb \
	  --constraints $(2) --out $(FLOW_WORK_$(1))/checks

.PHONY: $(1)-ndft-run $(1)-ndft-checks
endef

$(eval $(call ndft_block,mini,$(FLOW_ROOT)/tests/cases/mini/scan.tcl))
$(eval $(call ndft_block,cpu-reduced,$(FLOW_ROOT)/flow/cpu/scan.tcl))
$(eval $(call ndft_block,cpu,$(FLOW_ROOT)/flow/cpu/scan.tcl))
