# AES-GCM engine: the specification's limits

kind = "block"
kit = "asap7"
cells = 25000

[timing]
max_delay_ns = 2.3

# Shift mode runs both clocks at 10 ns; the functional periods tighten that below.
[[timing.clock]]
name = "*"
period_ns = 10.0
uncertainty_ns = [0.01, 0.025]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 2.3

[[timing.clock]]
name = "clk_bus"
modes = ["func"]
period_ns = 1.0

# Bus streams, budgeted against the bus clock from 0
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports, against the core clock
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.92]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.92]

# Each reset is asserted asynchronously and released through a two-flop synchronizer in both domains.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_bus_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_bus_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers; the pins are held inactive while shifting"

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "held at 0 in functional operation"

[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.read_gray", "u_input_fifo.write_gray", "u_output_fifo.read_gray", "u_output_fifo.write_gray"]
reason = "Gray pointers of the asynchronous FIFOs, each bit through a two-flop synchronizer"

# For a 2-bit pointer the Gray code's upper bit is the binary one, and synthesis merged the output
# FIFO's two registers into the binary counter's flop: the synchronizer reads that flop directly.
[[crossing]]
scheme = "synchroniser"
from = ["u_output_fifo.write_binary[1]"]
reason = "upper Gray pointer bit, merged by synthesis into the binary counter's flop, read straight from it by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_up"]
reason = "core-up level into the bus domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_input_fifo.storage", "u_output_fifo.storage"]
to = ["u_*", "out_data", "out_bytes", "out_fail", "out_tag"]
reason = "FIFO words, read by the receiving domain's logic and read port only at entries that the synchronized write pointer has passed"

# Scan is added after synthesis and compared in functional mode.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
