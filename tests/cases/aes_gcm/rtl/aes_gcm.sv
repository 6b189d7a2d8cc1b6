// AES-GCM engine: bus-side ports, the FIFOs between the two domains, and the core
module aes_gcm
  import aes_gcm_pkg::*;
#(
  parameter int ROUND_STAGES = DEFAULT_ROUND_STAGES,
  parameter int ROUND_COLUMNS = DEFAULT_ROUND_COLUMNS,
  parameter int GHASH_DIGIT = DEFAULT_GHASH_DIGIT,
  parameter int FIFO_DEPTH_LOG2 = DEFAULT_FIFO_DEPTH_LOG2
) (
  input  logic             clk_bus,
  input  logic             clk_core,
  input  logic             rst_bus_n,
  input  logic             rst_core_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [2:0]       in_type,
  input  logic [3:0]       in_bytes,
  input  logic [BLOCK-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic             out_tag,
  output logic             out_fail,
  output logic [3:0]       out_bytes,
  output logic [BLOCK-1:0] out_data,

  input  logic [9:0]       scan_in,
  output logic [9:0]       scan_out,
  input  logic             scan_en,
  input  logic             test_mode
);

  logic bus_rst, bus_sees_core_rst, core_rst, core_sees_bus_rst;
  logic bus_clear, core_clear, core_up, core_up_seen;
  logic core_beat_valid, core_beat_ready, core_out_valid, core_out_ready;
  logic [IN_ENTRY_BITS-1:0] core_beat;
  logic [OUT_ENTRY_BITS-1:0] core_out_entry, bus_out_entry;
  logic input_fifo_ready, output_fifo_valid;

  // Reset synchronizers: each pin into its own domain and into the other, so that both sides of
  // both FIFOs are held from the moment either pin asserts
  aes_gcm_reset_sync u_bus_reset_sync (.clk(clk_bus), .rst_n(rst_bus_n), .test_mode(test_mode), .rst(bus_rst));
  aes_gcm_reset_sync u_core_reset_bus_sync (.clk(clk_bus), .rst_n(rst_core_n), .test_mode(test_mode), .rst(bus_sees_core_rst));
  aes_gcm_reset_sync u_core_reset_sync (.clk(clk_core), .rst_n(rst_core_n), .test_mode(test_mode), .rst(core_rst));
  aes_gcm_reset_sync u_bus_reset_core_sync (.clk(clk_core), .rst_n(rst_bus_n), .test_mode(test_mode), .rst(core_sees_bus_rst));

  assign bus_clear = bus_rst || bus_sees_core_rst;
  assign core_clear = core_rst || core_sees_bus_rst;

  // The bus side opens its ports only once the core is out of reset
  always_ff @(posedge clk_core) begin
    if (core_clear) core_up <= 1'b0;
    else core_up <= 1'b1;
  end

  aes_gcm_sync u_core_up_sync (
    .clk(clk_bus),
    .d(core_up),
    .q(core_up_seen)
  );

  // Bus to core
  aes_gcm_async_fifo #(.WIDTH(IN_ENTRY_BITS), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) u_input_fifo (
    .write_clk(clk_bus),
    .write_clear(bus_clear),
    .write_valid(in_valid && core_up_seen),
    .write_ready(input_fifo_ready),
    .write_data({in_type, in_bytes, in_data}),
    .read_clk(clk_core),
    .read_clear(core_clear),
    .read_valid(core_beat_valid),
    .read_ready(core_beat_ready),
    .read_data(core_beat)
  );

  assign in_ready = input_fifo_ready && core_up_seen;

  aes_gcm_core #(.ROUND_STAGES(ROUND_STAGES), .ROUND_COLUMNS(ROUND_COLUMNS), .GHASH_DIGIT(GHASH_DIGIT)) u_core (
    .clk(clk_core),
    .rst(core_rst),
    .clear(core_clear),
    .beat_valid(core_beat_valid),
    .beat_ready(core_beat_ready),
    .beat(core_beat),
    .out_valid(core_out_valid),
    .out_ready(core_out_ready),
    .out_entry(core_out_entry)
  );

  // Core to bus
  aes_gcm_async_fifo #(.WIDTH(OUT_ENTRY_BITS), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) u_output_fifo (
    .write_clk(clk_core),
    .write_clear(core_clear),
    .write_valid(core_out_valid),
    .write_ready(core_out_ready),
    .write_data(core_out_entry),
    .read_clk(clk_bus),
    .read_clear(bus_clear),
    .read_valid(output_fifo_valid),
    .read_ready(out_ready && core_up_seen),
    .read_data(bus_out_entry)
  );

  assign out_valid = output_fifo_valid && core_up_seen;
  assign {out_tag, out_fail, out_bytes, out_data} = bus_out_entry;

  // Scan ports are stitched after placement
  assign scan_out = '0;

endmodule
