TB_CPU_DIR     := tb/cpu
TB_CPU_BUILD   := build/tb
TB_CPU_JOBS    ?= 3
VERILATOR      ?= verilator
PYTHON         ?= python3

TB_CPU_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TB_CPU_RTL      = rtl/cpu/cpu_pkg.sv $(filter-out rtl/cpu/cpu_pkg.sv,$(sort $(wildcard rtl/cpu/*.sv))) \
                  rtl/models/fakeram7_256x32.v rtl/models/fakeram7_64x21.v \
                  $(TB_CPU_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(TB_CPU_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
                  $(TB_CPU_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
TB_CPU_BENCH   := $(TB_CPU_DIR)/cpu_tb.sv $(TB_CPU_DIR)/cpu_model.sv $(TB_CPU_DIR)/bus_memory.sv
TB_CPU_IMAGES  := $(TB_CPU_DIR)/workload.hex $(TB_CPU_DIR)/workload_reduced.hex

# runs, as the design files list them
TB_CPU_RUNS    := test=workload \
                  test=stalls+seed=1 \
                  test=stalls+seed=2+period_ns=3.1 \
                  test=core_reset+seed=3 \
                  test=bus_reset+seed=4 \
                  test=mixed_reset+seed=5 \
                  test=first_cycle+seed=6

TB_CPU_FLAGS   := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
                  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module cpu_tb \
                  -Irtl/cpu -I$(TB_CPU_DIR) -j $(TB_CPU_JOBS)
TB_CPU_DEFINES_full    :=
TB_CPU_DEFINES_reduced := -DCPU_REDUCED
TB_CPU_DEFINES_drop    := -DCPU_THIRD_DC_WAY

.PHONY: tb-cpu tb-cpu-full tb-cpu-reduced tb-cpu-drop tb-cpu-programs tb-cpu-coverage \
        tb-cpu-coverage-full tb-cpu-coverage-reduced tb-cpu-clean

tb-cpu: tb-cpu-full tb-cpu-reduced

tb-cpu-programs: $(TB_CPU_IMAGES)

$(TB_CPU_DIR)/workload.hex: $(TB_CPU_DIR)/programs/workload.s $(TB_CPU_DIR)/asm.py
	$(PYTHON) $(TB_CPU_DIR)/asm.py $< -o $@

$(TB_CPU_DIR)/workload_reduced.hex: $(TB_CPU_DIR)/programs/workload.s $(TB_CPU_DIR)/asm.py
	$(PYTHON) $(TB_CPU_DIR)/asm.py -D REDUCED --registers 8 $< -o $@

# bench builds, plain and with coverage points
define TB_CPU_CONFIG
$(TB_CPU_BUILD)/$(1)/bench: $$(TB_CPU_RTL) $$(TB_CPU_BENCH) $$(TB_CPU_IMAGES)
	@mkdir -p $$(@D)
	$$(VERILATOR) --binary $$(TB_CPU_FLAGS) $$(TB_CPU_DEFINES_$(1)) --Mdir $$(@D)/obj -o ../bench \
	    $$(TB_CPU_RTL) $$(TB_CPU_BENCH) > $$(@D)/build.log 2>&1 || (tail -30 $$(@D)/build.log; exit 1)

$(TB_CPU_BUILD)/$(1)-coverage/bench: $$(TB_CPU_RTL) $$(TB_CPU_BENCH) $$(TB_CPU_IMAGES)
	@mkdir -p $$(@D)
	$$(VERILATOR) --binary $$(TB_CPU_FLAGS) $$(TB_CPU_DEFINES_$(1)) --coverage-line --Mdir $$(@D)/obj -o ../bench \
	    $$(TB_CPU_RTL) $$(TB_CPU_BENCH) > $$(@D)/build.log 2>&1 || (tail -30 $$(@D)/build.log; exit 1)

tb-cpu-$(1): $(TB_CPU_BUILD)/$(1)/bench
	@$$(PYTHON) $(TB_CPU_DIR)/runs.py --bench $$< --folder $(TB_CPU_BUILD)/$(1) --jobs $(TB_CPU_JOBS) $(TB_CPU_RUNS)

tb-cpu-coverage-$(1): $(TB_CPU_BUILD)/$(1)-coverage/bench
	@$$(PYTHON) $(TB_CPU_DIR)/runs.py --bench $$< --folder $(TB_CPU_BUILD)/$(1)-coverage --jobs $(TB_CPU_JOBS) \
	    --coverage $(TB_CPU_RUNS)
endef

$(eval $(call TB_CPU_CONFIG,full))
$(eval $(call TB_CPU_CONFIG,reduced))

# the full core after the netlist drop (a third data-cache way), outside tb-cpu
$(eval $(call TB_CPU_CONFIG,drop))

tb-cpu-coverage: tb-cpu-coverage-full tb-cpu-coverage-reduced

tb-cpu-clean:
	rm -rf $(TB_CPU_BUILD)/full $(TB_CPU_BUILD)/reduced $(TB_CPU_BUILD)/full-coverage $(TB_CPU_BUILD)/reduced-coverage
