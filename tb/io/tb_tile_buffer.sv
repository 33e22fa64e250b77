// ----------------------------------------------------------------------------
// tb_tile_buffer.sv
// Unit testbench of the tile buffer pairs
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_tile_buffer;

  localparam int DRAIN_ORDER [16] = '{0, 8, 4, 12, 2, 10, 6, 14, 1, 9, 5, 13, 3, 11, 7, 15};

  logic        clk;
  logic        rst_n;
  logic        power_valid;
  logic [31:0] power_data;
  logic [3:0]  power_bin;
  logic [2:0]  power_frame;
  logic        next_pair_free;
  logic        detect_full;
  logic        detect_start;
  logic        detect_release;
  logic        next_pair_full;
  logic [1:0]  tile_read;
  logic [5:0]  tile_address;
  logic [31:0] tile_data0;
  logic [31:0] tile_data1;

  int          errors;
  bit          fault;
  bit          in_reset;
  int          write_gap_percent;
  int          detect_delay_limit;

  logic [31:0] filled_salts [$];
  int          dwells_written;
  int          tiles_read;
  int          words_checked;
  int          free_waits;
  int          reset_count;
  int          dwells_completed;
  int          tiles_started;

  initial begin
    clk = 1'b0;
    forever #4.1665 clk = !clk;
  end

  rfix_tile_buffer #(
    .LANES (2)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .power_valid    (power_valid),
    .power_data     (power_data),
    .power_bin      (power_bin),
    .power_frame    (power_frame),
    .next_pair_free (next_pair_free),
    .detect_full    (detect_full),
    .detect_start   (detect_start),
    .detect_release (detect_release),
    .next_pair_full (next_pair_full),
    .tile_read      (tile_read),
    .tile_address   (tile_address),
    .tile_data0     (tile_data0),
    .tile_data1     (tile_data1)
  );

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR %0t %s: seen %h expected %h", $time, what, seen, expected);
      end
    end
  endtask

  function automatic logic [31:0] cell_value(input logic [31:0] salt, input int frame, input int bin);
    return salt ^ (32'(frame * 16 + bin + 1) * 32'h9E37_79B1);
  endfunction

  // ==========================================================================
  // Power stage side
  // ==========================================================================

  initial begin : writer
    logic [31:0] salt;
    power_valid = 1'b0;
    power_data  = '0;
    power_bin   = '0;
    power_frame = '0;
    @(negedge clk);
    forever begin
      while (in_reset) begin
        power_valid = 1'b0;
        @(negedge clk);
      end

      // A window that drains bin 0 of frame 0 starts only on a free pair
      while (!next_pair_free && !in_reset) begin
        free_waits++;
        power_valid = 1'b0;
        @(negedge clk);
      end
      salt = $urandom();
      filled_salts.push_back(salt);

      for (int frame = 0; frame < 8 && !in_reset; frame++) begin
        for (int slot = 0; slot < 16 && !in_reset; slot++) begin
          power_valid = 1'b1;
          power_frame = 3'(frame);
          power_bin   = 4'(DRAIN_ORDER[slot]);
          power_data  = cell_value(salt, frame, DRAIN_ORDER[slot]);
          @(negedge clk);
          while (!in_reset && $urandom_range(1, 100) <= write_gap_percent) begin
            power_valid = 1'b0;
            power_frame = $urandom();
            power_bin   = $urandom();
            @(negedge clk);
          end
        end
      end
      power_valid = 1'b0;
      if (!in_reset) begin
        dwells_written++;
      end
    end
  end

  // ==========================================================================
  // Detector side
  // ==========================================================================

  logic        read_pipe   [2];
  logic [1:0]  read_lanes  [2];
  logic [5:0]  read_where  [2];
  logic [31:0] read_salt   [2];
  bit          ignored;

  // One detector cycle. With try_start set it starts a full pair in the
  // same cycle that detect_full is seen, half of the time.
  task automatic detector_cycle(input logic [1:0] lanes, input logic [5:0] address, input logic [31:0] salt,
                                input logic start, input logic release_now,
                                input bit try_start, output bit started);
    @(negedge clk);
    started = try_start && detect_full && !in_reset && $urandom_range(0, 1) == 0;
    if (in_reset) begin
      read_pipe[0] = 1'b0;
      read_pipe[1] = 1'b0;
    end
    if (read_pipe[1]) begin
      if (read_lanes[1][0]) begin
        check("tile_data0", 64'(tile_data0), 64'(cell_value(read_salt[1], read_where[1][5:3], {read_where[1][2:0], 1'b0})));
        words_checked++;
      end
      if (read_lanes[1][1]) begin
        check("tile_data1", 64'(tile_data1), 64'(cell_value(read_salt[1], read_where[1][5:3], {read_where[1][2:0], 1'b1})));
        words_checked++;
      end
    end
    read_pipe[1]   = read_pipe[0];
    read_lanes[1]  = read_lanes[0];
    read_where[1]  = read_where[0];
    read_salt[1]   = read_salt[0];
    tile_read      = lanes;
    tile_address   = address;
    detect_start   = start | started;
    detect_release = release_now;
    read_pipe[0]   = lanes != 2'b00;
    read_lanes[0]  = lanes;
    read_where[0]  = address;
    read_salt[0]   = salt;
  endtask

  // Reads one tile in three passes, two lanes or one, with gaps
  task automatic read_tile(input logic [31:0] salt);
    bit single_lane;
    int last_pass;
    single_lane = $urandom_range(0, 1);
    last_pass   = 2;
    for (int pass = 0; pass <= last_pass && !in_reset; pass++) begin
      for (int address = 0; address < 64 && !in_reset; address++) begin
        for (int lane = 0; lane < (single_lane ? 2 : 1) && !in_reset; lane++) begin
          logic [1:0] lanes;
          bit         final_read;
          lanes      = single_lane ? 2'(1 << lane) : 2'b11;
          final_read = pass == last_pass && address == 63 && (!single_lane || lane == 1);

          // The pair is released with its last read, or one read early in
          // the fault run.
          if (fault && pass == last_pass && address == 63 && lane == 0) begin
            detector_cycle(lanes, 6'(address), salt, 1'b0, 1'b1, 1'b0, ignored);
            detector_cycle(single_lane ? 2'b10 : 2'b11, 6'(address), salt, 1'b0, 1'b0, 1'b0, ignored);
            return;
          end
          detector_cycle(lanes, 6'(address), salt, 1'b0, final_read, 1'b0, ignored);
          while (!in_reset && $urandom_range(0, 9) == 0) begin
            detector_cycle(2'b00, $urandom(), salt, 1'b0, 1'b0, 1'b0, ignored);
          end
        end
      end
    end
  endtask

  initial begin : detector
    logic [31:0] salt;
    int          epoch;
    bit          started;
    tile_read      = '0;
    tile_address   = '0;
    detect_start   = 1'b0;
    detect_release = 1'b0;
    read_pipe[0]   = 1'b0;
    read_pipe[1]   = 1'b0;
    forever begin
      if (in_reset) begin
        read_pipe[0] = 1'b0;
        read_pipe[1] = 1'b0;
        while (in_reset) begin
          tile_read      = '0;
          detect_start   = 1'b0;
          detect_release = 1'b0;
          @(negedge clk);
        end
      end
      detector_cycle(2'b00, '0, '0, 1'b0, 1'b0, 1'b1, started);
      if (started) begin
        if (filled_salts.size() == 0) begin
          check("full pair without a written dwell", 64'd1, 64'd0);
        end else begin
          salt = filled_salts.pop_front();
          read_tile(salt);
          if (!in_reset) begin
            tiles_read++;
          end
        end
      end else if (detect_full && !in_reset) begin
        epoch = reset_count;
        repeat ($urandom_range(0, detect_delay_limit)) begin
          detector_cycle(2'b00, '0, '0, 1'b0, 1'b0, 1'b0, ignored);
        end
        if (in_reset || epoch != reset_count) begin
          continue;
        end
        if (filled_salts.size() == 0) begin
          check("full pair without a written dwell", 64'd1, 64'd0);
        end else begin
          salt = filled_salts.pop_front();
          detector_cycle(2'b00, '0, '0, 1'b1, 1'b0, 1'b0, ignored);
          read_tile(salt);
          if (!in_reset) begin
            tiles_read++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      dwells_completed = 0;
      tiles_started    = 0;
    end else begin
      if (detect_start) begin
        tiles_started++;
        if (tiles_started > dwells_completed) begin
          check("tile started before its last write", 64'(tiles_started), 64'(dwells_completed));
        end
      end
      if (power_valid && power_frame == 3'd7 && power_bin == 4'd15) begin
        dwells_completed++;
      end
      for (int index = 0; index < 4; index++) begin
        if (dut.sram_write[index] && dut.sram_read[index]) begin
          check($sformatf("write and read on SRAM %0d", index), 64'd1, 64'd0);
        end
      end
      if (dut.first_write) begin
        check("first write to a free pair", 64'(dut.pair_state[dut.write_pair]), 64'(dut.PAIR_FREE));
      end
      if (detect_start) begin
        check("detect_start on a full pair", 64'(dut.pair_state[dut.detect_pair]), 64'(dut.PAIR_FULL));
        check("detect_full with detect_start", 64'(detect_full), 64'd1);
      end
      if (detect_release) begin
        check("detect_release of a pair in use", 64'(dut.pair_state[dut.detect_pair]), 64'(dut.PAIR_IN_USE));
      end
      check("detect_full", 64'(detect_full), 64'(dut.pair_state[dut.detect_pair] == dut.PAIR_FULL));
      check("next_pair_free", 64'(next_pair_free), 64'(dut.pair_state[!dut.fill_pair] == dut.PAIR_FREE));
      check("next_pair_full", 64'(next_pair_full), 64'(dut.pair_state[!dut.detect_pair] == dut.PAIR_FULL));
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic apply_reset();
    @(posedge clk);
    #1;
    in_reset = 1'b1;
    rst_n    = 1'b0;
    reset_count++;
    repeat (3) @(negedge clk);
    check("next_pair_free in reset", 64'(next_pair_free), 64'd1);
    check("detect_full in reset", 64'(detect_full), 64'd0);
    filled_salts.delete();
    rst_n    = 1'b1;
    in_reset = 1'b0;
  endtask

  initial begin
    errors             = 0;
    fault              = $test$plusargs("fault");
    in_reset           = 1'b1;
    rst_n              = 1'b0;
    write_gap_percent  = 0;
    detect_delay_limit = 0;
    dwells_written     = 0;
    tiles_read         = 0;
    words_checked      = 0;
    free_waits         = 0;
    reset_count        = 0;
    repeat (3) @(negedge clk);
    apply_reset();

    // Back to back, detector ready at once
    repeat (8000) @(negedge clk);

    // Slow detector, so the writer waits on a free pair
    detect_delay_limit = 400;
    repeat (20000) @(negedge clk);

    // Gaps on both sides
    write_gap_percent  = 30;
    detect_delay_limit = 100;
    repeat (20000) @(negedge clk);

    // Resets in mid-traffic
    for (int trial = 0; trial < 6; trial++) begin
      repeat ($urandom_range(1, 600)) @(negedge clk);
      apply_reset();
    end
    repeat (10000) @(negedge clk);

    $display("%0d dwells written, %0d tiles read, %0d words checked, %0d cycles waiting for a free pair",
             dwells_written, tiles_read, words_checked, free_waits);
    if (tiles_read < 50 || free_waits == 0) begin
      check("enough tiles and waits", 64'd0, 64'd1);
    end
    if (errors == 0) begin
      $display("PASS tb_tile_buffer tiles=%0d", tiles_read);
    end else begin
      $display("FAIL tb_tile_buffer errors=%0d", errors);
    end
    $finish;
  end

endmodule
