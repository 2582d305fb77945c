kind = "block"
kit = "asap7"

[[timing.clock]]
name = "bus_clk"
period_ns = 2.0
uncertainty_ns = [0.01, 0.03]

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
scheme = "synchroniser"
from = ["u_biu.u_req_fifo.write_gray_q_reg", "u_biu.u_req_fifo.read_gray_q_reg",
        "u_biu.u_rsp_fifo.write_gray_q_reg", "u_biu.u_rsp_fifo.read_gray_q_reg"]
reason = "Gray-coded FIFO pointers into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_biu.u_req_fifo.storage_q_reg", "u_biu.u_rsp_fifo.storage_q_reg"]
reason = "FIFO words, read only behind the synchronized write pointer"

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
