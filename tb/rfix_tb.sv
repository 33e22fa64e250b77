// ----------------------------------------------------------------------------
// rfix_tb.sv
// Self-checking top-level testbench of rfix
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rfix_tb;

  // --------------------------------------------------------------------------
  // Sizes and constants
  // --------------------------------------------------------------------------

  localparam int          MAX_BEATS      = 65536;
  localparam int          MAX_RECORDS    = 1024;
  localparam int          DWELL_SLOTS    = 4096;
  localparam int          ERROR_LIMIT    = 5;
  localparam int          PROGRESS_LIMIT = 30000;
  localparam int          NEW_CONFIG_BIT = 111;
  localparam logic [15:0] DEFAULT_CONFIG = 16'h70A0;
  localparam logic [15:0] CLEAR_BIT      = 16'h8000;

  // A capture lands a few clk cycles after the request is raised. This bound
  // is generous so that the bench never demands a configuration too early.
  localparam realtime     CAPTURE_NS     = 200.0;
  localparam realtime     NEVER          = 1.0e18;

  // Scan flush bounds. The chain length follows the netlist (none in the
  // RTL), so any length up to the bound is accepted.
  localparam real         SHIFT_NS       = 50.0;
  localparam int          CORE_CHAINS    = 7;
  localparam int          CORE_CHAIN_MAX = 1024;
  localparam int          RING_CHAIN_MAX = 128;
  localparam int          FLUSH_BITS     = 64;
  localparam int          CORE_FLUSH     = CORE_CHAIN_MAX + FLUSH_BITS;
  localparam int          RING_FLUSH     = RING_CHAIN_MAX + FLUSH_BITS;

  // Source gap modes
  localparam int GAPS_NONE   = 0;
  localparam int GAPS_RANDOM = 1;
  localparam int GAPS_ODD    = 2;

  // Sink ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_STALL  = 2;
  localparam int READY_RANDOM = 3;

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
  logic         m_axis_tready = 1'b0;
  logic         ring_clk      = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic         ring_din      = 1'b0;
  logic         ring_shift    = 1'b0;
  logic         ring_update   = 1'b0;
  logic         ring_dout;
  logic         scan_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [7:0]   scan_in;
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

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  string       test_name   = "workload";
  string       case_name   = "";
  string       case_dir    = "tests/cases";
  real         period_ns   = 8.333;
  real         clk_ns      = 8.333;
  real         ring_ns     = 50.0;
  int unsigned seed        = 1;
  real         limit_us    = 4000.0;
  int          source_mode = GAPS_NONE;
  int          sink_mode   = READY_ALWAYS;

  // --------------------------------------------------------------------------
  // Case data
  // --------------------------------------------------------------------------

  logic [51:0]  beat_memory   [MAX_BEATS];
  logic [127:0] records_first [MAX_RECORDS];
  logic [127:0] records_second[MAX_RECORDS];
  logic [31:0]  info_memory   [4];

  int          beat_count   = 0;
  int          record_count = 0;
  int          dwell_count  = 0;
  logic [15:0] config_first;
  logic [15:0] config_second;
  bit          has_second   = 1'b0;
  bit          clean_end    = 1'b0;

  int          beat_dwell [MAX_BEATS];
  bit          beat_first [MAX_BEATS];
  bit          beat_final [MAX_BEATS];

  // --------------------------------------------------------------------------
  // Scoreboard state
  // --------------------------------------------------------------------------

  typedef struct {
    logic [15:0] word;
    int          serial;
    realtime     deadline;
  } capture_t;

  // Every variable starts explicitly, since gate-level runs fill the
  // uninitialised ones with random values or all ones.
  int          error_count         = 0;
  bit          checks_on           = 1'b0;
  longint      cycle               = 0;

  capture_t    candidates[$];
  logic [15:0] config_word         = DEFAULT_CONFIG;
  int          config_serial       = 0;
  int          update_serial       = 0;
  bit          must_active         = 1'b0;
  int          must_serial         = 0;
  logic [15:0] must_word           = DEFAULT_CONFIG;
  longint      must_dwell          = 0;
  bit          spare_valid         = 1'b0;
  logic [15:0] spare_word          = DEFAULT_CONFIG;
  realtime     spare_deadline      = 0.0;

  longint      record_next         = 0;
  longint      last_complete_dwell = -1;
  longint      records_since_reset = 0;
  longint      records_total       = 0;
  longint      record_cycle [MAX_RECORDS];
  realtime     last_record_time    = 0.0;
  realtime     dwell_first_time [DWELL_SLOTS];
  realtime     dwell_last_time [DWELL_SLOTS];
  bit          dwell_complete [DWELL_SLOTS];

  logic [2:0]  sticky_max          = '0;
  logic [2:0]  sticky_min          = '0;
  realtime     sticky_min_after    = 0.0;
  logic [15:0] last_status         = '0;

  int          core_resets         = 0;
  int          ring_resets         = 0;
  realtime     core_fall_time      = -1.0e9;
  realtime     core_release_time   = -1.0e9;
  realtime     ring_release_time   = -1.0e9;
  int          core_edges          = 0;
  int          ring_edges          = 0;

  bit          last_accept_valid   = 1'b0;
  realtime     last_accept_edge    = 0.0;
  bit          accept_in_reset     = 1'b0;

  longint      idle_cycles         = 0;
  int          input_stall         = 0;
  int          longest_input_stall = 0;

  int          refusals_seen       = 0;
  int          stalled_offers      = 0;
  int          new_config_marks    = 0;

  // --------------------------------------------------------------------------
  // Errors and random numbers
  // --------------------------------------------------------------------------

  function automatic void fail(string message);
    if (error_count >= ERROR_LIMIT) return;
    $display("ERROR %0t ns: %s", $realtime, message);
    error_count++;
    if (error_count == ERROR_LIMIT) begin
      $display("BENCH FAIL (%0d errors in run %s)", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic logic [31:0] step_random(logic [31:0] state);
    logic [31:0] next;
    next = state;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  logic [31:0] test_random   = 32'h1;
  logic [31:0] source_random = 32'h1;
  logic [31:0] sink_random   = 32'h1;
  logic [31:0] scan_random   = 32'h1;

  function automatic int unsigned test_below(int unsigned limit);
    test_random = step_random(test_random);
    return test_random % limit;
  endfunction

  function automatic real test_fraction();
    test_random = step_random(test_random);
    return 0.1 + 0.8 * real'(test_random % 1000) / 1000.0;
  endfunction

  // --------------------------------------------------------------------------
  // Case loading and dwell boundaries
  // --------------------------------------------------------------------------

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string folder;
    folder = {case_dir, "/", case_name};
    if (!file_exists({folder, "/info.hex"}) || !file_exists({folder, "/input.hex"}) ||
        !file_exists({folder, "/records.hex"})) begin
      $display("ERROR: case %s is missing from %s", case_name, case_dir);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({folder, "/info.hex"}, info_memory);
    beat_count    = int'(info_memory[0]);
    record_count  = int'(info_memory[1]);
    config_first  = info_memory[2][15:0];
    config_second = info_memory[3][15:0];
    if (beat_count < 1 || beat_count > MAX_BEATS || record_count < 1 || record_count > MAX_RECORDS) begin
      $display("ERROR: case %s has %0d beats and %0d records, outside the bench's arrays", case_name,
               beat_count, record_count);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({folder, "/input.hex"}, beat_memory, 0, beat_count - 1);
    $readmemh({folder, "/records.hex"}, records_first, 0, record_count - 1);
    has_second = config_second != config_first;
    if (has_second) begin
      if (!file_exists({folder, "/records_alt.hex"})) begin
        $display("ERROR: case %s has a second configuration but no records_alt.hex", case_name);
        $display("BENCH FAIL");
        $finish;
      end
      $readmemh({folder, "/records_alt.hex"}, records_second, 0, record_count - 1);
    end
    parse_dwells();
    $display("case %s: %0d beats, %0d dwells, configurations 0x%h and 0x%h", case_name, beat_count,
             dwell_count, config_first, config_second);
    if (dwell_count != record_count)
      fail($sformatf("the input holds %0d dwells by the rules of malformed dwells, the case lists %0d records",
                     dwell_count, record_count));
  endtask

  // A dwell ends at tlast or at its 128th sample. After a 128th sample without
  // tlast, samples are discarded up to and including the next tlast.
  task automatic parse_dwells();
    int pulse;
    bit discarding;
    pulse       = 0;
    discarding  = 1'b0;
    dwell_count = 0;
    for (int i = 0; i < beat_count; i++) begin
      beat_first[i] = 1'b0;
      beat_final[i] = 1'b0;
      if (discarding) begin
        beat_dwell[i] = -1;
        if (beat_memory[i][48]) discarding = 1'b0;
        continue;
      end
      if (pulse == 0) beat_first[i] = 1'b1;
      beat_dwell[i] = dwell_count;
      if (beat_memory[i][48] || pulse == 127) begin
        beat_final[i] = 1'b1;
        discarding    = !beat_memory[i][48];
        dwell_count++;
        pulse = 0;
      end else begin
        pulse++;
      end
    end
    clean_end = pulse == 0 && !discarding;
  endtask

  // --------------------------------------------------------------------------
  // Expected records
  // --------------------------------------------------------------------------

  function automatic int config_index(logic [15:0] word);
    if ((word & ~CLEAR_BIT) == (config_first & ~CLEAR_BIT)) return 0;
    if (has_second && (word & ~CLEAR_BIT) == (config_second & ~CLEAR_BIT)) return 1;
    return -1;
  endfunction

  function automatic logic [127:0] expected_record(logic [15:0] word, longint dwell);
    int index;
    index = int'(dwell % dwell_count);
    return config_index(word) == 1 ? records_second[index] : records_first[index];
  endfunction

  function automatic bit record_matches(logic [127:0] data, logic [15:0] word, longint dwell);
    logic [127:0] mask;
    if (config_index(word) < 0) return 1'b0;
    mask                 = '1;
    mask[NEW_CONFIG_BIT] = 1'b0;
    return ((data ^ expected_record(word, dwell)) & mask) == '0;
  endfunction

  function automatic logic [2:0] sticky_of(logic [127:0] data);
    logic [7:0] status;
    status = data[111:104];
    return {status[6], status[1] | status[0], status[4] | status[3]};
  endfunction

  // --------------------------------------------------------------------------
  // Positions in the looped input
  // --------------------------------------------------------------------------

  function automatic int beat_index(longint position);
    return int'(position % beat_count);
  endfunction

  function automatic longint dwell_number(longint position);
    int index;
    index = beat_index(position);
    if (beat_dwell[index] < 0) return -1;
    return (position / beat_count) * dwell_count + beat_dwell[index];
  endfunction

  function automatic longint next_dwell_start(longint position);
    longint probe;
    probe = position;
    while (!beat_first[beat_index(probe)]) probe++;
    return probe;
  endfunction

  function automatic longint position_of_pass(int passes);
    return longint'(passes) * beat_count;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  task automatic run_clocks(real clk_phase, real ring_phase);
    fork
      begin
        #(clk_phase);
        forever #(clk_ns / 2.0) clk = ~clk;
      end
      begin
        #(ring_phase);
        forever #(ring_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Scan inputs
  // --------------------------------------------------------------------------

  logic [6:0]  scan_core_in      = '0;
  logic        scan_ring_in      = 1'b0;
  logic [31:0] scan_ring_random  = 32'h1;
  bit          scan_flush        = 1'b0;
  int          core_flush_steps  = 0;
  int          ring_flush_steps  = 0;
  logic [6:0]  core_flush_in     [CORE_FLUSH];
  logic [6:0]  core_flush_out    [CORE_FLUSH];
  logic        ring_flush_in     [RING_FLUSH];
  logic        ring_flush_out    [RING_FLUSH];

  assign scan_in = {scan_ring_in, scan_core_in};

  // Each step samples scan_out before the new scan_in is driven, so a chain
  // of L flops gives out[n] = in[n - L], and the RTL gives out[n] = in[n - 1].
  always @(negedge clk) begin
    scan_random = step_random(scan_random);
    if (scan_flush && core_flush_steps < CORE_FLUSH) begin
      core_flush_out[core_flush_steps] = scan_out[6:0];
      core_flush_in[core_flush_steps]  = scan_random[6:0];
      core_flush_steps++;
    end
    scan_core_in <= scan_random[6:0];
    if (!scan_flush) scan_ring_in <= scan_random[7];
  end

  // Chain 7 shifts on ring_clk
  always @(negedge ring_clk) begin
    if (scan_flush && ring_flush_steps < RING_FLUSH) begin
      scan_ring_random = step_random(scan_ring_random);
      ring_flush_out[ring_flush_steps] = scan_out[7];
      ring_flush_in[ring_flush_steps]  = scan_ring_random[0];
      ring_flush_steps++;
      scan_ring_in <= scan_ring_random[0];
    end
  end

  always @(posedge clk) begin
    if (checks_on && scan_out !== 8'h00)
      fail($sformatf("scan_out is %b in the functional mode", scan_out));
  end

  // --------------------------------------------------------------------------
  // Sample source
  // --------------------------------------------------------------------------

  longint source_position = 0;
  longint source_limit    = 0;
  int     source_gap      = 0;
  bit     source_jump     = 1'b0;
  longint source_jump_to  = 0;

  function automatic int next_gap(longint position);
    int     index;
    int     pulse;
    longint dwell;
    index = beat_index(position);
    source_random = step_random(source_random);
    if (source_mode == GAPS_RANDOM) begin
      if (beat_first[index]) return source_random[1:0] == 0 ? int'(source_random[12:8]) : 0;
      return source_random[3:0] == 0 ? 1 + int'(source_random[11:8] % 12) : 0;
    end
    if (source_mode == GAPS_ODD) begin
      dwell = dwell_number(position);
      if (dwell < 0) return 1;
      pulse = int'(position % beat_count) - dwell_start_of(index);
      if (beat_first[index]) return 2 * int'(dwell % 32) + 1;
      if (pulse % 16 == 0) return 2 * int'(source_random[3:0]) + 1;
      if (dwell % 3 == 0) return 0;
      return 2 * (pulse % 8) + 1;
    end
    return 0;
  endfunction

  function automatic int dwell_start_of(int index);
    int probe;
    probe = index;
    while (probe > 0 && !beat_first[probe]) probe--;
    return probe;
  endfunction

  function automatic void beat_accepted(longint position);
    int     index;
    longint dwell;
    int     slot;
    index = beat_index(position);
    dwell = dwell_number(position);
    if (dwell < 0) return;
    slot = int'(dwell % DWELL_SLOTS);
    if (beat_first[index]) begin
      dwell_first_time[slot] = $realtime;
      dwell_complete[slot]   = 1'b0;
    end
    if (beat_final[index]) begin
      dwell_complete[slot]  = 1'b1;
      dwell_last_time[slot] = $realtime;
      last_complete_dwell  = dwell;
    end
  endfunction

  always @(posedge clk) begin
    bit handshake;
    bit offer;
    handshake = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    if (handshake) begin
      beat_accepted(source_position);
      source_position = source_position + 1;
      source_gap      = next_gap(source_position);
      idle_cycles     = 0;
    end else if (!s_axis_tvalid && source_gap > 0) begin
      source_gap = source_gap - 1;
    end

    if (s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1) input_stall++;
    else input_stall = 0;
    if (input_stall > longest_input_stall) longest_input_stall = input_stall;

    if (source_jump) begin
      source_jump     = 1'b0;
      source_position = source_jump_to;
      source_gap      = 0;
    end

    offer = source_position < source_limit && source_gap == 0;
    if (s_axis_tvalid && !handshake && !offer && rst_n)
      fail("bench fault: the source dropped tvalid before its transfer");
    s_axis_tvalid <= offer;
    if (offer) begin
      s_axis_tlast <= beat_memory[beat_index(source_position)][48];
      s_axis_tuser <= beat_memory[beat_index(source_position)][47:32];
      s_axis_tdata <= beat_memory[beat_index(source_position)][31:0];
    end
  end

  // --------------------------------------------------------------------------
  // Record sink
  // --------------------------------------------------------------------------

  int           sink_left           = 0;
  bit           sink_level          = 1'b0;
  int           sink_phase          = 0;
  bit           sink_previous_valid = 1'b0;
  bit           sink_previous_ready = 1'b0;
  logic [127:0] sink_previous_data  = '0;
  bit           core_reset_seen     = 1'b1;

  function automatic logic next_ready();
    sink_random = step_random(sink_random);
    case (sink_mode)
      READY_TOGGLE: begin
        if (sink_left == 0) begin
          sink_phase = (sink_phase + 1 + int'(sink_random[9:8])) % 3;
          sink_left  = sink_phase == 2 ? 300 + int'(sink_random[25:16] % 600) : 500 + int'(sink_random[26:16] % 1500);
        end
        sink_left--;
        if (sink_phase == 0) return cycle[0];
        if (sink_phase == 1) return sink_random[1:0] != 0;
        return 1'b0;
      end
      READY_STALL: begin
        if (sink_left == 0) begin
          sink_level = !sink_level;
          sink_left  = sink_level ? 200 + int'(sink_random[27:16] % 2800) : 1000 + int'(sink_random[28:16] % 5000);
        end
        sink_left--;
        return sink_level && sink_random[2:0] != 0;
      end
      READY_RANDOM: begin
        if (sink_left > 0) begin
          sink_left--;
          return 1'b0;
        end
        if (sink_random[30:20] == 0) sink_left = 200 + int'(sink_random[9:0] % 600);
        return sink_random[2:0] != 0 && sink_random[2:0] != 1;
      end
      default: return 1'b1;
    endcase
  endfunction

  always @(negedge rst_n) core_reset_seen = 1'b1;

  always @(posedge clk) begin
    if (checks_on) begin
      if (!rst_n && m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid is not low while rst_n is asserted");
      if (rst_n && !core_reset_seen && sink_previous_valid && !sink_previous_ready) begin
        if (m_axis_tvalid !== 1'b1)
          fail("m_axis_tvalid fell without a transfer");
        else if (m_axis_tdata !== sink_previous_data)
          fail("m_axis_tdata changed while the record waited for m_axis_tready");
      end
      if (rst_n && !core_reset_seen && !sink_previous_valid && m_axis_tvalid === 1'b1 && !sink_previous_ready)
        stalled_offers++;
      if (rst_n && m_axis_tvalid === 1'b1 && m_axis_tready) record_taken(m_axis_tdata);
    end
    core_reset_seen     = !rst_n;
    sink_previous_valid = m_axis_tvalid === 1'b1;
    sink_previous_ready = m_axis_tready;
    sink_previous_data  = m_axis_tdata;
    m_axis_tready <= next_ready();
  end

  // --------------------------------------------------------------------------
  // Record checks
  // --------------------------------------------------------------------------

  function automatic void record_taken(logic [127:0] data);
    longint dwell;
    int     slot;
    int     chosen;
    int     certain;
    dwell = record_next;
    slot  = int'(dwell % DWELL_SLOTS);
    idle_cycles = 0;
    if (!dwell_complete[slot]) begin
      fail($sformatf("record %h arrived where dwell %0d was expected, whose input is not complete", data, dwell));
      return;
    end

    // Captures that certainly preceded the dwell's last sample are all used
    // up by this tile, and the last of them or a later one is in use. The
    // tile may start well after that sample, so an equal word captured in
    // between may be marked here or on a later tile, up to the first whose
    // last sample follows that capture.
    if (data[NEW_CONFIG_BIT]) begin
      new_config_marks++;
      certain = -1;
      foreach (candidates[j])
        if (candidates[j].deadline < dwell_last_time[slot]) certain = j;
      chosen = -1;
      for (int j = certain < 0 ? 0 : certain; j < candidates.size(); j++)
        if (record_matches(data, candidates[j].word, dwell)) chosen = j;
      if (chosen < 0 && spare_valid && record_matches(data, spare_word, dwell)) begin
        spare_valid = 1'b0;
      end else if (chosen < 0) begin
        fail($sformatf("dwell %0d: record %h has new_config set but matches no captured configuration", dwell,
                       data));
        for (int j = 0; j < candidates.size(); j++)
          $display("  expected under 0x%h: %h", candidates[j].word, expected_record(candidates[j].word, dwell));
      end else begin
        spare_valid    = chosen > 0 && chosen - 1 >= certain &&
                         candidates[chosen - 1].word == candidates[chosen].word &&
                         candidates[chosen].deadline >= dwell_last_time[slot];
        spare_word     = candidates[chosen].word;
        spare_deadline = candidates[chosen].deadline;
        config_word    = candidates[chosen].word;
        config_serial  = candidates[chosen].serial;
        for (int j = 0; j <= chosen; j++) void'(candidates.pop_front());
      end
    end else if (config_index(config_word) < 0) begin
      fail($sformatf("dwell %0d: record %h uses configuration 0x%h, for which the case %s has no records", dwell, data,
                     config_word, case_name));
    end else if (!record_matches(data, config_word, dwell)) begin
      fail($sformatf("dwell %0d: record mismatch under configuration 0x%h", dwell, config_word));
      $display("  received %h", data);
      $display("  expected %h", expected_record(config_word, dwell));
      if (has_second)
        $display("  other    %h", expected_record(config_word == config_first ? config_second : config_first, dwell));
    end

    if (dwell_last_time[slot] > spare_deadline) spare_valid = 1'b0;

    if (must_active && dwell >= must_dwell && config_serial < must_serial)
      fail($sformatf("dwell %0d shows no new_config for the capture of 0x%h before its first sample", dwell,
                     must_word));

    if (records_total < MAX_RECORDS) record_cycle[records_total] = cycle;
    last_record_time = $realtime;
    records_total++;
    records_since_reset++;
    sticky_max |= sticky_of(data);
    if (dwell_first_time[slot] > sticky_min_after) sticky_min |= sticky_of(data);
    record_next++;
  endfunction

  // --------------------------------------------------------------------------
  // Reset-time checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) core_edges = 0;
    else if (core_edges < 1000) core_edges++;
    if (checks_on && core_edges <= 3 && s_axis_tready !== 1'b0) begin
      if (rst_n) fail("s_axis_tready is high before the third clk edge after rst_n rose");
      else fail("s_axis_tready is high during rst_n");
    end
  end

  always @(negedge rst_n) begin
    #0.01;
    if (checks_on && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
      fail("s_axis_tready or m_axis_tvalid did not fall when rst_n was asserted");
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) ring_edges = 0;
    else if (ring_edges < 1000) ring_edges++;
  end

  always @(negedge ring_rst_n) begin
    #0.01;
    if (checks_on && ring_dout !== 1'b0) fail("ring_dout did not fall when ring_rst_n was asserted");
  end

  always @(negedge ring_clk) begin
    if (checks_on && !ring_rst_n && ring_dout !== 1'b0) fail("ring_dout is not low during ring_rst_n");
  end

  // --------------------------------------------------------------------------
  // Watchdogs
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && (source_position < source_limit || record_next <= last_complete_dwell)) idle_cycles++;
    if (idle_cycles > PROGRESS_LIMIT) begin
      fail($sformatf("no sample accepted and no record taken for %0d cycles (next record for dwell %0d)",
                     PROGRESS_LIMIT, record_next));
      idle_cycles = 0;
    end
  end

  initial begin
    #1;
    #(limit_us * 1000.0);
    $display("ERROR: the run passed its limit of %0.0f us", limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  // --------------------------------------------------------------------------
  // Configuration bookkeeping
  // --------------------------------------------------------------------------

  // The request of an update made shortly before rst_n can still be pending
  // at release, so its capture stays possible.
  function automatic void core_reset_asserted();
    capture_t kept[$];
    longint   resume;
    core_resets++;
    core_fall_time = $realtime;
    foreach (candidates[j]) begin
      if (last_accept_valid && candidates[j].serial == update_serial &&
          $realtime - last_accept_edge < 12 * ring_ns) begin
        kept.push_back(candidates[j]);
        kept[kept.size() - 1].deadline = NEVER;
      end
    end
    candidates          = kept;
    config_word         = DEFAULT_CONFIG;
    config_serial       = 0;
    must_active         = 1'b0;
    spare_valid         = 1'b0;
    records_since_reset = 0;
    sticky_max          = '0;
    sticky_min          = '0;
    sticky_min_after    = $realtime;
    accept_in_reset     = 1'b0;
    resume              = next_dwell_start(source_position);
    source_jump_to      = resume;
    source_jump         = 1'b1;
    record_next         = dwell_number(resume);
  endfunction

  function automatic void ring_reset_asserted();
    ring_resets++;
    last_accept_valid = 1'b0;
    if (!rst_n) candidates.delete();
    foreach (candidates[j])
      if (candidates[j].deadline > $realtime) candidates[j].deadline = NEVER;
  endfunction

  // Busy is known only away from the handshake: 1 while a request raised
  // in this core reset waits, or just after an accepted update; 0 long after.
  function automatic int busy_expected(realtime edge_time);
    if (accept_in_reset && (!rst_n || edge_time < core_release_time + 3 * period_ns)) return 1;
    if (last_accept_valid && edge_time - last_accept_edge < 2.5 * ring_ns) return 1;
    if ((!last_accept_valid || edge_time - last_accept_edge > 12 * ring_ns) && rst_n &&
        edge_time - core_release_time > 12 * ring_ns && edge_time - ring_release_time > 12 * ring_ns)
      return 0;
    if ((!last_accept_valid || edge_time - last_accept_edge > 12 * ring_ns) && !rst_n && !accept_in_reset &&
        edge_time - core_fall_time > 2 * ring_ns && edge_time - ring_release_time > 12 * ring_ns)
      return 0;
    return -1;
  endfunction

  // A capture is certain once it can no longer be cut by a reset, and every
  // dwell that starts after it must then use the update or a later one.
  task automatic update_accepted(logic [15:0] word, realtime edge_time, bit certain);
    capture_t entry;
    update_serial++;
    entry.word     = word;
    entry.serial   = update_serial;
    entry.deadline = certain && rst_n ? edge_time + CAPTURE_NS : NEVER;
    candidates.push_back(entry);
    last_accept_valid = 1'b1;
    last_accept_edge  = edge_time;
    if (!rst_n) accept_in_reset = 1'b1;
    if (word & CLEAR_BIT) begin
      sticky_min       = '0;
      sticky_min_after = $realtime + CAPTURE_NS + (rst_n ? 0.0 : 1000.0 * limit_us);
    end
    if (certain) arm_must(word, update_serial);
  endtask

  task automatic arm_must(logic [15:0] word, int serial);
    fork
      begin
        int generation;
        generation = core_resets;
        wait (rst_n === 1'b1);
        #(CAPTURE_NS);
        if (core_resets == generation) begin
          must_active = 1'b1;
          must_serial = serial;
          must_word   = word;
          foreach (candidates[j])
            if (candidates[j].serial == serial && candidates[j].deadline > $realtime)
              candidates[j].deadline = $realtime;
          must_dwell  = dwell_number(next_dwell_start(source_position));
          if (sticky_min_after > $realtime) sticky_min_after = $realtime;
        end
      end
    join_none
  endtask

  // --------------------------------------------------------------------------
  // Ring host
  // --------------------------------------------------------------------------

  // One ring_clk cycle: sample ring_dout and drive the inputs for the next
  // rising edge, half a period away.
  task automatic ring_cycle(logic shift, logic data, logic update, output logic seen, output realtime edge_time);
    @(negedge ring_clk);
    seen        = ring_dout;
    ring_shift  = shift;
    ring_din    = data;
    ring_update = update;
    edge_time   = $realtime + ring_ns / 2.0;
  endtask

  task automatic ring_idle(int cycles);
    logic    seen;
    realtime edge_time;
    repeat (cycles) ring_cycle(1'b0, 1'b0, 1'b0, seen, edge_time);
  endtask

  task automatic ring_wait_accepting();
    @(negedge ring_clk);
    while (ring_rst_n !== 1'b1 || ring_edges < 2) @(negedge ring_clk);
  endtask

  // Shift right into bit 31, out of bit 0, so a word goes in LSB first.
  task automatic ring_shift_word(logic [31:0] word, output logic [31:0] seen, input int update_at = -1);
    realtime edge_time;
    for (int i = 0; i < 32; i++) ring_cycle(1'b1, word[i], i == update_at, seen[i], edge_time);
  endtask

  task automatic ring_raise_update(output realtime edge_time);
    logic seen;
    ring_cycle(1'b0, 1'b0, 1'b1, seen, edge_time);
  endtask

  // Drop the request a quarter period after its edge, away from both edges.
  task automatic ring_finish_update(output int expected);
    @(posedge ring_clk);
    expected = busy_expected($realtime);
    #(ring_ns / 4.0);
    ring_update = 1'b0;
  endtask

  function automatic string outcome(int expected);
    if (expected == 1) return "refused";
    return "accepted";
  endfunction

  task automatic ring_pulse_update(output realtime edge_time, output int expected);
    ring_raise_update(edge_time);
    ring_finish_update(expected);
  endtask

  // Update, read back, and repeat the update while busy reads 1. With
  // provoke, a second update follows one cycle after an accepted one, so it
  // must be refused and repeated.
  task automatic ring_commit(logic [15:0] word, bit provoke, output int refusals);
    logic [31:0] seen;
    realtime     edge_time;
    int          expected;
    ring_pulse_update(edge_time, expected);
    if (provoke) begin
      if (expected != 0) fail("bench fault: a provoked refusal did not start from an idle ring");
      update_accepted(word, edge_time, 1'b1);
      ring_pulse_update(edge_time, expected);
      if (expected != 1) fail("bench fault: the provoked update was not known to be refused");
    end
    refusals = 0;
    forever begin
      ring_shift_word({16'h0000, word}, seen);
      ring_idle(1);
      last_status = seen[31:16];
      if (seen[15:0] !== word)
        fail($sformatf("ring read-back holds 0x%h in bits 15:0 after writing 0x%h", seen[15:0], word));
      if (expected >= 0 && seen[31] !== expected[0])
        fail($sformatf("busy read %b after an update that must be %s", seen[31], outcome(expected)));
      if (seen[31] === 1'b0) begin
        update_accepted(word, edge_time, 1'b1);
        break;
      end
      refusals++;
      refusals_seen++;
      if (refusals > 8) begin
        fail($sformatf("update of 0x%h still refused after %0d tries", word, refusals));
        break;
      end
      ring_pulse_update(edge_time, expected);
    end
  endtask

  task automatic ring_write(logic [15:0] word, input bit provoke = 1'b0, input bit shift_update = 1'b0);
    logic [31:0] seen;
    int          refusals;
    ring_wait_accepting();
    ring_shift_word({16'h0000, word}, seen, shift_update ? int'(test_below(31)) : -1);
    ring_commit(word, provoke, refusals);
    if (provoke && refusals == 0) fail("the provoked update was not refused");
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_reset_asserted();
  endtask

  // rst_n spans the given clk cycles and at least three rising ring_clk
  // edges, the core reset's minimum length. It rises a quarter ring period
  // after the third edge, away from the edge.
  task automatic core_reset_release(real cycles);
    fork
      #(cycles * period_ns);
      begin
        repeat (3) @(posedge ring_clk);
        #(ring_ns / 4.0);
      end
    join
    rst_n             = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 1'b0;
    ring_reset_asserted();
  endtask

  // Inputs toggle at random during the reset and must be ignored. After
  // release, a shift at the first edge and an update at the second must
  // leave no trace, and shifts are accepted from the third edge on, which
  // the caller starts at once. Inputs are set 1 ps after release so that
  // no negedge of the toggling thread can override them.
  task automatic ring_reset_release(real cycles);
    logic    seen;
    realtime edge_time;
    fork
      begin
        forever begin
          @(negedge ring_clk);
          if (ring_rst_n !== 1'b0) break;
          ring_shift  = test_below(2);
          ring_din    = test_below(2);
          ring_update = test_below(2);
        end
      end
    join_none
    #(cycles * ring_ns);
    ring_rst_n        = 1'b1;
    ring_release_time = $realtime;
    #0.001;
    ring_shift  = 1'b1;
    ring_din    = 1'b1;
    ring_update = 1'b0;
    @(posedge ring_clk);
    ring_cycle(1'b0, 1'b1, 1'b1, seen, edge_time);
    @(posedge ring_clk);
  endtask

  task automatic core_reset_at_random_point();
    @(posedge clk);
    #(test_fraction() * period_ns);
    core_reset_assert();
    core_reset_release(4.0);
  endtask

  task automatic ring_reset_at_random_point();
    @(posedge ring_clk);
    #(test_fraction() * ring_ns);
    ring_reset_assert();
    ring_reset_release(4.0);
  endtask

  // Called at the second edge after ring_rst_n rose, so the first shift
  // lands on the third edge. The first read-back must be all zeros.
  task automatic ring_check_after_reset(logic [15:0] word);
    logic [31:0] seen;
    ring_shift_word({~word, word}, seen);
    if (seen !== 32'h0)
      fail($sformatf("the ring held 0x%h after ring_rst_n and two ignored edges, not 0", seen));
    ring_shift_word({~word, word}, seen);
    if (seen !== {~word, word})
      fail($sformatf("ring read-back 0x%h after shifting 0x%h from the third edge", seen, {~word, word}));
    ring_idle(1);
  endtask

  // Raise an update of word, and start the reset of the given kind a number
  // of clk cycles (plus a random fraction) after its edge.
  task automatic update_then_reset(logic [15:0] word, int cycles, int kind);
    logic [31:0] seen;
    realtime     edge_time;
    realtime     start;
    int          expected;
    bit          done;
    ring_wait_accepting();
    ring_shift_word({16'h0000, word}, seen);
    ring_raise_update(edge_time);
    start = edge_time + (cycles + test_fraction()) * period_ns;
    done  = 1'b0;
    fork
      begin
        #(start - $realtime);
        if (kind == 0) begin
          core_reset_assert();
          core_reset_release(4.0);
        end else if (kind == 1) begin
          ring_reset_assert();
          ring_reset_release(4.0);
        end else begin
          rst_n      = 1'b0;
          ring_rst_n = 1'b0;
          core_reset_asserted();
          ring_reset_asserted();
          fork
            core_reset_release(4.0);
            ring_reset_release(4.0);
          join
        end
        done = 1'b1;
      end
    join_none
    ring_finish_update(expected);
    if (expected == 0) update_accepted(word, edge_time, 1'b0);
    else fail("bench fault: the update before a reset did not start from an idle ring");
    wait (done);
  endtask

  // --------------------------------------------------------------------------
  // Traffic control
  // --------------------------------------------------------------------------

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_record(longint dwell);
    while (record_next <= dwell) @(posedge clk);
  endtask

  task automatic wait_captured();
    wait (must_active && must_serial == update_serial);
  endtask

  task automatic wait_must();
    wait_captured();
    wait_record(must_dwell);
  endtask

  // Stop the input at the next dwell boundary and wait for every record.
  // Limits change at the falling edge, away from the source's edge.
  task automatic drain_traffic();
    longint stop;
    @(negedge clk);
    stop = next_dwell_start(source_position + (s_axis_tvalid ? 1 : 0));
    if (stop > source_limit) stop = source_limit;
    source_limit = stop;
    while (source_position < stop) @(posedge clk);
    wait_record(dwell_number(stop) - 1);
    wait_cycles(50);
    if (m_axis_tvalid === 1'b1) fail("a record beyond the last dwell was presented");
  endtask

  task automatic run_passes(int passes);
    if (passes > 1 && !clean_end) fail($sformatf("case %s cannot be looped, it ends inside a dwell", case_name));
    @(negedge clk);
    source_limit = position_of_pass(passes);
    while (source_position < source_limit) @(posedge clk);
    wait_record(longint'(passes) * dwell_count - 1);
    wait_cycles(50);
    if (m_axis_tvalid === 1'b1) fail("a record beyond the last dwell was presented");
  endtask

  task automatic loop_traffic();
    if (!clean_end) fail($sformatf("case %s cannot be looped, it ends inside a dwell", case_name));
    @(negedge clk);
    source_limit = 64'h7fff_ffff_ffff;
  endtask

  function automatic logic [15:0] other_config(logic [15:0] word);
    return config_index(word) == 0 ? config_second : config_first;
  endfunction

  function automatic logic [15:0] non_default_config();
    if (config_index(DEFAULT_CONFIG) < 0 || !has_second)
      fail($sformatf("run %s needs a case with records under the default configuration 0x%h and under another",
                     test_name, DEFAULT_CONFIG));
    return config_index(DEFAULT_CONFIG) == 0 ? config_second : config_first;
  endfunction

  // --------------------------------------------------------------------------
  // Final status read-back
  // --------------------------------------------------------------------------

  // The status in a read-back is the snapshot of the transfer before, so two
  // writes in a quiet block show the totals.
  task automatic check_status();
    logic [15:0] word;
    word = config_word & ~CLEAR_BIT;
    ring_write(word);
    ring_write(word);
    if (last_status[15] !== 1'b0) fail("busy set in the final read-back");
    if (last_status[11:0] !== records_since_reset[11:0])
      fail($sformatf("status reports %0d records, %0d were taken since the last reset", last_status[11:0],
                     records_since_reset[11:0]));
    if ((last_status[14:12] & ~sticky_max) != 0 || (sticky_min & ~last_status[14:12]) != 0)
      fail($sformatf("sticky status %b (flagged, saturated, malformed), the records give %b to %b",
                     last_status[14:12], sticky_min, sticky_max));
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  task automatic start_case(logic [15:0] word);
    if (config_index(word) < 0) fail($sformatf("bench fault: no records for configuration 0x%h", word));
    if (word != DEFAULT_CONFIG) begin
      ring_write(word);
      wait_captured();
    end
  endtask

  task automatic run_workload();
    longint first;
    longint last;
    real    per_record;
    start_case(config_first);
    run_passes(1);
    first      = 4;
    last       = records_total - 1;
    per_record = real'(record_cycle[last] - record_cycle[first]) / real'(last - first);
    $display("FIGURE cycles_per_record %0.2f", per_record);
    // The specification's rate is 256 cycles at two lanes and 384 at one, and
    // the bench cannot see the lane count, so it holds the slower rate here and
    // the sign-off goal holds the built one
    if (per_record > 384.0) fail($sformatf("%0.2f cycles per record, over the 384 of the specification at one lane", per_record));
    check_status();
  endtask

  task automatic run_stall();
    start_case(config_first);
    run_passes(1);
    $display("longest input stall %0d cycles, %0d records offered while m_axis_tready was low", longest_input_stall,
             stalled_offers);
    if (longest_input_stall < 600) fail("the input was never held back for long, so the pipeline never stalled");
    if (stalled_offers == 0) fail("m_axis_tvalid never rose while m_axis_tready was low");
    check_status();
  endtask

  // rst_n alone, first when idle after one and after two updates, then at
  // every clk cycle of a transfer.
  task automatic run_reset_core();
    logic [15:0] other;
    other = non_default_config();
    start_case(DEFAULT_CONFIG);
    loop_traffic();
    for (int round = 0; round < 50; round++) begin
      ring_write(other);
      wait_must();
      wait_cycles(test_below(700));
      if (round < 2) core_reset_at_random_point();
      else update_then_reset(other, round - 2, 0);
      wait_cycles(100 + test_below(400));
    end
    drain_traffic();
    reset_in_passes();
    idle_gaps();
    check_status();
  endtask

  // Send the next whole dwell and wait until its last beat is taken
  task automatic send_dwell(output longint sent);
    longint stop;
    @(negedge clk);
    stop         = next_dwell_start(source_position + 1);
    source_limit = stop;
    while (source_position < stop) @(posedge clk);
    sent = cycle;
  endtask

  // rst_n timed back from the record of a lone dwell, so that it lands in
  // the scaling and in the accumulation and flag passes, where the lag terms
  // are added. A second dwell, offered while the reset is still synchronised,
  // must then give its record.
  task automatic reset_in_passes();
    longint sent;
    longint latency;
    longint dwell;
    int     offset;
    int     saved_source;
    int     saved_sink;
    saved_source = source_mode;
    saved_sink   = sink_mode;
    source_mode  = GAPS_NONE;
    sink_mode    = READY_ALWAYS;
    wait_cycles(2);

    dwell = record_next;
    send_dwell(sent);
    wait_record(dwell);
    latency = cycle - sent;
    $display("lone dwell: record %0d cycles after its last sample", latency);

    for (int round = 0; round < 16; round++) begin
      send_dwell(sent);
      offset = 8 + 25 * round;
      if (latency > offset) wait_cycles(int'(latency) - offset);
      #(test_fraction() * period_ns);
      core_reset_assert();
      core_reset_release(4.0);
      dwell = record_next;
      send_dwell(sent);
      wait_record(dwell);
    end

    source_mode = saved_source;
    sink_mode   = saved_sink;
  endtask

  // A window starts in the first read slot after its frame is held, and the
  // detector, accumulator and output each start when their input is ready,
  // so a lone dwell into an idle block gives its record at one distance
  // after its last sample, whatever the idle time before it. The read-slot
  // phase may add one cycle.
  task automatic idle_gaps();
    longint  sent;
    longint  dwell;
    int      slot;
    int      distance;
    int      shortest;
    int      longest;
    int      saved_source;
    int      saved_sink;
    saved_source = source_mode;
    saved_sink   = sink_mode;
    source_mode  = GAPS_NONE;
    sink_mode    = READY_ALWAYS;
    wait_cycles(2);

    shortest = 1 << 30;
    longest  = 0;
    for (int gap = 0; gap < 40; gap++) begin
      dwell = record_next;
      wait_cycles(gap);
      send_dwell(sent);
      wait_record(dwell);
      slot     = int'(dwell % DWELL_SLOTS);
      distance = int'((last_record_time - dwell_last_time[slot]) / period_ns + 0.5);
      if (distance < shortest) shortest = distance;
      if (distance > longest) longest = distance;
    end
    $display("idle gaps of 0 to 39 cycles: record %0d to %0d cycles after the last sample", shortest, longest);
    if (longest - shortest > 1)
      fail($sformatf("a lone dwell's record came %0d to %0d cycles after its last sample, by the idle time before it",
                     shortest, longest));

    source_mode = saved_source;
    sink_mode   = saved_sink;
  endtask

  // ring_rst_n alone: records go on untouched and the ring restarts clean.
  task automatic run_reset_ring();
    logic [15:0] word;
    word = non_default_config();
    start_case(word);
    loop_traffic();
    for (int round = 0; round < 50; round++) begin
      if (round > 0) ring_write(word);
      wait_must();
      wait_cycles(test_below(700));
      if (round < 2) begin
        ring_reset_at_random_point();
      end else begin
        update_then_reset(other_config(word), round - 2, 1);
        word = other_config(word);
      end
      ring_check_after_reset(word);
      wait_cycles(100 + test_below(400));
    end
    drain_traffic();
    check_status();
  endtask

  // The shift mode from the random start. With scan_mode and scan_en high,
  // every scan_out repeats its scan_in after the length of its chain, which
  // is none in the RTL, where scan_in drives the scan_out gate directly.
  // Both resets are held high while shifting, and are asserted before
  // scan_mode falls.
  task automatic scan_flush_phase();
    int delay;
    clk_ns     = SHIFT_NS;
    scan_mode  = 1'b1;
    scan_en    = 1'b1;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    scan_flush = 1'b1;
    wait (core_flush_steps == CORE_FLUSH && ring_flush_steps == RING_FLUSH);
    @(negedge clk);
    scan_flush = 1'b0;
    scan_en    = 1'b0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(SHIFT_NS / 4.0);
    scan_mode  = 1'b0;
    clk_ns     = period_ns;

    for (int chain = 0; chain < CORE_CHAINS; chain++) begin
      delay = -1;
      for (int length = 1; length <= CORE_CHAIN_MAX && delay < 0; length++) begin
        delay = length;
        for (int step = CORE_CHAIN_MAX; step < CORE_FLUSH; step++)
          if (core_flush_out[step][chain] !== core_flush_in[step - length][chain]) delay = -1;
      end
      if (delay < 0) fail($sformatf("scan_out[%0d] does not follow scan_in[%0d] within %0d shift cycles", chain,
                                    chain, CORE_CHAIN_MAX));
      else $display("scan chain %0d: scan_out follows scan_in with a %0d-cycle delay", chain, delay);
    end

    delay = -1;
    for (int length = 1; length <= RING_CHAIN_MAX && delay < 0; length++) begin
      delay = length;
      for (int step = RING_CHAIN_MAX; step < RING_FLUSH; step++)
        if (ring_flush_out[step] !== ring_flush_in[step - length]) delay = -1;
    end
    if (delay < 0) fail($sformatf("scan_out[7] does not follow scan_in[7] within %0d shift cycles", RING_CHAIN_MAX));
    else $display("scan chain 7: scan_out follows scan_in with a %0d-cycle delay", delay);
  endtask

  // Both resets together, each at its own minimum length, at every clk cycle
  // of a transfer, after the scan flush. A later update must then be
  // captured whole.
  task automatic run_reset_both();
    logic [15:0] other;
    other = non_default_config();
    start_case(DEFAULT_CONFIG);
    loop_traffic();
    for (int round = 0; round < 48; round++) begin
      ring_write(other);
      wait_must();
      wait_cycles(test_below(700));
      update_then_reset(DEFAULT_CONFIG, round, 2);
      ring_check_after_reset(other);
      wait_cycles(100 + test_below(400));
    end
    ring_write(other);
    wait_must();
    drain_traffic();
    check_status();
  endtask

  // Updates at random points of the dwells, some refused on purpose and
  // repeated, some with ring_update raised during the shift.
  task automatic run_config_mid();
    logic [15:0] word;
    if (!has_second) fail($sformatf("run %s needs a case with two configurations", test_name));
    word = config_first;
    start_case(word);
    loop_traffic();
    for (int round = 0; round < 16; round++) begin
      wait_cycles(100 + test_below(2500));
      word = other_config(word);
      ring_write(word, test_below(2) == 0, test_below(3) == 0);
      wait_must();
    end
    drain_traffic();
    check_status();
  endtask

  // Updates during each reset. With rst_n low, A is accepted and B, raised
  // within a few cycles of the release, must be refused. A must then be in
  // use before the host repeats B, so a refused B that leaked shows.
  task automatic run_config_reset();
    logic [15:0] other;
    logic [31:0] seen;
    realtime     release_time;
    realtime     edge_time;
    int          offset;
    int          expected;
    other = non_default_config();
    start_case(other);
    loop_traffic();
    for (int round = 0; round < 8; round++) begin
      wait_cycles(test_below(1500));
      @(posedge clk);
      #(test_fraction() * period_ns);
      core_reset_assert();
      ring_write(DEFAULT_CONFIG);
      ring_wait_accepting();
      ring_shift_word({16'h0000, other}, seen);
      offset       = int'(test_below(6)) - 3;
      release_time = $realtime + 1.5 * ring_ns + (offset + test_fraction()) * period_ns;
      fork
        begin
          #(release_time - $realtime);
          rst_n             = 1'b1;
          core_release_time = $realtime;
        end
      join_none
      ring_pulse_update(edge_time, expected);
      if (expected != 1) fail("bench fault: the update at release was not known to be refused");
      ring_shift_word({16'h0000, other}, seen);
      ring_idle(1);
      if (seen[15:0] !== other) fail($sformatf("ring read-back 0x%h after writing 0x%h", seen[15:0], other));
      if (seen[31] !== 1'b1) fail("the update at rst_n release was accepted although a request was pending");
      else refusals_seen++;
      wait_must();
      ring_write(other);
      wait_must();

      wait_cycles(test_below(1500));
      ring_reset_at_random_point();
      ring_check_after_reset(other);
      ring_write(DEFAULT_CONFIG);
      wait_must();
      ring_write(other);
      wait_must();
    end
    drain_traffic();
    check_status();
  endtask

  // The input again under the second configuration, written while the
  // block is quiet.
  task automatic run_case();
    start_case(config_first);
    run_passes(1);
    if (has_second) begin
      ring_write(config_second);
      wait_captured();
      run_passes(2);
    end
    check_status();
  endtask

  // --------------------------------------------------------------------------
  // Settings by run
  // --------------------------------------------------------------------------

  task automatic choose_run();
    string default_case;
    case (test_name)
      "workload":     begin default_case = "workload";  source_mode = GAPS_NONE;   sink_mode = READY_ALWAYS; end
      "backpressure": begin default_case = "random_1";  source_mode = GAPS_NONE;   sink_mode = READY_TOGGLE; end
      "stall":        begin default_case = "workload";  source_mode = GAPS_NONE;   sink_mode = READY_STALL;  end
      "reset_core":   begin default_case = "config";    source_mode = GAPS_RANDOM; sink_mode = READY_RANDOM; end
      "reset_ring":   begin default_case = "config";    source_mode = GAPS_RANDOM; sink_mode = READY_RANDOM; end
      "reset_both":   begin default_case = "config";    source_mode = GAPS_RANDOM; sink_mode = READY_RANDOM; end
      "config_mid":   begin default_case = "config";    source_mode = GAPS_RANDOM; sink_mode = READY_RANDOM; end
      "config_reset": begin default_case = "config";    source_mode = GAPS_RANDOM; sink_mode = READY_RANDOM; end
      "clutter":      begin default_case = "clutter";   source_mode = GAPS_NONE;   sink_mode = READY_RANDOM; end
      "masked":       begin default_case = "masked";    source_mode = GAPS_NONE;   sink_mode = READY_RANDOM; end
      "malformed":    begin default_case = "malformed"; source_mode = GAPS_RANDOM; sink_mode = READY_RANDOM; end
      "gaps":         begin default_case = "random_2";  source_mode = GAPS_ODD;    sink_mode = READY_ALWAYS; end
      default: begin
        $display("ERROR: unknown run %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    if (case_name == "") case_name = default_case;
  endtask

  task automatic run_test();
    case (test_name)
      "workload":     run_workload();
      "stall":        run_stall();
      "reset_core":   run_reset_core();
      "reset_ring":   run_reset_ring();
      "reset_both":   run_reset_both();
      "config_mid":   run_config_mid();
      "config_reset": run_config_reset();
      default:        run_case();
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  initial begin
    realtime start_time;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_ns=%f", ring_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("limit_us=%f", limit_us));
    test_random   = 32'h9E37_79B9 ^ seed;
    source_random = 32'h85EB_CA6B ^ (seed << 8);
    sink_random   = 32'hC2B2_AE35 ^ (seed << 16);
    scan_random   = 32'h27D4_EB2F ^ (seed << 4);
    for (int i = 0; i < 8; i++) void'(test_below(2));

    choose_run();
    load_case();
    $display("run %s: case %s, clk %0.3f ns, ring_clk %0.3f ns, seed %0d", test_name, case_name, period_ns,
             ring_ns, seed);

    foreach (dwell_complete[i]) begin
      dwell_complete[i]   = 1'b0;
      dwell_first_time[i] = 0.0;
      dwell_last_time[i]  = 0.0;
    end
    clk_ns           = period_ns;
    scan_ring_random = 32'h1656_67B1 ^ (seed << 12);
    if (test_name == "reset_both") clk_ns = SHIFT_NS;
    run_clocks(clk_ns * test_fraction(), ring_ns * test_fraction());
    if (test_name == "reset_both") scan_flush_phase();
    start_time = $realtime;

    // Both resets from the start, rst_n over three ring_clk edges at least
    #(2.0 * period_ns);
    checks_on = 1'b1;
    fork
      #(6.0 * period_ns);
      begin
        repeat (3) @(posedge ring_clk);
        #(ring_ns / 4.0);
      end
    join
    rst_n             = 1'b1;
    core_release_time = $realtime;
    #(start_time + 5.3 * ring_ns - $realtime);
    ring_rst_n        = 1'b1;
    ring_release_time = $realtime;

    run_test();

    if (record_next == 0) fail("no record was checked");
    $display("%0d core resets, %0d ring resets, %0d updates, %0d refused, %0d records with new_config", core_resets,
             ring_resets, update_serial, refusals_seen, new_config_marks);
    $display("%0d records checked, %0d errors, %0.1f us simulated", records_total, error_count, $realtime / 1000.0);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
