// ----------------------------------------------------------------------------
// rfix_butterfly.sv
// Radix-2 butterfly with halving and round half to even
// ----------------------------------------------------------------------------

module rfix_butterfly (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        issue_valid,
  input  logic [2:0]  issue_twiddle,
  input  logic [4:0]  issue_address0,
  input  logic [4:0]  issue_address1,
  input  logic [35:0] operand_a,
  input  logic [35:0] operand_b,

  output logic        write0_early_enable,
  output logic [4:0]  write0_early_address,
  output logic [35:0] write0_data,
  output logic        write1_early_enable,
  output logic [4:0]  write1_early_address,
  output logic [35:0] write1_data
);

  // Sums are kept modulo 2^33, which holds every bit of a rounded result
  localparam int WIDTH          = 33;
  localparam int DIGITS         = 8;
  localparam int ROWS           = 2 * DIGITS + 2;
  localparam int LEVELS         = 6;
  localparam int SPLIT_LEVEL    = 3;
  localparam int SPLIT_ROWS     = 6;
  localparam int RESULT_STAGES  = 3;
  localparam int ADDRESS_STAGES = RESULT_STAGES - 1;

  // Twiddle W16^k as {rhe(2^14 cos), rhe(2^14 sin)}, whose imaginary part
  // is the negated sine
  function automatic logic [31:0] twiddle(input logic [2:0] k);
    case (k)
      3'd0:    return {16'sd16384,  16'sd0};
      3'd1:    return {16'sd15137,  16'sd6270};
      3'd2:    return {16'sd11585,  16'sd11585};
      3'd3:    return {16'sd6270,   16'sd15137};
      3'd4:    return {16'sd0,      16'sd16384};
      3'd5:    return {-16'sd6270,  16'sd15137};
      3'd6:    return {-16'sd11585, 16'sd11585};
      default: return {-16'sd15137, 16'sd6270};
    endcase
  endfunction

  localparam logic [WIDTH-1:0] ROUND = WIDTH'(1) << 14;

  // Each Booth row stands as its 20-bit value plus 2^19 with the top bit
  // inverted, so the 2^19 of every row is taken back here in one constant.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int j = 0; j < 2 * DIGITS; j++) begin
      total = total - (WIDTH'(1) << (19 + 2 * (j % DIGITS)));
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

  // Radix-4 Booth digits of a coefficient as {negative, two, one}
  function automatic logic [3*DIGITS-1:0] booth_code(input logic [15:0] coefficient);
    logic [16:0]       extended;
    logic [2:0]        code;
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;
    logic [DIGITS-1:0] negative;
    extended = {coefficient, 1'b0};
    for (int j = 0; j < DIGITS; j++) begin
      code        = extended[2*j +: 3];
      one[j]      = code[1] ^ code[0];
      two[j]      = (code == 3'b100) || (code == 3'b011);
      negative[j] = code[2];
    end
    return {negative, two, one};
  endfunction

  // ----------------------------------------------------------------------------
  // Issue registers
  // ----------------------------------------------------------------------------

  // The twiddle is decoded into Booth digits while the operands are read,
  // so the product stage starts from registered selects
  logic [15:0]         cosine;
  logic [15:0]         sine;
  logic                issue_valid_q;
  logic [3*DIGITS-1:0] cosine_code_q;
  logic [3*DIGITS-1:0] sine_code_q;
  logic [3*DIGITS-1:0] minus_sine_code_q;
  logic [4:0]          issue_address0_q;
  logic [4:0]          issue_address1_q;

  assign {cosine, sine} = twiddle(issue_twiddle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    cosine_code_q     <= booth_code(cosine);
    sine_code_q       <= booth_code(sine);
    minus_sine_code_q <= booth_code(-sine);
    issue_address0_q  <= issue_address0;
    issue_address1_q  <= issue_address1;
  end

  // ----------------------------------------------------------------------------
  // Complex product in carry-save form
  // ----------------------------------------------------------------------------

  // Component 0 is t.re = b.re * cos + b.im * sin and component 1 is
  // t.im = b.im * cos - b.re * sin. The tree is registered after its third
  // level, because the routed product stage missed the period by 2.15 ns
  // in one cycle. The write-back slot stays six cycles after the read.

  // Registers are packed arrays, so that every reader of the RTL gives
  // their bits the same names and indices as the synthesized netlist
  logic [WIDTH-1:0]                      product_row [2][ROWS];
  logic [1:0][SPLIT_ROWS-1:0][WIDTH-1:0] split_q;
  logic [1:0][WIDTH-1:0]                 product_sum_q;
  logic [1:0][WIDTH-1:0]                 product_carry_q;

  for (genvar c = 0; c < 2; c++) begin : g_component
    logic [DIGITS-1:0] negative [2];

    // Booth rows
    for (genvar p = 0; p < 2; p++) begin : g_product
      logic [17:0]         multiplicand;
      logic [3*DIGITS-1:0] code;

      assign multiplicand = (p == 0) ? operand_b[17:0] : operand_b[35:18];
      assign code         = (c == 0) ? ((p == 0) ? cosine_code_q     : sine_code_q)
                                     : ((p == 0) ? minus_sine_code_q : cosine_code_q);

      for (genvar j = 0; j < DIGITS; j++) begin : g_digit
        logic             one;
        logic             two;
        logic [19:0]      magnitude;
        logic [19:0]      selected;
        logic [WIDTH-1:0] row;

        assign one            = code[j];
        assign two            = code[DIGITS+j];
        assign negative[p][j] = code[2*DIGITS+j];

        assign magnitude = one ? {{2{multiplicand[17]}}, multiplicand}
                         : two ? {multiplicand[17], multiplicand, 1'b0}
                         : '0;

        assign selected = magnitude ^ {20{negative[p][j]}};

        // The previous digit's negation bit sits in the two free bits below
        if (j == 0) begin : g_first
          assign row = WIDTH'({~selected[19], selected[18:0]});
        end else begin : g_next
          assign row = WIDTH'({~selected[19], selected[18:0], 1'b0, negative[p][j-1]}) << (2 * j - 2);
        end

        assign product_row[c][p*DIGITS+j] = row;
      end
    end

    // Constant row and the last negation bits
    assign product_row[c][2*DIGITS]   = sign_constant() | (WIDTH'(negative[0][DIGITS-1]) << (2 * DIGITS - 2));
    assign product_row[c][2*DIGITS+1] = WIDTH'(negative[1][DIGITS-1]) << (2 * DIGITS - 2);

    // Carry-save tree, three rows into two per level
    for (genvar l = 0; l <= LEVELS; l++) begin : g_level
      logic [WIDTH-1:0] rows [ROWS];

      if (l == 0) begin : g_input
        for (genvar r = 0; r < ROWS; r++) begin : g_row
          assign rows[r] = product_row[c][r];
        end
      end else begin : g_reduce
        localparam int COUNT  = row_count(l - 1);
        localparam int GROUPS = COUNT / 3;

        logic [WIDTH-1:0] source [ROWS];

        for (genvar r = 0; r < ROWS; r++) begin : g_source
          if (l - 1 == SPLIT_LEVEL && r < SPLIT_ROWS) begin : g_split
            assign source[r] = split_q[c][r];
          end else begin : g_direct
            assign source[r] = g_level[l-1].rows[r];
          end
        end

        for (genvar g = 0; g < GROUPS; g++) begin : g_adder
          logic [WIDTH-1:0] x;
          logic [WIDTH-1:0] y;
          logic [WIDTH-1:0] z;

          assign x = source[3*g];
          assign y = source[3*g+1];
          assign z = source[3*g+2];

          assign rows[2*g]   = x ^ y ^ z;
          assign rows[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
        end

        for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
          assign rows[r-GROUPS] = source[r];
        end

        for (genvar r = row_count(l); r < ROWS; r++) begin : g_unused
          assign rows[r] = '0;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int r = 0; r < SPLIT_ROWS; r++) begin
        split_q[c][r] <= g_level[SPLIT_LEVEL].rows[r];
      end
    end

    always_ff @(posedge clk) begin
      product_sum_q[c]   <= g_level[LEVELS].rows[0];
      product_carry_q[c] <= g_level[LEVELS].rows[1];
    end
  end

  // Operand a and the addresses
  logic        split_valid_q;
  logic [35:0] split_a_q;
  logic [4:0]  split_address0_q;
  logic [4:0]  split_address1_q;
  logic        product_valid_q;
  logic [35:0] product_a_q;
  logic [4:0]  product_address0_q;
  logic [4:0]  product_address1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid_q   <= 1'b0;
      product_valid_q <= 1'b0;
    end else begin
      split_valid_q   <= issue_valid_q;
      product_valid_q <= split_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    split_a_q          <= operand_a;
    split_address0_q   <= issue_address0_q;
    split_address1_q   <= issue_address1_q;
    product_a_q        <= split_a_q;
    product_address0_q <= split_address0_q;
    product_address1_q <= split_address1_q;
  end

  // ----------------------------------------------------------------------------
  // Sum, difference and rounding
  // ----------------------------------------------------------------------------

  // rhe(v / 2^15) is taken as (v + 2^14) / 2^15 with bit 0 cleared on a tie,
  // which is when the low 15 bits of v + 2^14 are all zero
  logic [35:0] top;
  logic [35:0] bottom;

  for (genvar c = 0; c < 2; c++) begin : g_round
    logic [WIDTH-1:0] shifted;
    logic [WIDTH-1:0] plus;
    logic [WIDTH-1:0] minus;

    assign shifted = WIDTH'({{(WIDTH-32){product_a_q[18*c+17]}}, product_a_q[18*c +: 18], 14'd0});
    assign plus    = shifted + product_sum_q[c] + product_carry_q[c] + ROUND;
    assign minus   = shifted + ~product_sum_q[c] + ~product_carry_q[c] + ROUND + WIDTH'(2);

    assign top[18*c +: 18]    = {plus[32:16], plus[15] & (|plus[14:0])};
    assign bottom[18*c +: 18] = {minus[32:16], minus[15] & (|minus[14:0])};
  end

  // ----------------------------------------------------------------------------
  // Result registers
  // ----------------------------------------------------------------------------

  // The write-back slot is fixed by the schedule, so finished results wait
  // here until the sixth cycle after the read. The valid and the addresses
  // leave one stage earlier, since the register file decodes them a cycle
  // ahead of the data.
  logic [ADDRESS_STAGES-1:0]      result_valid_q;
  logic [ADDRESS_STAGES-1:0][4:0] result_address0_q;
  logic [ADDRESS_STAGES-1:0][4:0] result_address1_q;
  logic [RESULT_STAGES-1:0][35:0] result_top_q;
  logic [RESULT_STAGES-1:0][35:0] result_bottom_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < ADDRESS_STAGES; s++) begin
        result_valid_q[s] <= 1'b0;
      end
    end else begin
      result_valid_q[0] <= product_valid_q;
      for (int s = 1; s < ADDRESS_STAGES; s++) begin
        result_valid_q[s] <= result_valid_q[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    result_address0_q[0] <= product_address0_q;
    result_address1_q[0] <= product_address1_q;
    for (int s = 1; s < ADDRESS_STAGES; s++) begin
      result_address0_q[s] <= result_address0_q[s-1];
      result_address1_q[s] <= result_address1_q[s-1];
    end
  end

  always_ff @(posedge clk) begin
    result_top_q[0]    <= top;
    result_bottom_q[0] <= bottom;
    for (int s = 1; s < RESULT_STAGES; s++) begin
      result_top_q[s]    <= result_top_q[s-1];
      result_bottom_q[s] <= result_bottom_q[s-1];
    end
  end

  // ----------------------------------------------------------------------------
  // Write ports
  // ----------------------------------------------------------------------------

  assign write0_early_enable  = result_valid_q[ADDRESS_STAGES-1];
  assign write0_early_address = result_address0_q[ADDRESS_STAGES-1];
  assign write0_data          = result_top_q[RESULT_STAGES-1];
  assign write1_early_enable  = result_valid_q[ADDRESS_STAGES-1];
  assign write1_early_address = result_address1_q[ADDRESS_STAGES-1];
  assign write1_data          = result_bottom_q[RESULT_STAGES-1];

endmodule
