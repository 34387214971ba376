// ============================================================================
// barrier_epoch.sv : epoch queue holding younger requests
// ============================================================================

module barrier_epoch
  import pos_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              barrier,
  output logic              barrier_room,
  input  logic [SLICES-1:0] forward_event,
  input  logic              read_dispatch,
  input  logic              write_dispatch,

  output logic              forward_enable,
  output logic              barrier_open,
  output logic [2:0]        open_epochs
);

  // in flight: up to 128 tracker entries per slice plus the pipeline stages
  localparam int FLIGHT_W = 10;

  logic [1:0]         current_q;
  logic [1:0]         oldest_q;
  logic [FLIGHT_W-1:0] in_flight_q;
  logic [SLICES-1:0]  forwarded_q;
  logic [1:0]         dispatched_q;
  logic [1:0]         distance;
  logic               oldest_done;

  // Requests are tagged when they enter the crossbar, and only while no
  // older epoch is open, so every request in flight belongs to the oldest
  // epoch and one counter covers the whole queue.
  assign distance       = current_q - oldest_q;
  assign forward_enable = (distance == 2'd0);
  assign barrier_room   = (distance != 2'd3);
  assign barrier_open   = !forward_enable;
  assign open_epochs    = {1'b0, distance};

  // forwarded requests still on their way count until the pulse lands
  assign oldest_done = (in_flight_q == '0) && (forwarded_q == '0) && !forward_enable;

  // event counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forwarded_q  <= '0;
      dispatched_q <= '0;
    end else begin
      forwarded_q  <= forward_event;
      dispatched_q <= 2'(read_dispatch) + 2'(write_dispatch);
    end
  end

  // requests of the oldest epoch in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight_q <= '0;
    end else begin
      in_flight_q <= in_flight_q + FLIGHT_W'(forwarded_q[0]) + FLIGHT_W'(forwarded_q[1])
                   + FLIGHT_W'(forwarded_q[2]) + FLIGHT_W'(forwarded_q[3]) - FLIGHT_W'(dispatched_q);
    end
  end

  // epoch queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_q <= '0;
      oldest_q  <= '0;
    end else begin
      if (barrier && barrier_room) begin
        current_q <= current_q + 2'd1;
      end
      if (oldest_done) begin
        oldest_q <= oldest_q + 2'd1;
      end
    end
  end

endmodule
