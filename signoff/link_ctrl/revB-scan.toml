# revB-scan: chains built by alnasl-scan
include = "signoff/link_ctrl/alnasl.toml"
