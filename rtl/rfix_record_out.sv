// ----------------------------------------------------------------------------
// rfix_record_out.sv
// Record assembly and output stream master
// ----------------------------------------------------------------------------

module rfix_record_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Records from the accumulator
  input  logic         record_valid,
  output logic         record_ready,
  input  logic [31:0]  record_power,
  input  logic [31:0]  record_lag_re,
  input  logic [31:0]  record_lag_im,
  input  logic [7:0]   record_count,
  input  logic [7:0]   record_flags,

  // Dwell tags from the input buffer
  output logic         tag_pop,
  input  logic         tag_valid,
  input  logic [17:0]  tag_data,

  // Record stream
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // Status to the configuration ring
  output logic         record_sent,
  output logic [7:0]   sent_flags
);

  logic [1:0][127:0] entry;
  logic [1:0]        entry_load;
  logic [1:0]        entry_clk;
  logic              output_clk;
  logic [127:0]      assembled;
  logic [7:0]        status;
  logic              take;
  logic              load_enable;
  logic              send;
  logic              write_pointer;
  logic              read_pointer;
  logic [1:0]        entry_count;

  // ==========================================================================
  // Record assembly
  // ==========================================================================

  assign record_ready = !entry_count[1] & tag_valid;
  assign take         = record_valid & record_ready;
  assign tag_pop      = take;

  // Short and long come from the dwell's tag
  assign status = {record_flags[7:5], tag_data[16], tag_data[17], record_flags[2:0]};

  assign assembled = {tag_data[11:0],
                      tag_data[15:12],
                      status,
                      record_count,
                      record_lag_im,
                      record_lag_re,
                      record_power};

  // ==========================================================================
  // Two-entry buffer
  // ==========================================================================

  // Each entry loads once a record, so its clock runs only on its load
  for (genvar i = 0; i < 2; i++) begin : g_entry
    assign entry_load[i] = take & (write_pointer == 1'(i));

    rfix_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      if (entry_load[i]) begin
        entry[i] <= assembled;
      end
    end
  end

  // m_axis_tready reaches the load enable without a register, because a
  // registered ready would present each record twice.
  assign load_enable = !m_axis_tvalid | m_axis_tready;
  assign send        = load_enable & (entry_count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      entry_count   <= '0;
    end else begin
      if (take) begin
        write_pointer <= !write_pointer;
      end
      if (send) begin
        read_pointer <= !read_pointer;
      end
      entry_count <= entry_count + 2'(take) - 2'(send);
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (load_enable) begin
      m_axis_tvalid <= entry_count != 2'd0;
    end
  end

  // The gate's enable comes from m_axis_tready like the load enable, so it
  // is timed from the port to the gate's early clock
  rfix_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (send) begin
      m_axis_tdata <= entry[read_pointer];
    end
  end

  // ==========================================================================
  // Sent records
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_sent <= 1'b0;
    end else begin
      record_sent <= m_axis_tvalid & m_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    sent_flags <= m_axis_tdata[111:104];
  end

endmodule
