// ============================================================================
// mem_ctrl_model.sv : memory controller model on the memory port
// ============================================================================

`timescale 1ns/1ps

module mem_ctrl_model
  import hawkshead_tb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [MEM_ID_W-1:0] awid,
  input  logic [ADDR_W-1:0]   awaddr,
  input  logic [7:0]          awlen,
  input  logic [2:0]          awsize,
  input  logic [1:0]          awburst,
  input  logic                awvalid,
  output logic                awready,
  input  logic [DATA_W-1:0]   wdata,
  input  logic [STRB_W-1:0]   wstrb,
  input  logic                wlast,
  input  logic                wvalid,
  output logic                wready,
  output logic [MEM_ID_W-1:0] bid,
  output logic [1:0]          bresp,
  output logic                bvalid,
  input  logic                bready,
  input  logic [MEM_ID_W-1:0] arid,
  input  logic [ADDR_W-1:0]   araddr,
  input  logic [7:0]          arlen,
  input  logic [2:0]          arsize,
  input  logic [1:0]          arburst,
  input  logic                arvalid,
  output logic                arready,
  output logic [MEM_ID_W-1:0] rid,
  output logic [DATA_W-1:0]   rdata,
  output logic [1:0]          rresp,
  output logic                rlast,
  output logic                rvalid,
  input  logic                rready
);

  // reads waiting to return
  logic [MEM_ID_W-1:0]   read_id   [$];
  logic [2*DATA_W-1:0]   read_data [$];
  logic [3:0]            read_resp [$];
  longint unsigned       read_due  [$];
  int                    read_sent [$];

  // writes waiting for data, then for their response
  logic [MEM_ID_W-1:0]   write_id   [$];
  logic [LINE_W-1:0]     write_line [$];
  longint unsigned       write_due  [$];
  logic [DATA_W-1:0]     beat_data  [$];
  logic [STRB_W-1:0]     beat_strb  [$];
  logic [MEM_ID_W-1:0]   resp_id    [$];
  logic [1:0]            resp_code  [$];
  longint unsigned       resp_due   [$];

  // transfers and busy cycles at the port, for the workload report
  longint unsigned       read_lines;
  longint unsigned       write_lines;
  longint unsigned       r_busy;
  longint unsigned       w_busy;
  longint unsigned       ar_count;
  longint unsigned       aw_count;

  // failing R beats sent, by response
  longint unsigned       slverr_sent;
  longint unsigned       decerr_sent;

  bit                    reset_seen;
  longint unsigned       since_release;

  function automatic logic [1:0] random_resp(int error_pct);
    if (error_pct > 0 && $urandom_range(99) < error_pct)
      return $urandom_range(1) ? RESP_SLVERR : RESP_DECERR;
    return RESP_OKAY;
  endfunction

  // both beats of a read, the upper half in bits [3:2]
  function automatic logic [3:0] draw_rresp();
    logic [1:0] lower;
    logic [1:0] upper;
    if (next_rresp_beats.size() > 0)
      return next_rresp_beats.pop_front();
    if (next_rresp.size() > 0) begin
      lower = next_rresp.pop_front();
      return {lower, lower};
    end
    lower = random_resp(rresp_error_pct);
    upper = random_resp(rresp_error_pct);
    return {upper, lower};
  endfunction

  function automatic logic [1:0] draw_bresp();
    if (next_bresp.size() > 0)
      return next_bresp.pop_front();
    return random_resp(bresp_error_pct);
  endfunction

  function automatic logic [2*DATA_W-1:0] stored(logic [LINE_W-1:0] line);
    if (memory.exists(line))
      return memory[line];
    return initial_line(line);
  endfunction

  // ==========================================================================
  // Requests and write data, always accepted
  // ==========================================================================

  assign awready = 1'b1;
  assign wready  = 1'b1;
  assign arready = 1'b1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_id.delete();
      read_data.delete();
      read_resp.delete();
      read_due.delete();
      read_sent.delete();
      write_id.delete();
      write_line.delete();
      write_due.delete();
      beat_data.delete();
      beat_strb.delete();
      resp_id.delete();
      resp_code.delete();
      resp_due.delete();
    end else begin
      if (arvalid === 1'b1 && $isunknown({arid, araddr, arlen, arsize, arburst})) begin
        model.fail("memory port AR fields unknown");
      end else if (arvalid === 1'b1) begin
        model.memory_ar(arid, araddr, arlen, arsize, arburst, $realtime);
        read_id.push_back(arid);
        read_data.push_back(stored(araddr[ADDR_W-1:6]));
        read_resp.push_back(draw_rresp());
        read_due.push_back(cycle + MEM_LATENCY);
        read_sent.push_back(0);
      end
      if (awvalid === 1'b1 && $isunknown({awid, awaddr, awlen, awsize, awburst})) begin
        model.fail("memory port AW fields unknown");
      end else if (awvalid === 1'b1) begin
        model.memory_aw(awid, awaddr, awlen, awsize, awburst, $realtime);
        write_id.push_back(awid);
        write_line.push_back(awaddr[ADDR_W-1:6]);
        write_due.push_back(cycle + MEM_LATENCY);
      end
      if (wvalid === 1'b1) begin
        model.memory_w(wdata, wstrb, wlast);
        beat_data.push_back(wdata);
        beat_strb.push_back(wstrb);
        if (wlast === 1'b1)
          write_lines++;
      end

      // a write lands when its AW and both beats are in
      while (write_id.size() > 0 && beat_data.size() >= 2) begin
        logic [2*DATA_W-1:0] image;
        logic [LINE_W-1:0]   line;
        longint unsigned     due;
        line  = write_line.pop_front();
        image = stored(line);
        for (int half = 0; half < 2; half++) begin
          logic [DATA_W-1:0] data;
          logic [STRB_W-1:0] strb;
          data = beat_data.pop_front();
          strb = beat_strb.pop_front();
          for (int byte_index = 0; byte_index < STRB_W; byte_index++)
            if (strb[byte_index])
              image[DATA_W*half + 8*byte_index +: 8] = data[8*byte_index +: 8];
        end
        memory[line] = image;
        due = write_due.pop_front();
        resp_id.push_back(write_id.pop_front());
        resp_code.push_back(draw_bresp());
        resp_due.push_back(due > cycle + 1 ? due : cycle + 1);
      end
    end
  end

  // ==========================================================================
  // Read data and write responses
  // ==========================================================================

  // In order, the two beats of a read go back to back, reads in AR order and
  // responses in AW order. With +mem_shuffle any response that is due may go
  // next, and the beats of different reads interleave.
  bit shuffle;
  int read_index;
  int resp_index;

  function automatic int pick_read();
    int choices [$];
    foreach (read_id[index])
      if (read_sent[index] == 1 || (!hold_r && read_due[index] <= cycle))
        choices.push_back(index);
    if (choices.size() == 0)
      return -1;
    if (!shuffle)
      return (choices[0] == 0) ? 0 : -1;
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  function automatic int pick_resp();
    int choices [$];
    if (hold_b)
      return -1;
    foreach (resp_id[index])
      if (resp_due[index] <= cycle)
        choices.push_back(index);
    if (choices.size() == 0)
      return -1;
    if (!shuffle)
      return (choices[0] == 0) ? 0 : -1;
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rvalid     <= 1'b0;
      read_index = -1;
    end else if (!(rvalid && rready !== 1'b1)) begin
      if (rvalid) begin
        model.memory_r(rid, rdata, rresp, rlast, read_sent[read_index], $realtime);
        slverr_sent += (rresp == RESP_SLVERR);
        decerr_sent += (rresp == RESP_DECERR);
        read_sent[read_index]++;
        if (read_sent[read_index] == 2) begin
          read_lines++;
          read_id.delete(read_index);
          read_data.delete(read_index);
          read_resp.delete(read_index);
          read_due.delete(read_index);
          read_sent.delete(read_index);
        end
      end
      read_index = pick_read();
      if (read_index >= 0) begin
        rvalid <= 1'b1;
        rid    <= read_id[read_index];
        rdata  <= read_data[read_index][DATA_W*read_sent[read_index] +: DATA_W];
        rresp  <= read_resp[read_index][2*read_sent[read_index] +: 2];
        rlast  <= read_sent[read_index] == 1;
      end else begin
        rvalid <= 1'b0;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bvalid     <= 1'b0;
      resp_index = -1;
    end else if (!(bvalid && bready !== 1'b1)) begin
      if (bvalid) begin
        model.memory_b(bid, bresp, $realtime);
        resp_id.delete(resp_index);
        resp_code.delete(resp_index);
        resp_due.delete(resp_index);
      end
      resp_index = pick_resp();
      if (resp_index >= 0) begin
        bvalid <= 1'b1;
        bid    <= resp_id[resp_index];
        bresp  <= resp_code[resp_index];
      end else begin
        bvalid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Port checks
  // ==========================================================================

  // the second beat of a line follows the first without a gap
  bit second_beat_due;

  always @(posedge clk) begin
    r_busy   += (rvalid === 1'b1);
    w_busy   += (wvalid === 1'b1);
    ar_count += (arvalid === 1'b1);
    aw_count += (awvalid === 1'b1);
    if (rst_n && second_beat_due && wvalid !== 1'b1)
      model.fail("memory port W gap between the two beats of a line");
    second_beat_due = rst_n && wvalid === 1'b1 && wlast !== 1'b1;
    if (reset_seen && $isunknown({awvalid, wvalid, arvalid, bready, rready}))
      model.fail("memory port valid or ready unknown");
    if (rst_n && wvalid === 1'b1 && $isunknown({wstrb, wlast}))
      model.fail("memory port W strobes unknown");
    if (!rst_n && reset_seen && {awvalid, wvalid, arvalid} !== '0)
      model.fail("memory port valid high during core reset");
    if (rst_n && since_release > 4 && {bready, rready} !== 2'b11)
      model.fail("memory port BREADY or RREADY low outside reset");
    since_release = rst_n ? since_release + 1 : 0;
  end

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
    #0.05;
    if ({awvalid, wvalid, arvalid} !== '0)
      model.fail("memory port valid still high after reset assertion");
  end

  initial begin
    reset_seen      = 1'b0;
    second_beat_due = 1'b0;
    since_release   = 0;
    shuffle     = $test$plusargs("mem_shuffle");
    read_lines  = 0;
    write_lines = 0;
    r_busy      = 0;
    w_busy      = 0;
    ar_count    = 0;
    aw_count    = 0;
    slverr_sent = 0;
    decerr_sent = 0;
    rvalid      = 1'b0;
    bvalid      = 1'b0;
    rid         = '0;
    rdata       = '0;
    rresp       = '0;
    rlast       = 1'b0;
    bid         = '0;
    bresp       = '0;
  end

endmodule
