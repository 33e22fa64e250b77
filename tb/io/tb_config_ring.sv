// ----------------------------------------------------------------------------
// tb_config_ring.sv
// Unit testbench of the configuration ring
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_config_ring;

  localparam logic [14:0] DEFAULT_CONFIG = 15'h70A0;

  logic        clk;
  logic        ring_clk;
  logic        rst_port_n;
  logic        ring_rst_port_n;
  logic        rst_n;
  logic        ring_rst_n;
  logic        ring_din;
  logic        ring_shift;
  logic        ring_update;
  logic        ring_dout;
  logic [11:0] config_k;
  logic        config_excise;
  logic        config_neighbour;
  logic        config_frame;
  logic        config_new;
  logic        config_load;
  logic        record_sent;
  logic [7:0]  sent_flags;

  int          errors;
  int          captures;
  bit          fault;
  bit          tracking;
  logic [14:0] config_word;

  // Status model in the clk domain
  logic [11:0] model_records;
  logic        model_malformed;
  logic        model_saturated;
  logic        model_flagged;
  logic [14:0] model_snapshot;
  logic        model_new;

  // Accepted words, in order, for the random run
  logic [15:0] accepted [$];

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #4.1665 clk = !clk;
  end

  // The ring clock wanders by up to 1 ns a half period, so the handshake is
  // seen at every phase of clk.
  initial begin
    ring_clk = 1'b0;
    #3.7;
    forever #(24.5 + $urandom_range(0, 1000) / 1000.0) ring_clk = !ring_clk;
  end

  rfix_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_port_n),
    .scan_mode (1'b0),
    .rst_n_out (rst_n)
  );

  rfix_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_port_n),
    .scan_mode (1'b0),
    .rst_n_out (ring_rst_n)
  );

  rfix_config_ring dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_din         (ring_din),
    .ring_shift       (ring_shift),
    .ring_update      (ring_update),
    .ring_dout        (ring_dout),
    .config_k         (config_k),
    .config_excise    (config_excise),
    .config_neighbour (config_neighbour),
    .config_frame     (config_frame),
    .config_new       (config_new),
    .config_load      (config_load),
    .record_sent      (record_sent),
    .sent_flags       (sent_flags)
  );

  assign config_word = {config_frame, config_neighbour, config_excise, config_k};

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      errors++;
      $display("ERROR %0t %s: seen %h expected %h", $time, what, seen, expected);
    end
  endtask

  // Capture monitor and status model
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      model_new       <= 1'b0;
      model_records   <= '0;
      model_malformed <= 1'b0;
      model_saturated <= 1'b0;
      model_flagged   <= 1'b0;
    end else begin
      logic clear;
      clear = 1'b0;
      check("config_new", 64'(config_new), 64'(model_new));
      model_new <= dut.capture | (model_new & !config_load);
      if (dut.capture) begin
        captures++;
        model_snapshot <= {model_flagged, model_saturated, model_malformed, model_records};
        clear = dut.shadow[15];
        if (tracking) begin
          if (accepted.size() == 0) begin
            check("capture without an accepted update", 64'd1, 64'd0);
          end else begin
            check("captured word", 64'(dut.shadow), 64'(accepted[0]));
            void'(accepted.pop_front());
          end
        end
      end
      model_records   <= model_records + 12'(record_sent);
      model_malformed <= (model_malformed & !clear) | (record_sent & (sent_flags[3] | sent_flags[4]));
      model_saturated <= (model_saturated & !clear) | (record_sent & (sent_flags[0] | sent_flags[1]));
      model_flagged   <= (model_flagged & !clear) | (record_sent & sent_flags[6]);
    end
  end

  // ring_dout is low throughout a ring reset
  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) begin
      check("ring_dout in reset", 64'(ring_dout), 64'd0);
    end
  end

  // ==========================================================================
  // Host tasks
  // ==========================================================================

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_shift  = 1'b0;
      ring_update = 1'b0;
      ring_din    = 1'b0;
    end
  endtask

  // Each task drives the ring inputs at falling edges and returns just after
  // its last rising edge with the inputs idle.

  // Shifts a word in LSB first and returns the previous contents
  task automatic shift_word(input logic [31:0] word, output logic [31:0] previous);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      @(negedge ring_clk);
      previous[bit_index] = ring_dout;
      ring_shift          = 1'b1;
      ring_update         = 1'b0;
      ring_din            = word[bit_index];
    end
    @(posedge ring_clk);
    #0.2;
    ring_shift = 1'b0;
    ring_din   = 1'b0;
  endtask

  task automatic shift_bits(input int count, input logic [31:0] bits);
    for (int bit_index = 0; bit_index < count; bit_index++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_din   = bits[bit_index];
    end
    @(posedge ring_clk);
    #0.2;
    ring_shift = 1'b0;
    ring_din   = 1'b0;
  endtask

  // One update edge. Busy is read from the ring just after the edge, and an
  // accepted word is queued before its capture can happen.
  task automatic update(output logic busy);
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(posedge ring_clk);
    #0.2;
    busy = dut.ring[31];
    if (tracking && !busy) begin
      accepted.push_back(dut.ring[15:0]);
    end
    ring_update = 1'b0;
  endtask

  task automatic send_record(input logic [7:0] flags);
    @(negedge clk);
    record_sent = 1'b1;
    sent_flags  = flags;
    @(negedge clk);
    record_sent = 1'b0;
    sent_flags  = $urandom();
  endtask

  task automatic load_config();
    @(negedge clk);
    config_load = 1'b1;
    @(negedge clk);
    config_load = 1'b0;
  endtask

  task automatic reset_both();
    rst_port_n      = 1'b0;
    ring_rst_port_n = 1'b0;
    ring_idle(5);
    @(negedge clk);
    rst_port_n      = 1'b1;
    ring_rst_port_n = 1'b1;
    ring_idle(4);
    accepted.delete();
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_port_n = 1'b0;
    ring_idle(cycles);
    ring_rst_port_n = 1'b1;
  endtask

  // Minimum-length core reset, low across three rising ring_clk edges and
  // four clk cycles. The ring clock wanders, so its edges are counted.
  task automatic hold_core_reset();
    fork
      repeat (3) @(posedge ring_clk);
      repeat (4) @(negedge clk);
    join
    @(negedge clk);
    rst_port_n = 1'b1;
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_port_n = 1'b0;
    hold_core_reset();
  endtask

  // Shift in a word, update and let the handshake finish
  task automatic write_config(input logic [15:0] word);
    logic [31:0] previous;
    logic        busy;
    shift_word({16'h0, word}, previous);
    update(busy);
    check("update accepted", 64'(busy), 64'd0);
    ring_idle(10);
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  task automatic case_defaults();
    logic [31:0] previous;
    reset_both();
    check("default configuration", 64'(config_word), 64'(DEFAULT_CONFIG));
    check("config_new after reset", 64'(config_new), 64'd0);
    shift_word(32'h0, previous);
    check("ring after reset", 64'(previous), 64'd0);
  endtask

  // The first two ring_clk edges after the port reset rises are ignored
  task automatic case_first_shift();
    logic [31:0] previous;
    @(negedge ring_clk);
    ring_rst_port_n = 1'b0;
    ring_idle(4);
    ring_rst_port_n = 1'b1;
    ring_shift      = 1'b1;
    ring_din        = 1'b1;
    @(negedge ring_clk);
    @(negedge ring_clk);
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_din   = 1'b0;
    shift_word(32'h0, previous);
    check("first accepted shift", 64'(previous), 64'h8000_0000);
  endtask

  // An update at the third edge after a ring reset is accepted
  task automatic case_first_update();
    logic busy;
    check("configuration before first update", 64'(config_word), 64'(DEFAULT_CONFIG));
    @(negedge ring_clk);
    ring_rst_port_n = 1'b0;
    ring_idle(4);
    ring_rst_port_n = 1'b1;
    ring_update     = 1'b1;
    @(negedge ring_clk);
    @(negedge ring_clk);
    check("update ignored in reset release", 64'(dut.request), 64'd0);
    @(negedge ring_clk);
    ring_update = 1'b0;
    busy        = dut.ring[31];
    check("update at third edge", 64'(busy), 64'd0);
    check("request at third edge", 64'(dut.request), 64'd1);
    ring_idle(10);
    check("configuration after first update", 64'(config_word), 64'd0);
  endtask

  task automatic case_update_and_readback();
    logic [31:0] previous;
    logic [15:0] word;
    int          captures_before;
    reset_both();
    word = 16'h2123;
    if (fault) begin
      word = 16'h2122;
    end
    captures_before = captures;
    write_config(word);
    check("one capture", 64'(captures - captures_before), 64'd1);
    check("configuration", 64'(config_word), 64'h2123);
    check("config_new after capture", 64'(config_new), 64'd1);
    load_config();
    check("config_new after load", 64'(config_new), 64'd0);
    shift_word(32'h0000_40A0, previous);
    check("readback after update", 64'(previous), 64'h0000_2123);
  endtask

  task automatic case_status();
    logic [31:0] previous;
    reset_both();
    send_record(8'h08);
    send_record(8'h01);
    send_record(8'h40);
    send_record(8'h00);
    send_record(8'h10);
    write_config(16'h80A0);
    check("sticky cleared after snapshot", 64'({model_flagged, model_saturated, model_malformed}), 64'd0);
    send_record(8'h02);
    write_config(16'h70A0);
    shift_word(32'h0, previous);
    check("status of the clearing capture", 64'(previous[31:16]), 64'h7005);
    write_config(16'h70A0);
    shift_word(32'h0, previous);
    check("status after the clear", 64'(previous[31:16]), 64'h2006);

    // A record in the first clk cycle after a core reset counts
    core_reset();
    while (rst_n !== 1'b1) @(negedge clk);
    record_sent = 1'b1;
    sent_flags  = 8'h40;
    @(negedge clk);
    record_sent = 1'b0;
    write_config(16'h70A0);
    write_config(16'h70A0);
    shift_word(32'h0, previous);
    check("record after core reset", 64'(previous[31:16]), 64'h4001);
  endtask

  // An update during a transfer is refused whole
  task automatic case_refused();
    logic [31:0] previous;
    logic        busy;
    int          captures_before;
    reset_both();
    shift_word(32'h0000_1234, previous);
    captures_before = captures;
    update(busy);
    check("first update", 64'(busy), 64'd0);
    update(busy);
    check("back-to-back update refused", 64'(busy), 64'd1);
    shift_bits(2, 32'h3);
    update(busy);
    check("update during transfer refused", 64'(busy), 64'd1);
    ring_idle(10);
    check("one capture of the first word", 64'(captures - captures_before), 64'd1);
    check("configuration not half changed", 64'(config_word), 64'h1234);
    shift_word(32'h0, previous);
    check("busy read back", 64'(previous[31]), 64'd1);
    shift_word(32'h0000_5A5A, previous);
    update(busy);
    check("repeated update accepted", 64'(busy), 64'd0);
    ring_idle(10);
    check("repeated configuration", 64'(config_word), 64'h5A5A);
  endtask

  // A ring reset after one or after two updates has the same outcome
  task automatic case_ring_reset(input int updates);
    int captures_before;
    reset_both();
    write_config(16'h1111);
    if (updates == 2) begin
      write_config(16'h2222);
    end
    captures_before = captures;
    load_config();
    ring_reset(4);
    ring_idle(12);
    check($sformatf("ring reset after %0d updates, captures", updates), 64'(captures - captures_before), 64'd0);
    check($sformatf("ring reset after %0d updates, configuration", updates), 64'(config_word), 64'(updates == 2 ? 16'h2222 : 16'h1111));
    check($sformatf("ring reset after %0d updates, config_new", updates), 64'(config_new), 64'd0);
  endtask

  // A core reset after one or after two updates has the same outcome
  task automatic case_core_reset(input int updates);
    int captures_before;
    reset_both();
    write_config(16'h1111);
    if (updates == 2) begin
      write_config(16'h2222);
    end
    captures_before = captures;
    core_reset();
    ring_idle(12);
    check($sformatf("core reset after %0d updates, captures", updates), 64'(captures - captures_before), 64'd0);
    check($sformatf("core reset after %0d updates, configuration", updates), 64'(config_word), 64'(DEFAULT_CONFIG));
  endtask

  // Updates during each reset
  task automatic case_update_in_reset();
    logic [31:0] previous;
    logic        busy;
    int          captures_before;
    reset_both();
    write_config(16'h1357);
    shift_word(32'h0000_2468, previous);
    captures_before = captures;
    @(negedge ring_clk);
    ring_rst_port_n = 1'b0;
    ring_update     = 1'b1;
    ring_idle(1);
    ring_update = 1'b1;
    ring_idle(1);
    ring_shift  = 1'b1;
    ring_din    = 1'b1;
    ring_idle(3);
    ring_rst_port_n = 1'b1;
    ring_idle(12);
    check("update in ring reset, captures", 64'(captures - captures_before), 64'd0);
    check("update in ring reset, configuration", 64'(config_word), 64'h1357);

    shift_word(32'h0000_0ACE, previous);
    @(negedge clk);
    rst_port_n = 1'b0;
    update(busy);
    check("update in core reset accepted", 64'(busy), 64'd0);
    ring_idle(10);
    check("no capture in core reset", 64'(captures - captures_before), 64'd0);
    check("default during core reset", 64'(config_word), 64'(DEFAULT_CONFIG));
    @(negedge clk);
    rst_port_n = 1'b1;
    ring_idle(10);
    check("capture after core reset", 64'(captures - captures_before), 64'd1);
    check("configuration after core reset", 64'(config_word), 64'h0ACE);
  endtask

  // Minimum-length resets at random points of a transfer
  task automatic case_reset_in_transfer(input int which);
    logic [31:0] previous;
    logic        busy;
    logic [14:0] previous_word;
    int          delay;
    for (int trial = 0; trial < 40; trial++) begin
      reset_both();
      write_config(16'h0111);
      previous_word = config_word;
      shift_word(32'h0000_0222, previous);
      update(busy);
      delay = $urandom_range(0, 60);
      repeat (delay) @(negedge clk);
      if (which == 0 || which == 2) begin
        ring_rst_port_n = 1'b0;
      end
      if (which == 1 || which == 2) begin
        rst_port_n = 1'b0;
      end
      if (which == 1) begin
        hold_core_reset();
      end else begin
        repeat (4) @(posedge ring_clk);
        ring_idle(1);
        ring_rst_port_n = 1'b1;
        rst_port_n      = 1'b1;
      end
      ring_idle(12);
      if (which == 0) begin
        if (config_word !== previous_word && config_word !== 15'h0222) begin
          check("ring reset in transfer", 64'(config_word), 64'h0222);
        end
      end else if (which == 1) begin
        if (config_word !== DEFAULT_CONFIG && config_word !== 15'h0222) begin
          check("core reset in transfer", 64'(config_word), 64'h0222);
        end
      end else begin
        check("both resets in transfer", 64'(config_word), 64'(DEFAULT_CONFIG));
      end
      accepted.delete();
      write_config(16'h0333);
      check("transfer after reset", 64'(config_word), 64'h0333);
    end
  endtask

  // ==========================================================================
  // Random run
  // ==========================================================================

  task automatic case_random();
    logic [31:0] previous;
    logic [31:0] word;
    logic        busy;
    int          refused;
    reset_both();
    refused  = 0;
    tracking = 1'b1;
    for (int iteration = 0; iteration < 300; iteration++) begin
      word = $urandom();
      if ($urandom_range(0, 2) == 0) begin
        shift_bits($urandom_range(0, 6), word);
      end else begin
        shift_word(word, previous);
      end
      update(busy);
      if (busy) begin
        refused++;
      end
      ring_idle($urandom_range(0, 8));
    end
    ring_idle(12);
    tracking = 1'b0;
    check("accepted words left uncaptured", 64'(accepted.size()), 64'd0);
    if (refused == 0) begin
      check("random run refused some updates", 64'd0, 64'd1);
    end
    $display("random run: %0d updates refused", refused);
  endtask

  // Records and loads in the clk domain during the random run
  initial begin
    record_sent = 1'b0;
    sent_flags  = '0;
    config_load = 1'b0;
  end

  always @(negedge clk) begin
    if (tracking) begin
      record_sent = $urandom_range(0, 7) == 0;
      sent_flags  = $urandom();
      config_load = $urandom_range(0, 15) == 0;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    errors          = 0;
    captures        = 0;
    tracking        = 1'b0;
    fault           = $test$plusargs("fault");
    rst_port_n      = 1'b0;
    ring_rst_port_n = 1'b0;
    ring_din        = 1'b0;
    ring_shift      = 1'b0;
    ring_update     = 1'b0;

    case_defaults();
    case_first_shift();
    case_first_update();
    case_update_and_readback();
    case_status();
    case_refused();
    case_ring_reset(1);
    case_ring_reset(2);
    case_core_reset(1);
    case_core_reset(2);
    case_update_in_reset();
    case_reset_in_transfer(0);
    case_reset_in_transfer(1);
    case_reset_in_transfer(2);
    case_random();

    if (errors == 0) begin
      $display("PASS tb_config_ring captures=%0d", captures);
    end else begin
      $display("FAIL tb_config_ring errors=%0d", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_config_ring timeout");
    $finish;
  end

endmodule
