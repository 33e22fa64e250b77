// ----------------------------------------------------------------------------
// detect_tb.sv
// Unit testbench of detector, cluster and accumulator
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module detect_tb;

  parameter int LANES = 2;

  localparam int MAX_TILES = 4096;
  localparam int FREE      = 0;
  localparam int FULL      = 1;
  localparam int IN_USE    = 2;

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------

  logic             clk;
  logic             rst_n;
  logic             scan_en;

  logic             detect_full;
  logic             next_pair_full;
  logic             detect_start;
  logic             detect_release;
  logic [1:0]       tile_read;
  logic [5:0]       tile_address;
  logic [31:0]      tile_data0;
  logic [31:0]      tile_data1;

  logic [11:0]      config_k;
  logic             config_excise;
  logic             config_neighbour;
  logic             config_frame;
  logic             config_new;
  logic             config_load;

  logic [127:0]     flags;
  logic             neighbour_enable;
  logic             frame_enable;
  logic [127:0]     cell_masked;
  logic [7:0]       frame_masked;
  logic             flagged;

  logic             accumulate_ready;
  logic             accumulate_valid;
  logic [LANES-1:0] accumulate_keep;
  logic [3:0]       accumulate_bin;
  logic [2:0]       accumulate_frame;
  logic             accumulate_last;
  logic             tile_flagged;
  logic             tile_frame_masked;
  logic             tile_new_config;

  logic             record_valid;
  logic             record_ready;
  logic [31:0]      record_power;
  logic [31:0]      record_lag_re;
  logic [31:0]      record_lag_im;
  logic [7:0]       record_count;
  logic [7:0]       record_flags;

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------

  rfix_detector #(.LANES(LANES)) u_detector (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .detect_full       (detect_full),
    .next_pair_full    (next_pair_full),
    .detect_start      (detect_start),
    .detect_release    (detect_release),
    .tile_read         (tile_read),
    .tile_address      (tile_address),
    .tile_data0        (tile_data0),
    .tile_data1        (tile_data1),
    .config_k          (config_k),
    .config_excise     (config_excise),
    .config_neighbour  (config_neighbour),
    .config_frame      (config_frame),
    .config_new        (config_new),
    .config_load       (config_load),
    .flags             (flags),
    .neighbour_enable  (neighbour_enable),
    .frame_enable      (frame_enable),
    .cell_masked       (cell_masked),
    .frame_masked      (frame_masked),
    .flagged           (flagged),
    .record_valid      (record_valid),
    .accumulate_ready  (accumulate_ready),
    .accumulate_valid  (accumulate_valid),
    .accumulate_keep   (accumulate_keep),
    .accumulate_bin    (accumulate_bin),
    .accumulate_frame  (accumulate_frame),
    .accumulate_last   (accumulate_last),
    .tile_flagged      (tile_flagged),
    .tile_frame_masked (tile_frame_masked),
    .tile_new_config   (tile_new_config)
  );

  rfix_cluster u_cluster (
    .flags            (flags),
    .neighbour_enable (neighbour_enable),
    .frame_enable     (frame_enable),
    .cell_masked      (cell_masked),
    .frame_masked     (frame_masked),
    .flagged          (flagged)
  );

  rfix_accumulator #(.LANES(LANES)) u_accumulator (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .tile_data0        (tile_data0),
    .tile_data1        (tile_data1),
    .accumulate_valid  (accumulate_valid),
    .accumulate_keep   (accumulate_keep),
    .accumulate_bin    (accumulate_bin),
    .accumulate_frame  (accumulate_frame),
    .accumulate_last   (accumulate_last),
    .tile_flagged      (tile_flagged),
    .tile_frame_masked (tile_frame_masked),
    .tile_new_config   (tile_new_config),
    .accumulate_ready  (accumulate_ready),
    .record_valid      (record_valid),
    .record_ready      (record_ready),
    .record_power      (record_power),
    .record_lag_re     (record_lag_re),
    .record_lag_im     (record_lag_im),
    .record_count      (record_count),
    .record_flags      (record_flags)
  );

  // --------------------------------------------------------------------------
  // Vectors and run options
  // --------------------------------------------------------------------------

  logic [31:0]  tile_words  [MAX_TILES * 128];
  logic [31:0]  tile_config [MAX_TILES];
  logic [111:0] expected    [MAX_TILES];

  string vectors;
  int    tiles;
  int    ready_percent;
  int    fill_gap;
  int    decoys;
  int    errors;
  int    cycle;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "FAIL no +vectors directory");
    end
    if (!$value$plusargs("tiles=%d", tiles)) begin
      $fatal(1, "FAIL no +tiles count");
    end
    if (!$value$plusargs("ready_percent=%d", ready_percent)) begin
      ready_percent = 100;
    end
    if (!$value$plusargs("fill_gap=%d", fill_gap)) begin
      fill_gap = 0;
    end
    if (!$value$plusargs("decoys=%d", decoys)) begin
      decoys = 1;
    end
    $readmemh({vectors, "/tiles.hex"}, tile_words);
    $readmemh({vectors, "/config.hex"}, tile_config);
    $readmemh({vectors, "/expect.hex"}, expected);
  end

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  initial begin
    scan_en = 1'b0;
    rst_n   = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= #1 1'b1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    cycle  = 0;
    errors = 0;
  end

  // --------------------------------------------------------------------------
  // Tile buffer model
  // --------------------------------------------------------------------------

  // Two pairs as in the tile buffer. Each is filled with the next tile after
  // a random gap once free, and the detector takes them in turn. Read data
  // appears in the second cycle after the read and holds between reads.
  int          pair_state [2];
  int          pair_timer [2];
  logic [31:0] pair_word  [2][128];
  int          fill_pair;
  int          detect_pair;
  int          use_pair;
  int          tiles_filled;
  logic [31:0] macro_out0;
  logic [31:0] macro_out1;
  logic [1:0]  read_pending;
  int          tile_starts;
  int          config_loads;
  int          last_start;
  int          start_interval;

  initial begin
    pair_state[0] = FREE;
    pair_state[1] = FREE;
    pair_timer[0] = 0;
    pair_timer[1] = 0;
    fill_pair      = 0;
    detect_pair    = 0;
    use_pair       = -1;
    tiles_filled   = 0;
    read_pending   = '0;
    tile_starts    = 0;
    config_loads   = 0;
    last_start     = 0;
    start_interval = 0;
    detect_full    = 1'b0;
    next_pair_full = 1'b0;
    tile_data0     = '0;
    tile_data1     = '0;
  end

  always @(posedge clk) begin
    if (rst_n) begin

      // Handshake
      if (detect_start) begin
        if (pair_state[detect_pair] != FULL) begin
          $display("ERROR cycle %0d: detect_start without a full pair", cycle);
          errors++;
        end
        if (record_valid && !record_ready) begin
          $display("ERROR cycle %0d: detect_start while a record waits", cycle);
          errors++;
        end
        pair_state[detect_pair] = IN_USE;
        use_pair    = detect_pair;
        detect_pair = 1 - detect_pair;
        if (tile_starts > 1) begin
          start_interval = (cycle - last_start > start_interval) ? cycle - last_start : start_interval;
        end
        last_start = cycle;
        tile_starts++;
      end
      // One configuration load in each started tile
      if (config_load) begin
        config_loads++;
        if (config_loads != tile_starts || use_pair < 0) begin
          $display("ERROR cycle %0d: configuration load %0d in tile %0d", cycle, config_loads, tile_starts);
          errors++;
        end
      end

      // Reads
      if (tile_read != 2'b00) begin
        if (use_pair < 0 || pair_state[use_pair] != IN_USE) begin
          $display("ERROR cycle %0d: read of a pair not in use", cycle);
          errors++;
        end else begin
          if (tile_read[0]) begin
            macro_out0 <= pair_word[use_pair][{tile_address, 1'b0}];
          end
          if (tile_read[1]) begin
            macro_out1 <= pair_word[use_pair][{tile_address, 1'b1}];
          end
        end
      end
      read_pending <= tile_read;
      if (read_pending[0]) begin
        tile_data0 <= #1 macro_out0;
      end
      if (read_pending[1]) begin
        tile_data1 <= #1 macro_out1;
      end

      if (detect_release) begin
        if (use_pair < 0 || pair_state[use_pair] != IN_USE) begin
          $display("ERROR cycle %0d: release without a pair in use", cycle);
          errors++;
        end else begin
          pair_state[use_pair] = FREE;
          pair_timer[use_pair] = (fill_gap > 0) ? $urandom_range(fill_gap, 0) : 0;
          use_pair = -1;
        end
      end

      // Fill, overwriting a released pair at once when the gap is zero
      if (pair_state[fill_pair] == FREE && tiles_filled < tiles) begin
        if (pair_timer[fill_pair] > 0) begin
          pair_timer[fill_pair]--;
        end else begin
          for (int word = 0; word < 128; word++) begin
            pair_word[fill_pair][word] = tile_words[tiles_filled * 128 + word];
          end
          pair_state[fill_pair] = FULL;
          tiles_filled++;
          fill_pair = 1 - fill_pair;
        end
      end

      detect_full    <= #1 (pair_state[detect_pair] == FULL);
      next_pair_full <= #1 (use_pair >= 0) && (pair_state[detect_pair] == FULL);
    end
  end

  // --------------------------------------------------------------------------
  // Configuration source
  // --------------------------------------------------------------------------

  // The pending configuration of tile i + 1 is put in place when tile i is
  // released, and random values pass through it while tile i is in use.
  int config_tile;
  int decoy_timer;

  task automatic present_config(input logic [31:0] word);
    config_k         <= #1 word[11:0];
    config_excise    <= #1 word[12];
    config_neighbour <= #1 word[13];
    config_frame     <= #1 word[14];
    config_new       <= #1 word[16];
  endtask

  initial begin
    config_tile = 0;
    decoy_timer = 0;
    #0 present_config(tile_config[0]);
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (config_load) begin
        config_tile++;
        config_new  <= #1 1'b0;
        decoy_timer = $urandom_range(40, 1);
      end else if (detect_release) begin
        decoy_timer = 0;
        if (config_tile < tiles) begin
          present_config(tile_config[config_tile]);
        end
      end else if (decoy_timer > 0 && decoys != 0) begin
        decoy_timer--;
        if (decoy_timer == 0) begin
          present_config($urandom());
          decoy_timer = $urandom_range(40, 1);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Record sink
  // --------------------------------------------------------------------------

  int           received;
  logic         waiting;
  logic [111:0] held;
  logic [111:0] record;

  assign record = {record_flags, record_count, record_lag_im, record_lag_re, record_power};

  initial begin
    received     = 0;
    waiting      = 1'b0;
    record_ready = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (waiting && record_valid && record != held) begin
        $display("ERROR cycle %0d: record changed while waiting", cycle);
        errors++;
      end
      if (record_valid && record_ready) begin
        if (received >= tiles) begin
          $display("ERROR cycle %0d: record beyond the last tile", cycle);
          errors++;
        end else if (record !== expected[received]) begin
          $display("ERROR tile %0d: got power %08x lag %08x %08x count %0d flags %02x",
                   received, record_power, record_lag_re, record_lag_im, record_count, record_flags);
          $display("               expected power %08x lag %08x %08x count %0d flags %02x",
                   expected[received][31:0], expected[received][63:32], expected[received][95:64],
                   expected[received][103:96], expected[received][111:104]);
          errors++;
        end
        received++;
      end
      waiting = record_valid && !record_ready;
      held    = record;
      record_ready <= #1 ($urandom_range(99, 0) < ready_percent);
    end
  end

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------

  initial begin
    wait (rst_n);
    fork
      wait (received == tiles);
      begin
        repeat (tiles * 2000 + 10000) @(posedge clk);
        $display("ERROR timeout with %0d of %0d records", received, tiles);
        errors++;
      end
    join_any
    repeat (20) @(posedge clk);
    if (errors == 0 && received == tiles) begin
      $display("PASS detect LANES=%0d tiles=%0d ready=%0d%% gap=%0d longest tile start interval %0d cycles",
               LANES, tiles, ready_percent, fill_gap, start_interval);
    end else begin
      $display("FAIL detect LANES=%0d tiles=%0d received=%0d errors=%0d", LANES, tiles, received, errors);
    end
    $finish;
  end

endmodule
