// ----------------------------------------------------------------------------
// rfix_config_ring.sv
// Configuration ring and its crossing into clk
// ----------------------------------------------------------------------------

module rfix_config_ring (
  // Core clock domain
  input  logic        clk,
  input  logic        rst_n,

  // Ring clock domain
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_din,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_dout,

  // Configuration to the detector
  output logic [11:0] config_k,
  output logic        config_excise,
  output logic        config_neighbour,
  output logic        config_frame,
  output logic        config_new,
  input  logic        config_load,

  // Records sent on the output stream
  input  logic        record_sent,
  input  logic [7:0]  sent_flags
);

  localparam logic [14:0] DEFAULT_CONFIG = 15'h70A0;

  logic [31:0] ring;
  logic [15:0] shadow;
  logic [14:0] ring_status;
  logic        request;
  logic        acknowledge_sync;
  logic        update;
  logic        idle;
  logic        accept_update;

  logic        request_sync;
  logic        acknowledge;
  logic        capture;
  logic        clear;
  logic [14:0] pending;
  logic [14:0] status_hold;
  logic [11:0] records;
  logic        malformed;
  logic        saturated;
  logic        flagged;

  // ==========================================================================
  // Ring clock domain
  // ==========================================================================

  assign update        = ring_update & !ring_shift;
  assign idle          = !request & !acknowledge_sync;
  assign accept_update = update & idle;

  // Shift register and status word
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring <= '0;
    end else if (ring_shift) begin
      ring <= {ring_din, ring[31:1]};
    end else if (update) begin
      ring[31]    <= !idle;
      ring[30:16] <= ring_status;
    end
  end

  assign ring_dout = ring[0];

  // Shadow register
  // The load is gated by the ring reset because a capture can still take the
  // shadow for two clk cycles after a ring reset has dropped the request.
  always_ff @(posedge ring_clk) begin
    if (accept_update & ring_rst_n) begin
      shadow <= ring[15:0];
    end
  end

  // Request
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end else if (accept_update) begin
      request <= 1'b1;
    end
  end

  rfix_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Status returned with the acknowledge
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_status <= '0;
    end else if (acknowledge_sync) begin
      ring_status <= status_hold;
    end
  end

  // ==========================================================================
  // Core clock domain
  // ==========================================================================

  rfix_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign capture = request_sync & !acknowledge;
  assign clear   = capture & shadow[15];

  // Acknowledge follows the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // Pending configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= DEFAULT_CONFIG;
    end else if (capture) begin
      pending <= shadow[14:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_new <= 1'b0;
    end else if (capture) begin
      config_new <= 1'b1;
    end else if (config_load) begin
      config_new <= 1'b0;
    end
  end

  assign config_k         = pending[11:0];
  assign config_excise    = pending[12];
  assign config_neighbour = pending[13];
  assign config_frame     = pending[14];

  // Status counters
  // A record sent in the capture cycle counts after the clear, so its flags
  // are never lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      records   <= '0;
      malformed <= 1'b0;
      saturated <= 1'b0;
      flagged   <= 1'b0;
    end else begin
      records   <= records + 12'(record_sent);
      malformed <= (malformed & !clear) | (record_sent & (sent_flags[3] | sent_flags[4]));
      saturated <= (saturated & !clear) | (record_sent & (sent_flags[0] | sent_flags[1]));
      flagged   <= (flagged & !clear) | (record_sent & sent_flags[6]);
    end
  end

  // Status snapshot
  // No reset, and rst_n spans three ring_clk edges (specification, Section
  // 8.2), so no capture reloads it while the ring copies an older snapshot.
  always_ff @(posedge clk) begin
    if (capture) begin
      status_hold <= {flagged, saturated, malformed, records};
    end
  end

endmodule
