// ============================================================================
// lite_regs.sv : core-domain counters, error status and commands
// ============================================================================

module lite_regs
  import pos_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // commands from the Lite domain, held while requested
  input  logic                  cmd_req,
  input  logic                  cmd_barrier,
  input  logic                  cmd_clear_counters,
  input  logic [2:0]            cmd_clear_error,
  output logic                  cmd_ack,
  input  logic                  counters_enable,

  // barrier epoch
  output logic                  barrier,
  input  logic                  barrier_room,

  // events
  input  logic [SLICES-1:0]     read_event,
  input  logic [SLICES-1:0]     write_event,
  input  logic [SLICES-1:0]     hit_event,
  input  logic [SLICES-1:0]     park_event,
  input  logic [SLICES-1:0]     wr_error_event,
  input  logic [LINE_W-1:0]     wr_error_line [SLICES],
  input  logic [1:0]            slverr_event,
  input  logic                  read_error_event,

  // register values
  output logic [31:0]           reads,
  output logic [31:0]           writes,
  output logic [31:0]           hits,
  output logic [31:0]           parks,
  output logic [2:0]            error_status,
  output logic [LINE_W-1:0]     error_line,
  output logic [15:0]           error_count,
  output logic [15:0]           read_error_count
);

  // ==========================================================================
  // Commands
  // ==========================================================================

  logic cmd_fire;
  logic clear_counters;
  logic [2:0] clear_error;

  // a barrier waits while the epoch queue is full
  assign cmd_fire       = cmd_req && !cmd_ack && (!cmd_barrier || barrier_room);
  assign barrier        = cmd_fire && cmd_barrier;
  assign clear_counters = cmd_fire && cmd_clear_counters;
  assign clear_error    = cmd_fire ? cmd_clear_error : 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ack <= 1'b0;
    end else if (cmd_fire) begin
      cmd_ack <= 1'b1;
    end else if (!cmd_req) begin
      cmd_ack <= 1'b0;
    end
  end

  // ==========================================================================
  // Event registers
  // ==========================================================================

  logic [SLICES-1:0] read_q;
  logic [SLICES-1:0] write_q;
  logic [SLICES-1:0] hit_q;
  logic [SLICES-1:0] park_q;
  logic [SLICES-1:0] wr_error_q;
  logic              slverr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q     <= '0;
      write_q    <= '0;
      hit_q      <= '0;
      park_q     <= '0;
      wr_error_q <= '0;
      slverr_q   <= 1'b0;
    end else begin
      read_q     <= read_event;
      write_q    <= write_event;
      hit_q      <= hit_event;
      park_q     <= park_event;
      wr_error_q <= wr_error_event;
      slverr_q   <= (slverr_event != 2'b00);
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  function automatic logic [2:0] ones(input logic [SLICES-1:0] bits);
    ones = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  logic [2:0] read_add_q;
  logic [2:0] write_add_q;
  logic [2:0] hit_add_q;
  logic [2:0] park_add_q;

  // event sums are registered ahead of the 32-bit adders
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_add_q  <= '0;
      write_add_q <= '0;
      hit_add_q   <= '0;
      park_add_q  <= '0;
    end else begin
      read_add_q  <= ones(read_q);
      write_add_q <= ones(write_q);
      hit_add_q   <= ones(hit_q);
      park_add_q  <= ones(park_q);
    end
  end

  event_counter u_reads (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (clear_counters),
    .enable (counters_enable),
    .add    (read_add_q),
    .value  (reads)
  );

  event_counter u_writes (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (clear_counters),
    .enable (counters_enable),
    .add    (write_add_q),
    .value  (writes)
  );

  event_counter u_hits (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (clear_counters),
    .enable (counters_enable),
    .add    (hit_add_q),
    .value  (hits)
  );

  event_counter u_parks (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (clear_counters),
    .enable (counters_enable),
    .add    (park_add_q),
    .value  (parks)
  );

  // ==========================================================================
  // Error status
  // ==========================================================================

  logic [1:0]        error_flags;
  logic              write_error_seen;
  logic [LINE_W-1:0] first_line;
  logic [LINE_W-1:0] first_line_q;
  logic [16:0]       count_sum;
  logic [15:0]       count_base;

  // lowest slice first when several report in one cycle
  always_comb begin
    first_line = wr_error_line[SLICES-1];
    for (int s = SLICES - 2; s >= 0; s--) begin
      if (wr_error_event[s]) begin
        first_line = wr_error_line[s];
      end
    end
  end

  assign write_error_seen = error_flags[0] && !clear_error[0];
  assign count_base       = clear_error[0] ? 16'd0 : error_count;
  assign count_sum        = {1'b0, count_base} + 17'(ones(wr_error_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= 2'b00;
      error_count <= '0;
    end else begin
      error_flags[0] <= write_error_seen || (wr_error_q != '0);
      error_flags[1] <= (error_flags[1] && !clear_error[1]) || slverr_q;
      error_count    <= count_sum[16] ? 16'hFFFF : count_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (wr_error_event != '0) begin
      first_line_q <= first_line;
    end
  end

  // the address is kept from the first error after the flag was clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_line <= '0;
    end else if (!write_error_seen && (wr_error_q != '0)) begin
      error_line <= first_line_q;
    end
  end

  // ==========================================================================
  // Read errors
  // ==========================================================================

  logic read_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_error_q <= 1'b0;
    end else begin
      read_error_q <= read_error_event;
    end
  end

  // A beat that meets the clear is dropped with the count, so the flag,
  // which is the count's own OR, always agrees with it.
  always_ff @(posedge clk) begin
    if (!rst_n || clear_error[2]) begin
      read_error_count <= '0;
    end else if (read_error_q && (read_error_count != 16'hFFFF)) begin
      read_error_count <= read_error_count + 16'd1;
    end
  end

  assign error_status = {(read_error_count != '0), error_flags};

endmodule
