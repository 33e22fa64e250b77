// ----------------------------------------------------------------------------
// rfix_regfile_tb.sv
// Register file ports under random collisions
// ----------------------------------------------------------------------------

module rfix_regfile_tb;

  localparam int CYCLES      = 20000;
  localparam int ERROR_LIMIT = 10;

  logic        clk     = 1'b0;
  logic        rst_n   = 1'b0;
  logic        scan_en = 1'b0;
  logic [4:0]  read_address [3];
  logic [35:0] read_data    [3];
  logic        early_enable  [3];
  logic [4:0]  early_address [3];
  logic        write_enable  [3];
  logic [4:0]  write_address [3];
  logic [35:0] write_data    [3];

  always #4 clk = ~clk;

  rfix_regfile u_regfile (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read0_address  (read_address[0]),
    .read1_address  (read_address[1]),
    .read2_address  (read_address[2]),
    .read0_data     (read_data[0]),
    .read1_data     (read_data[1]),
    .read2_data     (read_data[2]),
    .write0_early_enable  (early_enable[0]),
    .write0_early_address (early_address[0]),
    .write0_data          (write_data[0]),
    .write1_early_enable  (early_enable[1]),
    .write1_early_address (early_address[1]),
    .write1_data          (write_data[1]),
    .write2_early_enable  (early_enable[2]),
    .write2_early_address (early_address[2]),
    .write2_data          (write_data[2])
  );

  // ----------------------------------------------------------------------------
  // Reference
  // ----------------------------------------------------------------------------

  logic [35:0] entry [32];
  logic        known [32];
  logic [4:0]  address_q [3];
  logic [35:0] expected  [3];
  logic        expected_known [3];
  int          errors;
  int          checked;
  int          collisions;
  int          same_cycle;
  int          swap_priority;
  int          port;
  logic [35:0] old_value;
  logic [35:0] new_value;
  int          edge_checks;

  // Check, drive and update the reference on the falling edge
  initial begin
    errors        = 0;
    checked       = 0;
    collisions    = 0;
    same_cycle    = 0;
    swap_priority = 0;
    edge_checks   = 0;
    void'($value$plusargs("swap_priority=%d", swap_priority));
    for (int e = 0; e < 32; e++) begin
      known[e] = 1'b0;
    end
    for (int p = 0; p < 3; p++) begin
      read_address[p]   = '0;
      early_enable[p]   = 1'b0;
      early_address[p]  = '0;
      write_enable[p]   = 1'b0;
      write_address[p]  = '0;
      write_data[p]     = '0;
      address_q[p]      = '0;
      expected_known[p] = 1'b0;
    end

    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // Operand registers hold the entry as it was before the last edge
      for (int p = 0; p < 3; p++) begin
        if (expected_known[p]) begin
          checked++;
          if (read_data[p] !== expected[p]) begin
            errors++;
            if (errors <= ERROR_LIMIT) begin
              $display("ERROR cycle %0d: read port %0d gives %09h, expected %09h", cycle, p, read_data[p], expected[p]);
            end
          end
        end
      end
      for (int p = 0; p < 3; p++) begin
        expected[p]       = entry[address_q[p]];
        expected_known[p] = known[address_q[p]];
      end

      // Few addresses in one burst, so that ports meet often. The enable
      // and address of a write go to the ports one cycle ahead of its data.
      for (int p = 0; p < 3; p++) begin
        read_address[p]  = 5'(((cycle / 64) % 2 == 0) ? $urandom_range(3) : $urandom);
        write_enable[p]  = early_enable[p];
        write_address[p] = early_address[p];
        early_enable[p]  = 1'($urandom_range(2) != 0);
        early_address[p] = 5'((((cycle + 1) / 64) % 2 == 0) ? $urandom_range(3) : $urandom);
        write_data[p]    = {$urandom, 4'($urandom)};
      end

      // Writes at the next edge, W2 over W1 over W0
      if ((write_enable[0] && write_enable[1] && write_address[0] == write_address[1])
          || (write_enable[2] && write_enable[1] && write_address[2] == write_address[1])
          || (write_enable[2] && write_enable[0] && write_address[2] == write_address[0])) begin
        collisions++;
      end
      for (int p = 0; p < 3; p++) begin
        if (write_enable[p] && write_address[p] == address_q[0]) begin
          same_cycle++;
        end
      end
      for (int p = 0; p < 3; p++) begin
        port = (swap_priority != 0 && p >= 1) ? 3 - p : p;
        if (write_enable[port]) begin
          entry[write_address[port]] = write_data[port];
          known[write_address[port]] = 1'b1;
        end
      end

      for (int p = 0; p < 3; p++) begin
        address_q[p] = read_address[p];
      end
    end

    // --------------------------------------------------------------------------
    // Write edge
    // --------------------------------------------------------------------------

    // Inputs change 1 ns after the rising edge here, as the sequencer's
    // registers drive them, so a write taken on the falling edge reaches a
    // read in its own cycle. That read must still return the old datum.
    for (int e = 0; e < 32; e++) begin
      for (int w = 0; w < 3; w++) begin
        old_value = {$urandom, 4'($urandom)};
        new_value = ~old_value;

        // Enable and address ahead of the old datum
        @(posedge clk);
        #1;
        for (int p = 0; p < 3; p++) begin
          early_enable[p]  = 1'b0;
          early_address[p] = 5'(e);
        end
        early_enable[w] = 1'b1;

        // Old datum written
        @(posedge clk);
        #1;
        for (int p = 0; p < 3; p++) begin
          read_address[p] = 5'(e);
          write_data[p]   = old_value;
        end

        // New datum written while every port reads the entry
        @(posedge clk);
        #1;
        early_enable[w] = 1'b0;
        write_data[w]   = new_value;

        // Reads in the cycle of the write
        @(posedge clk);
        #1;
        for (int p = 0; p < 3; p++) begin
          edge_checks++;
          if (read_data[p] !== old_value) begin
            errors++;
            if (errors <= ERROR_LIMIT) begin
              $display("ERROR entry %0d, write port %0d: read port %0d gives %09h in the write's cycle, not the old %09h",
                       e, w, p, read_data[p], old_value);
            end
          end
        end

        // Reads in the cycle after
        @(posedge clk);
        #1;
        for (int p = 0; p < 3; p++) begin
          edge_checks++;
          if (read_data[p] !== new_value) begin
            errors++;
            if (errors <= ERROR_LIMIT) begin
              $display("ERROR entry %0d, write port %0d: read port %0d gives %09h after the write, not the new %09h",
                       e, w, p, read_data[p], new_value);
            end
          end
        end
      end
    end

    $display("FIGURE regfile_reads_checked %0d", checked);
    $display("FIGURE regfile_edge_checks %0d", edge_checks);
    $display("FIGURE regfile_write_collisions %0d", collisions);
    $display("FIGURE regfile_read_write_same_cycle %0d", same_cycle);
    if (errors == 0 && collisions > 100 && same_cycle > 100) begin
      $display("REGFILE BENCH PASS");
      $finish;
    end else begin
      $display("REGFILE BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
