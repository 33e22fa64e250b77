// ----------------------------------------------------------------------------
// rfix_scan_tb.sv
// Scan shift through every chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/10ps

module rfix_scan_tb;

  localparam realtime PERIOD_NS   = 50.0;
  localparam int      CHAINS      = 8;
  localparam int      CORE_CHAINS = 7;
  localparam int      DEPTH       = 65536;
  localparam int      ERROR_LIMIT = 4;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         clk      = 1'b0;
  logic         ring_clk = 1'b0;
  logic [7:0]   scan_in  = '0;
  logic [7:0]   scan_out;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         ring_dout;

  // Shift mode with both resets released from time 0
  rfix dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  (32'd0),
    .s_axis_tuser  (16'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .ring_din      (1'b0),
    .ring_shift    (1'b0),
    .ring_update   (1'b0),
    .ring_dout     (ring_dout),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Shift cycle
  // --------------------------------------------------------------------------

  int                core_limit;
  int                ring_limit;
  int                seed;
  int                failures;
  logic [CHAINS-1:0] selected;
  int                lengths  [CHAINS];
  int                compared [CHAINS];
  int                errors   [CHAINS];
  logic [CHAINS-1:0] sent     [DEPTH];

  // One rising edge of the selected clock. scan_in changes only while the
  // clock is low, and scan_out is read half a period after the edge.
  task automatic shift(input bit core, input logic [CHAINS-1:0] data, output logic [CHAINS-1:0] seen);
    scan_in = data;
    #(PERIOD_NS / 2);
    if (core) begin
      clk = 1'b1;
    end else begin
      ring_clk = 1'b1;
    end
    #(PERIOD_NS / 2);
    clk      = 1'b0;
    ring_clk = 1'b0;
    seen     = scan_out;
  endtask

  // --------------------------------------------------------------------------
  // Length and pattern of a group of chains
  // --------------------------------------------------------------------------

  // The chains of one clock shift together, while the other clock stays low,
  // so that a flop of the other domain stalls its chain
  task automatic check_group(input bit core, input logic [CHAINS-1:0] group, input int limit);
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] found;
    int                longest;
    int                bits;
    int                index;

    // Zero fill
    for (int cycle = 0; cycle < limit; cycle++) begin
      shift(core, '0, seen);
    end

    // Single one
    found = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (group[chain] && scan_out[chain] !== 1'b0) begin
        $display("ERROR chain %0d: scan_out is %b after %0d zero shifts", chain, scan_out[chain], limit);
        errors[chain]++;
        found[chain] = 1'b1;
        lengths[chain] = -1;
      end
    end
    for (int cycle = 1; cycle <= limit && (found & group) != group; cycle++) begin
      shift(core, cycle == 1 ? group : '0, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (group[chain] && !found[chain]) begin
          if (seen[chain] === 1'b1) begin
            lengths[chain] = cycle;
            found[chain]   = 1'b1;
          end else if (seen[chain] !== 1'b0) begin
            $display("ERROR chain %0d: scan_out is %b at shift %0d", chain, seen[chain], cycle);
            errors[chain]++;
            lengths[chain] = -1;
            found[chain]   = 1'b1;
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (group[chain] && !found[chain]) begin
        $display("ERROR chain %0d: the one did not arrive within %0d shifts", chain, limit);
        errors[chain]++;
        lengths[chain] = -1;
      end
    end

    // Random pattern of twice the longest chain, then zeros to empty it
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (group[chain] && lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
    bits = 2 * longest + 16;
    for (int cycle = 1; cycle <= bits + longest; cycle++) begin
      sent[cycle] = cycle <= bits ? $random(seed) & group : '0;
      shift(core, sent[cycle], seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = cycle - lengths[chain] + 1;
        if (group[chain] && lengths[chain] > 0 && index >= 1) begin
          compared[chain]++;
          if (seen[chain] !== sent[index][chain]) begin
            errors[chain]++;
            if (errors[chain] <= ERROR_LIMIT) begin
              $display("ERROR chain %0d: bit %0d came out as %b, %b was shifted in", chain, index, seen[chain], sent[index][chain]);
            end
          end
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("chains=%d", selected)) begin
      selected = '1;
    end
    if (!$value$plusargs("core_limit=%d", core_limit)) begin
      core_limit = 8192;
    end
    if (!$value$plusargs("ring_limit=%d", ring_limit)) begin
      ring_limit = 8192;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (3 * core_limit + 16 >= DEPTH || 3 * ring_limit + 16 >= DEPTH) begin
      $display("ERROR shift limits %0d and %0d are beyond the pattern store", core_limit, ring_limit);
      $display("SCAN BENCH FAIL");
      $finish;
    end
    $display("chains %b, shift limits %0d and %0d cycles, seed %0d", selected, core_limit, ring_limit, seed);

    // Chains left out shift zeros, which keeps the logic quiet
    if (selected[CORE_CHAINS-1:0] != '0) begin
      check_group(1'b1, selected & 8'b0111_1111, core_limit);
    end
    if (selected[CHAINS-1] != 1'b0) begin
      check_group(1'b0, selected & 8'b1000_0000, ring_limit);
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!selected[chain]) begin
        continue;
      end
      $display("CHAIN %0d LENGTH %0d COMPARED %0d ERRORS %0d", chain, lengths[chain], compared[chain], errors[chain]);
      if (errors[chain] != 0 || lengths[chain] < 1 || compared[chain] < 2 * lengths[chain]) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN BENCH PASS");
    end else begin
      $display("SCAN BENCH FAIL");
    end
    $finish;
  end

endmodule
