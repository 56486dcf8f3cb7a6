`timescale 1ns/1ps

module flr_ref_model;

  localparam int FUNCTIONS = 2048;
  localparam int TABLES = 3;
  localparam int ROWS = TABLES * FUNCTIONS;
  localparam int TAGS = 2048;
  localparam longint CPL_LATENCY = 5;
  localparam longint DROP_FREE = 4;
  localparam longint RETRY_TAIL = 64;
  localparam longint RESET_WINDOW = 4096;
  localparam longint NEVER = -1000000;

  typedef struct packed {
    logic         any;
    logic [2:0]   count;
    logic [3:0][127:0] value;
    logic [1:0]   table_id;
    logic [10:0]  func;
    longint       accepted;
  } read_expect_t;

  typedef struct packed {
    longint       due;
    longint       accepted;
    logic [10:0]  tag;
    logic         known;
    logic [10:0]  func;
    logic [27:0]  queue;
  } cpl_expect_t;

  int errors = 0;
  int checked_reads = 0;
  int compared_reads = 0;
  int dropped = 0;
  int checked_cpls = 0;
  int checked_dones = 0;

  // context rows, index table * FUNCTIONS + func
  bit           row_any [ROWS];
  int           row_count [ROWS];
  logic [127:0] row_value [ROWS][2];
  logic [127:0] row_latest [ROWS];
  bit           row_since_first [ROWS];
  bit           row_since_last [ROWS];
  longint       row_written [ROWS];

  // functions
  int     flr_open [FUNCTIONS];
  int     flr_open_total;
  bit     window [FUNCTIONS];
  int     quiesce_open [FUNCTIONS];
  int     quiesce_total [FUNCTIONS];
  int     done_total [FUNCTIONS];
  int     dones_since_reset [FUNCTIONS];
  int     inflight [FUNCTIONS];
  longint last_on [FUNCTIONS];
  longint last_off [FUNCTIONS];
  longint last_done [FUNCTIONS];
  bit     held [FUNCTIONS];
  bit     row_exact [ROWS];

  // tag table
  bit          tag_known [TAGS];
  logic [10:0] tag_func [TAGS];
  logic [27:0] tag_queue [TAGS];
  longint      tag_written [TAGS];

  read_expect_t reads [int];
  cpl_expect_t  cpls [$];

  // registers
  logic [31:0] flr_count;
  logic [31:0] drop_count;
  logic [31:0] retry_upper;
  logic [31:0] retry_lower;
  logic [2:0]  error_bits;
  bit          pass_seen [4];

  function automatic void mismatch(string text);
    errors++;
    $display("MISMATCH %s", text);
    if (errors == 1)
      $display("BENCH FAIL");
    $error("%s", text);
  endfunction

  function automatic int row_index(logic [1:0] table_id, logic [10:0] func);
    return int'(table_id) * FUNCTIONS + int'(func);
  endfunction

  function automatic logic [127:0] stored(logic [1:0] table_id, logic [127:0] data);
    if (table_id == 2'd2)
      return {64'd0, data[63:0]};
    return data;
  endfunction

  // power-up state: every row unknown
  function automatic void power_up();
    for (int i = 0; i < ROWS; i++) begin
      row_any[i] = 1'b1;
      row_count[i] = 0;
      row_value[i][0] = '0;
      row_value[i][1] = '0;
      row_latest[i] = '0;
      row_since_first[i] = 1'b0;
      row_since_last[i] = 1'b0;
      row_written[i] = NEVER;
    end
    for (int t = 0; t < TAGS; t++) begin
      tag_known[t] = 1'b0;
      tag_func[t] = '0;
      tag_queue[t] = '0;
      tag_written[t] = NEVER;
    end
    for (int f = 0; f < FUNCTIONS; f++) begin
      last_done[f] = NEVER;
      quiesce_total[f] = 0;
      done_total[f] = 0;
    end
    core_reset(0);
  endfunction

  // rst_n: rows with accesses possibly in flight or under reset become unknown
  function automatic void core_reset(longint cycle);
    for (int f = 0; f < FUNCTIONS; f++) begin
      bit lose;
      lose = window[f] || flr_open[f] > 0 || (cycle - last_done[f]) <= RESET_WINDOW;
      for (int t = 0; t < TABLES; t++) begin
        int i;
        i = t * FUNCTIONS + f;
        if (lose || (cycle - row_written[i]) <= RESET_WINDOW) begin
          row_any[i] = 1'b1;
          row_count[i] = 0;
        end
        row_since_first[i] = 1'b0;
        row_since_last[i] = 1'b0;
        row_exact[i] = 1'b0;
      end
      flr_open[f] = 0;
      dones_since_reset[f] = 0;
      held[f] = 1'b0;
      window[f] = 1'b0;
      quiesce_open[f] = 0;
      inflight[f] = 0;
      last_on[f] = NEVER;
      last_off[f] = NEVER;
    end
    for (int t = 0; t < TAGS; t++)
      if ((cycle - tag_written[t]) <= 64)
        tag_known[t] = 1'b0;
    flr_open_total = 0;
    reads.delete();
    cpls.delete();
    flr_count = '0;
    drop_count = '0;
    retry_upper = '0;
    retry_lower = '0;
    error_bits = '0;
    for (int s = 0; s < 4; s++)
      pass_seen[s] = 1'b0;
  endfunction

  // context port
  function automatic void ctx_accept(longint cycle, logic write, logic [1:0] table_id,
                                     logic [10:0] func, logic [17:0] tag, logic [127:0] data);
    int i;
    read_expect_t e;
    if (flr_open[func] > 0 || (cycle - last_done[func]) <= RETRY_TAIL)
      retry_upper++;
    if (table_id == 2'd3)
      error_bits[1] = 1'b1;
    if (write) begin
      if (table_id == 2'd3)
        return;
      i = row_index(table_id, func);
      row_any[i] = 1'b0;
      row_count[i] = 1;
      row_value[i][0] = stored(table_id, data);
      row_latest[i] = stored(table_id, data);
      row_written[i] = cycle;
      if (window[func]) begin
        row_since_first[i] = 1'b1;
        row_since_last[i] = 1'b1;
      end
      if (held[func])
        row_exact[i] = 1'b1;
      return;
    end
    if (reads.exists(int'(tag)))
      mismatch($sformatf("cycle %0d: bench reused read tag %0h", cycle, tag));
    e = '0;
    e.table_id = table_id;
    e.func = func;
    e.accepted = cycle;
    if (table_id == 2'd3) begin
      e.count = 1;
    end else begin
      i = row_index(table_id, func);
      e.any = row_any[i];
      for (int k = 0; k < row_count[i]; k++) begin
        e.value[e.count] = row_value[i][k];
        e.count++;
      end
      if (window[func] && !held[func]) begin
        e.value[e.count] = '0;
        e.count++;
      end
    end
    reads[int'(tag)] = e;
  endfunction

  function automatic bit read_pending(logic [17:0] tag);
    return reads.exists(int'(tag));
  endfunction

  function automatic int reads_pending();
    return reads.num();
  endfunction

  // an unknown row takes the value of its first read when nothing has reached the row since
  function automatic void learn(read_expect_t e, logic [127:0] data);
    int i;
    if (e.table_id == 2'd3)
      return;
    i = row_index(e.table_id, e.func);
    if (!row_any[i] || row_written[i] >= e.accepted || flr_open[e.func] != 0 || window[e.func])
      return;
    if (last_done[e.func] >= e.accepted || last_on[e.func] >= e.accepted)
      return;
    row_any[i] = 1'b0;
    row_count[i] = 1;
    row_value[i][0] = data;
  endfunction

  // returns the acceptance cycle of the read, or -1
  function automatic longint ctx_response(longint cycle, logic [17:0] tag, logic [127:0] data);
    read_expect_t e;
    bit hit;
    if (!reads.exists(int'(tag))) begin
      mismatch($sformatf("cycle %0d: response with tag %0h that no pending read has", cycle, tag));
      return -1;
    end
    e = reads[int'(tag)];
    reads.delete(int'(tag));
    checked_reads++;
    if (e.table_id == 2'd2 && data[127:64] != '0)
      mismatch($sformatf("cycle %0d: tag %0h table 2 func %0h returned %h above bit 63",
                         cycle, tag, e.func, data[127:64]));
    if (e.any) begin
      learn(e, data);
      return e.accepted;
    end
    compared_reads++;
    hit = 1'b0;
    for (int k = 0; k < e.count; k++)
      if (e.value[k] == data)
        hit = 1'b1;
    if (!hit)
      mismatch($sformatf("cycle %0d: tag %0h read of table %0d func %0h (accepted %0d) returned %h, expected %h%s",
                         cycle, tag, e.table_id, e.func, e.accepted, data, e.value[0],
                         e.count > 1 ? $sformatf(" or %0d other values", e.count - 1) : ""));
    return e.accepted;
  endfunction

  // FLR and quiesce
  function automatic void flr_accept(longint cycle, logic [10:0] func);
    if (held[func])
      release_held(func);
    flr_count++;
    flr_open_total++;
    if (flr_open[func] == 0)
      last_on[func] = cycle;
    flr_open[func]++;
  endfunction

  function automatic void quiesce_request(longint cycle, logic [10:0] func);
    quiesce_total[func]++;
    if (flr_open[func] == 0)
      mismatch($sformatf("cycle %0d: quiesce for func %0h without an open FLR", cycle, func));
    if (quiesce_open[func] > 0)
      mismatch($sformatf("cycle %0d: second quiesce for func %0h before its acknowledgement", cycle, func));
    quiesce_open[func]++;
  endfunction

  // returns 1 when a slot waits for this acknowledgement
  function automatic bit quiesce_ack(longint cycle, logic [10:0] func);
    if (quiesce_open[func] == 0) begin
      error_bits[2] = 1'b1;
      return 1'b0;
    end
    quiesce_open[func]--;
    for (int t = 0; t < TABLES; t++) begin
      int i;
      i = t * FUNCTIONS + int'(func);
      if (!window[func])
        row_since_first[i] = 1'b0;
      row_since_last[i] = 1'b0;
    end
    window[func] = 1'b1;
    return 1'b1;
  endfunction

  // Accesses that follow the scrub request into the slice are held until the pass ends, so their reads
  // see the scrubbed row and their writes survive. An earlier write after the acknowledgement may survive too.
  function automatic void scrub_sent(logic [10:0] func);
    if (flr_open[func] != 1 || !window[func] || held[func])
      return;
    held[func] = 1'b1;
    for (int t = 0; t < TABLES; t++) begin
      int i;
      i = t * FUNCTIONS + int'(func);
      row_any[i] = 1'b0;
      row_count[i] = 1;
      row_value[i][0] = '0;
      row_exact[i] = 1'b0;
      if (row_since_last[i]) begin
        row_value[i][1] = row_latest[i];
        row_count[i] = 2;
      end
    end
  endfunction

  function automatic void release_held(logic [10:0] func);
    held[func] = 1'b0;
    for (int t = 0; t < TABLES; t++)
      row_exact[t * FUNCTIONS + int'(func)] = 1'b0;
  endfunction

  // A done leaves the values that a scrub after the first acknowledgement of the window allows.
  // The last done follows a whole pass after the latest acknowledgement, so it allows fewer.
  function automatic void flr_done(longint cycle, logic [10:0] func);
    bit last;
    checked_dones++;
    done_total[func]++;
    if (flr_open[func] == 0) begin
      mismatch($sformatf("cycle %0d: done for func %0h without an open FLR", cycle, func));
      return;
    end
    dones_since_reset[func]++;
    if (!window[func])
      mismatch($sformatf("cycle %0d: done for func %0h before its quiesce acknowledgement", cycle, func));
    if (inflight[func] != 0)
      mismatch($sformatf("cycle %0d: done for func %0h with %0d DMA tags still in flight",
                         cycle, func, inflight[func]));
    flr_open[func]--;
    flr_open_total--;
    last = flr_open[func] == 0;
    pass_seen[func[1:0]] = 1'b1;
    last_done[func] = cycle;
    for (int t = 0; t < TABLES; t++) begin
      int i;
      bit keep;
      i = t * FUNCTIONS + int'(func);
      keep = last ? row_since_last[i] : row_since_first[i];
      row_any[i] = 1'b0;
      row_count[i] = 1;
      row_value[i][0] = '0;
      if (last && row_exact[i]) begin
        row_value[i][0] = row_latest[i];
      end else if (keep) begin
        row_value[i][1] = row_latest[i];
        row_count[i] = 2;
      end
      if (last) begin
        row_since_first[i] = 1'b0;
        row_since_last[i] = 1'b0;
      end
    end
    if (last) begin
      window[func] = 1'b0;
      last_off[func] = cycle;
    end
    release_held(func);
  endfunction

  // DMA tag port
  function automatic void dma_accept(longint cycle, logic cpl, logic [10:0] tag,
                                     logic [10:0] func, logic [27:0] queue);
    cpl_expect_t e;
    if (!cpl) begin
      tag_known[tag] = 1'b1;
      tag_func[tag] = func;
      tag_queue[tag] = queue;
      tag_written[tag] = cycle;
      inflight[func]++;
      return;
    end
    e.due = cycle + CPL_LATENCY;
    e.accepted = cycle;
    e.tag = tag;
    e.known = tag_known[tag];
    e.func = tag_func[tag];
    e.queue = tag_queue[tag];
    if (e.known) begin
      if (inflight[e.func] == 0)
        error_bits[0] = 1'b1;
      else
        inflight[e.func]--;
    end
    cpls.push_back(e);
  endfunction

  // drop expected for a completion accepted in cycle c: 0, 1, or 2 for either
  function automatic int drop_expected(longint c, logic [10:0] func);
    longint on;
    longint off;
    on = last_on[func];
    off = last_off[func];
    if ((c - on <= DROP_FREE && on - c <= DROP_FREE) || (c - off <= DROP_FREE && off - c <= DROP_FREE))
      return 2;
    return flr_open[func] > 0 ? 1 : 0;
  endfunction

  // called every cycle before that cycle's FLR events
  function automatic void dma_cpl_observe(longint cycle, logic valid, logic [10:0] tag,
                                          logic [10:0] func, logic [27:0] queue, logic drop);
    cpl_expect_t e;
    if (cpls.size() != 0 && cpls[0].due < cycle) begin
      mismatch($sformatf("cycle %0d: completion of tag %0h accepted in cycle %0d never returned",
                         cycle, cpls[0].tag, cpls[0].accepted));
      void'(cpls.pop_front());
    end
    if (!valid) begin
      return;
    end
    if (cpls.size() == 0 || cpls[0].due != cycle) begin
      mismatch($sformatf("cycle %0d: dma_cpl tag %0h without a completion accepted %0d cycles before",
                         cycle, tag, CPL_LATENCY));
      return;
    end
    e = cpls.pop_front();
    checked_cpls++;
    if (drop) begin
      drop_count++;
      dropped++;
    end
    if (tag != e.tag)
      mismatch($sformatf("cycle %0d: dma_cpl tag %0h, expected %0h", cycle, tag, e.tag));
    if (!e.known)
      return;
    if (func != e.func || queue != e.queue)
      mismatch($sformatf("cycle %0d: dma_cpl tag %0h returned func %0h queue %0h, expected func %0h queue %0h",
                         cycle, tag, func, queue, e.func, e.queue));
    case (drop_expected(e.accepted, e.func))
      0: if (drop)
        mismatch($sformatf("cycle %0d: dma_cpl tag %0h func %0h dropped without an active FLR", cycle, tag, e.func));
      1: if (!drop)
        mismatch($sformatf("cycle %0d: dma_cpl tag %0h func %0h not dropped during its FLR", cycle, tag, e.func));
      default: ;
    endcase
  endfunction

  function automatic int cpls_pending();
    return cpls.size();
  endfunction

  function automatic int flr_pending();
    return flr_open_total;
  endfunction

  // APB registers
  function automatic void error_clear(logic [31:0] mask);
    error_bits = error_bits & ~mask[2:0];
  endfunction

  function automatic bit register_mapped(logic [11:0] address);
    if (address == 12'h000 || address == 12'h040 || address == 12'h044 || address == 12'h048 || address == 12'h050)
      return 1'b1;
    if (address >= 12'h020 && address <= 12'h03c && address[1:0] == 2'd0)
      return 1'b1;
    if (address >= 12'h060 && address <= 12'h07c && address[1:0] == 2'd0)
      return 1'b1;
    return 1'b0;
  endfunction

  // A free slot keeps the function and merge count of its last FLR, and is zero after a core reset. The
  // slot that a request takes is not specified, so any function with enough dones since the reset passes.
  function automatic void slot_func_check(string name, logic [31:0] data);
    if ($isunknown(data) || (data & ~32'h8000_37ff) != '0) begin
      mismatch($sformatf("%s: SLOT_FUNC %h with unknown or reserved bits set", name, data));
      return;
    end
    if (data[31] || data[13:0] == '0)
      return;
    if (dones_since_reset[data[10:0]] <= int'(data[13:12]))
      mismatch($sformatf("%s: free slot holds func %0h with %0d merged, after %0d of its dones since reset",
                         name, data[10:0], data[13:12], dones_since_reset[data[10:0]]));
  endfunction

  // check a read taken while nothing moves in the core
  function automatic void register_check(logic [11:0] address, logic [31:0] data, logic error);
    string name;
    name = $sformatf("APB read of %03h", address);
    if (!register_mapped(address)) begin
      if (!error || data != '0)
        mismatch($sformatf("%s: unmapped address returned pslverr %0d data %h", name, error, data));
      return;
    end
    if (error) begin
      mismatch($sformatf("%s: pslverr on a mapped register", name));
      return;
    end
    case (address)
      12'h000: if (flr_pending() == 0 && data != '0)
        mismatch($sformatf("%s: SLOT_PHASE %h with no FLR open", name, data));
      12'h040: if (data != flr_count)
        mismatch($sformatf("%s: FLR_COUNT %0d, expected %0d", name, data, flr_count));
      12'h044: if (data != drop_count)
        mismatch($sformatf("%s: DROP_COUNT %0d, expected %0d", name, data, drop_count));
      12'h048: if (data > retry_upper || data < retry_lower)
        mismatch($sformatf("%s: RETRY_COUNT %0d outside %0d..%0d", name, data, retry_lower, retry_upper));
      12'h050: if (data != {29'd0, error_bits})
        mismatch($sformatf("%s: ERROR %h, expected %h", name, data, error_bits));
      default: begin
        if (address >= 12'h020 && address <= 12'h03c) begin
          if (flr_pending() == 0 && data[31])
            mismatch($sformatf("%s: slot busy with no FLR open", name));
          slot_func_check(name, data);
        end else begin
          if (!pass_seen[address[3:2]] && data != '0)
            mismatch($sformatf("%s: pass length %0d with no pass since reset", name, data));
          if (pass_seen[address[3:2]] && (data < 256 || data > 1024))
            mismatch($sformatf("%s: pass length %0d outside 256..1024", name, data));
        end
      end
    endcase
  endfunction

  initial power_up();

endmodule
