# scan: chains built by alnasl-scan
include = "signoff/aes_gcm/alnasl.toml"
