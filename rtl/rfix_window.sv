// ----------------------------------------------------------------------------
// rfix_window.sv
// Hann window and register file load port
// ----------------------------------------------------------------------------

module rfix_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        load_read,
  input  logic [3:0]  load_index,
  input  logic        load_bank,

  output logic        sample_read,
  input  logic [31:0] sample_data,

  output logic        w2_early_enable,
  output logic [4:0]  w2_early_address,
  output logic [35:0] w2_data
);

  // Periodic Hann window, rhe(16384 * (1 - cos(2 pi n / 16)))
  function automatic logic [15:0] hann(input logic [3:0] n);
    case (n)
      4'd0:    return 16'd0;
      4'd1:    return 16'd1247;
      4'd2:    return 16'd4799;
      4'd3:    return 16'd10114;
      4'd4:    return 16'd16384;
      4'd5:    return 16'd22654;
      4'd6:    return 16'd27969;
      4'd7:    return 16'd31521;
      4'd8:    return 16'd32768;
      4'd9:    return 16'd31521;
      4'd10:   return 16'd27969;
      4'd11:   return 16'd22654;
      4'd12:   return 16'd16384;
      4'd13:   return 16'd10114;
      4'd14:   return 16'd4799;
      default: return 16'd1247;
    endcase
  endfunction

  // Products are kept modulo 2^32, which holds every bit of a rounded result
  localparam int WIDTH  = 32;
  localparam int DIGITS = 9;
  localparam int ROWS   = DIGITS + 1;
  localparam int LEVELS = 5;

  // Radix-4 Booth digits of a coefficient as {negative, two, one}
  function automatic logic [3*DIGITS-1:0] booth_code(input logic [15:0] coefficient);
    logic [2*DIGITS:0] extended;
    logic [2:0]        code;
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;
    logic [DIGITS-1:0] negative;
    extended = {2'b00, coefficient, 1'b0};
    for (int j = 0; j < DIGITS; j++) begin
      code        = extended[2*j +: 3];
      one[j]      = code[1] ^ code[0];
      two[j]      = (code == 3'b100) || (code == 3'b011);
      negative[j] = code[2];
    end
    return {negative, two, one};
  endfunction

  // Each Booth row stands as its 18-bit value plus 2^17 with the top bit
  // inverted. The constant takes the 2^17 back and adds the rounding 2^13.
  function automatic logic [WIDTH-1:0] row_constant();
    logic [WIDTH-1:0] total;
    total = WIDTH'(1) << 13;
    for (int j = 0; j < DIGITS; j++) begin
      total = total - (WIDTH'(1) << (17 + 2 * j));
    end
    return total;
  endfunction

  function automatic int row_count(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  logic                window_clk;
  logic                read_valid_q;
  logic [3:0]          read_index_q;
  logic                read_bank_q;
  logic                coefficient_valid_q;
  logic [4:0]          coefficient_address_q;
  logic [3*DIGITS-1:0] coefficient_code_q;

  assign sample_read = load_read;

  // ----------------------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------------------

  rfix_clock_gate u_gate (
    .clk         (clk),
    .enable      (load_read | read_valid_q | coefficient_valid_q),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // ----------------------------------------------------------------------------
  // Read and coefficient stages
  // ----------------------------------------------------------------------------

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q        <= 1'b0;
      coefficient_valid_q <= 1'b0;
    end else begin
      read_valid_q        <= load_read;
      coefficient_valid_q <= read_valid_q;
    end
  end

  // Address {bank, bitrev4(n)}
  always_ff @(posedge window_clk) begin
    read_index_q          <= load_index;
    read_bank_q           <= load_bank;
    coefficient_address_q <= {read_bank_q, read_index_q[0], read_index_q[1], read_index_q[2], read_index_q[3]};
    coefficient_code_q    <= booth_code(hann(read_index_q));
  end

  // ----------------------------------------------------------------------------
  // Multiply and round
  // ----------------------------------------------------------------------------

  for (genvar c = 0; c < 2; c++) begin : g_component
    logic [15:0]      multiplicand;
    logic [WIDTH-1:0] booth_row [ROWS];
    logic [WIDTH-1:0] sum_q;
    logic [WIDTH-1:0] carry_q;
    logic [WIDTH-1:0] biased;

    assign multiplicand = sample_data[16*c +: 16];

    // Booth rows
    for (genvar j = 0; j < DIGITS; j++) begin : g_digit
      logic        one;
      logic        two;
      logic        negative;
      logic [17:0] magnitude;
      logic [17:0] selected;

      assign one      = coefficient_code_q[j];
      assign two      = coefficient_code_q[DIGITS+j];
      assign negative = coefficient_code_q[2*DIGITS+j];

      assign magnitude = one ? {{2{multiplicand[15]}}, multiplicand}
                       : two ? {multiplicand[15], multiplicand, 1'b0}
                       : '0;

      assign selected = magnitude ^ {18{negative}};

      // The previous digit's negation bit sits in the two free bits below
      if (j == 0) begin : g_first
        assign booth_row[j] = WIDTH'({~selected[17], selected[16:0]});
      end else begin : g_next
        assign booth_row[j] = WIDTH'({~selected[17], selected[16:0], 1'b0, coefficient_code_q[2*DIGITS+j-1]}) << (2 * j - 2);
      end
    end

    assign booth_row[DIGITS] = row_constant() | (WIDTH'(coefficient_code_q[3*DIGITS-1]) << (2 * DIGITS - 2));

    // Carry-save tree, three rows into two per level
    for (genvar l = 0; l <= LEVELS; l++) begin : g_level
      logic [WIDTH-1:0] rows [ROWS];

      if (l == 0) begin : g_input
        for (genvar r = 0; r < ROWS; r++) begin : g_row
          assign rows[r] = booth_row[r];
        end
      end else begin : g_reduce
        localparam int COUNT  = row_count(l - 1);
        localparam int GROUPS = COUNT / 3;

        for (genvar g = 0; g < GROUPS; g++) begin : g_adder
          logic [WIDTH-1:0] x;
          logic [WIDTH-1:0] y;
          logic [WIDTH-1:0] z;

          assign x = g_level[l-1].rows[3*g];
          assign y = g_level[l-1].rows[3*g+1];
          assign z = g_level[l-1].rows[3*g+2];

          assign rows[2*g]   = x ^ y ^ z;
          assign rows[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
        end

        for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
          assign rows[r-GROUPS] = g_level[l-1].rows[r];
        end

        for (genvar r = row_count(l); r < ROWS; r++) begin : g_unused
          assign rows[r] = '0;
        end
      end
    end

    always_ff @(posedge window_clk) begin
      sum_q   <= g_level[LEVELS].rows[0];
      carry_q <= g_level[LEVELS].rows[1];
    end

    // The final add runs in the write cycle, where the load port has slack.
    // The rounding 2^13 is already in, so a tie leaves bits 13:0 all zero.
    assign biased = sum_q + carry_q;

    assign w2_data[18*c +: 18] = {biased[31:15], biased[14] & (|biased[13:0])};
  end

  // ----------------------------------------------------------------------------
  // Load port
  // ----------------------------------------------------------------------------

  // The register file decodes the load address a cycle ahead of the data,
  // so the enable and the address leave from the coefficient stage
  assign w2_early_enable  = coefficient_valid_q;
  assign w2_early_address = coefficient_address_q;

endmodule
