// ----------------------------------------------------------------------------
// rfix_input_buffer.sv
// Sample stream slave, sample FIFO and dwell tags
// ----------------------------------------------------------------------------

module rfix_input_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Sample stream
  input  logic [31:0] s_axis_tdata,
  input  logic [15:0] s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // Read port to the window
  output logic        read_phase,
  output logic        frame_ready,
  input  logic        sample_read,
  output logic [31:0] sample_data,

  // Dwell tags to the record output
  input  logic        tag_pop,
  output logic        tag_valid,
  output logic [17:0] tag_data
);

  localparam logic [6:0] LAST_PULSE = 7'd127;

  typedef enum logic [1:0] {
    MODE_STORE   = 2'd0,
    MODE_PAD     = 2'd1,
    MODE_DISCARD = 2'd2
  } mode_t;

  logic        staging_valid;
  logic [31:0] staging_data;
  logic [15:0] staging_user;
  logic        staging_last;
  logic        staging_valid_next;
  logic        accept;
  logic        staging_clk;

  mode_t       mode;
  mode_t       mode_next;
  logic [6:0]  pulse;
  logic        last_pulse;
  logic [15:0] dwell_user;
  logic        dwell_start;
  logic        dwell_clk;

  logic        write_slot;
  logic        fifo_full;
  logic        tag_full;
  logic        store_sample;
  logic        store_pad;
  logic        discard_sample;
  logic        consume;
  logic        sram_write;
  logic [8:0]  write_address;
  logic [8:0]  read_address;
  logic [8:0]  sram_address;
  logic [31:0] sram_write_data;
  logic [9:0]  fill_count;
  logic [9:0]  fill_count_next;

  logic        tag_push;
  logic        tag_pop_taken;
  logic [17:0] tag_push_data;
  logic [17:0] tag_memory [8];
  logic [2:0]  tag_write_address;
  logic [2:0]  tag_read_address;
  logic [3:0]  tag_count;
  logic [3:0]  tag_count_next;
  logic        tag_clk;

  logic        consume_possible_next;
  logic        ready_next;

  // ==========================================================================
  // Slot phase
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_phase <= 1'b0;
    end else begin
      read_phase <= !read_phase;
    end
  end

  assign write_slot = !read_phase;

  // ==========================================================================
  // Staging register
  // ==========================================================================

  assign accept             = s_axis_tvalid & s_axis_tready;
  assign staging_valid_next = accept | (staging_valid & !consume);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_valid <= 1'b0;
    end else begin
      staging_valid <= staging_valid_next;
    end
  end

  rfix_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (accept) begin
      staging_data <= s_axis_tdata;
      staging_user <= s_axis_tuser;
      staging_last <= s_axis_tlast;
    end
  end

  // ==========================================================================
  // Dwell framing
  // ==========================================================================

  assign fifo_full  = fill_count[9];
  assign tag_full   = tag_count[3];
  assign last_pulse = pulse == LAST_PULSE;

  assign store_sample   = write_slot & staging_valid & (mode == MODE_STORE) & !fifo_full & !tag_full;
  assign store_pad      = write_slot & (mode == MODE_PAD) & !fifo_full & !tag_full;
  assign discard_sample = write_slot & staging_valid & (mode == MODE_DISCARD);
  assign consume        = store_sample | discard_sample;
  assign sram_write     = store_sample | store_pad;

  always_comb begin
    mode_next = mode;
    if (store_sample & staging_last & !last_pulse) begin
      mode_next = MODE_PAD;
    end else if (store_sample & !staging_last & last_pulse) begin
      mode_next = MODE_DISCARD;
    end else if (store_pad & last_pulse) begin
      mode_next = MODE_STORE;
    end else if (discard_sample & staging_last) begin
      mode_next = MODE_STORE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode  <= MODE_STORE;
      pulse <= '0;
    end else begin
      mode <= mode_next;
      if (sram_write) begin
        pulse <= pulse + 7'd1;
      end
    end
  end

  // Channel and gate of the dwell's first sample
  assign dwell_start = store_sample & (pulse == 7'd0);

  rfix_clock_gate u_dwell_gate (
    .clk         (clk),
    .enable      (dwell_start),
    .test_enable (scan_en),
    .gated_clk   (dwell_clk)
  );

  always_ff @(posedge dwell_clk) begin
    if (dwell_start) begin
      dwell_user <= staging_user;
    end
  end

  // ==========================================================================
  // Sample FIFO
  // ==========================================================================

  assign sram_address    = read_phase ? read_address : write_address;
  assign sram_write_data = (mode == MODE_PAD) ? 32'd0 : staging_data;

  rfix_sram_512x32 u_input_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .write      (sram_write),
    .read       (sample_read),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sample_data)
  );

  assign fill_count_next = fill_count + 10'(sram_write) - 10'(sample_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address  <= '0;
      fill_count    <= '0;
      frame_ready   <= 1'b0;
    end else begin
      if (sram_write) begin
        write_address <= write_address + 9'd1;
      end
      if (sample_read) begin
        read_address <= read_address + 9'd1;
      end
      fill_count  <= fill_count_next;
      frame_ready <= fill_count_next >= 10'd16;
    end
  end

  // ==========================================================================
  // Dwell tag FIFO
  // ==========================================================================

  assign tag_push      = sram_write & last_pulse;
  assign tag_push_data = {store_pad, store_sample & !staging_last, dwell_user};
  assign tag_pop_taken = tag_pop & tag_valid;

  rfix_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_push),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (tag_push) begin
      tag_memory[tag_write_address] <= tag_push_data;
    end
  end

  assign tag_count_next = tag_count + 4'(tag_push) - 4'(tag_pop_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write_address <= '0;
      tag_read_address  <= '0;
      tag_count         <= '0;
      tag_valid         <= 1'b0;
    end else begin
      if (tag_push) begin
        tag_write_address <= tag_write_address + 3'd1;
      end
      if (tag_pop_taken) begin
        tag_read_address <= tag_read_address + 3'd1;
      end
      tag_count <= tag_count_next;
      tag_valid <= tag_count_next != 4'd0;
    end
  end

  assign tag_data = tag_memory[tag_read_address];

  // ==========================================================================
  // Stream ready
  // ==========================================================================

  // The next cycle is a write slot when this one is a read slot. Ready rises
  // only if the staging register will be empty or drained in that cycle.
  assign consume_possible_next = read_phase
                               & ((mode_next == MODE_DISCARD)
                                | ((mode_next == MODE_STORE) & !fill_count_next[9] & !tag_count_next[3]));

  assign ready_next = (mode_next != MODE_PAD) & (!staging_valid_next | consume_possible_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

endmodule
