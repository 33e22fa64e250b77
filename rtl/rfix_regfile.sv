// ----------------------------------------------------------------------------
// rfix_regfile.sv
// FFT register file, 32 x 36 bits, three ports each way
// ----------------------------------------------------------------------------

module rfix_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [4:0]  read0_address,
  input  logic [4:0]  read1_address,
  input  logic [4:0]  read2_address,
  output logic [35:0] read0_data,
  output logic [35:0] read1_data,
  output logic [35:0] read2_data,

  // Write enables and addresses lead their data by one cycle
  input  logic        write0_early_enable,
  input  logic [4:0]  write0_early_address,
  input  logic [35:0] write0_data,
  input  logic        write1_early_enable,
  input  logic [4:0]  write1_early_address,
  input  logic [35:0] write1_data,
  input  logic        write2_early_enable,
  input  logic [4:0]  write2_early_address,
  input  logic [35:0] write2_data
);

  localparam int ENTRIES    = 32;
  localparam int GROUPS     = 4;
  localparam int GROUP_BITS = 36 / GROUPS;

  logic [ENTRIES-1:0] read0_select_q;
  logic [ENTRIES-1:0] read1_select_q;
  logic [ENTRIES-1:0] read2_select_q;
  logic [35:0]        entry [ENTRIES];

  // ----------------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------------

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        hit0;
    logic        hit1;
    logic        hit2;
    logic        write_q;
    logic        entry_clk;
    logic [35:0] next_value;
    logic [35:0] value;

    assign hit0 = write0_early_enable && (write0_early_address == 5'(i));
    assign hit1 = write1_early_enable && (write1_early_address == 5'(i));
    assign hit2 = write2_early_enable && (write2_early_address == 5'(i));

    // The write selects are decoded a cycle ahead of the data, so that the
    // clock gate and the 36 data muxes of an entry start from registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_q <= 1'b0;
      end else begin
        write_q <= hit0 | hit1 | hit2;
      end
    end

    rfix_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_q),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // Each group of bits has its own copy of the selects, so that one copy
    // drives nine data muxes instead of 36 across the entry's spread. The
    // flow keeps the copies from being merged in synthesis.
    for (genvar j = 0; j < GROUPS; j++) begin : g_group
      logic select1_q;
      logic select2_q;

      always_ff @(posedge clk) begin
        select1_q <= hit1;
        select2_q <= hit2;
      end

      // Write priority
      always_comb begin
        if (select2_q) begin
          next_value[GROUP_BITS*j +: GROUP_BITS] = write2_data[GROUP_BITS*j +: GROUP_BITS];
        end else if (select1_q) begin
          next_value[GROUP_BITS*j +: GROUP_BITS] = write1_data[GROUP_BITS*j +: GROUP_BITS];
        end else begin
          next_value[GROUP_BITS*j +: GROUP_BITS] = write0_data[GROUP_BITS*j +: GROUP_BITS];
        end
      end
    end

    always_ff @(posedge entry_clk) begin
      value <= next_value;
    end

    assign entry[i] = value;
  end

  // ----------------------------------------------------------------------------
  // Read ports
  // ----------------------------------------------------------------------------

  function automatic logic [35:0] selected(input logic [ENTRIES-1:0] select);
    logic [35:0] value;
    value = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      value = value | (entry[i] & {36{select[i]}});
    end
    return value;
  endfunction

  // The address registers hold the decoded address, so that each select
  // drives one entry's 36 bits and the read is a flat AND-OR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read0_select_q <= '0;
      read1_select_q <= '0;
      read2_select_q <= '0;
    end else begin
      read0_select_q <= ENTRIES'(1) << read0_address;
      read1_select_q <= ENTRIES'(1) << read1_address;
      read2_select_q <= ENTRIES'(1) << read2_address;
    end
  end

  // Operand registers
  always_ff @(posedge clk) begin
    read0_data <= selected(read0_select_q);
    read1_data <= selected(read1_select_q);
    read2_data <= selected(read2_select_q);
  end

endmodule
