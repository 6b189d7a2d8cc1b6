# scan_key_off: chains built by alnasl-scan
include = "signoff/aes_gcm/alnasl.toml"
