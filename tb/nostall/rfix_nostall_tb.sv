// ----------------------------------------------------------------------------
// rfix_nostall_tb.sv
// FFT stage timing watched in the top-level design
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rfix_nostall_tb;

  // --------------------------------------------------------------------------
  // Sizes and limits
  // --------------------------------------------------------------------------

  localparam int  MAX_BEATS       = 65536;
  localparam int  MAX_RECORDS     = 1024;
  localparam int  MAX_WINDOWS     = 16384;
  localparam int  MAX_FRAMES      = 8192;
  localparam int  ENTRIES         = 32;
  localparam int  BUTTERFLIES     = 32;
  localparam int  STAGE_SIZE      = 8;
  localparam int  FRAME_WINDOWS   = 3;
  localparam int  RESULT_LATENCY  = 6;
  localparam int  SAMPLE_LATENCY  = 3;
  localparam int  PROGRESS_LIMIT  = 20000;
  localparam real PERIOD_NS       = 8.333;
  localparam real RING_NS         = 50.0;
  localparam int  NEW_CONFIG_BIT  = 111;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic [31:0]  s_axis_tdata  = '0;
  logic [15:0]  s_axis_tuser  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         ring_clk      = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic         ring_dout;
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
    .ring_din      (1'b0),
    .ring_shift    (1'b0),
    .ring_update   (1'b0),
    .ring_dout     (ring_dout),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Watched registers, written by watch.py from watch.txt
  `include "watch.svh"

  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(RING_NS / 2.0) ring_clk = ~ring_clk;

  // --------------------------------------------------------------------------
  // Case data
  // --------------------------------------------------------------------------

  string        case_dir = "tests/cases/workload";
  int unsigned  seed     = 1;
  int           dwells   = 0;

  logic [51:0]  beat_memory   [MAX_BEATS];
  logic [127:0] record_memory [MAX_RECORDS];
  logic [31:0]  info_memory   [4];
  int           beat_count   = 0;
  int           record_count = 0;

  // --------------------------------------------------------------------------
  // Source and sink
  // --------------------------------------------------------------------------

  // Both run on the falling edge. A beat offered there is taken at the next
  // rising edge when s_axis_tready is high at that edge, and tready comes from
  // a register, so its value on the falling edge is the one the edge will see.
  // The first half of the dwells comes at the full rate, the second with
  // random pauses, so that windows also run with an empty new frame while
  // earlier frames are in flight. The case's records carry new_config for a
  // ring update that this run does not make, so that bit is not compared.
  logic [31:0] random_state   = 32'h1;
  int          beat_position  = 0;
  int          beat_limit     = 0;
  int          pause          = 0;
  bit          ready_seen     = 1'b0;
  int          records_seen   = 0;
  int          record_errors  = 0;
  longint      cycle          = 0;
  longint      quiet_cycles   = 0;
  bit          running        = 1'b0;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(negedge clk) begin
    logic [31:0] draw;
    if (running) begin
      cycle++;
      quiet_cycles++;
      if (s_axis_tvalid && ready_seen) begin
        beat_position++;
        quiet_cycles = 0;
        if (beat_position >= beat_limit / 2) begin
          draw  = next_random();
          pause = draw[3:0] == 0 ? int'(draw[9:4] % 40) : 0;
        end
      end else if (!s_axis_tvalid && pause > 0) begin
        pause--;
      end
      ready_seen = s_axis_tready === 1'b1;

      s_axis_tvalid = beat_position < beat_limit && pause == 0;
      if (s_axis_tvalid) begin
        s_axis_tlast = beat_memory[beat_position][48];
        s_axis_tuser = beat_memory[beat_position][47:32];
        s_axis_tdata = beat_memory[beat_position][31:0];
      end

      if (m_axis_tvalid === 1'b1) begin
        quiet_cycles = 0;
        if (records_seen >= record_count) begin
          record_errors++;
          $display("ERROR %0.1f ns: a record beyond the %0d of the case", $realtime, record_count);
        end else if (((m_axis_tdata ^ record_memory[records_seen]) & ~(128'd1 << NEW_CONFIG_BIT)) !== '0) begin
          record_errors++;
          if (record_errors <= 5)
            $display("ERROR %0.1f ns: record %0d is %h, expected %h", $realtime, records_seen, m_axis_tdata,
                     record_memory[records_seen]);
        end
        records_seen++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register file entries
  // --------------------------------------------------------------------------

  // An entry is pending from the read whose result will be written into it
  // until that write lands. A write announced by an early enable lands at the
  // end of the next cycle, so it is applied after that cycle's reads.
  localparam int SOURCE_BUTTERFLY = 0;
  localparam int SOURCE_SAMPLE    = 1;

  bit     pending       [ENTRIES];
  int     pending_source[ENTRIES];
  longint pending_cycle [ENTRIES];
  longint written_cycle [ENTRIES];
  int     level         [ENTRIES];
  bit     drained       [ENTRIES];
  int     owner         [ENTRIES];

  bit     result_due         = 1'b0;
  logic   [4:0] result_entry0;
  logic   [4:0] result_entry1;
  bit     sample_due         = 1'b0;
  logic   [4:0] sample_entry;

  // --------------------------------------------------------------------------
  // Windows and frames
  // --------------------------------------------------------------------------

  int     window             = -1;
  bit     window_loaded [MAX_WINDOWS];
  int     frames             = 0;
  int     frame_window  [MAX_FRAMES];
  int     frame_issues  [MAX_FRAMES];
  int     frame_stage   [MAX_FRAMES][4];
  int     in_flight          = 0;

  // --------------------------------------------------------------------------
  // Figures
  // --------------------------------------------------------------------------

  longint windows            = 0;
  longint full_windows       = 0;
  longint issue_cycles       = 0;
  longint idle_full          = 0;
  longint idle_partial       = 0;
  longint wait_cycles        = 0;
  int     result_least       = 1000;
  int     result_most        = 0;
  int     sample_least       = 1000;
  int     sample_most        = 0;
  int     reuse_least        = 1000;
  longint early_reads        = 0;
  longint unread_writes      = 0;
  longint order_errors       = 0;
  longint frame_errors       = 0;
  longint drain_errors       = 0;
  int     error_lines        = 0;

  function automatic void report(string message);
    error_lines++;
    if (error_lines <= 10) $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic logic [4:0] bit_reversed(logic [4:0] entry);
    return {entry[4], entry[0], entry[1], entry[2], entry[3]};
  endfunction

  function automatic bit window_full(int number);
    return number >= 2 && window_loaded[number] && window_loaded[number - 1] && window_loaded[number - 2];
  endfunction

  // --------------------------------------------------------------------------
  // Reads, loads and writes
  // --------------------------------------------------------------------------

  function automatic void read_entry(logic [4:0] entry, string port);
    if (pending[entry]) begin
      early_reads++;
      report($sformatf("%s reads entry %0d in cycle %0d, before the write-back of the read in cycle %0d", port,
                       entry, cycle, pending_cycle[entry]));
    end else if (written_cycle[entry] >= 0 && cycle - written_cycle[entry] < reuse_least) begin
      reuse_least = int'(cycle - written_cycle[entry]);
    end
  endfunction

  function automatic void claim_entry(logic [4:0] entry, int source);
    pending[entry]        = 1'b1;
    pending_source[entry] = source;
    pending_cycle[entry]  = cycle;
  endfunction

  function automatic void write_entry(logic [4:0] entry, int source);
    int distance;
    if (!pending[entry] || pending_source[entry] != source) begin
      unread_writes++;
      report($sformatf("%s write-back to entry %0d in cycle %0d follows no read",
                       source == SOURCE_SAMPLE ? "sample" : "butterfly", entry, cycle));
      return;
    end
    distance = int'(cycle - pending_cycle[entry]);
    if (source == SOURCE_BUTTERFLY) begin
      if (distance < result_least) result_least = distance;
      if (distance > result_most) result_most = distance;
      level[entry]++;
    end else begin
      if (distance < sample_least) sample_least = distance;
      if (distance > sample_most) sample_most = distance;
    end
    pending[entry]       = 1'b0;
    written_cycle[entry] = cycle;
  endfunction

  function automatic void issue_butterfly(logic [4:0] entry0, logic [4:0] entry1);
    logic [3:0] span;
    int         stage;
    int         frame;
    span  = entry0[3:0] ^ entry1[3:0];
    stage = span == 4'd1 ? 1 : span == 4'd2 ? 2 : span == 4'd4 ? 3 : span == 4'd8 ? 4 : 0;
    frame = owner[entry0];
    read_entry(entry0, "R0");
    read_entry(entry1, "R1");
    claim_entry(entry0, SOURCE_BUTTERFLY);
    claim_entry(entry1, SOURCE_BUTTERFLY);

    if (stage == 0 || entry0[3:0] > entry1[3:0] || (entry0[3:0] & span) != 0) begin
      order_errors++;
      report($sformatf("butterfly on entries %0d and %0d pairs no stage", entry0, entry1));
      return;
    end
    if (level[entry0] != stage - 1 || level[entry1] != stage - 1) begin
      order_errors++;
      report($sformatf("stage %0d butterfly on entries %0d and %0d after %0d and %0d stages", stage, entry0, entry1,
                       level[entry0], level[entry1]));
    end
    if (frame < 0 || owner[entry1] != frame) begin
      frame_errors++;
      report($sformatf("butterfly on entries %0d and %0d of frames %0d and %0d", entry0, entry1, frame,
                       owner[entry1]));
      return;
    end
    if (window - frame_window[frame] >= FRAME_WINDOWS) begin
      frame_errors++;
      report($sformatf("frame %0d issues in window %0d, more than %0d windows after its load in window %0d", frame,
                       window, FRAME_WINDOWS - 1, frame_window[frame]));
    end
    frame_issues[frame]++;
    frame_stage[frame][stage - 1]++;
    if (frame_issues[frame] == BUTTERFLIES) in_flight--;
  endfunction

  function automatic void load_sample(logic [4:0] entry);
    if (level[entry] >= 0 && !drained[entry]) begin
      drain_errors++;
      report($sformatf("a sample is loaded over entry %0d before its bin was drained", entry));
    end
    if (watch_load_index == 4'd0) begin
      if (frames >= MAX_FRAMES) $fatal(1, "more than %0d frames", MAX_FRAMES);
      frame_window[frames] = window;
      frame_issues[frames] = 0;
      for (int stage = 0; stage < 4; stage++) frame_stage[frames][stage] = 0;
      frames++;
      in_flight++;
      window_loaded[window] = 1'b1;
    end
    read_entry(entry, "W2 load");
    claim_entry(entry, SOURCE_SAMPLE);
    owner[entry]   = frames - 1;
    level[entry]   = 0;
    drained[entry] = 1'b0;
  endfunction

  function automatic void drain_bin(logic [4:0] entry);
    read_entry(entry, "R2");
    if (level[entry] != 4 || drained[entry]) begin
      drain_errors++;
      report($sformatf("entry %0d drained after %0d stages%s", entry, level[entry],
                       drained[entry] ? ", a second time" : ""));
    end
    drained[entry] = 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Cycle monitor
  // --------------------------------------------------------------------------

  // Registers are sampled on the falling edge, half a cycle after they load
  always @(negedge clk) begin
    if (running && rst_n) begin
      if (watch_window_active[0] && watch_slot == 5'd0) begin
        window++;
        windows++;
        if (window >= MAX_WINDOWS) $fatal(1, "more than %0d windows", MAX_WINDOWS);
        window_loaded[window] = 1'b0;
      end

      if (watch_issue[0]) begin
        issue_cycles++;
        if (!watch_window_active[0]) report("a butterfly issued outside a window");
        issue_butterfly(watch_issue_address0, {watch_issue_address0[4], watch_issue_address1});
      end
      if (watch_drain[0]) drain_bin({watch_drain_frame[0], watch_drain_index});
      if (watch_load[0]) load_sample(bit_reversed({watch_load_bank, watch_load_index}));

      if (result_due) begin
        write_entry(result_entry0, SOURCE_BUTTERFLY);
        write_entry(result_entry1, SOURCE_BUTTERFLY);
      end
      if (sample_due) write_entry(sample_entry, SOURCE_SAMPLE);
      result_due    = watch_result[0];
      result_entry0 = watch_result_address0;
      result_entry1 = watch_result_address1;
      sample_due    = watch_sample[0];
      sample_entry  = watch_sample_address;

      if (watch_window_active[0] && !watch_issue[0]) begin
        if (window_full(window)) idle_full++;
        else idle_partial++;
      end
      if (!watch_window_active[0] && in_flight > 0) wait_cycles++;
      if (watch_window_active[0] && watch_slot == 5'd31 && window_full(window)) full_windows++;
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  function automatic void figure(string name, string value, string limit);
    $display("  %-44s  %-12s  %s", name, value, limit);
  endfunction

  task automatic finish_run();
    int unfinished;
    int short_stages;
    int left_pending;
    bit pass;
    unfinished   = 0;
    short_stages = 0;
    for (int frame = 0; frame < frames; frame++) begin
      if (frame_issues[frame] != BUTTERFLIES) unfinished++;
      for (int stage = 0; stage < 4; stage++)
        if (frame_stage[frame][stage] != STAGE_SIZE) short_stages++;
    end
    left_pending = 0;
    for (int entry = 0; entry < ENTRIES; entry++) left_pending += pending[entry];

    pass = error_lines == 0 && record_errors == 0 && records_seen == record_count && frames > 0 &&
           windows > 0 && full_windows > 0 && unfinished == 0 && short_stages == 0 && left_pending == 0 &&
           idle_full == 0 && wait_cycles == 0 && result_most <= RESULT_LATENCY && result_least > 0 &&
           sample_most <= SAMPLE_LATENCY && reuse_least >= 1 && issue_cycles == longint'(frames) * BUTTERFLIES;

    $display("no-stall figures over %0d cycles, %0d dwells:", cycle, record_count);
    figure("figure", "value", "required");
    figure("windows", $sformatf("%0d", windows), "");
    figure("windows with three frames in flight", $sformatf("%0d", full_windows), "at least 1");
    figure("frames", $sformatf("%0d", frames), "");
    figure("butterfly issue cycles", $sformatf("%0d", issue_cycles), $sformatf("%0d, 32 a frame", frames * 32));
    figure("frames short of 8 butterflies in a stage", $sformatf("%0d", short_stages), "0");
    figure("idle cycles in windows with three frames", $sformatf("%0d", idle_full), "0");
    figure("idle cycles in windows with an empty frame", $sformatf("%0d", idle_partial), "");
    figure("wait cycles between stages", $sformatf("%0d", wait_cycles), "0");
    figure("read to write-back, butterfly (cycles)", $sformatf("%0d to %0d", result_least, result_most),
           $sformatf("at most %0d", RESULT_LATENCY));
    figure("read to write-back, sample load (cycles)", $sformatf("%0d to %0d", sample_least, sample_most),
           $sformatf("%0d", SAMPLE_LATENCY));
    figure("least write-back to next read (cycles)", $sformatf("%0d", reuse_least), "at least 1");
    figure("reads before their write-back", $sformatf("%0d", early_reads), "0");
    figure("write-backs without a read", $sformatf("%0d", unread_writes), "0");
    figure("butterflies out of stage order", $sformatf("%0d", order_errors), "0");
    figure("butterflies outside their frame's windows", $sformatf("%0d", frame_errors), "0");
    figure("loads and drains out of order", $sformatf("%0d", drain_errors), "0");
    figure("entries still pending at the end", $sformatf("%0d", left_pending), "0");
    figure("records checked", $sformatf("%0d of %0d", records_seen, record_count),
           $sformatf("%0d mismatches", record_errors));
    if (pass) $display("NOSTALL PASS");
    else $display("NOSTALL FAIL");
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("dwells=%d", dwells));
    random_state = 32'h9E37_79B9 ^ seed;

    $readmemh({case_dir, "/info.hex"}, info_memory);
    beat_count   = int'(info_memory[0]);
    record_count = int'(info_memory[1]);
    if (info_memory[2][15:0] !== 16'h70A0 || beat_count < 128 || beat_count > MAX_BEATS ||
        record_count < 1 || record_count > MAX_RECORDS) begin
      $display("ERROR: %s is no case of whole dwells under the default configuration", case_dir);
      $display("NOSTALL FAIL");
      $finish;
    end
    $readmemh({case_dir, "/input.hex"}, beat_memory, 0, beat_count - 1);
    $readmemh({case_dir, "/records.hex"}, record_memory, 0, record_count - 1);
    if (dwells > 0 && dwells < record_count) begin
      record_count = dwells;
      beat_count   = 128 * dwells;
    end
    beat_limit = beat_count;

    for (int entry = 0; entry < ENTRIES; entry++) begin
      pending[entry]       = 1'b0;
      written_cycle[entry] = -1;
      level[entry]         = -1;
      drained[entry]       = 1'b1;
      owner[entry]         = -1;
    end

    #(8.0 * PERIOD_NS);
    rst_n = 1'b1;
    #(5.0 * RING_NS);
    ring_rst_n = 1'b1;
    @(negedge clk);
    running = 1'b1;

    wait (records_seen >= record_count || quiet_cycles > PROGRESS_LIMIT);
    if (quiet_cycles > PROGRESS_LIMIT) report($sformatf("no progress for %0d cycles", PROGRESS_LIMIT));
    repeat (200) @(negedge clk);
    finish_run();
  end

endmodule
