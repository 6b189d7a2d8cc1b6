# scan: chains built by alnasl-scan
include = "signoff/link_ctrl/alnasl.toml"

# Chain 9 ends on a flop that synthesis left unnamed (_65913_ in the run of 2026-12-24), which the
# crossing check names after the scan-out port it drives
[[crossing]]
scheme = "other"
from = ["scan_out[9]"]
to = ["scan_out"]
modes = ["func"]
reason = "scan-out port read only while shifting; the chain's last flop, of clk_rx, has no name of its own"
