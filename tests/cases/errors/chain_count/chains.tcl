# Plain block with every flop excluded, which leaves no chainable flop for two chains

set_scan_chain_count 2
set_scan_ports -in {scan_in[0] scan_in[1]} -out {scan_out[0] scan_out[1]}
set_scan_enable scan_en
set_test_mode test_mode
set_shift_period 10000

# Every flop of this block has a synchronous reset, so synthesis names each one *$_SDFF*_. The
# trailing underscore leaves out the tie cells of their SI pins, whose names end in a number.
set_scan_exclude -inst {*$_SDFF*_} -reason "no flop left"
