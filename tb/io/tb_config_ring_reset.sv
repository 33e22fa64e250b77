// ----------------------------------------------------------------------------
// tb_config_ring_reset.sv
// Core reset sweep of the configuration ring crossing
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_config_ring_reset;

  localparam logic [14:0] DEFAULT_CONFIG = 15'h70A0;
  localparam logic [15:0] FIRST_WORD     = 16'h2461;
  localparam logic [15:0] LATER_WORD     = 16'h1B3C;
  localparam real         CLK_HIGH       = 4.167;
  localparam real         CLK_LOW        = 4.166;
  localparam int          PERIODS        = 3;
  localparam int          PHASES         = 42;
  localparam real         PHASE_STEP     = 0.2;

  // The crossing is bounded to one clk period of delay plus the ring's 1.5 ns
  // setup uncertainty, so status_hold must hold from 10 ns before a copying
  // edge to 2 ns after it.
  localparam real         MARGIN_BEFORE  = 10.0;
  localparam real         MARGIN_AFTER   = 2.0;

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
  logic [14:0] config_word;
  logic        record_sent;
  logic [7:0]  sent_flags;

  // Shared state is set where it is declared, because Verilator 5.046 took
  // errors as still 0 at the final check when the sequence set it to 0
  // itself.
  bit          fault        = 1'b0;
  bit          clk_run      = 1'b0;
  bit          clk_stopped  = 1'b1;
  real         ring_half    = 0.0;
  int          errors       = 0;
  int          captures     = 0;

  // Trial state
  int          period_index = 0;
  int          phase_index  = 0;
  real         trial_offset = 0.0;
  real         trial_start  = 0.0;
  real         sample_edge  = 0.0;
  real         first_sample = -1.0;
  real         last_copy    = -1.0e9;
  real         last_change  = -1.0e9;

  // Results by ring_clk period
  int          trials     [PERIODS] = '{default: 0};
  int          recaptured [PERIODS] = '{default: 0};
  int          violations [PERIODS] = '{default: 0};
  real         closest    [PERIODS] = '{default: 1.0e9};

  function automatic real ring_period(input int index);
    case (index)
      0:       return 50.0;
      1:       return 77.7;
      default: return 250.0;
    endcase
  endfunction

  function automatic real magnitude(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // Uneven halves give 8.333 ns at 1 ps resolution. clk is held low while
  // the ring shifts, when the clk domain is idle and its edges change
  // nothing, and restarts at the swept phase before each update, to keep the
  // 250 ns trials short.
  initial begin
    clk = 1'b0;
    forever begin
      wait (clk_run);
      clk_stopped = 1'b0;
      while (clk_run) begin
        clk = 1'b1;
        #(CLK_HIGH);
        clk = 1'b0;
        #(CLK_LOW);
      end
      clk_stopped = 1'b1;
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (ring_half > 0.0);
    forever begin
      #(ring_half);
      ring_clk = 1'b1;
      #(ring_half);
      ring_clk = 1'b0;
    end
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
    .config_load      (1'b0),
    .record_sent      (record_sent),
    .sent_flags       (sent_flags)
  );

  assign config_word = {config_frame, config_neighbour, config_excise, config_k};

  // ==========================================================================
  // Checks
  // ==========================================================================

  function automatic void error(input string what);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t %s (ring_clk %0.1f ns, phase %0.1f ns, rst_n %0.1f ns after E0)",
               $time, what, ring_period(period_index), phase_index * PHASE_STEP, trial_offset);
    end
  endfunction

  // Distance of a status_hold change from a copying edge, negative before it
  function automatic void note_distance(input real distance);
    if (magnitude(distance) < magnitude(closest[period_index])) begin
      closest[period_index] = distance;
    end
    if (distance >= -MARGIN_BEFORE && distance <= MARGIN_AFTER) begin
      violations[period_index]++;
      if (violations[0] + violations[1] + violations[2] <= 5) begin
        $display("VIOLATION %0t status_hold changed %0.3f ns %s a copying edge (ring_clk %0.1f ns, phase %0.1f ns, rst_n %0.1f ns after E0)",
                 $time, magnitude(distance), distance < 0.0 ? "before" : "after",
                 ring_period(period_index), phase_index * PHASE_STEP, trial_offset);
      end
    end
  endfunction

  // Copying edges
  always @(posedge ring_clk) begin
    if (dut.acknowledge_sync === 1'b1) begin
      last_copy = $realtime;
      note_distance(last_change - last_copy);
    end
  end

  // Status snapshot changes
  always @(dut.status_hold) begin
    last_change = $realtime;
    note_distance(last_change - last_copy);
  end

  // E0, from the falling ring_clk edge that raises ring_update
  always @(posedge dut.u_acknowledge_sync.meta) begin
    if (first_sample < 0.0) begin
      first_sample = $realtime - trial_start;
    end
  end

  always @(posedge dut.capture) begin
    captures++;
  end

  // A request still high at the internal release is captured
  always @(posedge rst_n) begin
    int captures_before;
    if (dut.request === 1'b1) begin
      captures_before = captures;
      repeat (4) @(posedge clk);
      if (captures == captures_before) begin
        error("request high at the core reset release not captured");
      end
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

  task automatic shift_word(input logic [31:0] word);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_din   = word[bit_index];
    end
    @(posedge ring_clk);
    #0.2;
    ring_shift = 1'b0;
    ring_din   = 1'b0;
  endtask

  task automatic update(output logic busy);
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(posedge ring_clk);
    #0.2;
    busy        = dut.ring[31];
    ring_update = 1'b0;
  endtask

  task automatic send_records(input int count, input logic [7:0] flags);
    repeat (count) begin
      @(negedge clk);
      record_sent = 1'b1;
      sent_flags  = flags;
    end
    @(negedge clk);
    record_sent = 1'b0;
    sent_flags  = 8'h00;
  endtask

  // Holds clk once the handshake has finished
  task automatic stop_clk();
    int cycles;
    cycles = 0;
    while (!dut.idle || dut.acknowledge || dut.request_sync || dut.u_request_sync.meta) begin
      ring_idle(1);
      cycles++;
      if (cycles > 12) begin
        error("handshake did not finish");
        break;
      end
    end
    clk_run = 1'b0;
    wait (clk_stopped);
  endtask

  // Both resets, then five records with every sticky flag, so that the first
  // snapshot differs from any later one
  task automatic start_trial(input real offset);
    trial_offset    = offset;
    first_sample    = -1.0;
    last_copy       = -1.0e9;
    last_change     = -1.0e9;
    rst_port_n      = 1'b0;
    ring_rst_port_n = 1'b0;
    ring_din        = 1'b0;
    ring_shift      = 1'b0;
    ring_update     = 1'b0;
    record_sent     = 1'b0;
    sent_flags      = 8'h00;
    clk_run         = 1'b1;
    ring_idle(4);
    rst_port_n      = 1'b1;
    ring_rst_port_n = 1'b1;
    ring_idle(3);
    send_records(5, 8'h49);
    stop_clk();
  endtask

  // Update with clk restarted at the trial's phase. The core reset falls at
  // offset from E0 when a reset length is given.
  task automatic update_at_phase(output logic busy, input real reset_length);
    real delay;
    fork
      update(busy);
      begin
        @(negedge ring_clk);
        trial_start = $realtime;
        #(phase_index * PHASE_STEP);
        clk_run = 1'b1;
        if (reset_length > 0.0) begin
          delay = trial_start + sample_edge + trial_offset - $realtime;
          if (delay < 0.0) begin
            error("core reset time already passed");
            delay = 0.0;
          end
          #(delay);
          rst_port_n = 1'b0;
          #(reset_length);
          rst_port_n = 1'b1;
        end
      end
    join
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================

  // Finds E0 without a core reset
  task automatic calibrate();
    logic busy;
    start_trial(0.0);
    shift_word({16'h0, FIRST_WORD});
    update_at_phase(busy, 0.0);
    ring_idle(4);
    sample_edge = first_sample;
    if (busy || sample_edge < 0.0) begin
      error("calibration handshake did not reach the ring");
    end
  endtask

  task automatic run_trial(input real offset);
    logic busy;
    int   captures_before;
    real  reset_length;

    start_trial(offset);
    shift_word({16'h0, FIRST_WORD});

    // Update and core reset
    if (fault) begin
      reset_length = 4.0 * (CLK_HIGH + CLK_LOW);
    end else begin
      reset_length = 3.0 * ring_period(period_index);
    end
    update_at_phase(busy, reset_length);
    if (busy) begin
      error("first update refused");
    end
    ring_idle(2);

    // The ring must have sampled the acknowledge at E0 when the reset came
    // after it
    if (offset > 0.0 && magnitude(first_sample - sample_edge) > 0.0005) begin
      error($sformatf("E0 moved to %0.3f ns from %0.3f ns", first_sample, sample_edge));
    end

    // Default or the written word after the reset
    if (config_word === FIRST_WORD[14:0]) begin
      recaptured[period_index]++;
    end else if (config_word !== DEFAULT_CONFIG) begin
      error($sformatf("configuration %h after the core reset", config_word));
    end

    // Later update
    send_records(2, 8'h00);
    stop_clk();
    shift_word({16'h0, LATER_WORD});
    captures_before = captures;
    update_at_phase(busy, 0.0);
    if (busy) begin
      error("later update refused");
    end
    ring_idle(2);
    if (captures - captures_before != 1) begin
      error($sformatf("%0d captures of the later update", captures - captures_before));
    end
    if (config_word !== LATER_WORD[14:0]) begin
      error($sformatf("configuration %h after the later update", config_word));
    end
    trials[period_index]++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int  reach;
    int  total_trials;
    int  total_violations;
    real nearest;

    fault           = $test$plusargs("fault");
    rst_port_n      = 1'b0;
    ring_rst_port_n = 1'b0;

    // Sweep of rst_n over one ring period either side of E0
    for (int index = 0; index < PERIODS; index++) begin
      period_index = index;
      ring_half    = ring_period(index) / 2.0;
      reach        = int'($ceil(ring_period(index)));
      for (int phase = 0; phase < PHASES; phase++) begin
        phase_index = phase;
        calibrate();
        for (int offset = -reach; offset <= reach; offset++) begin
          run_trial(real'(offset));
        end
      end
    end

    total_trials     = 0;
    total_violations = 0;
    nearest          = 1.0e9;
    for (int index = 0; index < PERIODS; index++) begin
      $display("ring_clk %5.1f ns: %5d trials, %5d recaptured, %4d changes within the margin, closest %7.3f ns %s a copying edge",
               ring_period(index), trials[index], recaptured[index], violations[index],
               magnitude(closest[index]), closest[index] < 0.0 ? "before" : "after");
      total_trials     += trials[index];
      total_violations += violations[index];
      if (magnitude(closest[index]) < nearest) begin
        nearest = magnitude(closest[index]);
      end
    end

    if (errors == 0 && total_violations == 0) begin
      $display("PASS tb_config_ring_reset trials=%0d closest=%0.3f ns", total_trials, nearest);
    end else begin
      $display("FAIL tb_config_ring_reset errors=%0d violations=%0d closest=%0.3f ns",
               errors, total_violations, nearest);
    end
    $finish;
  end

  initial begin
    #2s;
    $display("FAIL tb_config_ring_reset timeout");
    $finish;
  end

endmodule
