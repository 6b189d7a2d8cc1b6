# Chain spec naming a scan-in port the block does not have
set_scan_chain_count 2
set_scan_ports -in {scan_in[0] scan_in[2]} -out {scan_out[0] scan_out[1]}
set_scan_enable scan_en
set_test_mode test_mode
set_shift_period 10000
