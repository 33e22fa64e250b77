// ----------------------------------------------------------------------------
// rfix_fft_tb.sv
// Self-checking testbench of the FFT engine
// ----------------------------------------------------------------------------

module rfix_fft_tb;

  import rfix_fft_schedule_pkg::*;

  // ----------------------------------------------------------------------------
  // Sizes and stimulus plan
  // ----------------------------------------------------------------------------

  localparam int MAX_FRAMES     = 1024;
  localparam int MAX_DWELLS     = MAX_FRAMES / 8;
  localparam int ERROR_LIMIT    = 10;
  localparam int PROGRESS_LIMIT = 5000;
  localparam int BURST          = -1;

  // Frames of the back-to-back run, the input gap run, the back-pressure
  // run and the random run
  localparam int STEADY_FRAMES   = 32;
  localparam int GAP_FRAMES      = 32;
  localparam int PRESSURE_FRAMES = 48;
  localparam int RANDOM_FRAMES   = 512;

  localparam int GAP_LIST [GAP_FRAMES] = '{
    1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16,
    17, 30, 31, 32, 33, 34, 40, 41, 62, 63, 64, 65, 66, 100, 257, 0
  };

  localparam int PRESSURE_HOLDS [6] = '{300, 511, 700, 257, 900, 420};

  localparam logic [15:0] HANN [16] = '{
    16'd0,     16'd1247,  16'd4799,  16'd10114, 16'd16384, 16'd22654, 16'd27969, 16'd31521,
    16'd32768, 16'd31521, 16'd27969, 16'd22654, 16'd16384, 16'd10114, 16'd4799,  16'd1247
  };

  localparam longint TWIDDLE_REAL [8] = '{16384, 15137, 11585, 6270, 0, -6270, -11585, -15137};
  localparam longint TWIDDLE_IMAG [8] = '{0, -6270, -11585, -15137, -16384, -15137, -11585, -6270};

  // ----------------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------------

  logic        clk     = 1'b0;
  logic        rst_n   = 1'b0;
  logic        scan_en = 1'b0;

  logic        read_phase;
  logic        frame_ready;
  logic        next_pair_free;
  logic        load_read;
  logic [3:0]  load_index;
  logic        load_bank;
  logic        sample_read;
  logic [31:0] sample_data;
  logic        w2_early_enable;
  logic [4:0]  w2_early_address;
  logic        w2_enable;
  logic [4:0]  w2_address;
  logic [35:0] w2_data;
  logic [4:0]  read0_address;
  logic [4:0]  read1_address;
  logic [4:0]  read2_address;
  logic [35:0] read0_data;
  logic [35:0] read1_data;
  logic [35:0] read2_data;
  logic        butterfly_valid;
  logic [2:0]  butterfly_twiddle;
  logic [4:0]  butterfly_address0;
  logic [4:0]  butterfly_address1;
  logic        write0_early_enable;
  logic [4:0]  write0_early_address;
  logic        write0_enable;
  logic [4:0]  write0_address;
  logic [35:0] write0_data;
  logic        write1_early_enable;
  logic [4:0]  write1_early_address;
  logic        write1_enable;
  logic [4:0]  write1_address;
  logic [35:0] write1_data;
  logic        bin_valid;
  logic [3:0]  bin_index;
  logic [2:0]  bin_frame;

  always #4 clk = ~clk;

  rfix_window u_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .load_read        (load_read),
    .load_index       (load_index),
    .load_bank        (load_bank),
    .sample_read      (sample_read),
    .sample_data      (sample_data),
    .w2_early_enable  (w2_early_enable),
    .w2_early_address (w2_early_address),
    .w2_data          (w2_data)
  );

  rfix_fft_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .read_phase         (read_phase),
    .frame_ready        (frame_ready),
    .next_pair_free     (next_pair_free),
    .load_read          (load_read),
    .load_index         (load_index),
    .load_bank          (load_bank),
    .read0_address      (read0_address),
    .read1_address      (read1_address),
    .read2_address      (read2_address),
    .butterfly_valid    (butterfly_valid),
    .butterfly_twiddle  (butterfly_twiddle),
    .butterfly_address0 (butterfly_address0),
    .butterfly_address1 (butterfly_address1),
    .bin_valid          (bin_valid),
    .bin_index          (bin_index),
    .bin_frame          (bin_frame)
  );

  rfix_regfile u_regfile (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .read0_address        (read0_address),
    .read1_address        (read1_address),
    .read2_address        (read2_address),
    .read0_data           (read0_data),
    .read1_data           (read1_data),
    .read2_data           (read2_data),
    .write0_early_enable  (write0_early_enable),
    .write0_early_address (write0_early_address),
    .write0_data          (write0_data),
    .write1_early_enable  (write1_early_enable),
    .write1_early_address (write1_early_address),
    .write1_data          (write1_data),
    .write2_early_enable  (w2_early_enable),
    .write2_early_address (w2_early_address),
    .write2_data          (w2_data)
  );

  rfix_butterfly u_butterfly (
    .clk                  (clk),
    .rst_n                (rst_n),
    .issue_valid          (butterfly_valid),
    .issue_twiddle        (butterfly_twiddle),
    .issue_address0       (butterfly_address0),
    .issue_address1       (butterfly_address1),
    .operand_a            (read0_data),
    .operand_b            (read1_data),
    .write0_early_enable  (write0_early_enable),
    .write0_early_address (write0_early_address),
    .write0_data          (write0_data),
    .write1_early_enable  (write1_early_enable),
    .write1_early_address (write1_early_address),
    .write1_data          (write1_data)
  );

  // Write enables and addresses of the cycle in which each write lands
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write0_enable <= 1'b0;
      write1_enable <= 1'b0;
      w2_enable     <= 1'b0;
    end else begin
      write0_enable <= write0_early_enable;
      write1_enable <= write1_early_enable;
      w2_enable     <= w2_early_enable;
    end
  end

  always @(posedge clk) begin
    write0_address <= write0_early_address;
    write1_address <= write1_early_address;
    w2_address     <= w2_early_address;
  end

  // ----------------------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------------------

  logic [31:0] samples  [MAX_FRAMES * 16];
  logic [35:0] expected [MAX_FRAMES * 16];
  int          gap      [MAX_FRAMES];
  int          hold     [MAX_DWELLS];
  int          total_frames;
  int          model_frames;
  int          errors;
  longint      cycle;
  int          raw_skew;
  int          corrupt_bin;
  logic        first_phase;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [3:0] bitrev4(input logic [3:0] n);
    return {n[0], n[1], n[2], n[3]};
  endfunction

  // ----------------------------------------------------------------------------
  // Reference FFT
  // ----------------------------------------------------------------------------

  function automatic longint rhe(input longint value, input int shift);
    longint quotient;
    longint remainder;
    longint half;
    quotient  = value >>> shift;
    remainder = value - (quotient <<< shift);
    half      = 64'sd1 <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) begin
      quotient++;
    end
    return quotient;
  endfunction

  task automatic reference_frame(input int frame);
    longint re [16];
    longint im [16];
    longint x_re;
    longint x_im;
    longint t_re;
    longint t_im;
    int     half;
    int     top;
    int     bottom;
    int     k;

    // Window, loaded at bit-reversed addresses
    for (int n = 0; n < 16; n++) begin
      x_re = longint'($signed(samples[frame*16+n][15:0]));
      x_im = longint'($signed(samples[frame*16+n][31:16]));
      re[bitrev4(4'(n))] = rhe(x_re * longint'(HANN[n]), 14);
      im[bitrev4(4'(n))] = rhe(x_im * longint'(HANN[n]), 14);
    end

    // Four stages in place
    for (int stage = 1; stage <= 4; stage++) begin
      half = 1 << (stage - 1);
      for (int group = 0; group < 16; group += 2 * half) begin
        for (int offset = 0; offset < half; offset++) begin
          top    = group + offset;
          bottom = top + half;
          k      = offset * 8 / half;
          t_re   = re[bottom] * TWIDDLE_REAL[k] - im[bottom] * TWIDDLE_IMAG[k];
          t_im   = re[bottom] * TWIDDLE_IMAG[k] + im[bottom] * TWIDDLE_REAL[k];
          x_re   = re[top];
          x_im   = im[top];
          re[top]    = rhe((x_re <<< 14) + t_re, 15);
          im[top]    = rhe((x_im <<< 14) + t_im, 15);
          re[bottom] = rhe((x_re <<< 14) - t_re, 15);
          im[bottom] = rhe((x_im <<< 14) - t_im, 15);
        end
      end
    end

    // Bins in drain order
    for (int position = 0; position < 16; position++) begin
      k = int'(bitrev4(4'(position)));
      expected[frame*16+position] = {18'(im[k]), 18'(re[k])};
    end
  endtask

  // ----------------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------------

  task automatic load_model_vectors();
    string       directory;
    int          handle;
    logic [31:0] count [1];

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "tests/cases/fft";
    end

    model_frames = 0;
    handle = $fopen({directory, "/info.hex"}, "r");
    if (handle == 0) begin
      $display("NOT RUN: model vectors, %s/info.hex is absent", directory);
      fail("model vectors absent, bit-exact check against the model not run");
      return;
    end
    $fclose(handle);

    $readmemh({directory, "/info.hex"}, count);
    model_frames = int'(count[0]);
    if (model_frames < 1 || model_frames > MAX_FRAMES - PRESSURE_FRAMES - RANDOM_FRAMES) begin
      fail($sformatf("model frame count %0d out of range", model_frames));
      model_frames = 0;
      return;
    end

    for (int i = 0; i < model_frames * 16; i++) begin
      samples[i]  = 'x;
      expected[i] = 'x;
    end
    $readmemh({directory, "/samples.hex"}, samples, 0, model_frames * 16 - 1);
    $readmemh({directory, "/bins.hex"}, expected, 0, model_frames * 16 - 1);
    for (int i = 0; i < model_frames * 16; i++) begin
      if ($isunknown(samples[i]) || $isunknown(expected[i])) begin
        fail($sformatf("model vector %0d unreadable", i));
      end
    end
    $display("model vectors: %0d frames from %s", model_frames, directory);
  endtask

  function automatic logic [15:0] random_part(input int kind, input int n);
    int tie;
    case (kind)
      0: return 16'($urandom);
      1: return ($urandom_range(1) == 1) ? 16'h7FFF : 16'h8000;
      2: return 16'($signed(8'($urandom)));
      default: begin
        // A window product with a remainder of exactly 2^13 rounds to even
        tie = -1;
        for (int x = 0; x < 16384 && tie < 0; x++) begin
          if (((x * int'(HANN[n])) % 16384) == 8192) begin
            tie = x;
          end
        end
        if (tie < 0) begin
          return 16'($urandom);
        end
        return 16'(tie + 16384 * (int'($urandom_range(3)) - 2));
      end
    endcase
  endfunction

  function automatic logic [31:0] random_sample(input int kind, input int n);
    logic [15:0] real_part;
    logic [15:0] imag_part;
    real_part = random_part(kind, n);
    imag_part = random_part(kind, n);
    return {imag_part, real_part};
  endfunction

  task automatic plan_stimulus();
    int          frame;
    int          source;
    int          pressure_dwell;
    int          random_dwell;
    logic [35:0] model_bins [16];

    load_model_vectors();

    // Own reference against the model on the model's frames
    for (int f = 0; f < model_frames; f++) begin
      for (int p = 0; p < 16; p++) begin
        model_bins[p] = expected[f*16+p];
      end
      reference_frame(f);
      for (int p = 0; p < 16; p++) begin
        if (expected[f*16+p] !== model_bins[p]) begin
          fail($sformatf("reference frame %0d position %0d is %09h, model has %09h", f, p, expected[f*16+p], model_bins[p]));
        end
        expected[f*16+p] = model_bins[p];
      end
    end

    frame = 0;

    // Back to back, then with input gaps, both on the model's frames
    for (int i = 0; i < STEADY_FRAMES + GAP_FRAMES || i < model_frames; i++) begin
      if (model_frames > 0) begin
        source = i % model_frames;
        for (int n = 0; n < 16; n++) begin
          samples[frame*16+n]  = samples[source*16+n];
          expected[frame*16+n] = expected[source*16+n];
        end
      end else begin
        for (int n = 0; n < 16; n++) begin
          samples[frame*16+n] = random_sample(i % 4, n);
        end
        reference_frame(frame);
      end
      gap[frame] = (i < STEADY_FRAMES) ? 0 : GAP_LIST[(i - STEADY_FRAMES) % GAP_FRAMES];
      frame++;
    end

    // Input back to back with the tile pairs held
    pressure_dwell = (frame + 7) / 8;
    for (int i = 0; i < PRESSURE_FRAMES; i++) begin
      for (int n = 0; n < 16; n++) begin
        samples[frame*16+n] = random_sample(i % 4, n);
      end
      reference_frame(frame);
      gap[frame] = (i % 8 < 4) ? BURST : 0;
      frame++;
    end

    // Random gaps, bursts and holds
    random_dwell = (frame + 7) / 8;
    for (int i = 0; i < RANDOM_FRAMES; i++) begin
      for (int n = 0; n < 16; n++) begin
        samples[frame*16+n] = random_sample(int'($urandom_range(3)), n);
      end
      reference_frame(frame);
      case ($urandom_range(3))
        0:       gap[frame] = BURST;
        1:       gap[frame] = 0;
        2:       gap[frame] = int'($urandom_range(20, 1));
        default: gap[frame] = int'($urandom_range(90, 21));
      endcase
      frame++;
    end
    total_frames = frame;

    for (int d = 0; d < MAX_DWELLS; d++) begin
      hold[d] = 64;
    end
    for (int d = 0; d < PRESSURE_FRAMES / 8; d++) begin
      hold[pressure_dwell + d] = PRESSURE_HOLDS[d];
    end
    for (int d = random_dwell; d < MAX_DWELLS; d++) begin
      hold[d] = int'($urandom_range(600, 0));
    end

    if ($value$plusargs("corrupt_bin=%d", corrupt_bin)) begin
      expected[corrupt_bin] = expected[corrupt_bin] ^ 36'd1;
      $display("expected bin %0d corrupted on request", corrupt_bin);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Input buffer model
  // ----------------------------------------------------------------------------

  int          released;
  int          taken;
  longint      release_cycle;
  logic [31:0] macro_data;
  logic        read_pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_phase    <= first_phase;
      frame_ready   <= 1'b0;
      released      <= 0;
      taken         <= 0;
      release_cycle <= 20;
      read_pending  <= 1'b0;
    end else begin
      automatic int     now_taken    = taken;
      automatic int     now_released = released;
      automatic longint now_release  = release_cycle;

      read_phase <= !read_phase;

      // Reads pop in order, with the data two cycles later
      if (sample_read) begin
        if (!read_phase) begin
          fail("sample_read in a write slot");
        end
        if (now_taken >= now_released * 16) begin
          fail("sample_read with no sample in the buffer");
        end
        if (load_index != 4'(now_taken % 16)) begin
          fail($sformatf("load index %0d, expected %0d", load_index, now_taken % 16));
        end
        if (load_bank != 1'((now_taken / 16) % 2)) begin
          fail("load bank differs from the frame's bank");
        end
        macro_data <= samples[now_taken];
        now_taken++;
        if (now_taken % 16 == 0 && now_taken / 16 < total_frames && gap[now_taken / 16] >= 0) begin
          now_release = cycle + longint'(gap[now_taken / 16]);
        end
      end else begin
        macro_data <= $urandom;
      end
      read_pending <= sample_read;
      if (read_pending) begin
        sample_data <= macro_data;
      end

      // Frame release
      if (now_released < total_frames && cycle >= now_release && now_released * 16 <= now_taken) begin
        now_released++;
        while (now_released < total_frames && gap[now_released] == BURST) begin
          now_released++;
        end
        now_release = 64'h7FFF_FFFF_FFFF_FFFF;
      end

      // Registered, and net of this cycle's read, as the input buffer's is
      frame_ready   <= (now_released * 16 - now_taken) >= 16;
      taken         <= now_taken;
      released      <= now_released;
      release_cycle <= now_release;
    end
  end

  // ----------------------------------------------------------------------------
  // Tile pair model
  // ----------------------------------------------------------------------------

  typedef enum logic [1:0] {PAIR_FREE, PAIR_FILLING, PAIR_FULL} pair_state_t;

  pair_state_t pair_state [2];
  longint      pair_release [2];
  int          next_fill;
  int          filling;
  int          dwells_filled;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_state[0]  <= PAIR_FREE;
      pair_state[1]  <= PAIR_FREE;
      next_fill      <= 0;
      filling        <= 0;
      dwells_filled  <= 0;
      next_pair_free <= 1'b1;
    end else begin
      automatic pair_state_t state [2];
      automatic int          fill   = next_fill;
      automatic int          target = filling;
      state = pair_state;

      // Detector releases a full pair after its hold
      for (int p = 0; p < 2; p++) begin
        if (state[p] == PAIR_FULL && cycle >= pair_release[p]) begin
          state[p] = PAIR_FREE;
        end
      end

      if (bin_valid && bin_frame == 3'd0 && bin_index == 4'd0) begin
        if (state[fill] != PAIR_FREE) begin
          fail($sformatf("first bin of a dwell drained while pair %0d is busy", fill));
        end
        state[fill] = PAIR_FILLING;
        target      = fill;
        fill        = 1 - fill;
      end
      if (bin_valid && bin_frame == 3'd7 && bin_index == 4'd15) begin
        state[target]        = PAIR_FULL;
        pair_release[target] <= cycle + longint'(hold[dwells_filled]);
        dwells_filled        <= dwells_filled + 1;
      end

      pair_state     <= state;
      next_fill      <= fill;
      filling        <= target;
      next_pair_free <= (state[fill] == PAIR_FREE);
    end
  end


  // ----------------------------------------------------------------------------
  // Window and issue monitor
  // ----------------------------------------------------------------------------

  typedef struct {
    bit valid;
    int frame;
  } age_record_t;

  localparam int AGES = 4;

  age_record_t ages [AGES];
  logic        window_active_q;
  logic [4:0]  slot_q;
  int          window_issues;
  int          window_expected;
  int          windows;
  int          windows_full;
  int          windows_empty;
  int          windows_late;
  int          frames_held;
  logic        frame_ready_q;
  always @(posedge clk) frame_ready_q <= frame_ready;
  longint      previous_start;
  longint      frame_start [MAX_FRAMES];
  int          loaded_frames;
  int          run_length;
  int          longest_run;

  wire       window_active = u_sequencer.window_active;
  wire [4:0] slot          = u_sequencer.slot;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_active_q <= 1'b0;
      slot_q          <= '0;
      windows         <= 0;
      windows_full    <= 0;
      windows_empty   <= 0;
      windows_late    <= 0;
      frames_held     <= 0;
      loaded_frames   <= 0;
      previous_start  <= -1;
      run_length      <= 0;
      longest_run     <= 0;
      for (int a = 0; a < AGES; a++) begin
        ages[a] <= '{valid: 1'b0, frame: 0};
      end
    end else begin
      automatic age_record_t view [AGES];
      automatic int          age;
      automatic int          issues   = window_issues;
      automatic int          expected_issues = window_expected;
      view = ages;

      // A started window runs 32 consecutive slots
      if (window_active_q && slot_q != 5'd31 && !(window_active && slot == slot_q + 5'd1)) begin
        fail($sformatf("window stopped after slot %0d", slot_q));
      end
      if (window_active && slot != 5'd0 && !(window_active_q && slot == slot_q + 5'd1)) begin
        fail($sformatf("slot %0d does not follow its predecessor", slot));
      end

      if (window_active && slot == 5'd0) begin
        if (!read_phase) begin
          fail("window started in a write slot");
        end
        for (int a = AGES - 1; a > 0; a--) begin
          view[a] = view[a-1];
        end
        view[0] = '{valid: load_read, frame: loaded_frames};
        if (load_read) begin
          frame_start[loaded_frames] = cycle;
          loaded_frames <= loaded_frames + 1;
          if (loaded_frames > 0 && loaded_frames < STEADY_FRAMES && cycle != frame_start[loaded_frames-1] + 32) begin
            fail($sformatf("frame %0d of the back-to-back run started %0d cycles after its predecessor",
                           loaded_frames, cycle - frame_start[loaded_frames-1]));
          end
        end else begin
          windows_empty <= windows_empty + 1;
          if (frame_ready_q) begin
            frames_held <= frames_held + 1;
          end
        end
        if (previous_start >= 0 && cycle > previous_start + 32 && view[1].valid) begin
          windows_late <= windows_late + 1;
        end
        previous_start <= cycle;
        issues          = 0;
        expected_issues = 0;
        windows <= windows + 1;
      end

      // Issue against the table and the frames by age
      if (window_active) begin
        age = int'(butterfly_age(slot));
        if (view[age].valid) begin
          expected_issues++;
        end
        if (butterfly_valid != view[age].valid) begin
          fail($sformatf("slot %0d issue valid %0b, frame at age %0d valid %0b", slot, butterfly_valid, age, view[age].valid));
        end
        if (butterfly_valid) begin
          issues++;
          if (butterfly_address0 != {1'(view[age].frame % 2), butterfly_a(slot)}
              || butterfly_address1 != {1'(view[age].frame % 2), butterfly_b(slot)}
              || butterfly_twiddle != butterfly_k(slot)) begin
            fail($sformatf("slot %0d issues %0d,%0d twiddle %0d against the table", slot,
                           butterfly_address0, butterfly_address1, butterfly_twiddle));
          end
        end
        if (slot == 5'd31) begin
          if (issues != expected_issues) begin
            fail($sformatf("window issued %0d butterflies, %0d expected", issues, expected_issues));
          end
          if (issues == 32) begin
            windows_full <= windows_full + 1;
          end
        end
      end else if (butterfly_valid) begin
        fail("butterfly issued outside a window");
      end

      // Longest run of issues in consecutive cycles
      if (butterfly_valid) begin
        run_length <= run_length + 1;
        if (run_length + 1 > longest_run) begin
          longest_run <= run_length + 1;
        end
      end else begin
        run_length <= 0;
      end

      ages            <= view;
      window_issues   <= issues;
      window_expected <= expected_issues;
      window_active_q <= window_active;
      slot_q          <= slot;
    end
  end

  // ----------------------------------------------------------------------------
  // Producer and drain monitor
  // ----------------------------------------------------------------------------

  // Every entry carries the frame and stage of its last writer, stage 0
  // being the load. A butterfly of stage s must find stage s - 1 of one
  // frame in both operands, so a read before the write-back fails.
  typedef struct {
    bit written;
    bit drained;
    int frame;
    int stage;
  } tag_t;

  typedef struct {
    bit valid;
    int address0;
    int address1;
    int frame;
    int stage;
  } writeback_t;

  typedef struct {
    bit valid;
    int address;
    int frame;
  } load_t;

  tag_t        tags [32];
  writeback_t  writeback [8];
  writeback_t  skewed;
  load_t       loads [4];
  logic [4:0]  address0_q;
  logic [4:0]  address1_q;
  logic [4:0]  address2_q;
  logic [4:0]  drain_address_q;
  tag_t        drain_tag_q;
  int          drained [MAX_FRAMES];
  int          frames_done;
  int          bins_checked;
  int          butterflies_checked;
  int          tightest_distance;
  longint      last_progress;
  longint      producer_issue [32];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address0_q          <= '0;
      address1_q          <= '0;
      address2_q          <= '0;
      frames_done         <= 0;
      bins_checked        <= 0;
      butterflies_checked <= 0;
      tightest_distance   <= 1000;
      last_progress       <= 0;
      skewed              <= '{valid: 1'b0, address0: 0, address1: 0, frame: 0, stage: 0};
      for (int e = 0; e < 32; e++) begin
        tags[e] <= '{written: 1'b0, drained: 1'b0, frame: -1, stage: -1};
      end
      for (int i = 0; i < 8; i++) begin
        writeback[i] <= '{valid: 1'b0, address0: 0, address1: 0, frame: 0, stage: 0};
      end
      for (int i = 0; i < 4; i++) begin
        loads[i] <= '{valid: 1'b0, address: 0, frame: 0};
      end
    end else begin
      automatic tag_t       next_tags [32];
      automatic writeback_t due;
      automatic load_t      load_due;
      automatic int         stage;
      automatic int         frame;
      automatic int         position;
      automatic int         distance;
      automatic logic [4:0] a;
      automatic logic [4:0] b;
      next_tags = tags;

      // Butterfly reads from the address registers
      if (butterfly_valid) begin
        a = address0_q;
        b = address1_q;
        if (a != butterfly_address0 || b != butterfly_address1) begin
          fail("read addresses differ from the issued butterfly");
        end
        case (int'(b[3:0]) - int'(a[3:0]))
          1:       stage = 1;
          2:       stage = 2;
          4:       stage = 3;
          8:       stage = 4;
          default: stage = 0;
        endcase
        if (stage == 0 || a[4] != b[4]) begin
          fail($sformatf("butterfly pairs addresses %0d and %0d", a, b));
        end else if (!tags[a].written || !tags[b].written || tags[a].drained || tags[b].drained
                     || tags[a].frame != tags[b].frame || tags[a].stage != stage - 1 || tags[b].stage != stage - 1) begin
          fail($sformatf("stage %0d reads %0d (frame %0d stage %0d) and %0d (frame %0d stage %0d)", stage,
                         a, tags[a].frame, tags[a].stage, b, tags[b].frame, tags[b].stage));
        end else if (int'(a[4]) != tags[a].frame % 2) begin
          fail($sformatf("frame %0d read from the wrong bank", tags[a].frame));
        end
        distance = int'(cycle - ((producer_issue[a] > producer_issue[b]) ? producer_issue[a] : producer_issue[b]));
        if (distance < tightest_distance) begin
          tightest_distance <= distance;
        end
        writeback[int'((cycle + 6) % 8)] <= '{valid: 1'b1, address0: int'(a), address1: int'(b),
                                               frame: tags[a].frame, stage: stage};
        butterflies_checked <= butterflies_checked + 1;
      end

      // Write-back exactly six cycles after the read
      due = writeback[int'(cycle % 8)];
      writeback[int'(cycle % 8)].valid <= 1'b0;
      if (write0_enable != due.valid || write1_enable != due.valid) begin
        fail($sformatf("write-back enables %0b %0b, expected %0b", write0_enable, write1_enable, due.valid));
      end else if (due.valid && (int'(write0_address) != due.address0 || int'(write1_address) != due.address1)) begin
        fail("write-back addresses differ from the reads");
      end
      if (write0_enable && write1_enable && write0_address == write1_address) begin
        fail("W0 and W1 write one entry");
      end
      if (w2_enable && ((write0_enable && write0_address == w2_address) || (write1_enable && write1_address == w2_address))) begin
        fail("W2 and a butterfly port write one entry");
      end

      // Drains, checked when the bin leaves one cycle after the read
      if (bin_valid) begin
        frame    = drain_tag_q.frame;
        position = (frame >= 0 && frame < MAX_FRAMES) ? drained[frame] : 0;
        if (!drain_tag_q.written || drain_tag_q.stage != 4 || drain_tag_q.drained) begin
          fail($sformatf("drain of entry %0d holding frame %0d stage %0d", drain_address_q, frame, drain_tag_q.stage));
        end else if (bin_frame != 3'(frame % 8) || bin_index != drain_address_q[3:0] || int'(drain_address_q[4]) != frame % 2) begin
          fail($sformatf("bin marks frame %0d bin %0d for entry %0d of frame %0d", bin_frame, bin_index, drain_address_q, frame));
        end else if (bin_index != bitrev4(4'(position))) begin
          fail($sformatf("frame %0d drains bin %0d at position %0d", frame, bin_index, position));
        end else begin
          if (read2_data !== expected[frame*16+position]) begin
            fail($sformatf("frame %0d bin %0d is %09h, expected %09h", frame, bin_index, read2_data, expected[frame*16+position]));
          end
          drained[frame] = position + 1;
          bins_checked <= bins_checked + 1;
          last_progress <= cycle;
          if (position == 15) begin
            frames_done <= frames_done + 1;
          end
          if (next_tags[drain_address_q].frame == frame && next_tags[drain_address_q].stage == 4) begin
            next_tags[drain_address_q].drained = 1'b1;
          end
        end
      end
      // Loads through W2, three cycles after the sample read
      load_due = loads[int'(cycle % 4)];
      if (sample_read) begin
        loads[int'((cycle + 3) % 4)] <= '{valid: 1'b1, address: int'({load_bank, bitrev4(load_index)}),
                                           frame: taken / 16};
      end else begin
        loads[int'((cycle + 3) % 4)] <= '{valid: 1'b0, address: 0, frame: 0};
      end
      if (w2_enable != load_due.valid) begin
        fail($sformatf("W2 enable %0b, expected %0b", w2_enable, load_due.valid));
      end else if (w2_enable) begin
        if (int'(w2_address) != load_due.address) begin
          fail($sformatf("W2 address %0d, expected %0d", w2_address, load_due.address));
        end
        if (next_tags[w2_address].written && !next_tags[w2_address].drained
            && !(next_tags[w2_address].stage == 4 && address2_q == w2_address)) begin
          fail($sformatf("load of frame %0d overwrites undrained frame %0d stage %0d at %0d",
                         load_due.frame, next_tags[w2_address].frame, next_tags[w2_address].stage, w2_address));
        end
        next_tags[w2_address] = '{written: 1'b1, drained: 1'b0, frame: load_due.frame, stage: 0};
        producer_issue[w2_address] = -1000;
      end

      // Write-back tags, one cycle late on request to show the check bites
      if (raw_skew != 0) begin
        if (skewed.valid) begin
          next_tags[skewed.address0] = '{written: 1'b1, drained: 1'b0, frame: skewed.frame, stage: skewed.stage};
          next_tags[skewed.address1] = '{written: 1'b1, drained: 1'b0, frame: skewed.frame, stage: skewed.stage};
          producer_issue[skewed.address0] = cycle - 7;
          producer_issue[skewed.address1] = cycle - 7;
        end
        skewed <= due;
      end else if (due.valid) begin
        next_tags[due.address0] = '{written: 1'b1, drained: 1'b0, frame: due.frame, stage: due.stage};
        next_tags[due.address1] = '{written: 1'b1, drained: 1'b0, frame: due.frame, stage: due.stage};
        producer_issue[due.address0] = cycle - 6;
        producer_issue[due.address1] = cycle - 6;
      end

      drain_address_q <= address2_q;
      drain_tag_q     <= tags[address2_q];

      address0_q <= read0_address;
      address1_q <= read1_address;
      address2_q <= read2_address;
      tags       <= next_tags;
    end
  end

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    int seed;
    cycle       = 0;
    errors      = 0;
    raw_skew    = 0;
    corrupt_bin = -1;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("raw_skew=%d", raw_skew));
    first_phase = 1'($urandom);
    for (int f = 0; f < MAX_FRAMES; f++) begin
      drained[f] = 0;
    end
    for (int e = 0; e < 32; e++) begin
      producer_issue[e] = -1000;
    end

    plan_stimulus();
    $display("plan: %0d frames, %0d back to back, %0d with input gaps, %0d with tile pairs held, %0d random",
             total_frames, STEADY_FRAMES, GAP_FRAMES, PRESSURE_FRAMES, RANDOM_FRAMES);

    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // Watchdog on progress and on the whole run
    while (frames_done < total_frames) begin
      @(posedge clk);
      if (cycle - last_progress > longint'(PROGRESS_LIMIT)) begin
        fail($sformatf("no bin for %0d cycles, %0d of %0d frames done", PROGRESS_LIMIT, frames_done, total_frames));
        break;
      end
    end
    repeat (100) @(posedge clk);

    // Coverage of the plan
    for (int f = 0; f < total_frames; f++) begin
      if (drained[f] != 16) begin
        fail($sformatf("frame %0d drained %0d bins", f, drained[f]));
      end
    end
    if (frames_held == 0) begin
      fail("no frame was held back by the tile pairs");
    end
    if (windows_empty == 0) begin
      fail("no window ran without a new frame");
    end
    if (longest_run < 32 * (STEADY_FRAMES - 2)) begin
      fail($sformatf("longest run of issues %0d cycles", longest_run));
    end

    $display("FIGURE fft_windows %0d", windows);
    $display("FIGURE fft_windows_full %0d", windows_full);
    $display("FIGURE fft_windows_empty %0d", windows_empty);
    $display("FIGURE fft_windows_held %0d", windows_late);
    $display("FIGURE fft_frames_held %0d", frames_held);
    $display("FIGURE fft_longest_issue_run %0d", longest_run);
    $display("FIGURE fft_tightest_issue_distance %0d", tightest_distance);
    $display("FIGURE fft_butterflies_checked %0d", butterflies_checked);
    $display("FIGURE fft_bins_checked %0d", bins_checked);
    $display("FIGURE fft_model_frames %0d", model_frames);
    $display("FIGURE fft_cycles %0d", cycle);

    if (errors == 0) begin
      $display("FFT BENCH PASS");
      $finish;
    end else begin
      $display("FFT BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
