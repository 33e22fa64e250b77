// ----------------------------------------------------------------------------
// tb_input_buffer.sv
// Unit testbench of the input buffer
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_input_buffer;

  typedef enum int {
    DWELL_NORMAL,
    DWELL_SHORT,
    DWELL_LONG
  } dwell_kind_t;

  logic        clk;
  logic        rst_port_n;
  logic        rst_n;
  logic [31:0] s_axis_tdata;
  logic [15:0] s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        read_phase;
  logic        frame_ready;
  logic        sample_read;
  logic [31:0] sample_data;
  logic        tag_pop;
  logic        tag_valid;
  logic [17:0] tag_data;

  int          errors;
  bit          fault;
  bit          in_reset;
  bit          fault_done;

  // Source settings
  int          valid_percent;
  bit          alternate;
  bit          normal_only;
  int          start_delay;

  // Reader settings
  bit          reader_paused;
  int          gap_percent;

  logic [31:0] expected_samples [$];
  logic [17:0] expected_tags    [$];

  int          accepted_count;
  int          stall_count;
  int          written_count;
  int          model_fill;
  int          pushed_tags;
  int          samples_checked;
  int          tags_checked;
  int          short_dwells;
  int          long_dwells;

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================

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

  rfix_input_buffer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .read_phase    (read_phase),
    .frame_ready   (frame_ready),
    .sample_read   (sample_read),
    .sample_data   (sample_data),
    .tag_pop       (tag_pop),
    .tag_valid     (tag_valid),
    .tag_data      (tag_data)
  );

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR %0t %s: seen %h expected %h", $time, what, seen, expected);
      end
    end
  endtask

  // ==========================================================================
  // Source
  // ==========================================================================

  // Offers one sample and returns at the falling edge after it was taken,
  // or at once when a reset begins.
  task automatic offer(input logic [31:0] data, input logic [15:0] user, input logic last);
    bit taken;
    if (!alternate) begin
      while (!in_reset && ($urandom_range(1, 100) > valid_percent)) begin
        @(negedge clk);
      end
    end
    if (in_reset) begin
      return;
    end
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = data;
    s_axis_tuser  = user;
    s_axis_tlast  = last;
    taken         = 1'b0;
    while (!taken && !in_reset) begin
      taken = s_axis_tready;
      if (!taken) begin
        stall_count++;
      end
      @(negedge clk);
    end
    if (taken) begin
      accepted_count++;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = $urandom();
    s_axis_tuser  = $urandom();
    s_axis_tlast  = $urandom();
    if (alternate) begin
      @(negedge clk);
    end
  endtask

  // Sends one dwell and queues what the FIFO must hold for it
  task automatic send_dwell(input dwell_kind_t kind);
    logic [15:0] user;
    logic [31:0] data [$];
    int          length;
    int          last_pulse;
    bit          skip_pads;

    user = $urandom();
    case (kind)
      DWELL_SHORT: begin
        case ($urandom_range(0, 3))
          0:       last_pulse = 0;
          1:       last_pulse = 126;
          default: last_pulse = $urandom_range(0, 126);
        endcase
        length = last_pulse + 1;
      end
      DWELL_LONG: begin
        length = 128 + $urandom_range(1, 6);
      end
      default: begin
        length = 128;
      end
    endcase

    for (int pulse = 0; pulse < length; pulse++) begin
      data.push_back($urandom());
    end

    // The fault run forgets the padding of the first short dwell
    skip_pads = fault && !fault_done && kind == DWELL_SHORT;
    if (skip_pads) begin
      fault_done = 1'b1;
    end

    for (int pulse = 0; pulse < 128; pulse++) begin
      if (pulse < length) begin
        expected_samples.push_back(data[pulse]);
      end else if (!skip_pads) begin
        expected_samples.push_back(32'd0);
      end
    end
    expected_tags.push_back({kind == DWELL_SHORT, kind == DWELL_LONG, user});

    for (int pulse = 0; pulse < length; pulse++) begin
      offer(data[pulse], pulse == 0 ? user : 16'($urandom()), pulse == length - 1);
      if (in_reset) begin
        return;
      end
    end
  endtask

  initial begin : source
    dwell_kind_t kind;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tuser  = '0;
    s_axis_tlast  = 1'b0;
    @(negedge clk);
    forever begin
      if (in_reset) begin
        while (in_reset) begin
          @(negedge clk);
        end
        repeat (start_delay) @(negedge clk);
      end
      kind = DWELL_NORMAL;
      if (!normal_only) begin
        case ($urandom_range(0, 4))
          0:       kind = DWELL_SHORT;
          1:       kind = DWELL_LONG;
          default: kind = DWELL_NORMAL;
        endcase
      end
      short_dwells += int'(kind == DWELL_SHORT);
      long_dwells  += int'(kind == DWELL_LONG);
      send_dwell(kind);
    end
  end

  // ==========================================================================
  // Reader in the manner of the sequencer
  // ==========================================================================

  initial begin : reader
    int reads_left;
    bit read_pipe [2];
    sample_read  = 1'b0;
    reads_left   = 0;
    read_pipe[0] = 1'b0;
    read_pipe[1] = 1'b0;
    forever begin
      @(negedge clk);
      if (in_reset) begin
        sample_read  = 1'b0;
        reads_left   = 0;
        read_pipe[0] = 1'b0;
        read_pipe[1] = 1'b0;
        continue;
      end

      // Data of the read two cycles ago
      if (read_pipe[1]) begin
        if (expected_samples.size() == 0) begin
          check("sample without an expected value", 64'd1, 64'd0);
        end else begin
          check($sformatf("sample %0d", samples_checked), 64'(sample_data), 64'(expected_samples.pop_front()));
          samples_checked++;
        end
      end
      read_pipe[1] = read_pipe[0];

      // A window starts in a read slot with a frame ready
      sample_read = 1'b0;
      if (reads_left == 0 && read_phase && frame_ready && !reader_paused
          && $urandom_range(1, 100) > gap_percent) begin
        reads_left = 16;
      end
      if (reads_left != 0 && read_phase) begin
        sample_read = 1'b1;
        reads_left--;
      end
      read_pipe[0] = sample_read;
    end
  end

  // ==========================================================================
  // Tag consumer
  // ==========================================================================

  initial begin : tag_reader
    tag_pop = 1'b0;
    forever begin
      @(negedge clk);
      tag_pop = 1'b0;
      if (!in_reset && tag_valid && $urandom_range(0, 7) == 0) begin
        if (expected_tags.size() == 0) begin
          check("tag without an expected value", 64'd1, 64'd0);
        end else begin
          check($sformatf("tag %0d", tags_checked), 64'(tag_data), 64'(expected_tags.pop_front()));
          tags_checked++;
        end
        tag_pop = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      check("s_axis_tready in reset", 64'(s_axis_tready), 64'd0);
      written_count = 0;
      pushed_tags   = 0;
      model_fill    = 0;
    end else begin
      check("frame_ready", 64'(frame_ready), 64'(model_fill >= 16));
      model_fill += int'(dut.sram_write) - int'(sample_read);
      if (dut.store_pad) begin
        check("s_axis_tready while padding", 64'(s_axis_tready), 64'd0);
      end
      if (sample_read) begin
        check("sample_read in a read slot", 64'(read_phase), 64'd1);
      end
      if (dut.fill_count > 10'd512) begin
        check("FIFO within 512 samples", 64'(dut.fill_count), 64'd512);
      end
      if (dut.sram_write) begin
        written_count++;
      end
      if (dut.tag_push) begin
        pushed_tags++;
        check("tag pushed with the dwell's last sample", 64'(written_count), 64'(128 * pushed_tags));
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
    repeat (4) @(negedge clk);
    rst_port_n = 1'b1;

    // Ready rises at the third rising edge after the reset port
    @(posedge clk);
    #1;
    check("s_axis_tready after edge 1", 64'(s_axis_tready), 64'd0);
    @(posedge clk);
    #1;
    check("s_axis_tready after edge 2", 64'(s_axis_tready), 64'd0);
    @(posedge clk);
    #1;
    check("s_axis_tready after edge 3", 64'(s_axis_tready), 64'd1);
    expected_samples.delete();
    expected_tags.delete();
    in_reset = 1'b0;
  endtask

  task automatic run_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    int accepted_start;
    errors          = 0;
    fault           = $test$plusargs("fault");
    fault_done      = 1'b0;
    in_reset        = 1'b1;
    rst_port_n      = 1'b0;
    valid_percent   = 100;
    alternate       = 1'b0;
    normal_only     = 1'b0;
    start_delay     = 0;
    reader_paused   = 1'b0;
    gap_percent     = 0;
    accepted_count  = 0;
    stall_count     = 0;
    samples_checked = 0;
    tags_checked    = 0;
    short_dwells    = 0;
    long_dwells     = 0;
    run_cycles(3);
    apply_reset();

    // Sustained rate with a source that never waits
    normal_only    = 1'b1;
    run_cycles(600);
    accepted_start = accepted_count;
    run_cycles(4000);
    $display("sustained source: %0d samples accepted in 4000 cycles", accepted_count - accepted_start);
    if (accepted_count - accepted_start < 1990) begin
      check("samples accepted in 4000 cycles", 64'(accepted_count - accepted_start), 64'd2000);
    end

    // A source at one sample per two cycles never waits, in either phase
    for (int phase = 0; phase < 2; phase++) begin
      alternate   = 1'b1;
      start_delay = phase;
      apply_reset();
      run_cycles(400);
      stall_count = 0;
      run_cycles(4000);
      check($sformatf("stalls of a half-rate source, phase %0d", phase), 64'(stall_count), 64'd0);
    end
    alternate   = 1'b0;
    normal_only = 1'b0;
    start_delay = 0;

    // Malformed dwells with random gaps on both sides
    valid_percent = 60;
    gap_percent   = 30;
    run_cycles(30000);

    // Back-pressure until the FIFO is full
    valid_percent = 100;
    reader_paused = 1'b1;
    run_cycles(3000);
    check("FIFO full", 64'(dut.fill_count), 64'd512);
    check("s_axis_tready with the FIFO full", 64'(s_axis_tready), 64'd0);
    reader_paused = 1'b0;
    run_cycles(3000);

    // Resets in mid-traffic
    for (int trial = 0; trial < 10; trial++) begin
      run_cycles($urandom_range(1, 700));
      apply_reset();
    end
    run_cycles(20000);

    // Drain
    valid_percent = 0;
    run_cycles(4000);

    $display("checked %0d samples and %0d tags, %0d short and %0d long dwells",
             samples_checked, tags_checked, short_dwells, long_dwells);
    if (samples_checked < 30000 || tags_checked < 200) begin
      check("enough samples and tags checked", 64'd0, 64'd1);
    end
    if (errors == 0) begin
      $display("PASS tb_input_buffer samples=%0d tags=%0d", samples_checked, tags_checked);
    end else begin
      $display("FAIL tb_input_buffer errors=%0d", errors);
    end
    $finish;
  end

endmodule
