# Mixed block with no mixing rule: six classes, each a group of its own, on four chains

set_scan_chain_count 4
set_scan_ports -in {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
  -out {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set_scan_enable scan_en
set_test_mode test_mode
set_shift_period 10000
