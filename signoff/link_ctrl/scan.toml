# scan: chains built by alnasl-scan
include = "signoff/link_ctrl/alnasl.toml"

# Chain 9 ends on a clk_rx flop that synthesis left unnamed (_65913_ in the run of 2026-12-24), which
# the crossing check names after the scan-out port it drives
[[crossing]]
scheme = "other"
from = ["scan_out[9]"]
to = ["scan_out"]
modes = ["func"]
reason = "scan-out port read only while shifting; the last flop of chain 9 is of clk_rx"
