# the core with a third data-cache way (CPU_THIRD_DC_WAY)
design = "designs/cpu_drop.json"
cells = 45000

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = "core_clk"
period_ns = 1.25
uncertainty_ns = [0.01, 0.03]

[files]
synth = "build/cpu/drop/results/asap7/cpu_core/place/1_synth.v"
odb = "build/cpu/drop/results/asap7/cpu_core/$variant/6_final.odb"
gds = "build/cpu/drop/results/asap7/cpu_core/$variant/6_final.gds"
