// ============================================================================
// request_fifo.svh : queue of requests to one line from one port
// ============================================================================

class request_fifo;
  pos_request items [$];
endclass
