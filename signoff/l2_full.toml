design = "designs/l2.json"
cells = 25000

[timing]
max_delay_ns = 1.9

[[timing.clock]]
name = "slice_clk"
period_ns = 1.9
uncertainty_ns = [0.01, 0.03]

[files]
synth = "build/l2/full/results/asap7/l2_slice/place/1_synth.v"
odb = "build/l2/full/results/asap7/l2_slice/$variant/6_final.odb"
gds = "build/l2/full/results/asap7/l2_slice/$variant/6_final.gds"
