// ----------------------------------------------------------------------------
// power_screen_top.sv
// Locked testbench with a SAIF dump of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module power_screen_top;

  rfix_tb bench ();

  string saif_path = "activity.saif";

  initial begin
    void'($value$plusargs("saif=%s", saif_path));
    $dumpfile(saif_path);
    $dumpvars(0, bench.dut);
  end

endmodule
