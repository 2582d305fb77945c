# mini

The mini block is a bring-up case of about a thousand cells that holds every register class of the CPU core on
a small scale. Core and bus clocks each pass a test-clock mux built from AO22x2 and INVx1 cells, selected by
test_mode. The core domain (500 ps) has an input stage, a signature register, an accumulator, a four-word register
bank behind an ICGx1 clock gate whose SE pin is on scan_en, and a fakeram7_64x21 swept by an address counter. A
held word and a toggle cross into the bus domain (1 ns), where the toggle passes a two-flop synchronizer
(u_toggle_sync) and qualifies the word. The bus side launches and captures its ports on the falling edge. Each
domain has a reset synchronizer of two asynchronous-reset flops, bypassed by the raw pin in test mode, and spare_q
is a dont-touch flop kept by a keep attribute. The scan ports scan_in[3:0] and scan_out[3:0] stand in the RTL,
the outputs tied low, for four chains.

The flow (flow/mini/config.mk, targets mini-synth to mini-base) swaps 156 flops to scan flops and leaves seven
sequential cells off the chains: four reset synchronizer flops, two synchronizer stages, and the clock gate, with
spare_q kept as it is. The stock stitcher finds three clock domains (core rising, bus rising, bus falling) and
builds chains of 17, 17, 61 and 61 flops at a max_length of 61. The SDC (mini.sdc) follows the CPU core's
arrangement, with the func and shift modes that signoff selects and free test pins in the flow.
