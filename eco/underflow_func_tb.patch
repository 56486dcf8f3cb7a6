--- a/tb/flr_ref_model.sv
+++ b/tb/flr_ref_model.sv
@@ -75,9 +75,25 @@
   logic [31:0] drop_count;
   logic [31:0] retry_upper;
   logic [31:0] retry_lower;
-  logic [2:0]  error_bits;
+  logic [2:1]  error_bits;
   bit          pass_seen [4];
 
+  // ERROR[0] and UNDERFLOW_FUNC
+  typedef struct packed {
+    logic        waiting;
+    logic        error;
+    logic [10:0] func;
+  } underflow_state_t;
+
+  // The bench cannot see the core cycle in which an APB clear of ERROR[0] is taken, so the model keeps
+  // every state that some cycle of the clear's window leads to, and each read keeps those that it matches.
+  underflow_state_t underflow_states [$];
+  int          underflows = 0;
+  bit          clear_open = 1'b0;
+  logic [31:0] clear_mask = '0;
+  longint      clear_quiet_from = 0;
+  bit          clear_quiet = 1'b0;
+
   function automatic void mismatch(string text);
     errors++;
     $display("MISMATCH %s", text);
@@ -158,6 +174,8 @@
     retry_upper = '0;
     retry_lower = '0;
     error_bits = '0;
+    underflow_states = '{'{1'b0, 1'b0, 11'd0}};
+    clear_open = 1'b0;
     for (int s = 0; s < 4; s++)
       pass_seen[s] = 1'b0;
   endfunction
@@ -395,7 +413,7 @@
     e.queue = tag_queue[tag];
     if (e.known) begin
       if (inflight[e.func] == 0)
-        error_bits[0] = 1'b1;
+        underflow(cycle, e.func);
       else
         inflight[e.func]--;
     end
@@ -461,13 +479,129 @@
   endfunction
 
   // APB registers
+  function automatic void underflow_add(underflow_state_t state);
+    foreach (underflow_states[i])
+      if (underflow_states[i] == state)
+        return;
+    underflow_states.push_back(state);
+  endfunction
+
+  // a clear still waiting can be taken in a cycle without an underflow
+  function automatic void clear_in_quiet_cycle();
+    underflow_state_t earlier [$];
+    earlier = underflow_states;
+    foreach (earlier[i])
+      if (earlier[i].waiting)
+        underflow_add('{1'b0, 1'b0, earlier[i].func});
+    clear_quiet = 1'b1;
+  endfunction
+
+  function automatic void underflow(longint cycle, logic [10:0] func);
+    underflow_state_t earlier [$];
+    underflow_state_t state;
+    underflows++;
+    if (clear_open && cycle > clear_quiet_from)
+      clear_in_quiet_cycle();
+    clear_quiet_from = cycle + 1;
+    earlier = underflow_states;
+    underflow_states.delete();
+    foreach (earlier[i]) begin
+      state = earlier[i];
+      if (state.waiting)
+        underflow_add('{1'b0, 1'b1, func});
+      if (!state.error)
+        state.func = func;
+      state.error = 1'b1;
+      underflow_add(state);
+    end
+  endfunction
+
+  // write of ERROR with nothing moving in the core
   function automatic void error_clear(logic [31:0] mask);
-    error_bits = error_bits & ~mask[2:0];
+    underflow_state_t earlier [$];
+    error_bits = error_bits & ~mask[2:1];
+    if (!mask[0])
+      return;
+    earlier = underflow_states;
+    underflow_states.delete();
+    foreach (earlier[i])
+      underflow_add('{1'b0, 1'b0, earlier[i].func});
+  endfunction
+
+  // write of ERROR taken in some cycle from open to close
+  function automatic void error_clear_open(longint cycle, logic [31:0] mask);
+    clear_mask = mask;
+    clear_quiet = 1'b0;
+    if (!mask[0])
+      return;
+    clear_open = 1'b1;
+    if (cycle > clear_quiet_from)
+      clear_quiet_from = cycle;
+    foreach (underflow_states[i])
+      underflow_states[i].waiting = 1'b1;
+  endfunction
+
+  function automatic void error_clear_close(longint cycle);
+    underflow_state_t earlier [$];
+    error_bits = error_bits & ~clear_mask[2:1];
+    if (!clear_open)
+      return;
+    if (cycle >= clear_quiet_from)
+      clear_in_quiet_cycle();
+    clear_open = 1'b0;
+    earlier = underflow_states;
+    underflow_states.delete();
+    foreach (earlier[i])
+      if (!earlier[i].waiting)
+        underflow_add(earlier[i]);
+  endfunction
+
+  function automatic string underflow_expected(bit error_read);
+    string text;
+    bit seen [2];
+    text = "";
+    seen = '{1'b0, 1'b0};
+    foreach (underflow_states[i]) begin
+      if (error_read && seen[underflow_states[i].error])
+        continue;
+      seen[underflow_states[i].error] = 1'b1;
+      if (text.len() != 0)
+        text = {text, " or "};
+      if (error_read)
+        text = {text, $sformatf("%h", {29'd0, error_bits, underflow_states[i].error})};
+      else
+        text = {text, $sformatf("%h", underflow_states[i].func)};
+      if (!error_read && i == 3 && underflow_states.size() > 4)
+        return $sformatf("%s or %0d other values", text, underflow_states.size() - 4);
+    end
+    return text;
+  endfunction
+
+  function automatic void error_read(string name, logic [31:0] data);
+    underflow_state_t kept [$];
+    kept = underflow_states.find(state) with (state.error == data[0]);
+    if (data[31:1] != {29'd0, error_bits} || kept.size() == 0) begin
+      mismatch($sformatf("%s: ERROR %h, expected %s", name, data, underflow_expected(1'b1)));
+      return;
+    end
+    underflow_states = kept;
+  endfunction
+
+  function automatic void underflow_read(string name, logic [31:0] data);
+    underflow_state_t kept [$];
+    kept = underflow_states.find(state) with (32'(state.func) == data);
+    if (kept.size() == 0) begin
+      mismatch($sformatf("%s: UNDERFLOW_FUNC %h, expected %s", name, data, underflow_expected(1'b0)));
+      return;
+    end
+    underflow_states = kept;
   endfunction
 
   function automatic bit register_mapped(logic [11:0] address);
     if (address == 12'h000 || address == 12'h040 || address == 12'h044 || address == 12'h048 || address == 12'h050)
       return 1'b1;
+    if (address == 12'h054)
+      return 1'b1;
     if (address >= 12'h020 && address <= 12'h03c && address[1:0] == 2'd0)
       return 1'b1;
     if (address >= 12'h060 && address <= 12'h07c && address[1:0] == 2'd0)
@@ -511,8 +645,8 @@
         mismatch($sformatf("%s: DROP_COUNT %0d, expected %0d", name, data, drop_count));
       12'h048: if (data > retry_upper || data < retry_lower)
         mismatch($sformatf("%s: RETRY_COUNT %0d outside %0d..%0d", name, data, retry_lower, retry_upper));
-      12'h050: if (data != {29'd0, error_bits})
-        mismatch($sformatf("%s: ERROR %h, expected %h", name, data, error_bits));
+      12'h050: error_read(name, data);
+      12'h054: underflow_read(name, data);
       default: begin
         if (address >= 12'h020 && address <= 12'h03c) begin
           if (flr_pending() == 0 && data[31])
--- a/tb/pluvialis_flr_tb.sv
+++ b/tb/pluvialis_flr_tb.sv
@@ -18,6 +18,9 @@
   localparam longint HAZARD_PASS_GAP = 258;
   localparam longint HAZARD_WRITE_OFFSET = 250;
   localparam int ROTATION_LIMIT = 6;
+  localparam int SWEEP_LENGTH = 160;
+  localparam int SWEEP_TAG = 1024;
+  localparam int SWEEP_LEAD = 32;
 
   typedef struct packed {
     logic         write;
@@ -1321,6 +1324,7 @@
     apb_check(12'h044);
     apb_check(12'h048);
     apb_check(12'h050);
+    apb_check(12'h054);
     for (int s = 0; s < 4; s++) begin
       apb_read(12'(12'h060 + 4 * s), most, error);
       model.register_check(12'(12'h060 + 4 * s), most, error);
@@ -2507,7 +2511,7 @@
   task automatic order_apb();
     logic [11:0] addresses [$];
     int ids [$];
-    addresses = '{12'h040, 12'h044, 12'h048, 12'h050, 12'h000, 12'h020, 12'h03c, 12'h060, 12'h07c, 12'h004};
+    addresses = '{12'h040, 12'h044, 12'h048, 12'h050, 12'h054, 12'h000, 12'h020, 12'h03c, 12'h060, 12'h07c, 12'h004};
     apb_back_to_back = 1'b1;
     for (int round = 0; round < 2; round++) begin
       ids.delete();
@@ -2717,6 +2721,93 @@
     order_reset();
   endtask
 
+  // W1C write of ERROR across a stream of underflows, one in every cycle, each of its own function
+  task automatic underflow_sweep(int trial, logic [31:0] mask);
+    logic [10:0] funcs [$];
+    logic [31:0] data;
+    longint opened;
+    longint issued;
+    longint answered;
+    int count;
+    int id;
+    int hit;
+    bit error;
+
+    // tags of functions with a count of zero
+    for (int k = 0; k < SWEEP_LENGTH; k++) begin
+      funcs.push_back(11'(640 * trial + 3 * k + 1));
+      dma_issue(11'(SWEEP_TAG + k), funcs[k]);
+      dma_complete(11'(SWEEP_TAG + k));
+    end
+    wait_idle(32, 4000);
+
+    count = model.underflows;
+    for (int k = 0; k < SWEEP_LENGTH; k++)
+      dma_complete(11'(SWEEP_TAG + k));
+    while (model.underflows == count)
+      @(cycle_done);
+    opened = cycle;
+    model.error_clear_open(cycle, mask);
+
+    // The window opens this far ahead of the write to allow for the pipeline from the DMA pins to ERROR.
+    wait_cycles(SWEEP_LEAD + trial);
+    issued = cycle;
+    id = apb_issue(1'b1, 12'h050, mask);
+    apb_wait(id);
+    answered = cycle;
+    model.error_clear_close(answered);
+    if (apb_result_error[id])
+      fail("pslverr on a write to ERROR");
+    if (model.clear_quiet)
+      fail($sformatf("underflow stream left a cycle without an underflow between cycles %0d and %0d", opened, answered));
+    wait_idle(32, 2000);
+
+    apb_check(12'h050);
+    apb_read(12'h054, data, error);
+    model.register_check(12'h054, data, error);
+    hit = -1;
+    foreach (funcs[k])
+      if (funcs[k] == data[10:0])
+        hit = k;
+    $display("NOTE apb: ERROR write %h from cycle %0d to %0d, underflows in cycles %0d to %0d, UNDERFLOW_FUNC %h %s",
+             mask, issued, answered, opened, opened + SWEEP_LENGTH - 1, data[10:0],
+             hit < 0 ? "from before them" : $sformatf("from cycle %0d", opened + hit));
+  endtask
+
+  // UNDERFLOW_FUNC after a clear, against clears that meet underflows, and across a core reset
+  task automatic apb_underflow();
+    bit error;
+
+    // next underflow after a clear, then a refused write
+    dma_complete(11'd402);
+    wait_idle(32, 1000);
+    apb_check(12'h050);
+    apb_check(12'h054);
+    apb_write(12'h054, 32'd0, error);
+    if (!error)
+      fail("APB write to read-only 054 without pslverr");
+    apb_check(12'h054);
+
+    // clears that meet underflows
+    for (int trial = 0; trial < 3; trial++)
+      underflow_sweep(trial, 32'd1);
+    underflow_sweep(3, 32'd6);
+
+    // minimum-length core reset, then a first underflow
+    fork
+      core_reset(8);
+    join_none
+    wait (!rst_n);
+    wait (rst_n);
+    wait_core_ready();
+    apb_check(12'h050);
+    apb_check(12'h054);
+    dma_complete(11'd400);
+    wait_idle(32, 1000);
+    apb_check(12'h050);
+    apb_check(12'h054);
+  endtask
+
   // register map, W1C, pslverr and error bits
   task automatic test_apb();
     logic [10:0] f;
@@ -2731,8 +2822,8 @@
     logic [11:0] read_only [$];
 
     apb_check_all();
-    unmapped = '{12'h004, 12'h01c, 12'h041, 12'h042, 12'h04c, 12'h054, 12'h05c, 12'h080, 12'h100, 12'hffc};
-    read_only = '{12'h000, 12'h024, 12'h040, 12'h044, 12'h048, 12'h060, 12'h07c};
+    unmapped = '{12'h004, 12'h01c, 12'h041, 12'h042, 12'h04c, 12'h058, 12'h05c, 12'h080, 12'h100, 12'hffc};
+    read_only = '{12'h000, 12'h024, 12'h040, 12'h044, 12'h048, 12'h054, 12'h060, 12'h07c};
     foreach (unmapped[i]) begin
       apb_check(unmapped[i]);
       apb_write(unmapped[i], 32'hffff_ffff, error);
@@ -2801,6 +2892,16 @@
     dma_complete(11'd400);
     wait_idle(32, 1000);
     apb_check(12'h050);
+    apb_check(12'h054);
+
+    // a second underflow, of another function, while ERROR[0] is set
+    g = make_func(0, 0, 'hcc);
+    dma_issue(11'd402, g);
+    dma_complete(11'd402);
+    dma_complete(11'd402);
+    wait_idle(32, 1000);
+    apb_check(12'h050);
+    apb_check(12'h054);
 
     // quiesce acknowledgements that no slot waits for: an idle function, and a repeat in drain
     stray_acks.push_back(make_func(0, 0, 'h34));
@@ -2831,6 +2932,7 @@
     apb_write(12'h050, 32'hffff_ffff, error);
     model.error_clear(32'hffff_ffff);
     apb_check(12'h050);
+    apb_underflow();
 
     // counters under traffic, read when quiet
     ctx_random = 1'b1;
