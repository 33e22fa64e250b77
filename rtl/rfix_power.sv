// ----------------------------------------------------------------------------
// rfix_power.sv
// Power of each drained FFT bin
// ----------------------------------------------------------------------------

module rfix_power (
  input  logic        clk,
  input  logic        rst_n,

  // Drained bins
  input  logic        bin_valid,
  input  logic [35:0] bin_data,
  input  logic [3:0]  bin_index,
  input  logic [2:0]  bin_frame,

  // Power to the tile buffer
  output logic        power_valid,
  output logic [31:0] power_data,
  output logic [3:0]  power_bin,
  output logic [2:0]  power_frame
);

  logic               operand_valid;
  logic [17:0]        operand_real;
  logic [17:0]        operand_imag;
  logic [3:0]         operand_bin;
  logic [2:0]         operand_frame;

  logic               product_valid;
  logic [16:0]        high_square_real;
  logic [16:0]        high_square_imag;
  logic signed [17:0] cross_real;
  logic signed [17:0] cross_imag;
  logic [17:0]        low_square_real;
  logic [17:0]        low_square_imag;
  logic [3:0]         product_bin;
  logic [2:0]         product_frame;

  logic [2:0]         low_sum;
  logic               round_bit;
  logic [33:0]        rounded_sum;

  // ==========================================================================
  // Valid chain
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      power_valid   <= 1'b0;
    end else begin
      operand_valid <= bin_valid;
      product_valid <= operand_valid;
      power_valid   <= product_valid;
    end
  end

  // ==========================================================================
  // Datapath
  // ==========================================================================

  // Operands
  // The input register takes the wire from the register file's drain port.
  always_ff @(posedge clk) begin
    operand_real  <= bin_data[17:0];
    operand_imag  <= bin_data[35:18];
    operand_bin   <= bin_index;
    operand_frame <= bin_frame;
  end

  // Partial squares
  // Each component splits into a signed high half h and an unsigned low half
  // l, so x^2 = h^2 * 2^18 + h * l * 2^10 + l^2 and no product is wider
  // than 9 by 9 bits.
  always_ff @(posedge clk) begin
    high_square_real <= 17'($signed(operand_real[17:9]) * $signed(operand_real[17:9]));
    high_square_imag <= 17'($signed(operand_imag[17:9]) * $signed(operand_imag[17:9]));
    cross_real       <= $signed(operand_real[17:9]) * $signed({1'b0, operand_real[8:0]});
    cross_imag       <= $signed(operand_imag[17:9]) * $signed({1'b0, operand_imag[8:0]});
    low_square_real  <= operand_real[8:0] * operand_real[8:0];
    low_square_imag  <= operand_imag[8:0] * operand_imag[8:0];
    product_bin      <= operand_bin;
    product_frame    <= operand_frame;
  end

  // Sum, quarter and round half to even
  // Adding 1 + v[2] before the shift rounds v / 4 half to even. Bit 2 of the
  // sum v comes from the low squares alone, since every other term is a
  // multiple of 2^10.
  assign low_sum   = low_square_real[2:0] + low_square_imag[2:0];
  assign round_bit = low_sum[2];

  assign rounded_sum = (34'(high_square_real) << 18)
                     + (34'(high_square_imag) << 18)
                     + (34'(cross_real) << 10)
                     + (34'(cross_imag) << 10)
                     + 34'(low_square_real)
                     + 34'(low_square_imag)
                     + 34'(round_bit)
                     + 34'd1;

  always_ff @(posedge clk) begin
    power_data  <= rounded_sum[33:2];
    power_bin   <= product_bin;
    power_frame <= product_frame;
  end

endmodule
