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

  // legal ingress handshakes: port 0 AR, port 0 AW, port 1 AR, port 1 AW
  input  logic [3:0]        accept_event,
  input  logic              read_dispatch,
  input  logic              write_dispatch,

  output logic [1:0]        current_epoch,
  output logic [1:0]        oldest_epoch,
  output logic              barrier_open,
  output logic [2:0]        open_epochs
);

  // requests of one epoch are bounded by the read-return lines and
  // sequence slots of both ports plus the ingress skid registers
  localparam int EPOCHS   = 4;
  localparam int FLIGHT_W = 10;

  logic [1:0]          current_q;
  logic [1:0]          counted_q;
  logic [1:0]          oldest_q;
  logic [FLIGHT_W-1:0] flight_q [EPOCHS];
  logic [2:0]          accepted_q;
  logic [1:0]          dispatched_q;
  logic [1:0]          distance;
  logic [1:0]          closed;
  logic                oldest_done;

  assign distance      = current_q - oldest_q;
  assign barrier_room  = (distance != 2'd3);
  assign barrier_open  = (distance != 2'd0);
  assign open_epochs   = {1'b0, distance};
  assign current_epoch = current_q;
  assign oldest_epoch  = oldest_q;

  // Handshakes are counted one cycle late, into the epoch they were tagged
  // with. The oldest epoch counts as closed only from the cycle after the
  // barrier, so a handshake of the barrier cycle is in its count first.
  assign closed      = counted_q - oldest_q;
  assign oldest_done = (closed != 2'd0) && (flight_q[oldest_q] == '0);

  // event counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_q   <= '0;
      dispatched_q <= '0;
      counted_q    <= '0;
    end else begin
      accepted_q   <= 3'(accept_event[0]) + 3'(accept_event[1])
                    + 3'(accept_event[2]) + 3'(accept_event[3]);
      dispatched_q <= 2'(read_dispatch) + 2'(write_dispatch);
      counted_q    <= current_q;
    end
  end

  // Requests of each epoch not yet dispatched. Only the oldest epoch has
  // requests past the crossbar, so every dispatch is one of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < EPOCHS; e++) begin
        flight_q[e] <= '0;
      end
    end else begin
      for (int e = 0; e < EPOCHS; e++) begin
        flight_q[e] <= flight_q[e]
                     + ((counted_q == 2'(e)) ? FLIGHT_W'(accepted_q) : '0)
                     - ((oldest_q == 2'(e)) ? FLIGHT_W'(dispatched_q) : '0);
      end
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
