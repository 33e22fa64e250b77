// ----------------------------------------------------------------------------
// rfix_tile_buffer.sv
// Tile SRAM pairs and their states
// ----------------------------------------------------------------------------

module rfix_tile_buffer #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Power of drained bins
  input  logic        power_valid,
  input  logic [31:0] power_data,
  input  logic [3:0]  power_bin,
  input  logic [2:0]  power_frame,
  output logic        next_pair_free,

  // Detector side
  output logic        detect_full,
  output logic        next_pair_full,
  input  logic        detect_start,
  input  logic        detect_release,
  input  logic [1:0]  tile_read,
  input  logic [5:0]  tile_address,
  output logic [31:0] tile_data0,
  output logic [31:0] tile_data1
);

  localparam logic PAIR_A = 1'b0;
  localparam logic PAIR_B = 1'b1;

  typedef enum logic [1:0] {
    PAIR_FREE    = 2'd0,
    PAIR_FILLING = 2'd1,
    PAIR_FULL    = 2'd2,
    PAIR_IN_USE  = 2'd3
  } pair_state_t;

  pair_state_t pair_state      [2];
  pair_state_t pair_state_next [2];

  logic        fill_pair;
  logic        fill_pair_next;
  logic        detect_pair;
  logic        detect_pair_next;
  logic        first_write;
  logic        last_write;
  logic        write_pair;
  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic [1:0]  data_pair;

  logic [3:0]  sram_write;
  logic [3:0]  sram_read;
  logic [7:0]  sram_address    [4];
  logic [31:0] sram_read_data  [4];

  // ==========================================================================
  // Pair states
  // ==========================================================================

  // A dwell's first drained bin is bin 0 of frame 0 and its last is bin 15
  // of frame 7, because bins leave the FFT in load order.
  assign first_write = power_valid & (power_frame == 3'd0) & (power_bin == 4'd0);
  assign last_write  = power_valid & (power_frame == 3'd7) & (power_bin == 4'd15);

  assign fill_pair_next   = first_write ? !fill_pair : fill_pair;
  assign write_pair       = fill_pair_next;
  assign detect_pair_next = detect_release ? !detect_pair : detect_pair;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_state_next[pair] = pair_state[pair];
      if (first_write & (write_pair == 1'(pair))) begin
        pair_state_next[pair] = PAIR_FILLING;
      end else if (last_write & (write_pair == 1'(pair))) begin
        pair_state_next[pair] = PAIR_FULL;
      end else if (detect_start & (detect_pair == 1'(pair))) begin
        pair_state_next[pair] = PAIR_IN_USE;
      end else if (detect_release & (detect_pair == 1'(pair))) begin
        pair_state_next[pair] = PAIR_FREE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_state[0]  <= PAIR_FREE;
      pair_state[1]  <= PAIR_FREE;
      fill_pair      <= PAIR_B;
      detect_pair    <= PAIR_A;
      next_pair_free <= 1'b1;
      detect_full    <= 1'b0;
      next_pair_full <= 1'b0;
    end else begin
      pair_state[0]  <= pair_state_next[0];
      pair_state[1]  <= pair_state_next[1];
      fill_pair      <= fill_pair_next;
      detect_pair    <= detect_pair_next;
      next_pair_free <= pair_state_next[!fill_pair_next] == PAIR_FREE;
      detect_full    <= pair_state_next[detect_pair_next] == PAIR_FULL;
      next_pair_full <= pair_state_next[!detect_pair_next] == PAIR_FULL;
    end
  end

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  // Even bins go to SRAM 0 of a pair and odd bins to SRAM 1. A write and a
  // read never address one SRAM because they use different pairs.
  assign write_address = {2'b00, power_frame, power_bin[3:1]};
  assign read_address  = {2'b00, tile_address};

  assign sram_write[0] = power_valid & (write_pair == PAIR_A) & !power_bin[0];
  assign sram_write[1] = power_valid & (write_pair == PAIR_A) & power_bin[0];
  assign sram_write[2] = power_valid & (write_pair == PAIR_B) & !power_bin[0];
  assign sram_write[3] = power_valid & (write_pair == PAIR_B) & power_bin[0];

  assign sram_read[0] = tile_read[0] & (detect_pair == PAIR_A);
  assign sram_read[1] = tile_read[1] & (detect_pair == PAIR_A);
  assign sram_read[2] = tile_read[0] & (detect_pair == PAIR_B);
  assign sram_read[3] = tile_read[1] & (detect_pair == PAIR_B);

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      sram_address[index] = sram_write[index] ? write_address : read_address;
    end
  end

  rfix_sram_256x32 u_tile_sram_a0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .write      (sram_write[0]),
    .read       (sram_read[0]),
    .address    (sram_address[0]),
    .write_data (power_data),
    .read_data  (sram_read_data[0])
  );

  rfix_sram_256x32 u_tile_sram_a1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .write      (sram_write[1]),
    .read       (sram_read[1]),
    .address    (sram_address[1]),
    .write_data (power_data),
    .read_data  (sram_read_data[1])
  );

  rfix_sram_256x32 u_tile_sram_b0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .write      (sram_write[2]),
    .read       (sram_read[2]),
    .address    (sram_address[2]),
    .write_data (power_data),
    .read_data  (sram_read_data[2])
  );

  rfix_sram_256x32 u_tile_sram_b1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .write      (sram_write[3]),
    .read       (sram_read[3]),
    .address    (sram_address[3]),
    .write_data (power_data),
    .read_data  (sram_read_data[3])
  );

  // ==========================================================================
  // Read data
  // ==========================================================================

  // The pair select follows the read by two cycles, so the last word of a
  // tile still comes from its pair after the release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_pair <= '0;
    end else begin
      data_pair <= {data_pair[0], detect_pair};
    end
  end

  assign tile_data0 = data_pair[1] ? sram_read_data[2] : sram_read_data[0];
  assign tile_data1 = data_pair[1] ? sram_read_data[3] : sram_read_data[1];

endmodule
