# Plain block with its own chain spec and a change cost of 5 um, so that a hand edit that
# costs less wire than that stays where the owner put it

set_scan_chain_count 2
set_scan_ports -in {scan_in[0] scan_in[1]} -out {scan_out[0] scan_out[1]}
set_scan_enable scan_en
set_test_mode test_mode
set_shift_period 10000
set_scan_option change_cost_um 5
