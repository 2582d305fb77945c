design = "designs/cpu_reduced.json"
cells = 13500

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "core_clk"
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[files]
synth = "build/cpu/reduced/results/asap7/cpu_core/place/1_synth.v"
odb = "build/cpu/reduced/results/asap7/cpu_core/$variant/6_final.odb"
gds = "build/cpu/reduced/results/asap7/cpu_core/$variant/6_final.gds"

# synthesis keeps each FIFO pointer's top Gray bit in the binary count's top bit, which it equals; only that bit
[[crossing]]
scheme = "synchroniser"
from = ["u_biu.u_req_fifo.write_bin_q_reg[2]", "u_biu.u_req_fifo.read_bin_q_reg[2]",
        "u_biu.u_rsp_fifo.write_bin_q_reg[2]", "u_biu.u_rsp_fifo.read_bin_q_reg[2]"]
reason = "top bit of a Gray-coded FIFO pointer, kept by synthesis in the binary count, into a two-flop synchronizer"
