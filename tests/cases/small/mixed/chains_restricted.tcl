# Scan chains of the mixed test block, with clk_a kept on chains of its own

set_scan_chain_count 4
set_scan_ports -in {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
  -out {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set_scan_enable scan_en
set_test_mode test_mode
set_shift_period 10000

# The falling-edge classes of clk_b and clk_c share one chain, so the register behind the clk_b
# inverter and the clk_c falling-edge flops always meet at a class boundary.
set_scan_mix -classes {clk_a/rise clk_a/fall}
set_scan_mix -classes {clk_b/rise clk_c/rise}
set_scan_mix -classes {clk_b/fall clk_c/fall}

# Shifting the divider would clock the divided domain.
set_scan_exclude -inst {a_div_q$_SDFF_PN0_} -reason "divider of clk_div"
