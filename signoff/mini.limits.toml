kind = "block"
kit = "asap7"
cells = 1000

[timing]
max_delay_ns = 0.5

[[timing.clock]]
name = "core_clk"
period_ns = 0.5
uncertainty_ns = [0.01, 0.025]

[[timing.clock]]
name = "bus_clk"
period_ns = 1.0
uncertainty_ns = [0.01, 0.025]

[[timing.clock]]
name = "test_clk"
period_ns = 10.0
uncertainty_ns = [0.01, 0.025]

[[timing.port]]
name = "*"
input_pct = [5, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[crossing]]
scheme = "synchroniser"
from = ["toggle_q_reg"]
reason = "the transfer toggle into the bus clock's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["transfer_q_reg"]
reason = "the transfer word is held while its toggle crosses"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "bus_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins into their reset synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "bus_rst_n"]
modes = ["shift"]
reason = "in test mode the tester drives reset straight from the pins, past the synchronizers"
