// ----------------------------------------------------------------------------
// rfix_cluster.sv
// Neighbour and whole-frame masking over the flags
// ----------------------------------------------------------------------------

module rfix_cluster (
  input  logic [127:0] flags,
  input  logic         neighbour_enable,
  input  logic         frame_enable,
  output logic [127:0] cell_masked,
  output logic [7:0]   frame_masked,
  output logic         flagged
);

  // Rows -1 and 8 lie outside the tile and hold no flags
  logic [15:0] row_flags [-1:8];
  logic [15:0] row       [-1:8];
  logic [15:0] col       [8];
  logic [15:0] pivot     [-1:8];

  // --------------------------------------------------------------------------
  // Rows, columns and pivots
  // --------------------------------------------------------------------------

  always_comb begin
    row_flags[-1] = '0;
    row_flags[8]  = '0;
    for (int f = 0; f < 8; f++) begin
      row_flags[f] = flags[16 * f +: 16];
    end
  end

  // Bins wrap around, frames do not
  always_comb begin
    for (int f = -1; f <= 8; f++) begin
      row[f] = row_flags[f] | {row_flags[f][14:0], row_flags[f][15]} | {row_flags[f][0], row_flags[f][15:1]};
    end
    for (int f = 0; f < 8; f++) begin
      col[f] = row_flags[f - 1] | row_flags[f] | row_flags[f + 1];
    end
  end

  always_comb begin
    pivot[-1] = '0;
    pivot[8]  = '0;
    for (int f = 0; f < 8; f++) begin
      pivot[f] = row_flags[f] & ((row[f - 1] & row[f + 1]) | ({col[f][14:0], col[f][15]} & {col[f][0], col[f][15:1]}));
    end
  end

  // --------------------------------------------------------------------------
  // Masks
  // --------------------------------------------------------------------------

  always_comb begin
    for (int f = 0; f < 8; f++) begin
      cell_masked[16 * f +: 16] = neighbour_enable ? row[f] : row_flags[f];
    end
  end

  always_comb begin
    for (int f = 0; f < 8; f++) begin
      frame_masked[f] = frame_enable && (((pivot[f - 1] | pivot[f] | pivot[f + 1]) & row[f]) != 16'd0);
    end
  end

  assign flagged = (flags != 128'd0);

endmodule
