// ----------------------------------------------------------------------------
// tb_record_out.sv
// Unit testbench of the record output
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_record_out;

  logic         clk;
  logic         rst_port_n;
  logic         rst_n;
  logic         record_valid;
  logic         record_ready;
  logic [31:0]  record_power;
  logic [31:0]  record_lag_re;
  logic [31:0]  record_lag_im;
  logic [7:0]   record_count;
  logic [7:0]   record_flags;
  logic         tag_pop;
  logic         tag_valid;
  logic [17:0]  tag_data;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         record_sent;
  logic [7:0]   sent_flags;

  int           errors;
  bit           fault;
  bit           in_reset;
  int           ready_mode;
  int           record_gap_percent;
  int           tag_delay_limit;

  logic         consumer_ready;
  logic         delayed_ready;
  logic [17:0]  tag_queue       [$];
  logic [127:0] expected        [$];
  logic         record_taken;
  logic         handshake_seen;
  logic [7:0]   handshake_status;
  logic         hold_valid;
  logic [127:0] hold_data;
  int           records_checked;
  int           records_sent;
  int           ready_cycles;
  int           reset_count;
  int           records_taken;

  initial begin
    clk = 1'b0;
    forever #4.1665 clk = !clk;
  end

  rfix_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_port_n),
    .scan_mode (1'b0),
    .rst_n_out (rst_n)
  );

  // The fault run registers the consumer's ready on its way to the device,
  // the fault that presents each record twice.
  always @(posedge clk) begin
    delayed_ready <= consumer_ready;
  end

  assign m_axis_tready = fault ? delayed_ready : consumer_ready;

  rfix_record_out dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .record_valid  (record_valid),
    .record_ready  (record_ready),
    .record_power  (record_power),
    .record_lag_re (record_lag_re),
    .record_lag_im (record_lag_im),
    .record_count  (record_count),
    .record_flags  (record_flags),
    .tag_pop       (tag_pop),
    .tag_valid     (tag_valid),
    .tag_data      (tag_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .record_sent   (record_sent),
    .sent_flags    (sent_flags)
  );

  task automatic check(input string what, input logic [127:0] seen, input logic [127:0] expected_value);
    if (seen !== expected_value) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR %0t %s: seen %h expected %h", $time, what, seen, expected_value);
      end
    end
  endtask

  // ==========================================================================
  // Accumulator and tag FIFO
  // ==========================================================================

  initial begin : accumulator
    logic [17:0] tag;
    logic [7:0]  status;
    int          tag_delay;
    record_valid = 1'b0;
    tag_valid    = 1'b0;
    tag_data     = '0;
    forever begin
      @(negedge clk);
      if (in_reset) begin
        record_valid = 1'b0;
        continue;
      end
      if (record_valid && !record_taken) begin
        continue;
      end
      record_valid = 1'b0;
      if ($urandom_range(1, 100) <= record_gap_percent) begin
        continue;
      end

      // A record and its dwell's tag, whose short and long bits replace the
      // record's flags 3 and 4
      tag           = $urandom();
      record_power  = $urandom();
      record_lag_re = $urandom();
      record_lag_im = $urandom();
      record_count  = $urandom();
      record_flags  = $urandom();
      status        = {record_flags[7:5], tag[16], tag[17], record_flags[2:0]};
      expected.push_back({tag[11:0], tag[15:12], status, record_count, record_lag_im, record_lag_re, record_power});
      record_valid  = 1'b1;

      // Some tags arrive after their record
      tag_delay = $urandom_range(0, 3) == 0 ? $urandom_range(1, tag_delay_limit) : 0;
      fork
        begin
          automatic logic [17:0] late_tag = tag;
          automatic int          epoch    = reset_count;
          repeat (tag_delay) @(negedge clk);
          if (epoch == reset_count) begin
            tag_queue.push_back(late_tag);
          end
        end
      join_none
    end
  end

  always @(negedge clk) begin
    #0.5;
    tag_valid = tag_queue.size() != 0;
    tag_data  = tag_valid ? tag_queue[0] : 18'($urandom());
  end

  // ==========================================================================
  // Consumer
  // ==========================================================================

  initial begin : consumer
    int countdown;
    consumer_ready = 1'b0;
    countdown      = 0;
    forever begin
      @(negedge clk);
      case (ready_mode)
        0: consumer_ready = 1'b1;
        1: begin
          // One-cycle ready pulses
          if (countdown == 0) begin
            consumer_ready = 1'b1;
            countdown      = $urandom_range(1, 5);
          end else begin
            consumer_ready = 1'b0;
            countdown--;
          end
        end
        2: consumer_ready = $urandom_range(0, 1);
        3: consumer_ready = $urandom_range(0, 19) == 0;
        default: consumer_ready = 1'b0;
      endcase
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  always @(posedge clk) begin
    record_taken = record_valid && record_ready;
    if (rst_n !== 1'b1) begin
      check("m_axis_tvalid in reset", 128'(m_axis_tvalid), 128'd0);
      check("record_sent in reset", 128'(record_sent), 128'd0);
      handshake_seen = 1'b0;
      hold_valid     = 1'b0;
    end else begin
      // Tags pop with their records
      check("tag_pop with a taken record", 128'(tag_pop), 128'(record_taken));
      if (tag_pop) begin
        records_taken++;
        if (tag_queue.size() == 0) begin
          check("tag popped from an empty FIFO", 128'd1, 128'd0);
        end else begin
          void'(tag_queue.pop_front());
        end
      end

      // Sent status one cycle after each handshake
      check("record_sent", 128'(record_sent), 128'(handshake_seen));
      if (handshake_seen) begin
        check("sent_flags", 128'(sent_flags), 128'(handshake_status));
      end

      // A record held without ready stays unchanged
      if (hold_valid) begin
        check("m_axis_tvalid held", 128'(m_axis_tvalid), 128'd1);
        check("m_axis_tdata held", m_axis_tdata, hold_data);
      end

      // Each record is taken exactly once and in order, by the consumer's
      // own view of the handshake
      handshake_seen = m_axis_tvalid && consumer_ready;
      if (handshake_seen) begin
        handshake_status = m_axis_tdata[111:104];
        records_sent++;
        if (expected.size() == 0) begin
          check("record without an expected value", 128'd1, 128'd0);
        end else begin
          check($sformatf("record %0d", records_checked), m_axis_tdata, expected.pop_front());
          records_checked++;
        end
      end
      hold_valid = m_axis_tvalid && !m_axis_tready;
      hold_data  = m_axis_tdata;
      if (consumer_ready) begin
        ready_cycles++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic apply_reset();
    @(posedge clk);
    #1;
    in_reset   = 1'b1;
    rst_port_n = 1'b0;
    reset_count++;
    repeat (4) @(negedge clk);
    rst_port_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #1;
    tag_queue.delete();
    expected.delete();
    in_reset = 1'b0;
  endtask

  initial begin
    errors             = 0;
    fault              = $test$plusargs("fault");
    in_reset           = 1'b1;
    rst_port_n         = 1'b0;
    ready_mode         = 0;
    record_gap_percent = 0;
    tag_delay_limit    = 4;
    reset_count        = 0;
    records_checked    = 0;
    records_sent       = 0;
    ready_cycles       = 0;
    repeat (3) @(negedge clk);
    apply_reset();

    // Every tready pattern, first with records back to back
    for (int mode = 0; mode < 4; mode++) begin
      ready_mode         = mode;
      record_gap_percent = 0;
      repeat (3000) @(negedge clk);
      record_gap_percent = 70;
      repeat (3000) @(negedge clk);
    end

    // The output register and two entries hold three records
    ready_mode         = 4;
    record_gap_percent = 0;
    apply_reset();
    records_taken = 0;
    repeat (50) @(negedge clk);
    check("records held without tready", 128'(records_taken), 128'd3);
    check("record_ready with three records held", 128'(record_ready), 128'd0);

    // Resets in mid-traffic with random tready
    ready_mode         = 2;
    record_gap_percent = 20;
    for (int trial = 0; trial < 10; trial++) begin
      repeat ($urandom_range(1, 300)) @(negedge clk);
      apply_reset();
    end
    repeat (3000) @(negedge clk);

    $display("checked %0d records", records_checked);
    if (records_checked < 5000) begin
      check("enough records checked", 128'd0, 128'd1);
    end
    if (errors == 0) begin
      $display("PASS tb_record_out records=%0d", records_checked);
    end else begin
      $display("FAIL tb_record_out errors=%0d", errors);
    end
    $finish;
  end

endmodule
