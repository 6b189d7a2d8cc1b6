// Single-port SRAM of 256 words, BANKS macros side by side
module link_sram #(
  parameter int BANKS = 1
) (
  input  logic                  clk,
  input  logic                  enable,
  input  logic                  write,
  input  logic [7:0]            address,
  input  logic [32*BANKS-1:0]   write_data,
  output logic [32*BANKS-1:0]   read_data
);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    fakeram7_256x32 u_ram (
      .clk(clk),
      .ce_in(enable),
      .we_in(write),
      .addr_in(address),
      .wd_in(write_data[32*bank +: 32]),
      .rd_out(read_data[32*bank +: 32])
    );
  end

endmodule
