design = "designs/l2_reduced.json"
cells = 9800

[timing]
max_delay_ns = 1.9

[[timing.clock]]
name = "slice_clk"
period_ns = 1.9
uncertainty_ns = [0.01, 0.03]

[files]
synth = "build/l2/reduced/results/asap7/l2_slice/place/1_synth.v"
odb = "build/l2/reduced/results/asap7/l2_slice/$variant/6_final.odb"
gds = "build/l2/reduced/results/asap7/l2_slice/$variant/6_final.gds"

[[allow]]
what = "constant_output"
names = ["mem_req_tag[1]", "mem_req_tag[2]"]
reason = "with two MSHRs and one write-back buffer entry a memory tag is 0 or 1, so bits 2:1 are always zero"

[[allow]]
what = "unread_input"
names = ["mem_rsp_tag[1]", "mem_rsp_tag[2]"]
reason = "the memory answers with the request's tag, so with two MSHRs and one write-back buffer entry bits 2:1 are never read"
