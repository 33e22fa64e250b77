// ----------------------------------------------------------------------------
// rfix_detector.sv
// Tile passes, background, threshold and flag register
// ----------------------------------------------------------------------------

module rfix_detector #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Tile buffer
  input  logic             detect_full,
  input  logic             next_pair_full,
  output logic             detect_start,
  output logic             detect_release,
  output logic [1:0]       tile_read,
  output logic [5:0]       tile_address,
  input  logic [31:0]      tile_data0,
  input  logic [31:0]      tile_data1,

  // Configuration
  input  logic [11:0]      config_k,
  input  logic             config_excise,
  input  logic             config_neighbour,
  input  logic             config_frame,
  input  logic             config_new,
  output logic             config_load,

  // Cluster
  output logic [127:0]     flags,
  output logic             neighbour_enable,
  output logic             frame_enable,
  input  logic [127:0]     cell_masked,
  input  logic [7:0]       frame_masked,
  input  logic             flagged,

  // Accumulator
  input  logic             record_valid,
  input  logic             accumulate_ready,
  output logic             accumulate_valid,
  output logic [LANES-1:0] accumulate_keep,
  output logic [3:0]       accumulate_bin,
  output logic [2:0]       accumulate_frame,
  output logic             accumulate_last,
  output logic             tile_flagged,
  output logic             tile_frame_masked,
  output logic             tile_new_config
);

  // A unit is the group of bins read in one cycle, which is a bin pair with
  // two lanes and a single bin with one lane
  localparam int UNITS       = 16 / LANES;
  localparam int SCAN_CYCLES = 16 * UNITS;
  localparam int SUM_CYCLES  = 8 * UNITS;

  typedef enum logic [2:0] {
    IDLE,
    START,
    SCAN,
    SETTLE,
    SUM,
    DRAIN
  } state_t;

  typedef struct packed {
    logic       background;
    logic       flag;
    logic       sum;
    logic       last;
    logic [3:0] bin;
    logic [2:0] frame;
  } tag_t;

  state_t      state;
  logic [7:0]  count;
  logic        go;
  logic        sum_end;
  logic        chain;
  logic        chain_start;
  logic        busy;
  logic        gated_clk;

  logic [11:0] tile_k;
  logic        tile_excise;

  tag_t        issue;
  tag_t        tag1;
  tag_t        tag2;
  tag_t        tag3;
  logic [4:0]  slot;
  logic [3:0]  unit;
  logic [3:0]  group;

  logic [31:0] lane_power [LANES];
  logic        lane_flag  [LANES];
  logic [3:0]  lane_bin   [LANES];

  logic [3:0]  booth_count;
  logic [2:0]  booth_index;
  logic [16:0] k_extended;
  logic [2:0]  booth_bits;
  logic        booth_negative;
  logic        booth_double;
  logic        booth_zero;

  logic [7:0]       frame_mask;
  logic [LANES-1:0] keep_next;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  // A tile starts only with the record register empty rather than on the
  // handshake, so that record_ready stays off the clock gate enable
  assign go   = (state == IDLE) && detect_full && !record_valid;
  assign busy = (state != IDLE) || go;

  rfix_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Tile sequence
  // --------------------------------------------------------------------------

  // The next tile's scan follows the last read of the current one without a
  // gap when the other pair is already full
  assign sum_end = (state == SUM) && (count == 8'(SUM_CYCLES - 1));
  assign chain   = sum_end && next_pair_full && !record_valid;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
    end else begin
      count <= count + 8'd1;
      case (state)
        IDLE: begin
          if (go) begin
            state <= START;
          end
        end
        START: begin
          state <= SCAN;
          count <= '0;
        end
        // Every flag that a kept cell depends on is written at least three
        // cycles before the cell is selected, so the sum pass follows the
        // scan at once and waits only for the previous record to be scaled
        SCAN: begin
          if (count == 8'(SCAN_CYCLES - 1)) begin
            if (accumulate_ready) begin
              state <= SUM;
            end else begin
              state <= SETTLE;
            end
            count <= '0;
          end
        end
        SETTLE: begin
          if (accumulate_ready) begin
            state <= SUM;
            count <= '0;
          end
        end
        SUM: begin
          if (chain) begin
            state <= SCAN;
            count <= '0;
          end else if (sum_end) begin
            state <= DRAIN;
            count <= '0;
          end
        end
        DRAIN: begin
          if (count == 8'd2) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The release goes with the last read, so the tile buffer switches pairs
  // between the last read of one tile and the first read of the next. The
  // start of a chained tile follows one cycle later, once the tile buffer
  // points at the new pair.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_start   <= 1'b0;
      detect_release <= 1'b0;
      chain_start    <= 1'b0;
      config_load    <= 1'b0;
    end else begin
      chain_start    <= chain;
      detect_start   <= go || chain_start;
      detect_release <= sum_end;
      config_load    <= (state == SCAN) && (count == 8'd4);
    end
  end

  // The configuration is taken in the sixth cycle of the scan. By then the
  // previous tile's last cell and status have reached the accumulator, and
  // the first threshold step of this tile is still six cycles away.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_k           <= '0;
      tile_excise      <= 1'b0;
      neighbour_enable <= 1'b0;
      frame_enable     <= 1'b0;
      tile_new_config  <= 1'b0;
    end else if (config_load) begin
      tile_k           <= config_k;
      tile_excise      <= config_excise;
      neighbour_enable <= config_neighbour;
      frame_enable     <= config_frame;
      tile_new_config  <= config_new;
    end
  end

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  // The scan interleaves the passes as background 0, background 1, flags 0,
  // background 2, flags 1 and so on, so that the threshold multiply of each
  // unit runs under the reads of the next one
  assign slot  = count[7:3];
  assign group = count[6:3];

  always_comb begin
    issue       = '0;
    issue.frame = count[2:0];
    unit        = '0;
    if (state == SCAN) begin
      if (slot == 5'd0) begin
        issue.background = 1'b1;
        unit             = 4'd0;
      end else if (slot == 5'(2 * UNITS - 1)) begin
        issue.flag = 1'b1;
        unit       = 4'(UNITS - 1);
      end else if (slot[0]) begin
        issue.background = 1'b1;
        unit             = 4'((slot + 5'd1) >> 1);
      end else begin
        issue.flag = 1'b1;
        unit       = 4'((slot >> 1) - 5'd1);
      end
    end else if (state == SUM) begin
      // Bins k and k + 8 follow each other, so the accumulator forms their
      // difference in one register
      issue.sum  = 1'b1;
      issue.last = (count == 8'(SUM_CYCLES - 1));
      if (LANES == 2) begin
        unit = {1'b0, group[0], group[2:1]};
      end else begin
        unit = {group[0], group[3:1]};
      end
    end
    issue.bin = 4'(unit * LANES);
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_read <= '0;
      tag1      <= '0;
      tag2      <= '0;
      tag3      <= '0;
    end else begin
      if (!(issue.background || issue.flag || issue.sum)) begin
        tile_read <= 2'b00;
      end else if (LANES == 2) begin
        tile_read <= 2'b11;
      end else if (issue.bin[0]) begin
        tile_read <= 2'b10;
      end else begin
        tile_read <= 2'b01;
      end
      tag1 <= issue;
      tag2 <= tag1;
      tag3 <= tag2;
    end
  end

  // Read address from the first tag
  assign tile_address = {tag1.frame, tag1.bin[3:1]};

  // --------------------------------------------------------------------------
  // Lane data
  // --------------------------------------------------------------------------

  if (LANES == 2) begin : g_two_lanes
    assign lane_power[0] = tile_data0;
    assign lane_power[1] = tile_data1;
  end else begin : g_one_lane
    assign lane_power[0] = tag3.bin[0] ? tile_data1 : tile_data0;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_bin
    assign lane_bin[lane] = tag3.bin + 4'(lane);
  end

  // --------------------------------------------------------------------------
  // Threshold multiply
  // --------------------------------------------------------------------------

  // Radix-4 Booth steps on K, most significant digit first. The count runs
  // 1 (capture B) and 2 to 8 (digits 6 to 0). The slot order makes the
  // next background end exactly in the last step, which restarts the count,
  // and makes the threshold change exactly after the previous unit's last
  // flag compare.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      booth_count <= '0;
    end else if (tag3.background && tag3.frame == 3'd7) begin
      booth_count <= 4'd1;
    end else if (booth_count == 4'd8) begin
      booth_count <= 4'd0;
    end else if (booth_count != 4'd0) begin
      booth_count <= booth_count + 4'd1;
    end
  end

  assign k_extended  = {4'b0000, tile_k, 1'b0};
  assign booth_index = 3'(4'd8 - booth_count);
  assign booth_bits  = k_extended[2 * booth_index +: 3];

  assign booth_negative = booth_bits[2] && !(booth_bits[1] && booth_bits[0]);
  assign booth_double   = (booth_bits == 3'b011) || (booth_bits == 3'b100);
  assign booth_zero     = (booth_bits == 3'b000) || (booth_bits == 3'b111);

  // --------------------------------------------------------------------------
  // Background, threshold and flags per lane
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic [31:0] sorted [4];
    logic [31:0] view   [4];
    logic [3:0]  below;
    logic        first;
    logic [31:0] background;
    logic [41:0] product;
    logic [43:0] threshold;
    logic [32:0] magnitude;
    logic [43:0] partial;
    logic [43:0] term;
    logic [43:0] step_sum;

    // Four smallest powers of the bin, ascending, the first power of a bin
    // sorting against all ones
    assign first = (tag3.frame == 3'd0);

    for (genvar i = 0; i < 4; i++) begin : g_compare
      assign view[i]  = first ? '1 : sorted[i];
      assign below[i] = lane_power[lane] < view[i];
    end

    always_ff @(posedge gated_clk) begin
      if (tag3.background) begin
        sorted[0] <= below[0] ? lane_power[lane] : view[0];
        for (int i = 1; i < 4; i++) begin
          if (below[i - 1]) begin
            sorted[i] <= view[i - 1];
          end else if (below[i]) begin
            sorted[i] <= lane_power[lane];
          end else begin
            sorted[i] <= view[i];
          end
        end
      end
    end

    // K * B(k)
    always_comb begin
      if (booth_zero) begin
        magnitude = '0;
      end else if (booth_double) begin
        magnitude = {background, 1'b0};
      end else begin
        magnitude = {1'b0, background};
      end
    end

    // Every partial product before the last digit is below 2^42, and the
    // final one is below 2^44, so 44-bit wrapping sums are exact
    assign partial  = (booth_count == 4'd2) ? '0 : {product, 2'b00};
    assign term     = {11'd0, magnitude} ^ {44{booth_negative}};
    assign step_sum = partial + term + 44'(booth_negative);

    always_ff @(posedge gated_clk) begin
      if (booth_count == 4'd1) begin
        background <= sorted[3];
      end
      if (booth_count >= 4'd2) begin
        product <= step_sum[41:0];
      end
      if (booth_count == 4'd8) begin
        threshold <= step_sum;
      end
    end

    // 16 * P(f,k) > K * B(k)
    assign lane_flag[lane] = {8'd0, lane_power[lane], 4'd0} > threshold;

  end

  // Flag register, row f holds bits 16f to 16f + 15
  always_ff @(posedge gated_clk) begin
    if (tag3.flag) begin
      for (int lane = 0; lane < LANES; lane++) begin
        flags[{tag3.frame, lane_bin[lane]}] <= lane_flag[lane];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Kept cells
  // --------------------------------------------------------------------------

  // Frame masks are registered, since the cluster logic of a whole tile
  // and the cell select do not fit in one cycle together
  always_ff @(posedge gated_clk) begin
    frame_mask        <= frame_masked;
    tile_flagged      <= flagged;
    tile_frame_masked <= tile_excise && (frame_masked != 8'd0);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_keep
    logic [3:0] bin;
    logic [6:0] cell_index;

    assign bin             = tag2.bin + 4'(lane);
    assign cell_index      = {tag2.frame, bin};
    assign keep_next[lane] = !tile_excise || !(cell_masked[cell_index] || frame_mask[tag2.frame]);
  end

  always_ff @(posedge gated_clk) begin
    accumulate_keep <= keep_next;
  end

  assign accumulate_valid = tag3.sum;
  assign accumulate_bin   = tag3.bin;
  assign accumulate_frame = tag3.frame;
  assign accumulate_last  = tag3.last;

endmodule
