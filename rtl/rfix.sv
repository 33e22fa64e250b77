// ----------------------------------------------------------------------------
// rfix.sv
// RFI excision and moment engine, top level
// ----------------------------------------------------------------------------

`ifndef RFIX_LANES
`define RFIX_LANES 1
`endif

module rfix #(
  parameter int LANES = `RFIX_LANES
) (
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // Sample stream
  input  logic [31:0]  s_axis_tdata,
  input  logic [15:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // Record stream
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // Configuration ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_din,
  input  logic         ring_shift,
  input  logic         ring_update,
  output logic         ring_dout,

  // Scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  logic core_rst_n;
  logic ring_core_rst_n;

  rfix_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  rfix_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // ----------------------------------------------------------------------------
  // Input buffer and window
  // ----------------------------------------------------------------------------

  logic        read_phase;
  logic        frame_ready;
  logic        sample_read;
  logic [31:0] sample_data;
  logic        tag_pop;
  logic        tag_valid;
  logic [17:0] tag_data;

  rfix_input_buffer u_input_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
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

  logic        load_read;
  logic [3:0]  load_index;
  logic        load_bank;
  logic        w2_early_enable;
  logic [4:0]  w2_early_address;
  logic [35:0] w2_data;

  rfix_window u_window (
    .clk              (clk),
    .rst_n            (core_rst_n),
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

  // ----------------------------------------------------------------------------
  // FFT engine
  // ----------------------------------------------------------------------------

  logic        next_pair_free;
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
  logic [35:0] write0_data;
  logic        write1_early_enable;
  logic [4:0]  write1_early_address;
  logic [35:0] write1_data;
  logic        bin_valid;
  logic [3:0]  bin_index;
  logic [2:0]  bin_frame;

  rfix_fft_sequencer u_fft_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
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
    .rst_n                (core_rst_n),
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
    .rst_n                (core_rst_n),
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

  // ----------------------------------------------------------------------------
  // Power and tile buffer
  // ----------------------------------------------------------------------------

  logic        power_valid;
  logic [31:0] power_data;
  logic [3:0]  power_bin;
  logic [2:0]  power_frame;

  rfix_power u_power (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bin_valid   (bin_valid),
    .bin_data    (read2_data),
    .bin_index   (bin_index),
    .bin_frame   (bin_frame),
    .power_valid (power_valid),
    .power_data  (power_data),
    .power_bin   (power_bin),
    .power_frame (power_frame)
  );

  logic        detect_full;
  logic        next_pair_full;
  logic        detect_start;
  logic        detect_release;
  logic [1:0]  tile_read;
  logic [5:0]  tile_address;
  logic [31:0] tile_data0;
  logic [31:0] tile_data1;

  rfix_tile_buffer #(
    .LANES (LANES)
  ) u_tile_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .power_valid    (power_valid),
    .power_data     (power_data),
    .power_bin      (power_bin),
    .power_frame    (power_frame),
    .next_pair_free (next_pair_free),
    .detect_full    (detect_full),
    .next_pair_full (next_pair_full),
    .detect_start   (detect_start),
    .detect_release (detect_release),
    .tile_read      (tile_read),
    .tile_address   (tile_address),
    .tile_data0     (tile_data0),
    .tile_data1     (tile_data1)
  );

  // ----------------------------------------------------------------------------
  // Detector, cluster and accumulator
  // ----------------------------------------------------------------------------

  logic [11:0]      config_k;
  logic             config_excise;
  logic             config_neighbour;
  logic             config_frame;
  logic             config_new;
  logic             config_load;
  logic [127:0]     flags;
  logic             neighbour_enable;
  logic             frame_enable;
  logic [127:0]     cell_masked;
  logic [7:0]       frame_masked;
  logic             flagged;
  logic             accumulate_ready;
  logic             accumulate_valid;
  logic [LANES-1:0] accumulate_keep;
  logic [3:0]       accumulate_bin;
  logic [2:0]       accumulate_frame;
  logic             accumulate_last;
  logic             tile_flagged;
  logic             tile_frame_masked;
  logic             tile_new_config;
  logic             record_valid;
  logic             record_ready;
  logic [31:0]      record_power;
  logic [31:0]      record_lag_re;
  logic [31:0]      record_lag_im;
  logic [7:0]       record_count;
  logic [7:0]       record_flags;

  rfix_detector #(
    .LANES (LANES)
  ) u_detector (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .detect_full       (detect_full),
    .next_pair_full    (next_pair_full),
    .detect_start      (detect_start),
    .detect_release    (detect_release),
    .tile_read         (tile_read),
    .tile_address      (tile_address),
    .tile_data0        (tile_data0),
    .tile_data1        (tile_data1),
    .config_k          (config_k),
    .config_excise     (config_excise),
    .config_neighbour  (config_neighbour),
    .config_frame      (config_frame),
    .config_new        (config_new),
    .config_load       (config_load),
    .flags             (flags),
    .neighbour_enable  (neighbour_enable),
    .frame_enable      (frame_enable),
    .cell_masked       (cell_masked),
    .frame_masked      (frame_masked),
    .flagged           (flagged),
    .record_valid      (record_valid),
    .accumulate_ready  (accumulate_ready),
    .accumulate_valid  (accumulate_valid),
    .accumulate_keep   (accumulate_keep),
    .accumulate_bin    (accumulate_bin),
    .accumulate_frame  (accumulate_frame),
    .accumulate_last   (accumulate_last),
    .tile_flagged      (tile_flagged),
    .tile_frame_masked (tile_frame_masked),
    .tile_new_config   (tile_new_config)
  );

  rfix_cluster u_cluster (
    .flags            (flags),
    .neighbour_enable (neighbour_enable),
    .frame_enable     (frame_enable),
    .cell_masked      (cell_masked),
    .frame_masked     (frame_masked),
    .flagged          (flagged)
  );

  rfix_accumulator #(
    .LANES (LANES)
  ) u_accumulator (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .tile_data0        (tile_data0),
    .tile_data1        (tile_data1),
    .accumulate_valid  (accumulate_valid),
    .accumulate_keep   (accumulate_keep),
    .accumulate_bin    (accumulate_bin),
    .accumulate_frame  (accumulate_frame),
    .accumulate_last   (accumulate_last),
    .tile_flagged      (tile_flagged),
    .tile_frame_masked (tile_frame_masked),
    .tile_new_config   (tile_new_config),
    .accumulate_ready  (accumulate_ready),
    .record_valid      (record_valid),
    .record_ready      (record_ready),
    .record_power      (record_power),
    .record_lag_re     (record_lag_re),
    .record_lag_im     (record_lag_im),
    .record_count      (record_count),
    .record_flags      (record_flags)
  );

  // ----------------------------------------------------------------------------
  // Record output
  // ----------------------------------------------------------------------------

  logic       record_sent;
  logic [7:0] sent_flags;

  rfix_record_out u_record_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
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

  // ----------------------------------------------------------------------------
  // Configuration ring
  // ----------------------------------------------------------------------------

  rfix_config_ring u_config_ring (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_core_rst_n),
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

  // ----------------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------------

  // The flow stitches the chains and connects their tails here, so the
  // outputs stay at 0 in the functional mode.
  assign scan_out = scan_mode ? scan_in : 8'b0;

endmodule
