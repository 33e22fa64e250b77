// ----------------------------------------------------------------------------
// rfix_reset_x_tb.sv
// Four-state check of the control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rfix_reset_x_tb;

  localparam realtime     CLK_NS       = 8.333;
  localparam realtime     RING_NS      = 50.0;
  localparam realtime     RING_PHASE   = 3.1;
  localparam realtime     LIMIT_NS     = 40000.0;
  localparam int          PULSES       = 128;
  localparam int          ERROR_LIMIT  = 5;
  localparam logic [31:0] RING_WORD    = 32'h0000_70C4;
  localparam logic [15:0] DWELL_USER   = 16'h3_2A5;

  // rst_n must span three rising ring_clk edges as well as 4 clk cycles,
  // and the ring edges take longer
  localparam realtime     CORE_RESET_NS = 3 * RING_NS;
  localparam realtime     RING_RESET_NS = 4 * RING_NS;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  // Every input is defined from time 0, while every flop, latch and SRAM
  // word of the design starts unknown
  logic         clk           = 1'b0;
  logic         rst_n         = 1'b1;
  logic [31:0]  s_axis_tdata  = '0;
  logic [15:0]  s_axis_tuser  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         ring_clk      = 1'b0;
  logic         ring_rst_n    = 1'b1;
  logic         ring_din      = 1'b0;
  logic         ring_shift    = 1'b0;
  logic         ring_update   = 1'b0;
  logic         ring_dout;
  logic         scan_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [7:0]   scan_in       = '0;
  logic [7:0]   scan_out;

  rfix dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_din      (ring_din),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_dout     (ring_dout),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_NS / 2.0) ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  int error_count = 0;

  function automatic void fail(string message);
    $display("ERROR %t: %s", $realtime, message);
    error_count++;
    if (error_count >= ERROR_LIMIT) begin
      $display("RESET X BENCH FAIL (%0d errors)", error_count);
      $fatal(1, "stopped at the error limit");
    end
  endfunction

  initial begin
    #(LIMIT_NS);
    fail("traffic did not finish within the time limit");
    $display("RESET X BENCH FAIL (%0d errors)", error_count);
    $fatal(1, "time limit");
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  // The outputs are sampled at every rising and falling edge of clk and
  // ring_clk, from the first rising clk edge after rst_n and ring_rst_n have
  // both been asserted to the end of the run. Both resets assert
  // asynchronously, so that edge is the first at which the reset has acted.
  bit checking    = 1'b0;
  int check_count = 0;

  function automatic void check_outputs();
    check_count++;
    if ($isunknown(s_axis_tready))
      fail($sformatf("s_axis_tready is %b", s_axis_tready));
    if ($isunknown(m_axis_tvalid))
      fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
    if ($isunknown(ring_dout))
      fail($sformatf("ring_dout is %b", ring_dout));
    if ($isunknown(scan_out))
      fail($sformatf("scan_out is %b", scan_out));
  endfunction

  always @(posedge clk or negedge clk or posedge ring_clk or negedge ring_clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  // --------------------------------------------------------------------------
  // Sample source
  // --------------------------------------------------------------------------

  int sent = 0;

  task automatic send_dwell();
    while (sent < PULSES) begin
      @(posedge clk);
      if (s_axis_tvalid && s_axis_tready) begin
        sent++;
      end
      s_axis_tvalid <= sent < PULSES;
      s_axis_tdata  <= {16'(3 * sent + 1), 16'(-5 * sent)};
      s_axis_tuser  <= DWELL_USER;
      s_axis_tlast  <= sent == PULSES - 1;
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tlast  <= 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Record sink
  // --------------------------------------------------------------------------

  int records = 0;

  // Hold the record for a few cycles before taking it
  task automatic take_record();
    wait (m_axis_tvalid === 1'b1);
    repeat (5) @(posedge clk);
    m_axis_tready <= 1'b1;
    do begin
      @(posedge clk);
    end while (m_axis_tvalid !== 1'b1);
    records++;
    m_axis_tready <= 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Configuration ring
  // --------------------------------------------------------------------------

  logic [31:0] read_back;

  // Inputs change at the falling edge, half a period from the edge that
  // takes them, and ring_dout is read there too
  task automatic ring_cycle(logic shift, logic data, logic update, output logic seen);
    @(negedge ring_clk);
    seen        = ring_dout;
    ring_shift  = shift;
    ring_din    = data;
    ring_update = update;
  endtask

  // Icarus writes a task output into a variable bit select at the wrong bit,
  // so each bit comes back through a whole variable
  task automatic ring_word(logic [31:0] word, output logic [31:0] seen);
    logic bit_seen;
    for (int i = 0; i < 32; i++) begin
      ring_cycle(1'b1, word[i], 1'b0, bit_seen);
      seen[i] = bit_seen;
    end
  endtask

  task automatic ring_traffic();
    logic        seen;
    logic [31:0] ignored;

    // Shifts are taken from the third rising edge after release
    repeat (2) @(posedge ring_clk);
    ring_word(RING_WORD, ignored);
    ring_cycle(1'b0, 1'b0, 1'b1, seen);
    ring_cycle(1'b0, 1'b0, 1'b0, seen);

    // Let the handshake finish before reading the ring back
    repeat (12) ring_cycle(1'b0, 1'b0, 1'b0, seen);
    ring_word(32'h0, read_back);
    ring_cycle(1'b0, 1'b0, 1'b0, seen);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    bit skip_reset;
    skip_reset = $test$plusargs("skip_reset");
    $timeformat(-9, 3, " ns", 0);

    // Two cycles from the unknown start state
    repeat (2) @(posedge clk);
    $display("before reset: s_axis_tready %b, m_axis_tvalid %b, ring_dout %b, scan_out %b",
             s_axis_tready, m_axis_tvalid, ring_dout, scan_out);

    // Both resets at a falling clk edge, each for its minimum length
    @(negedge clk);
    if (skip_reset) begin
      $display("reset skipped by +skip_reset");
    end else begin
      rst_n      = 1'b0;
      ring_rst_n = 1'b0;
    end
    @(posedge clk);
    checking = 1'b1;
    check_outputs();

    fork
      begin
        #(CORE_RESET_NS - CLK_NS / 2.0);
        rst_n = 1'b1;
      end
      begin
        #(RING_RESET_NS - CLK_NS / 2.0);
        ring_rst_n = 1'b1;
      end
    join

    fork
      send_dwell();
      take_record();
      ring_traffic();
    join
    repeat (20) @(posedge clk);

    // Confirm the traffic ran
    if (sent != PULSES)
      fail($sformatf("%0d of %0d samples accepted", sent, PULSES));
    if (records != 1)
      fail($sformatf("%0d records taken, 1 expected", records));
    if (read_back[15:0] !== RING_WORD[15:0])
      fail($sformatf("ring read back 0x%h, configuration 0x%h shifted in", read_back, RING_WORD));

    $display("samples %0d, records %0d, ring read back 0x%h, outputs checked at %0d edges", sent, records,
             read_back, check_count);
    if (error_count == 0) begin
      $display("RESET X BENCH PASS");
      $finish;
    end
    $display("RESET X BENCH FAIL (%0d errors)", error_count);
    $fatal(1, "control output unknown or traffic incomplete");
  end

endmodule
