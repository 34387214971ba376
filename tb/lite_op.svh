// ============================================================================
// lite_op.svh : one AXI4-Lite access and its outcome
// ============================================================================

class lite_op;

  bit          write;
  logic [11:0] addr;
  logic [31:0] wdata;
  logic [3:0]  wstrb;

  bit          accepted;
  realtime     accept_time;
  bit          done;
  bit          aborted;
  realtime     done_time;
  logic [1:0]  resp;
  logic [31:0] rdata;

  function new(bit write, logic [11:0] addr, logic [31:0] wdata, logic [3:0] wstrb);
    this.write = write;
    this.addr  = addr;
    this.wdata = wdata;
    this.wstrb = wstrb;
  endfunction

endclass
