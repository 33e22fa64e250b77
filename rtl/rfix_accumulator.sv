// ----------------------------------------------------------------------------
// rfix_accumulator.sv
// Kept sums, lag-one autocorrelation and record scaling
// ----------------------------------------------------------------------------

module rfix_accumulator #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Tile data and kept cells
  input  logic [31:0]      tile_data0,
  input  logic [31:0]      tile_data1,
  input  logic             accumulate_valid,
  input  logic [LANES-1:0] accumulate_keep,
  input  logic [3:0]       accumulate_bin,
  input  logic [2:0]       accumulate_frame,
  input  logic             accumulate_last,
  input  logic             tile_flagged,
  input  logic             tile_frame_masked,
  input  logic             tile_new_config,
  output logic             accumulate_ready,

  // Record
  output logic             record_valid,
  input  logic             record_ready,
  output logic [31:0]      record_power,
  output logic [31:0]      record_lag_re,
  output logic [31:0]      record_lag_im,
  output logic [7:0]       record_count,
  output logic [7:0]       record_flags
);

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------

  // recip[n] = rhe(2^24 / n), with entry 0 zero so that an empty tile
  // scales to zero
  function automatic logic [129 * 25 - 1:0] reciprocal_table();
    logic [129 * 25 - 1:0] table_value;
    longint quotient;
    longint remainder;
    table_value = '0;
    for (int n = 1; n <= 128; n++) begin
      quotient  = (longint'(1) << 24) / longint'(n);
      remainder = (longint'(1) << 24) % longint'(n);
      if (2 * remainder > longint'(n) || (2 * remainder == longint'(n) && quotient[0])) begin
        quotient = quotient + 1;
      end
      table_value[25 * n +: 25] = 25'(quotient);
    end
    return table_value;
  endfunction

  localparam logic [129 * 25 - 1:0] RECIPROCAL = reciprocal_table();

  // Lag coefficient of difference m = S(m) - S(m + 8) as {negative, class},
  // class 1 to 4 standing for 16384, 15137, 11585 and 6270
  function automatic logic [3:0] coefficient(input logic [2:0] index, input logic imaginary);
    logic [3:0] result;
    if (!imaginary) begin
      case (index)
        3'd0:    result = 4'b0001;
        3'd1:    result = 4'b0010;
        3'd2:    result = 4'b0011;
        3'd3:    result = 4'b0100;
        3'd4:    result = 4'b0000;
        3'd5:    result = 4'b1100;
        3'd6:    result = 4'b1011;
        default: result = 4'b1010;
      endcase
    end else begin
      case (index)
        3'd0:    result = 4'b0000;
        3'd1:    result = 4'b0100;
        3'd2:    result = 4'b0011;
        3'd3:    result = 4'b0010;
        3'd4:    result = 4'b0001;
        3'd5:    result = 4'b0010;
        3'd6:    result = 4'b0011;
        default: result = 4'b0100;
      endcase
    end
    return result;
  endfunction

  // Signed digits of each class as {last, negative, shift}
  //   16384 = 2^14
  //   15137 = 2^14 - 2^10 - 2^8 + 2^5 + 2^0
  //   11585 = 2^13 + 2^11 + 2^10 + 2^8 + 2^6 + 2^0
  //   6270  = 2^13 - 2^11 + 2^7 - 2^1
  function automatic logic [5:0] coefficient_digit(input logic [2:0] class_index, input logic [2:0] digit);
    logic [5:0] result;
    result = 6'b100000;
    case ({class_index, digit})
      {3'd1, 3'd0}: result = {1'b1, 1'b0, 4'd14};
      {3'd2, 3'd0}: result = {1'b0, 1'b0, 4'd14};
      {3'd2, 3'd1}: result = {1'b0, 1'b1, 4'd10};
      {3'd2, 3'd2}: result = {1'b0, 1'b1, 4'd8};
      {3'd2, 3'd3}: result = {1'b0, 1'b0, 4'd5};
      {3'd2, 3'd4}: result = {1'b1, 1'b0, 4'd0};
      {3'd3, 3'd0}: result = {1'b0, 1'b0, 4'd13};
      {3'd3, 3'd1}: result = {1'b0, 1'b0, 4'd11};
      {3'd3, 3'd2}: result = {1'b0, 1'b0, 4'd10};
      {3'd3, 3'd3}: result = {1'b0, 1'b0, 4'd8};
      {3'd3, 3'd4}: result = {1'b0, 1'b0, 4'd6};
      {3'd3, 3'd5}: result = {1'b1, 1'b0, 4'd0};
      {3'd4, 3'd0}: result = {1'b0, 1'b0, 4'd13};
      {3'd4, 3'd1}: result = {1'b0, 1'b1, 4'd11};
      {3'd4, 3'd2}: result = {1'b0, 1'b0, 4'd7};
      {3'd4, 3'd3}: result = {1'b1, 1'b1, 4'd1};
      default:      result = 6'b100000;
    endcase
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic               gated_clk;
  logic               busy;

  logic [3:0]         first_bin;
  logic [31:0]        lane_power [LANES];
  logic [31:0]        kept_power [LANES];
  logic [LANES-1:0]   kept_cell;
  logic               kept_valid;
  logic [3:0]         kept_bin;
  logic [2:0]         kept_frame;
  logic               kept_last;

  logic               tile_first;
  logic               pair_first;
  logic [32:0]        lane_sum;
  logic [1:0]         kept_sum;
  logic [38:0]        power_sum;
  logic [7:0]         kept_count;
  logic signed [35:0] difference [LANES];
  logic               sum_valid;
  logic               sum_pair_last;
  logic [2:0]         sum_index;
  logic               sum_last;

  logic signed [35:0] hold [LANES];
  logic [2:0]         pair_index;
  logic [1:0]         part_busy;
  logic signed [53:0] lag_sum [2];

  logic               tile_done;
  logic               saved_flagged;
  logic               saved_frame_masked;
  logic               saved_new_config;
  logic               scale_start;
  logic               scale_active;
  logic [1:0]         scale_field;
  logic [4:0]         scale_step;
  logic [24:0]        reciprocal;
  logic signed [54:0] multiplicand;
  logic signed [54:0] product;
  logic signed [54:0] product_sum;
  logic [1:0]         tail;
  logic               sticky;

  logic [55:0]        power_quotient;
  logic               power_up;
  logic [56:0]        power_rounded;
  logic [31:0]        power_field;
  logic               power_clipped;
  logic signed [40:0] lag_quotient;
  logic               lag_up;
  logic signed [41:0] lag_rounded;
  logic [31:0]        lag_field;
  logic               lag_clipped;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  assign busy = accumulate_valid || kept_valid || sum_valid || (part_busy != 2'b00) || tile_done || record_valid;

  rfix_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Kept powers
  // --------------------------------------------------------------------------

  // At two lanes lane 0 always takes an even bin. Bit 0 is tied low here
  // rather than taken from the port, so that synthesis of this module drops
  // the kept, sum and pair index registers that would only hold it.
  if (LANES == 2) begin : g_two_lanes
    assign lane_power[0] = tile_data0;
    assign lane_power[1] = tile_data1;
    assign first_bin     = {accumulate_bin[3:1], 1'b0};
  end else begin : g_one_lane
    assign lane_power[0] = accumulate_bin[0] ? tile_data1 : tile_data0;
    assign first_bin     = accumulate_bin;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_valid <= 1'b0;
    end else begin
      kept_valid <= accumulate_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      kept_power[lane] <= accumulate_keep[lane] ? lane_power[lane] : 32'd0;
    end
    kept_cell  <= accumulate_keep;
    kept_bin   <= first_bin;
    kept_frame <= accumulate_frame;
    kept_last  <= accumulate_last;
  end

  // --------------------------------------------------------------------------
  // Sums
  // --------------------------------------------------------------------------

  // The detector sends bin k + 8 right after bin k, so each lane register
  // ends a pair holding S(k) - S(k + 8)
  assign tile_first = (kept_bin == 4'd0) && (kept_frame == 3'd0);
  assign pair_first = !kept_bin[3] && (kept_frame == 3'd0);

  always_comb begin
    lane_sum = '0;
    kept_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sum = lane_sum + 33'(kept_power[lane]);
      kept_sum = kept_sum + 2'(kept_cell[lane]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (kept_valid) begin
      power_sum  <= (tile_first ? 39'd0 : power_sum) + 39'(lane_sum);
      kept_count <= (tile_first ? 8'd0 : kept_count) + 8'(kept_sum);
      for (int lane = 0; lane < LANES; lane++) begin
        difference[lane] <= (pair_first ? 36'sd0 : difference[lane])
                          + ({4'd0, kept_power[lane]} ^ {36{kept_bin[3]}})
                          + 36'(kept_bin[3]);
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= kept_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    sum_pair_last <= kept_bin[3] && (kept_frame == 3'd7);
    sum_index     <= kept_bin[2:0];
    sum_last      <= kept_last;
  end

  // --------------------------------------------------------------------------
  // Lag coefficients
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (sum_valid && sum_pair_last) begin
      for (int lane = 0; lane < LANES; lane++) begin
        hold[lane] <= difference[lane];
      end
      pair_index <= sum_index;
    end
  end

  // The real and the imaginary part each multiply the held differences by
  // their coefficients, one signed digit per cycle. A pair of differences
  // takes at most 11 cycles, within the 16 before the next pair.
  for (genvar part = 0; part < 2; part++) begin : g_part

    logic               active;
    logic               lane;
    logic [2:0]         digit;
    logic [3:0]         coefficient_value;
    logic [5:0]         digit_value;
    logic               negative;
    logic signed [53:0] operand;
    logic               term_valid;
    logic [53:0]        term;
    logic               term_carry;
    logic signed [53:0] sum;

    assign coefficient_value = coefficient(pair_index + 3'(lane), part != 0);
    assign digit_value       = coefficient_digit(coefficient_value[2:0], digit);
    assign negative          = coefficient_value[3] ^ digit_value[4];
    assign operand           = 54'(hold[lane]);

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        active     <= 1'b0;
        lane       <= 1'b0;
        digit      <= '0;
        term_valid <= 1'b0;
      end else begin
        term_valid <= active && (coefficient_value[2:0] != 3'd0);
        if (sum_valid && sum_pair_last) begin
          active <= 1'b1;
          lane      <= 1'b0;
          digit     <= '0;
        end else if (active) begin
          if (coefficient_value[2:0] == 3'd0 || digit_value[5]) begin
            digit <= '0;
            if (lane != 1'(LANES - 1)) begin
              lane <= 1'b1;
            end else begin
              active <= 1'b0;
            end
          end else begin
            digit <= digit + 3'd1;
          end
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      term_carry <= negative;
      term       <= (operand <<< digit_value[3:0]) ^ {54{negative}};
    end

    always_ff @(posedge gated_clk) begin
      if (kept_valid && tile_first) begin
        sum <= '0;
      end else if (term_valid) begin
        sum <= sum + term + 54'(term_carry);
      end
    end

    assign part_busy[part] = active || term_valid;
    assign lag_sum[part]   = sum;

  end

  // --------------------------------------------------------------------------
  // Scaling
  // --------------------------------------------------------------------------

  // Fields are scaled one after the other by a serial multiply, least
  // significant reciprocal bit first. Step 0 loads, steps 1 to 25 add and
  // shift, and step 26 rounds and writes the field.
  assign scale_start = tile_done && !scale_active && (part_busy == 2'b00) && !record_valid;

  always_comb begin
    case (scale_field)
      2'd0:    multiplicand = 55'({16'd0, power_sum});
      2'd1:    multiplicand = 55'(lag_sum[0]);
      default: multiplicand = 55'(lag_sum[1]);
    endcase
  end

  assign product_sum = product + (reciprocal[0] ? multiplicand : 55'sd0);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_done    <= 1'b0;
      scale_active <= 1'b0;
      scale_field  <= '0;
      scale_step   <= '0;
      record_valid <= 1'b0;
    end else begin
      if (record_valid && record_ready) begin
        record_valid <= 1'b0;
      end
      if (sum_valid && sum_last) begin
        tile_done <= 1'b1;
      end
      if (scale_start) begin
        scale_active <= 1'b1;
        scale_field  <= 2'd0;
        scale_step   <= '0;
      end else if (scale_active) begin
        if (scale_step != 5'd26) begin
          scale_step <= scale_step + 5'd1;
        end else begin
          scale_step <= '0;
          if (scale_field != 2'd2) begin
            scale_field <= scale_field + 2'd1;
          end else begin
            scale_active <= 1'b0;
            tile_done    <= 1'b0;
            record_valid <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (sum_valid && sum_last) begin
      saved_flagged      <= tile_flagged;
      saved_frame_masked <= tile_frame_masked;
      saved_new_config   <= tile_new_config;
    end
    if (scale_active) begin
      if (scale_step == 5'd0) begin
        product    <= '0;
        tail       <= '0;
        sticky     <= 1'b0;
        reciprocal <= RECIPROCAL[25 * kept_count +: 25];
      end else if (scale_step <= 5'd25) begin
        product    <= product_sum >>> 1;
        tail       <= {product_sum[0], tail[1]};
        sticky     <= sticky || tail[0];
        reciprocal <= reciprocal >> 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rounding and clipping
  // --------------------------------------------------------------------------

  // The power product is S * recip[n], and the field is its bits 24 up
  assign power_quotient = {product[54:0], tail[1]};
  assign power_up       = tail[0] && (sticky || power_quotient[0]);
  assign power_rounded  = 57'(power_quotient) + 57'(power_up);
  assign power_clipped  = (power_rounded[56:32] != 25'd0);
  assign power_field    = power_clipped ? 32'hFFFF_FFFF : power_rounded[31:0];

  // The lag product is R * recip[n], and the field is its bits 39 up
  assign lag_quotient = product[54:14];
  assign lag_up       = product[13] && ((product[12:0] != 13'd0) || (tail != 2'd0) || sticky || lag_quotient[0]);
  assign lag_rounded  = 42'(lag_quotient) + 42'(lag_up);

  always_comb begin
    lag_clipped = 1'b0;
    lag_field   = lag_rounded[31:0];
    if (lag_rounded > 42'sd2147483647) begin
      lag_clipped = 1'b1;
      lag_field   = 32'h7FFF_FFFF;
    end else if (lag_rounded < -42'sd2147483648) begin
      lag_clipped = 1'b1;
      lag_field   = 32'h8000_0000;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (scale_active && scale_step == 5'd26) begin
      case (scale_field)
        2'd0: begin
          record_power    <= power_field;
          record_flags[0] <= power_clipped;
        end
        2'd1: begin
          record_lag_re   <= lag_field;
          record_flags[1] <= lag_clipped;
        end
        default: begin
          record_lag_im   <= lag_field;
          record_flags[1] <= record_flags[1] || lag_clipped;
          record_flags[2] <= (kept_count == 8'd0);
          record_flags[3] <= 1'b0;
          record_flags[4] <= 1'b0;
          record_flags[5] <= saved_frame_masked;
          record_flags[6] <= saved_flagged;
          record_flags[7] <= saved_new_config;
          record_count    <= kept_count;
        end
      endcase
    end
  end

  assign accumulate_ready = !tile_done;

endmodule
