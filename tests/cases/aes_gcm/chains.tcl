# Scan chains of the AES-GCM engine: ten chains on which every domain and edge may mix

set_scan_chain_count 10
set_scan_ports \
    -in  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
          scan_in[8] scan_in[9]} \
    -out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
          scan_out[8] scan_out[9]}
set_scan_enable scan_en
set_test_mode test_mode
set_shift_period 10000

# Both clocks and every edge may share a chain; lockup latches join them.
set_scan_mix -all

# Hops must leave the flow's hold repair nothing to do: its margin is 10 ps on top of the SDC's
# hold uncertainty, which the tool's shift view carries too.
set_scan_option hold_target_ps 10
