# Chain spec of the port buffer test netlist
set_scan_chain_count 2
set_scan_ports -in {scan_in[0] scan_in[1]} -out {scan_out[0] scan_out[1]}
set_scan_enable scan_en
set_test_mode test_mode
set_shift_period 10000
set_scan_mix -all
set_scan_option hold_target_ps 15
