# Sign-off entries of revision B's stock chains, which the crossing check names after the output
# port that each chain's last flop drives; included by the stock runs of revision B

[[crossing]]
scheme = "other"
from = ["scan_out[11]"]
to = ["scan_out"]
modes = ["func"]
reason = "scan-out port read only while shifting; the stock chain into scan_out[11] ends on a bit of a lane's error count, of clk_rx"
