// ============================================================================
// pos_ref_model.svh : transaction-level reference model and checks
// ============================================================================

class pos_ref_model;

  // ==========================================================================
  // State
  // ==========================================================================

  int                  errors;
  int unsigned         next_uid;

  // reads accepted per port since the last core reset, illegal ones included
  int                  reads_accepted [2];

  // ingress responses in acceptance order, per port
  pos_request          expect_r [2][$];
  pos_request          expect_b [2][$];

  // legal requests not yet dispatched, keyed by {port, line}
  request_fifo         pending_reads  [logic [LINE_W:0]];
  request_fifo         pending_writes [logic [LINE_W:0]];

  // every legal request since the last core reset, for the barrier check
  pos_request          history [$];

  // requests at the memory controller, keyed by memory ID
  pos_request          at_memory [logic [MEM_ID_W-1:0]];
  int                  line_busy [logic [LINE_W-1:0]];

  // memory-port writes waiting for their two W beats
  logic [MEM_ID_W-1:0] aw_id   [$];
  logic [LINE_W-1:0]   aw_line [$];
  realtime             aw_time [$];
  pos_request          aw_req  [$];
  logic [DATA_W-1:0]   w_beat_data [$];
  logic [STRB_W-1:0]   w_beat_strb [$];
  bit                  w_beat_last [$];

  // predicted memory contents
  logic [2*DATA_W-1:0] shadow [logic [LINE_W-1:0]];

  // barriers: acceptance and response times (0 when no OKAY response)
  realtime             barrier_accept [$];
  realtime             barrier_done   [$];

  // Lite-visible state
  bit                  count_enable;
  int unsigned         reads_forwarded;
  int unsigned         writes_forwarded;
  bit                  write_error_flag;
  bit                  burst_error_flag;
  int unsigned         write_error_count;
  logic [LINE_W-1:0]   error_lines [$];
  realtime             error_times [$];

  // Failing R beats on the memory port since the last core reset, by
  // handshake time, and the handshake and B of the last clear of ERROR
  // bit 2. Beats between the two may or may not have been cleared.
  realtime             read_error_times [$];
  realtime             read_clear_accept;
  realtime             read_clear_done;
  realtime             core_reset_time;

  // throughput and occupancy
  int                  undispatched;
  longint unsigned     accepted_legal;
  longint unsigned     lines_completed;

  int                  print_limit;
  bit                  trace;

  function new();
    count_enable      = 1'b1;
    read_clear_accept = -1.0;
    read_clear_done   = -1.0;
    core_reset_time   = -1.0;
    trace             = $test$plusargs("trace");
    if (!$value$plusargs("error_limit=%d", print_limit))
      print_limit = 40;
  endfunction

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function void fail(string message);
    errors++;
    if (errors <= print_limit)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors == print_limit)
      $display("ERROR further mismatches are counted but not printed");
  endfunction

  function void note(string message);
    if (trace)
      $display("TRACE %0.3f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Lookups
  // ==========================================================================

  function logic [2*DATA_W-1:0] line_value(logic [LINE_W-1:0] line);
    if (shadow.exists(line))
      return shadow[line];
    return initial_line(line);
  endfunction

  function request_fifo read_fifo(int port, logic [LINE_W-1:0] line);
    logic [LINE_W:0] key;
    key = {1'(port), line};
    if (!pending_reads.exists(key))
      pending_reads[key] = new();
    return pending_reads[key];
  endfunction

  function request_fifo write_fifo(int port, logic [LINE_W-1:0] line);
    logic [LINE_W:0] key;
    key = {1'(port), line};
    if (!pending_writes.exists(key))
      pending_writes[key] = new();
    return pending_writes[key];
  endfunction

  function longint unsigned inside_block();
    return accepted_legal - lines_completed;
  endfunction

  // a write whose early response came before this request was accepted
  // must reach the memory controller first
  function void check_passed_write(pos_request req);
    for (int port = 0; port < 2; port++) begin
      request_fifo fifo;
      fifo = write_fifo(port, req.line);
      foreach (fifo.items[index]) begin
        pos_request older;
        older = fifo.items[index];
        if (older != req && older.done && older.done_time < req.accept_time)
          fail($sformatf("%s dispatched ahead of acknowledged %s", req.describe(),
                         older.describe()));
      end
    end
  endfunction

  function void claim_line(logic [LINE_W-1:0] line, logic [MEM_ID_W-1:0] id, string kind);
    if (!line_busy.exists(line))
      line_busy[line] = 0;
    line_busy[line]++;
    if (line_busy[line] > 1)
      fail($sformatf("memory %s for line %09h while another request to it is outstanding",
                     kind, line));
    if (at_memory.exists(id))
      fail($sformatf("memory ID %04h reused while outstanding", id));
  endfunction

  function void release_line(logic [LINE_W-1:0] line);
    if (line_busy.exists(line) && line_busy[line] > 0)
      line_busy[line]--;
  endfunction

  function void check_memory_burst(string kind, logic [MEM_ID_W-1:0] id,
                                   logic [ADDR_W-1:0] addr, logic [7:0] len,
                                   logic [2:0] size, logic [1:0] burst);
    logic [LINE_W-1:0] line;
    line = addr[ADDR_W-1:6];
    if (addr[5:0] != 0 || len != 1 || size != 3'd5 || burst != BURST_INCR)
      fail($sformatf("memory %s is not a whole line: addr %010h len %0d size %0d burst %0d",
                     kind, addr, len, size, burst));
    if (id[15:14] != slice_of(line))
      fail($sformatf("memory %s ID %04h names slice %0d, line %09h hashes to %0d",
                     kind, id, id[15:14], line, slice_of(line)));
  endfunction

  // ==========================================================================
  // Ingress events
  // ==========================================================================

  function void ingress_request(pos_request req, realtime now);
    req.uid      = next_uid++;
    req.accepted = 1'b1;
    req.accept_time = now;
    note($sformatf("accepted %s", req.describe()));
    if (req.write) begin
      expect_b[req.port].push_back(req);
    end else begin
      req.read_number = reads_accepted[req.port]++;
      expect_r[req.port].push_back(req);
    end
    if (!req.legal) begin
      burst_error_flag = 1'b1;
      return;
    end
    history.push_back(req);
    accepted_legal++;
    undispatched++;
    if (req.write) begin
      request_fifo fifo;
      fifo = write_fifo(req.port, req.line);
      fifo.items.push_back(req);
      if (count_enable)
        writes_forwarded++;
    end else begin
      request_fifo fifo;
      fifo = read_fifo(req.port, req.line);
      fifo.items.push_back(req);
      if (count_enable)
        reads_forwarded++;
    end
  endfunction

  function void ingress_w(pos_request req, bit last, realtime now);
    req.w_beats_in++;
    if (last)
      req.wlast_time = now;
  endfunction

  function void ingress_b(int port, logic [ID_W-1:0] id, logic [1:0] resp, realtime now);
    pos_request req;
    logic [1:0] expected;
    if (expect_b[port].size() == 0) begin
      fail($sformatf("port %0d B id %03h with no write outstanding", port, id));
      return;
    end
    req = expect_b[port].pop_front();
    expected = req.legal ? RESP_OKAY : RESP_SLVERR;
    if (id !== req.id)
      fail($sformatf("port %0d B id %03h, expected %03h for %s", port, id, req.id,
                     req.describe()));
    if (resp !== expected)
      fail($sformatf("port %0d BRESP %0d, expected %0d for %s", port, resp, expected,
                     req.describe()));
    if (req.w_beats_in != req.beats())
      fail($sformatf("port %0d B before the last W beat of %s", port, req.describe()));
    req.done   = 1'b1;
    req.done_time = now;
  endfunction

  function void ingress_r(int port, logic [ID_W-1:0] id, logic [DATA_W-1:0] data,
                          logic [1:0] resp, bit last, realtime now);
    pos_request req;
    int         beat;
    int         half;
    logic [1:0] expected;
    if (expect_r[port].size() == 0) begin
      fail($sformatf("port %0d R id %03h with no read outstanding", port, id));
      return;
    end
    req  = expect_r[port][0];
    beat = req.r_beats_out;
    req.r_beats_out++;
    if (id !== req.id)
      fail($sformatf("port %0d R id %03h, expected %03h for %s", port, id, req.id,
                     req.describe()));
    if (last !== (beat == int'(req.len)))
      fail($sformatf("port %0d RLAST %0b on beat %0d of %s", port, last, beat,
                     req.describe()));
    if (!req.legal) begin
      if (resp !== RESP_SLVERR || data !== '0)
        fail($sformatf("port %0d RRESP %0d data %0h, expected SLVERR with zero data for %s",
                       port, resp, data, req.describe()));
    end else if (!req.dispatched) begin
      fail($sformatf("port %0d R beat of %s before it reached memory", port, req.describe()));
    end else begin
      half = req.half_of_beat(beat);
      expected = req.memory_rresp[half];
      if (!req.memory_returned)
        fail($sformatf("port %0d R beat of %s before memory returned it", port,
                       req.describe()));
      if (resp !== expected)
        fail($sformatf("port %0d RRESP %0d on half %0d, expected %0d for %s", port, resp,
                       half, expected, req.describe()));
      if (expected == RESP_OKAY && data !== req.snapshot[DATA_W*half +: DATA_W])
        fail($sformatf("port %0d R data of half %0d wrong for %s: %064h, expected %064h",
                       port, half, req.describe(), data,
                       req.snapshot[DATA_W*half +: DATA_W]));
    end
    if (last || beat >= int'(req.len)) begin
      void'(expect_r[port].pop_front());
      req.done   = 1'b1;
      req.done_time = now;
    end
  endfunction

  // ==========================================================================
  // Memory-port events
  // ==========================================================================

  function void memory_ar(logic [MEM_ID_W-1:0] id, logic [ADDR_W-1:0] addr,
                          logic [7:0] len, logic [2:0] size, logic [1:0] burst,
                          realtime now);
    logic [LINE_W-1:0] line;
    request_fifo       fifo;
    pos_request        req;
    line = addr[ADDR_W-1:6];
    check_memory_burst("read", id, addr, len, size, burst);
    claim_line(line, id, "read");

    // The read is the oldest legal one of its port not yet dispatched that
    // takes the return line named in the ID. A younger read that takes the
    // same return line may already wait at the ingress for it to come free.
    req = null;
    for (int index = 0; index < expect_r[id[6]].size() && req == null; index++) begin
      pos_request waiting;
      waiting = expect_r[id[6]][index];
      if (waiting.legal && !waiting.dispatched && waiting.read_number % RETURN_LINES == id[5:0])
        req = waiting;
    end
    if (req == null) begin
      fail($sformatf("memory read ID %04h line %09h names return line %0d of port %0d, which no waiting read takes",
                     id, line, id[5:0], id[6]));
      return;
    end
    if (req.line != line) begin
      fail($sformatf("memory read ID %04h line %09h names return line %0d of port %0d, which %s takes",
                     id, line, id[5:0], id[6], req.describe()));
      return;
    end
    fifo = read_fifo(int'(id[6]), line);
    if (fifo.items[0] != req)
      fail($sformatf("memory read ID %04h for %s while the older %s of its port and line waits",
                     id, req.describe(), fifo.items[0].describe()));
    foreach (fifo.items[index])
      if (fifo.items[index] == req) begin
        fifo.items.delete(index);
        break;
      end
    undispatched--;
    req.dispatched = 1'b1;
    req.dispatch_time = now;
    req.dispatch_cycle = cycle;
    req.memory_id     = id;
    req.snapshot   = line_value(line);
    req.memory_rresp  = '{RESP_OKAY, RESP_OKAY};
    note($sformatf("memory AR %04h for %s", id, req.describe()));
    check_passed_write(req);
    at_memory[id] = req;
  endfunction

  function void identify_write(pos_request req, logic [MEM_ID_W-1:0] id, realtime now);
    request_fifo fifo;
    fifo = write_fifo(req.port, req.line);
    void'(fifo.items.pop_front());
    undispatched--;
    req.dispatched = 1'b1;
    req.dispatch_time = now;
    req.dispatch_cycle = cycle - longint'(($realtime - now) / core_period_ns + 0.5);
    req.memory_id     = id;
    note($sformatf("memory AW %04h for %s", id, req.describe()));
    check_passed_write(req);
    at_memory[id] = req;
  endfunction

  function void memory_aw(logic [MEM_ID_W-1:0] id, logic [ADDR_W-1:0] addr,
                          logic [7:0] len, logic [2:0] size, logic [1:0] burst,
                          realtime now);
    logic [LINE_W-1:0] line;
    request_fifo       fifo0;
    request_fifo       fifo1;
    pos_request        req;
    line = addr[ADDR_W-1:6];
    check_memory_burst("write", id, addr, len, size, burst);
    if (id[6:0] != 0)
      fail($sformatf("memory write ID %04h has low bits set", id));
    claim_line(line, id, "write");
    fifo0 = write_fifo(0, line);
    fifo1 = write_fifo(1, line);
    req = null;
    if (fifo0.items.size() == 0 && fifo1.items.size() == 0)
      fail($sformatf("memory write ID %04h line %09h matches no ingress write", id, line));
    else if (fifo1.items.size() == 0)
      req = fifo0.items[0];
    else if (fifo0.items.size() == 0)
      req = fifo1.items[0];
    if (req != null)
      identify_write(req, id, now);
    aw_id.push_back(id);
    aw_line.push_back(line);
    aw_time.push_back(now);
    aw_req.push_back(req);
    match_w();
  endfunction

  function bit image_matches(pos_request req, logic [DATA_W-1:0] data [2],
                             logic [STRB_W-1:0] strb [2], bit report);
    logic [DATA_W-1:0] exp_data [2];
    logic [STRB_W-1:0] exp_strb [2];
    bit                same;
    exp_strb[0] = '0;
    exp_strb[1] = '0;
    exp_data[0] = '0;
    exp_data[1] = '0;
    for (int beat = 0; beat < req.beats(); beat++) begin
      exp_data[req.half_of_beat(beat)] = req.wdata[beat];
      exp_strb[req.half_of_beat(beat)] = req.wstrb[beat];
    end
    same = 1'b1;
    for (int half = 0; half < 2; half++) begin
      if (strb[half] !== exp_strb[half]) begin
        same = 1'b0;
        if (report)
          fail($sformatf("memory W strobes of half %0d are %08h, expected %08h for %s",
                         half, strb[half], exp_strb[half], req.describe()));
      end
      for (int byte_index = 0; byte_index < STRB_W; byte_index++)
        if (exp_strb[half][byte_index] &&
            data[half][8*byte_index +: 8] !== exp_data[half][8*byte_index +: 8]) begin
          same = 1'b0;
          if (report) begin
            fail($sformatf("memory W data of half %0d byte %0d wrong for %s", half,
                           byte_index, req.describe()));
            break;
          end
        end
    end
    return same;
  endfunction

  // name the write whose data the memory port carried instead
  function string owner_of(logic [DATA_W-1:0] data [2], logic [STRB_W-1:0] strb [2]);
    foreach (history[index])
      if (history[index].write && history[index].w_beats_in == history[index].beats() &&
          image_matches(history[index], data, strb, 1'b0))
        return $sformatf("the data belongs to %s (%s)", history[index].describe(),
                         history[index].dispatched ? "already dispatched" : "not dispatched");
    return "the data belongs to no write seen at the ingress";
  endfunction

  // pair memory-port AWs with their two W beats
  function void match_w();
    while (aw_id.size() > 0 && w_beat_data.size() >= 2) begin
      logic [DATA_W-1:0] data [2];
      logic [STRB_W-1:0] strb [2];
      pos_request        req;
      logic [LINE_W-1:0] line;
      logic [2*DATA_W-1:0] image;
      data[0] = w_beat_data.pop_front();
      data[1] = w_beat_data.pop_front();
      strb[0] = w_beat_strb.pop_front();
      strb[1] = w_beat_strb.pop_front();
      if (w_beat_last[0] !== 1'b0 || w_beat_last[1] !== 1'b1)
        fail("memory W beats of a write do not end with WLAST on the second");
      void'(w_beat_last.pop_front());
      void'(w_beat_last.pop_front());
      req  = aw_req.pop_front();
      line = aw_line.pop_front();
      if (req == null) begin
        request_fifo fifo0;
        request_fifo fifo1;
        fifo0 = write_fifo(0, line);
        fifo1 = write_fifo(1, line);
        if (fifo0.items.size() > 0 && image_matches(fifo0.items[0], data, strb, 1'b0))
          req = fifo0.items[0];
        else if (fifo1.items.size() > 0 && image_matches(fifo1.items[0], data, strb, 1'b0))
          req = fifo1.items[0];
        if (req == null) begin
          fail($sformatf("memory W data for line %09h matches neither port's next write, %s",
                         line, owner_of(data, strb)));
          void'(aw_id.pop_front());
          void'(aw_time.pop_front());
          continue;
        end
        identify_write(req, aw_id[0], aw_time[0]);
      end else if (!image_matches(req, data, strb, 1'b1)) begin
        fail($sformatf("memory W beats for %s: %s", req.describe(), owner_of(data, strb)));
      end
      void'(aw_id.pop_front());
      void'(aw_time.pop_front());

      // merge into the predicted line
      image = line_value(line);
      for (int half = 0; half < 2; half++)
        for (int byte_index = 0; byte_index < STRB_W; byte_index++)
          if (strb[half][byte_index])
            image[DATA_W*half + 8*byte_index +: 8] = data[half][8*byte_index +: 8];
      shadow[line] = image;
      lines_completed++;
    end
  endfunction

  function void memory_w(logic [DATA_W-1:0] data, logic [STRB_W-1:0] strb, bit last);
    w_beat_data.push_back(data);
    w_beat_strb.push_back(strb);
    w_beat_last.push_back(last);
    match_w();
  endfunction

  function void memory_r(logic [MEM_ID_W-1:0] id, logic [DATA_W-1:0] data,
                         logic [1:0] resp, bit last, int beat, realtime now);
    pos_request req;
    if (resp != RESP_OKAY)
      read_error_times.push_back(now);
    if (!at_memory.exists(id) || at_memory[id].write) begin
      fail($sformatf("memory R with ID %04h that no outstanding read has", id));
      return;
    end
    req = at_memory[id];
    if (data !== req.snapshot[DATA_W*beat +: DATA_W] && resp == RESP_OKAY)
      fail($sformatf("bench memory returned other data than predicted for line %09h",
                     req.line));
    // the block takes the beat without rlast as the lower half
    req.memory_rresp[last]     = resp;
    req.memory_beat_time[last] = now;
    if (last) begin
      req.memory_returned = 1'b1;
      req.return_cycle    = cycle;
      release_line(req.line);
      at_memory.delete(id);
      lines_completed++;
    end
  endfunction

  function void memory_b(logic [MEM_ID_W-1:0] id, logic [1:0] resp, realtime now);
    pos_request req;
    if (!at_memory.exists(id) || !at_memory[id].write) begin
      fail($sformatf("memory B with ID %04h that no outstanding write has", id));
      return;
    end
    req = at_memory[id];
    req.memory_returned = 1'b1;
    req.return_cycle    = cycle;
    release_line(req.line);
    at_memory.delete(id);
    if (resp != RESP_OKAY) begin
      write_error_flag = 1'b1;
      if (write_error_count < 65535)
        write_error_count++;
      error_lines.push_back(req.line);
      error_times.push_back(now);
    end
  endfunction

  // ==========================================================================
  // Lite-side events
  // ==========================================================================

  function void barrier_accepted(realtime now);
    note("barrier accepted");
    barrier_accept.push_back(now);
    barrier_done.push_back(0.0);
  endfunction

  function void barrier_answered(logic [1:0] resp, realtime now);
    if (barrier_done.size() == 0)
      return;
    note($sformatf("barrier answered %0d", resp));
    if (resp == RESP_OKAY)
      barrier_done[barrier_done.size() - 1] = now;
  endfunction

  function void clear_errors(bit write_error, bit burst_error);
    if (write_error) begin
      write_error_flag  = 1'b0;
      write_error_count = 0;
      error_lines.delete();
      error_times.delete();
    end
    if (burst_error)
      burst_error_flag = 1'b0;
  endfunction

  // beats before the write's handshake are cleared, beats after its B kept
  function void read_errors_cleared(realtime accepted, realtime answered);
    realtime margin;
    margin = 0.25 * core_period_ns;
    read_clear_accept = accepted;
    read_clear_done   = answered;
    while (read_error_times.size() > 0 && read_error_times[0] < accepted - margin)
      void'(read_error_times.pop_front());
  endfunction

  // A clear whose Lite write was accepted and then lost to a Lite reset may
  // or may not take effect, so no beat since the last clear is certain.
  function void read_clear_lost();
    read_clear_done = 1.0e18;
  endfunction

  // failing beats up to a time, from the handshakes in time order
  function int unsigned read_errors_upto(realtime limit);
    int unsigned first;
    int unsigned last;
    first = 0;
    last  = read_error_times.size();
    while (first < last) begin
      int unsigned middle;
      middle = (first + last) / 2;
      if (read_error_times[middle] <= limit)
        first = middle + 1;
      else
        last = middle;
    end
    return first;
  endfunction

  // Lowest and highest READ_ERROR_COUNT that a read between these AR and R
  // handshakes may return. A beat is certain once its count is due, and
  // possible from its handshake on.
  function void read_error_bounds(realtime from, realtime to, output int unsigned low,
                                  output int unsigned high);
    realtime     margin;
    int unsigned due;
    int unsigned kept_after;
    margin     = 0.25 * core_period_ns;
    due        = read_errors_upto(from + margin - READ_ERROR_LAG * core_period_ns);
    kept_after = read_errors_upto(read_clear_done + margin);
    low        = (due > kept_after) ? due - kept_after : 0;
    high       = read_errors_upto(to + margin) - read_errors_upto(read_clear_accept - margin);
    if (from <= core_reset_time) begin
      low  = 0;
      high = COUNT_MAX;
    end
    if (low > COUNT_MAX)
      low = COUNT_MAX;
    if (high > COUNT_MAX)
      high = COUNT_MAX;
  endfunction

  // every answered read of ERROR or READ_ERROR_COUNT
  function void lite_read_answered(lite_op op);
    int unsigned low;
    int unsigned high;
    if (op.aborted || op.write)
      return;
    if (op.addr[11:2] != REG_ERROR[11:2] && op.addr[11:2] != REG_READ_ERROR_COUNT[11:2])
      return;
    read_error_bounds(op.accept_time, op.done_time, low, high);
    if (op.resp !== RESP_OKAY) begin
      fail($sformatf("Lite read of %03h answered %0d", op.addr, op.resp));
    end else if (op.addr[11:2] == REG_ERROR[11:2]) begin
      if ($isunknown(op.rdata[2]) || op.rdata[2] && high == 0 || !op.rdata[2] && low > 0)
        fail($sformatf("ERROR bit 2 reads %0b, with READ_ERROR_COUNT %0d to %0d over the read",
                       op.rdata[2], low, high));
    end else begin
      if (op.rdata[31:16] !== 16'h0)
        fail($sformatf("READ_ERROR_COUNT reads %08h, bits 31:16 set", op.rdata));
      if ($isunknown(op.rdata[15:0]) || op.rdata[15:0] < low || op.rdata[15:0] > high)
        fail($sformatf("READ_ERROR_COUNT reads %0d, expected %0d to %0d", op.rdata[15:0], low,
                       high));
    end
  endfunction

  // ==========================================================================
  // Barrier order: every request accepted before a barrier was accepted must
  // reach memory before any request accepted after its response
  // ==========================================================================

  function void check_barriers(realtime now);
    foreach (barrier_accept[index]) begin
      realtime   latest_older;
      realtime   earliest_younger;
      pos_request late_older;
      pos_request early_younger;
      if (barrier_done[index] == 0.0)
        continue;
      latest_older     = -1.0;
      earliest_younger = 1.0e18;
      late_older       = null;
      early_younger    = null;
      foreach (history[item]) begin
        pos_request req;
        realtime    when;
        req  = history[item];
        when = req.dispatched ? req.dispatch_time : now;
        if (req.accept_time < barrier_accept[index] && when > latest_older) begin
          latest_older = when;
          late_older   = req;
        end
        if (req.accept_time > barrier_done[index] && req.dispatched &&
            when < earliest_younger) begin
          earliest_younger = when;
          early_younger    = req;
        end
      end
      if (late_older != null && early_younger != null && latest_older >= earliest_younger)
        fail($sformatf("barrier %0d: %s reached memory at %0.3f ns, before older %s at %0.3f ns",
                       index, early_younger.describe(), earliest_younger,
                       late_older.describe(), latest_older));
    end
  endfunction

  // ==========================================================================
  // Resets and the end of a run
  // ==========================================================================

  function void core_reset(realtime now);
    check_barriers(now);
    for (int port = 0; port < 2; port++) begin
      expect_r[port].delete();
      expect_b[port].delete();
      reads_accepted[port] = 0;
    end
    pending_reads.delete();
    pending_writes.delete();
    history.delete();
    at_memory.delete();
    line_busy.delete();
    aw_id.delete();
    aw_line.delete();
    aw_time.delete();
    aw_req.delete();
    w_beat_data.delete();
    w_beat_strb.delete();
    w_beat_last.delete();
    barrier_accept.delete();
    barrier_done.delete();
    reads_forwarded   = 0;
    writes_forwarded  = 0;
    write_error_flag  = 1'b0;
    burst_error_flag  = 1'b0;
    write_error_count = 0;
    error_lines.delete();
    error_times.delete();
    read_error_times.delete();
    read_clear_accept = -1.0;
    read_clear_done   = -1.0;
    core_reset_time   = now;
    accepted_legal    = 0;
    lines_completed   = 0;
    undispatched      = 0;
  endfunction

  // the memory keeps what reached it, so the prediction restarts from there
  function void resync_memory();
    shadow.delete();
    foreach (memory[line])
      shadow[line] = memory[line];
  endfunction

  function int outstanding();
    return expect_r[0].size() + expect_r[1].size() + expect_b[0].size() +
           expect_b[1].size() + at_memory.size() + aw_id.size() + undispatched;
  endfunction

  function void final_check(realtime now);
    check_barriers(now);
    for (int port = 0; port < 2; port++) begin
      pos_request reads [$];
      pos_request writes [$];
      reads  = expect_r[port];
      writes = expect_b[port];
      foreach (reads[index])
        fail($sformatf("no read response for %s", reads[index].describe()));
      foreach (writes[index])
        fail($sformatf("no write response for %s", writes[index].describe()));
    end
    foreach (pending_reads[key]) begin
      request_fifo fifo;
      fifo = pending_reads[key];
      foreach (fifo.items[index])
        fail($sformatf("never dispatched: %s", fifo.items[index].describe()));
    end
    foreach (pending_writes[key]) begin
      request_fifo fifo;
      fifo = pending_writes[key];
      foreach (fifo.items[index])
        fail($sformatf("never dispatched: %s", fifo.items[index].describe()));
    end
    foreach (at_memory[id])
      fail($sformatf("memory request %04h never completed", id));
    if (aw_id.size() != 0 || w_beat_data.size() != 0)
      fail($sformatf("memory port has %0d AWs and %0d W beats unpaired", aw_id.size(),
                     w_beat_data.size()));
  endfunction

endclass
