kind = "block"
kit = "asap7"

[[timing.clock]]
name = "test_clk"
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.port]]
name = "*"
input_pct = [5, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[crossing]]
scheme = "reset"
from = ["slice_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin into the reset synchronizer u_reset_sync"

[[crossing]]
scheme = "other"
from = ["slice_rst_n"]
modes = ["shift"]
reason = "in test mode the tester drives reset straight from the pin, past u_reset_sync"
