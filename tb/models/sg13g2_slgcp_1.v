// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.v
// Behavioural clock gate for simulation
// ----------------------------------------------------------------------------

module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);

  reg enable_latched;

  // Latch open while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
