// ----------------------------------------------------------------------------
// rfix_fft_sequencer.sv
// FFT window timing, schedule issue, loads and drains
// ----------------------------------------------------------------------------

module rfix_fft_sequencer
  import rfix_fft_schedule_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       read_phase,
  input  logic       frame_ready,
  input  logic       next_pair_free,

  output logic       load_read,
  output logic [3:0] load_index,
  output logic       load_bank,

  output logic [4:0] read0_address,
  output logic [4:0] read1_address,
  output logic [4:0] read2_address,

  output logic       butterfly_valid,
  output logic [2:0] butterfly_twiddle,
  output logic [4:0] butterfly_address0,
  output logic [4:0] butterfly_address1,

  output logic       bin_valid,
  output logic [3:0] bin_index,
  output logic [2:0] bin_frame
);

  // Oldest frame age in the table
  function automatic int oldest_age();
    int age;
    age = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (int'(butterfly_age(5'(s))) > age) begin
        age = int'(butterfly_age(5'(s)));
      end
      if (drain_valid(5'(s)) && int'(drain_age(5'(s))) > age) begin
        age = int'(drain_age(5'(s)));
      end
    end
    return age;
  endfunction

  localparam int AGES = oldest_age() + 1;

  typedef struct packed {
    logic       valid;
    logic [2:0] index;
  } frame_t;

  logic              window_active;
  logic [4:0]        slot;
  logic [2:0]        frame_count;

  // The records by age are packed arrays because Icarus cannot select a
  // member of an unpacked array element
  frame_t [AGES-1:0] frame_q;
  frame_t [AGES-1:0] frame_view;

  // ----------------------------------------------------------------------------
  // Window start
  // ----------------------------------------------------------------------------

  // The lead slot is the one whose addresses go into the register file's
  // address registers now, to be read in the next cycle
  logic [4:0] lead_slot;
  logic       boundary;
  logic       in_flight;
  logic       frame_take;
  logic       start;
  logic       lead_active;

  assign lead_slot = window_active ? slot + 5'd1 : 5'd0;
  assign boundary  = (lead_slot == 5'd0);

  always_comb begin
    in_flight = 1'b0;
    for (int a = 0; a < AGES - 1; a++) begin
      in_flight = in_flight | frame_q[a].valid;
    end
  end

  // A dwell's first frame is loaded only while the next tile pair is free.
  // Otherwise its window would also carry the last drains of the previous
  // dwell, so that dwell's pair would not be full until after the release.
  assign frame_take = frame_ready && ((frame_count != 3'd0) || next_pair_free);

  // Slot 0 must be a read slot of the input SRAM, so a window is started
  // from a write slot
  assign start       = boundary && !read_phase && (frame_take || in_flight);
  assign lead_active = boundary ? start : 1'b1;

  // ----------------------------------------------------------------------------
  // Frame records by age
  // ----------------------------------------------------------------------------

  // At a boundary the records are seen as they will be once the window starts
  always_comb begin
    if (boundary) begin
      frame_view[0].valid = frame_take;
      frame_view[0].index = frame_count;
      for (int a = 1; a < AGES; a++) begin
        frame_view[a] = frame_q[a-1];
      end
    end else begin
      for (int a = 0; a < AGES; a++) begin
        frame_view[a] = frame_q[a];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      slot          <= '0;
      frame_count   <= '0;
      for (int a = 0; a < AGES; a++) begin
        frame_q[a] <= '0;
      end
    end else begin
      window_active <= lead_active;
      if (lead_active) begin
        slot <= lead_slot;
      end
      if (start) begin
        for (int a = 0; a < AGES; a++) begin
          frame_q[a] <= frame_view[a];
        end
        if (frame_take) begin
          frame_count <= frame_count + 3'd1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Schedule lookup
  // ----------------------------------------------------------------------------

  frame_t butterfly_frame;
  frame_t drain_frame;

  assign butterfly_frame = frame_view[butterfly_age(lead_slot)];
  assign drain_frame     = frame_view[drain_age(lead_slot)];

  assign read0_address = {butterfly_frame.index[0], butterfly_a(lead_slot)};
  assign read1_address = {butterfly_frame.index[0], butterfly_b(lead_slot)};
  assign read2_address = {drain_frame.index[0], drain_address(lead_slot)};

  // ----------------------------------------------------------------------------
  // Issue, load and drain registers
  // ----------------------------------------------------------------------------

  logic       drain_valid_q;
  logic [3:0] drain_index_q;
  logic [2:0] drain_frame_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      butterfly_valid <= 1'b0;
      load_read       <= 1'b0;
      drain_valid_q   <= 1'b0;
      bin_valid       <= 1'b0;
    end else begin
      butterfly_valid <= lead_active && butterfly_frame.valid;
      load_read       <= lead_active && !lead_slot[0] && frame_view[0].valid;
      drain_valid_q   <= lead_active && drain_valid(lead_slot) && drain_frame.valid;
      bin_valid       <= drain_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    butterfly_twiddle  <= butterfly_k(lead_slot);
    butterfly_address0 <= read0_address;
    butterfly_address1 <= read1_address;
    load_index         <= lead_slot[4:1];
    load_bank          <= frame_view[0].index[0];
    drain_index_q      <= drain_address(lead_slot);
    drain_frame_q      <= drain_frame.index;
    bin_index          <= drain_index_q;
    bin_frame          <= drain_frame_q;
  end

endmodule
