// ----------------------------------------------------------------------------
// tb_power.sv
// Unit testbench of the power stage
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_power;

  localparam int LATENCY = 3;
  localparam longint MODULUS_LIMIT = 92700;

  logic        clk;
  logic        rst_n;
  logic        bin_valid;
  logic [35:0] bin_data;
  logic [3:0]  bin_index;
  logic [2:0]  bin_frame;
  logic        power_valid;
  logic [31:0] power_data;
  logic [3:0]  power_bin;
  logic [2:0]  power_frame;

  int          errors;
  int          checked;
  int          ties;
  bit          fault;

  typedef struct {
    logic        valid;
    logic [31:0] power;
    logic [3:0]  bin;
    logic [2:0]  frame;
  } expected_t;

  expected_t   pipeline [LATENCY];

  initial begin
    clk = 1'b0;
    forever #4.1665 clk = !clk;
  end

  rfix_power dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .bin_valid   (bin_valid),
    .bin_data    (bin_data),
    .bin_index   (bin_index),
    .bin_frame   (bin_frame),
    .power_valid (power_valid),
    .power_data  (power_data),
    .power_bin   (power_bin),
    .power_frame (power_frame)
  );

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR %0t %s: seen %h expected %h", $time, what, seen, expected);
      end
    end
  endtask

  // P = rhe((re^2 + im^2) / 4). The fault run rounds ties up instead.
  function automatic logic [31:0] reference(input longint real_part, input longint imag_part);
    longint sum;
    longint quotient;
    longint remainder;
    bit     round_up;
    sum       = real_part * real_part + imag_part * imag_part;
    quotient  = sum >>> 2;
    remainder = sum & 3;
    round_up  = remainder > 2 || (remainder == 2 && quotient[0]);
    if (fault) begin
      round_up = remainder >= 2;
    end
    return 32'(quotient + longint'(round_up));
  endfunction

  // A component pair inside the specified modulus bound, with edge values
  task automatic pick(output longint real_part, output longint imag_part);
    case ($urandom_range(0, 9))
      0: begin
        real_part = longint'($urandom_range(0, 2 * MODULUS_LIMIT)) - MODULUS_LIMIT;
        imag_part = 0;
      end
      1: begin
        real_part = longint'($urandom_range(0, 8)) - 4;
        imag_part = longint'($urandom_range(0, 8)) - 4;
      end
      2: begin
        real_part = $urandom_range(0, 1) ? 65535 : -65536;
        imag_part = $urandom_range(0, 1) ? 65535 : -65536;
      end
      default: begin
        do begin
          real_part = longint'($urandom_range(0, 2 * MODULUS_LIMIT)) - MODULUS_LIMIT;
          imag_part = longint'($urandom_range(0, 2 * MODULUS_LIMIT)) - MODULUS_LIMIT;
        end while (real_part * real_part + imag_part * imag_part >= MODULUS_LIMIT * MODULUS_LIMIT);
      end
    endcase
  endtask

  initial begin
    longint real_part;
    longint imag_part;
    errors    = 0;
    checked   = 0;
    ties      = 0;
    fault     = $test$plusargs("fault");
    rst_n     = 1'b0;
    bin_valid = 1'b0;
    bin_data  = '0;
    bin_index = '0;
    bin_frame = '0;
    for (int stage = 0; stage < LATENCY; stage++) begin
      pipeline[stage].valid = 1'b0;
    end
    repeat (4) @(negedge clk);
    check("power_valid in reset", 64'(power_valid), 64'd0);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < 200000; cycle++) begin
      @(negedge clk);

      // Output of the bin sent LATENCY cycles ago
      check("power_valid", 64'(power_valid), 64'(pipeline[LATENCY - 1].valid));
      if (pipeline[LATENCY - 1].valid) begin
        check("power_data", 64'(power_data), 64'(pipeline[LATENCY - 1].power));
        check("power_bin", 64'(power_bin), 64'(pipeline[LATENCY - 1].bin));
        check("power_frame", 64'(power_frame), 64'(pipeline[LATENCY - 1].frame));
        checked++;
      end
      for (int stage = LATENCY - 1; stage > 0; stage--) begin
        pipeline[stage] = pipeline[stage - 1];
      end

      pick(real_part, imag_part);
      bin_valid = $urandom_range(0, 3) != 0;
      bin_data  = {18'(imag_part), 18'(real_part)};
      bin_index = $urandom();
      bin_frame = $urandom();
      if (((real_part * real_part + imag_part * imag_part) & 3) == 2) begin
        ties++;
      end
      pipeline[0].valid = bin_valid;
      pipeline[0].power = reference(real_part, imag_part);
      pipeline[0].bin   = bin_index;
      pipeline[0].frame = bin_frame;
    end

    $display("checked %0d powers, %0d of them ties", checked, ties);
    if (errors == 0) begin
      $display("PASS tb_power powers=%0d", checked);
    end else begin
      $display("FAIL tb_power errors=%0d", errors);
    end
    $finish;
  end

endmodule
