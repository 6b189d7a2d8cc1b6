# Scan chains of the AES-GCM engine: ten chains on which every domain and edge may mix, with the
# flop that the block's specification keeps off the chains (Dont-touch flops) listed for the tool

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

# The netlist does not carry key_valid's dont_touch (Yosys keeps the attribute on only some nets),
# so the tool learns it here. A shifted pattern must never mark a zeroized key register as loaded.
set_scan_dont_touch -inst {u_core.u_sequencer.key_valid$_SDFFE_PP0P_} \
    -reason "marks the key register as loaded; kept off the chains by the block's specification"
