// ----------------------------------------------------------------------------
// rfix_reset_sync.sv
// Reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module rfix_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic held;

  // Asserts asynchronously, releases on the second clk edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // In scan mode the port reset drives the flops directly, so the
  // synchronizer flops are controllable from the chain
  assign rst_n_out = scan_mode ? rst_n : held;

endmodule
