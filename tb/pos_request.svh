// ============================================================================
// pos_request.svh : one ingress AXI4 request and its history
// ============================================================================

class pos_request;

  // request as driven
  int unsigned          uid;
  bit                   write;
  int                   port;
  logic [ID_W-1:0]      id;
  logic [ADDR_W-1:0]    addr;
  logic [7:0]           len;
  logic [2:0]           size;
  logic [1:0]           burst;
  logic [DATA_W-1:0]    wdata [$];
  logic [STRB_W-1:0]    wstrb [$];

  // drive controls
  longint unsigned      not_before;
  int                   w_delay;
  bit                   w_hold;
  bit                   w_split;

  // derived
  bit                   legal;
  logic [LINE_W-1:0]    line;

  // ingress history
  bit                   accepted;
  realtime              accept_time;
  longint unsigned      accept_cycle;
  int                   read_number;
  int                   w_beats_in;
  realtime              wlast_time;
  bit                   done;
  realtime              done_time;
  int                   r_beats_out;

  // memory-port history
  bit                   dispatched;
  realtime              dispatch_time;
  longint unsigned      dispatch_cycle;
  logic [MEM_ID_W-1:0]  memory_id;
  bit                   memory_returned;
  longint unsigned      return_cycle;
  logic [1:0]           memory_rresp [2];
  realtime              memory_beat_time [2];
  logic [2*DATA_W-1:0]  snapshot;

  function new(bit write, int port, logic [ID_W-1:0] id, logic [ADDR_W-1:0] addr,
               logic [7:0] len, logic [2:0] size, logic [1:0] burst);
    this.write = write;
    this.port  = port;
    this.id    = id;
    this.addr  = addr;
    this.len   = len;
    this.size  = size;
    this.burst = burst;
    legal      = burst_legal(len, size, burst, addr);
    line       = addr[ADDR_W-1:6];
  endfunction

  // half of the line carried by ingress beat k
  function int half_of_beat(int beat);
    return int'(addr[5]) ^ (beat & 1);
  endfunction

  function int beats();
    return int'(len) + 1;
  endfunction

  function string describe();
    return $sformatf("%s port %0d id %03h addr %010h len %0d size %0d burst %0d (#%0d)",
                     write ? "write" : "read", port, id, addr, len, size, burst, uid);
  endfunction

endclass
