TB_L2_DIR      := tb/l2
TB_L2_BUILD    := build/tb/l2
TB_L2_JOBS     ?= 3
VERILATOR      ?= verilator
YOSYS          ?= yosys
PYTHON         ?= python3

TB_L2_CELLS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TB_L2_MODELS   := $(TB_L2_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(TB_L2_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
                  $(TB_L2_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(TB_L2_CELLS)/asap7sc7p5t_OA_RVT_TT_201020.v \
                  $(TB_L2_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v rtl/models/fakeram7_256x32.v rtl/models/fakeram7_64x21.v
TB_L2_DESIGN    = rtl/l2/l2_pkg.sv $(filter-out rtl/l2/l2_pkg.sv,$(sort $(wildcard rtl/l2/*.sv))) \
                  rtl/cpu/clock_mux.sv rtl/cpu/clock_gate.sv rtl/cpu/reset_sync.sv
TB_L2_RTL       = $(TB_L2_DESIGN) $(TB_L2_MODELS)
TB_L2_BENCH    := $(TB_L2_DIR)/l2_tb_pkg.sv $(TB_L2_DIR)/l2_model.sv $(TB_L2_DIR)/l2_memory.sv $(TB_L2_DIR)/l2_tb.sv
TB_L2_SOURCES  := $(TB_L2_BENCH) $(TB_L2_DIR)/l2_tests.svh

# runs, each under 40 s together as signoff asks
TB_L2_RUNS     := test=workload \
                  test=random+seed=1 \
                  test=stress+seed=2 \
                  test=collisions+seed=3 \
                  test=counterexamples+seed=6 \
                  test=replacement+seed=7 \
                  test=reset+seed=4 \
                  test=reset+seed=5
TB_L2_NETLIST_RUNS := test=workload test=collisions+seed=3 test=counterexamples+seed=6 test=reset+seed=4

# the bench against the reference model behind the slice's ports: every run passes, and every planted fault
# of the stand-in fails a run, all but the victim fault also with the cycle comparison off
TB_L2_FAULTS   := $(foreach fault,1 2 3 5 7 8,test=random+seed=1+fault=$(fault)) test=reset+seed=4+fault=4 \
                  test=reset+seed=4+fault=6 $(foreach fault,1 2 3 7 8,test=random+seed=1+fault=$(fault)+loose) \
                  test=reset+seed=4+fault=4+loose test=reset+seed=4+fault=6+loose

# the netlist runs on copies of the platform's cell models whose flop and latch primitives update at the
# nonblocking step, because Verilator updates the primitives at once and a zero-delay shift register then moves
# two places in one edge (ndft simgen makes the same copies)
TB_L2_CELL_COPIES := $(TB_L2_BUILD)/cells/asap7_primitives.v $(TB_L2_BUILD)/cells/asap7_stdcell_R.v

$(TB_L2_CELL_COPIES): ndft/simgen.py
	$(PYTHON) -c "from ndft import simgen; simgen.CellModels(simgen.platform_models()).write('$(TB_L2_BUILD)/cells', {'R'})"

TB_L2_FLAGS    := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
                  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN --x-initial unique --x-assign unique \
                  --top-module l2_tb -Irtl/l2 -I$(TB_L2_DIR) -j $(TB_L2_JOBS)
TB_L2_DEFINES_full    :=
TB_L2_DEFINES_reduced := -DL2_REDUCED

.PHONY: tb-l2 tb-l2-full tb-l2-reduced tb-l2-coverage tb-l2-coverage-full tb-l2-coverage-reduced \
        tb-l2-self-test tb-l2-netlist tb-l2-netlist-full tb-l2-netlist-reduced tb-l2-clean

tb-l2: tb-l2-self-test tb-l2-full tb-l2-reduced

# bench builds: on the RTL, with coverage points, on the synthesized netlist, and on the stand-in
define TB_L2_CONFIG
$(TB_L2_BUILD)/$(1)/bench: $$(TB_L2_RTL) $$(TB_L2_SOURCES)
	@mkdir -p $$(@D)
	$$(VERILATOR) --binary $$(TB_L2_FLAGS) $$(TB_L2_DEFINES_$(1)) --Mdir $$(@D)/obj -o ../bench \
	    $$(TB_L2_RTL) $$(TB_L2_BENCH) > $$(@D)/build.log 2>&1 || (tail -30 $$(@D)/build.log; exit 1)

$(TB_L2_BUILD)/$(1)-coverage/bench: $$(TB_L2_RTL) $$(TB_L2_SOURCES)
	@mkdir -p $$(@D)
	$$(VERILATOR) --binary $$(TB_L2_FLAGS) $$(TB_L2_DEFINES_$(1)) --coverage-line --Mdir $$(@D)/obj -o ../bench \
	    $$(TB_L2_RTL) $$(TB_L2_BENCH) > $$(@D)/build.log 2>&1 || (tail -30 $$(@D)/build.log; exit 1)

$(TB_L2_BUILD)/$(1)-netlist/l2_slice.v: $$(TB_L2_DESIGN) $(TB_L2_DIR)/netlist.tcl
	@mkdir -p $$(@D)
	L2_NETLIST_RTL='$$(TB_L2_DESIGN)' L2_NETLIST_DEFINES='$$(TB_L2_DEFINES_$(1))' L2_NETLIST_OUT=$$@.part \
	    L2_NETLIST_STAT=$$(@D)/l2_slice.stat \
	    L2_NETLIST_PLATFORM=$(FLOW_HOME)/platforms/asap7 TMPDIR=/tmp \
	    $$(YOSYS) -q -l $$(@D)/synth.log -c $(TB_L2_DIR)/netlist.tcl > /dev/null || (tail -30 $$(@D)/synth.log; exit 1)
	mv $$@.part $$@

$(TB_L2_BUILD)/$(1)-netlist/bench: $(TB_L2_BUILD)/$(1)-netlist/l2_slice.v $(TB_L2_CELL_COPIES) $$(TB_L2_SOURCES)
	$$(VERILATOR) --binary $$(TB_L2_FLAGS) $$(TB_L2_DEFINES_$(1)) --Mdir $$(@D)/obj -o ../bench \
	    $$< $(TB_L2_CELL_COPIES) rtl/models/fakeram7_256x32.v rtl/models/fakeram7_64x21.v $$(TB_L2_BENCH) \
	    > $$(@D)/build.log 2>&1 || (tail -30 $$(@D)/build.log; exit 1)

tb-l2-$(1): $(TB_L2_BUILD)/$(1)/bench
	@$$(PYTHON) $(TB_L2_DIR)/runs.py --bench $$< --folder $(TB_L2_BUILD)/$(1) --jobs $(TB_L2_JOBS) $(TB_L2_RUNS)

tb-l2-coverage-$(1): $(TB_L2_BUILD)/$(1)-coverage/bench
	@$$(PYTHON) $(TB_L2_DIR)/runs.py --bench $$< --folder $(TB_L2_BUILD)/$(1)-coverage --jobs $(TB_L2_JOBS) \
	    --coverage $(TB_L2_RUNS)

tb-l2-netlist-$(1): $(TB_L2_BUILD)/$(1)-netlist/bench
	@grep -E "cells$$$$|DFF|ICG|fakeram" $(TB_L2_BUILD)/$(1)-netlist/l2_slice.stat
	@$$(PYTHON) $(TB_L2_DIR)/runs.py --bench $$< --folder $(TB_L2_BUILD)/$(1)-netlist --jobs $(TB_L2_JOBS) \
	    $(TB_L2_NETLIST_RUNS)

$(TB_L2_BUILD)/stand-in-$(1)/bench: $$(TB_L2_SOURCES) $(TB_L2_DIR)/l2_slice_model.sv
	@mkdir -p $$(@D)
	$$(VERILATOR) --binary $$(TB_L2_FLAGS) $$(TB_L2_DEFINES_$(1)) -DL2_STAND_IN --Mdir $$(@D)/obj -o ../bench \
	    $$(TB_L2_BENCH) $(TB_L2_DIR)/l2_slice_model.sv > $$(@D)/build.log 2>&1 || (tail -30 $$(@D)/build.log; exit 1)
endef

$(eval $(call TB_L2_CONFIG,full))
$(eval $(call TB_L2_CONFIG,reduced))

tb-l2-coverage: tb-l2-coverage-full tb-l2-coverage-reduced

tb-l2-netlist: tb-l2-netlist-full tb-l2-netlist-reduced

tb-l2-self-test: $(TB_L2_BUILD)/stand-in-full/bench $(TB_L2_BUILD)/stand-in-reduced/bench
	@$(PYTHON) $(TB_L2_DIR)/runs.py --bench $(TB_L2_BUILD)/stand-in-full/bench --folder $(TB_L2_BUILD)/stand-in-full \
	    --jobs $(TB_L2_JOBS) $(TB_L2_RUNS)
	@$(PYTHON) $(TB_L2_DIR)/runs.py --bench $(TB_L2_BUILD)/stand-in-reduced/bench \
	    --folder $(TB_L2_BUILD)/stand-in-reduced --jobs $(TB_L2_JOBS) $(TB_L2_RUNS)
	@$(PYTHON) $(TB_L2_DIR)/runs.py --bench $(TB_L2_BUILD)/stand-in-full/bench --folder $(TB_L2_BUILD)/stand-in-faults \
	    --jobs $(TB_L2_JOBS) --expect-fail $(TB_L2_FAULTS)

tb-l2-clean:
	rm -rf $(TB_L2_BUILD)
