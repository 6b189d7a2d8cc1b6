# Sign-off entries of revision A's stock chains, which the crossing check names after the output
# port that each chain's last flop drives; included by the stock runs of revision A

# The stock chain into scan_out[5] ends on a bit of the Gray count of protocol errors, which also
# feeds its two-flop synchronizer in the receive domain
[[crossing]]
scheme = "synchroniser"
from = ["scan_out[5]"]
reason = "a bit of the Gray count of protocol errors through its two-flop synchronizer; the flop also ends a stock chain"

[[crossing]]
scheme = "other"
from = ["error_count[6]"]
to = ["scan_out"]
modes = ["func"]
reason = "scan-out port read only while shifting; the stock chain's last flop, of clk_rx, drives error_count[6]"
