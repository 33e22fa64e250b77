// ----------------------------------------------------------------------------
// rfix_sram_512x32.sv
// Input buffer SRAM with registered read data
// ----------------------------------------------------------------------------

module rfix_sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] macro_dout;
  logic        read_pending;
  logic        read_clk;

  // BIST port idle, full bit mask, A_DLY high as the datasheet requires
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write | read),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Output register beside the macro pins
  always_ff @(posedge clk) begin
    read_pending <= read;
  end

  rfix_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_pending) begin
      read_data <= macro_dout;
    end
  end

endmodule
