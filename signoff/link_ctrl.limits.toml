# Link controller: the specification's limits

kind = "block"
kit = "asap7"
cells = 45000

[[macro]]
name = "fakeram7_256x32"

[timing]
max_delay_ns = 3.8

# Shift mode runs every clock at 10 ns; the functional periods tighten that below.
[[timing.clock]]
name = "*"
period_ns = 10.0
uncertainty_ns = [0.01, 0.025]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.9

[[timing.clock]]
name = "clk_tx"
modes = ["func"]
period_ns = 3.8

[[timing.clock]]
name = "clk_rx"
modes = ["func"]
period_ns = 3.8

# User streams, status, scan and link ports. The receive data arrives at least 0.19 ns after
# the edge that launches it; the other inputs are budgeted from 0.
[[timing.port]]
name = "*"
input_ns = [0.19, 0.76]
output_ns = [0.0, 0.76]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The link ports have the same budgets, each against one edge of its clock: tx_pos and rx_pos
# against the falling edge, tx_neg and rx_neg against the rising edge (half a link period).
# The receive error counter is budgeted against the whole receive period.
[[timing.port]]
name = "error_count*"
output_ns = [0.0, 1.52]

# Each reset is asserted asynchronously and released through its own domain's synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_tx_n", "rst_rx_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_tx_n", "rst_rx_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers; the pins are held inactive while shifting"

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "held at 0 in functional operation"

# The scan-out ports are driven by the last flop of each chain, whatever its domain. They carry data
# only in shift and are not read in functional operation.
[[crossing]]
scheme = "other"
from = ["u_lane*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan-out ports are read only while shifting; the last flop of a chain may be of any domain"

# Clock crossings inside each lane. Synthesis names the Gray count of protocol errors after the lane's
# net for some bits and after the control block's register for others, so one pattern takes both.
[[crossing]]
scheme = "synchroniser"
from = ["u_lane[*].u_data_fifo.read_gray", "u_lane[*].u_data_fifo.write_gray", "u_lane[*].u_message_fifo.read_gray", "u_lane[*].u_message_fifo.write_gray", "u_lane[*].u_receive_fifo.read_gray", "u_lane[*].u_receive_fifo.write_gray", "u_lane[*]*protocol_error_gray"]
reason = "Gray pointers of the asynchronous FIFOs and the Gray count of protocol errors, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane[*].u_flush_leader.flush", "u_lane[*].u_rx_flush.done", "u_lane[*].u_rx_flush.request", "u_lane[*].u_tx_flush.done", "u_lane[*].u_tx_flush.request"]
reason = "flush handshake levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_lane[*].u_data_fifo.storage", "u_lane[*].u_message_fifo.storage", "u_lane[*].u_receive_fifo.storage"]
reason = "FIFO words, read only at entries that the synchronized write pointer has passed"

# Scan is added after synthesis and compared in functional mode.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
