`timescale 1ns/1ps

module pluvialis_flr_tb;

  localparam int FUNCTIONS = 2048;
  localparam int TAGS = 2048;
  localparam longint INIT_CYCLES = 128;
  localparam longint READY_EDGE = 131;
  localparam longint READY_BOUND = 160;
  localparam int LATENCY_LIMIT = 9;
  localparam int PASS_LIMIT = 1024;
  localparam int IDLE_PASS = 256;
  localparam int RATE_GOAL = 990;
  localparam int HELD_LIMIT = 4;
  localparam longint APB_TIMEOUT = 32;
  localparam longint APB_RESET_BOUND = 8;
  localparam longint STALL_LIMIT = 20000;
  localparam longint HAZARD_PASS_GAP = 258;
  localparam longint HAZARD_WRITE_OFFSET = 250;
  localparam int ROTATION_LIMIT = 6;

  typedef struct packed {
    logic         write;
    logic [1:0]   table_id;
    logic [10:0]  func;
    logic [127:0] data;
    longint       not_before;
  } ctx_item_t;

  typedef struct packed {
    logic         cpl;
    logic [10:0]  tag;
    logic [10:0]  func;
    logic [27:0]  queue;
    longint       not_before;
  } dma_item_t;

  typedef struct packed {
    logic [10:0]  func;
    longint       due;
  } ack_item_t;

  typedef struct packed {
    logic         write;
    logic [11:0]  address;
    logic [31:0]  data;
  } apb_command_t;

  // clocks and resets
  real  clk_period = 1.176;
  real  apb_period = 10.0;
  real  apb_phase = 3.3;
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  // design ports
  logic         ctx_req_valid;
  logic         ctx_req_ready;
  logic         ctx_req_write;
  logic [1:0]   ctx_req_table;
  logic [10:0]  ctx_req_func;
  logic [17:0]  ctx_req_tag;
  logic [127:0] ctx_req_wdata;
  logic         ctx_rsp_valid;
  logic         ctx_rsp_ready;
  logic [17:0]  ctx_rsp_tag;
  logic [127:0] ctx_rsp_data;
  logic         qsc_req_valid;
  logic         qsc_req_ready;
  logic [10:0]  qsc_req_func;
  logic         qsc_ack_valid;
  logic         qsc_ack_ready;
  logic [10:0]  qsc_ack_func;
  logic         flr_req_valid;
  logic         flr_req_ready;
  logic [10:0]  flr_req_func;
  logic         flr_done_valid;
  logic         flr_done_ready;
  logic [10:0]  flr_done_func;
  logic         dma_evt_valid;
  logic         dma_evt_ready;
  logic         dma_evt_cpl;
  logic [10:0]  dma_evt_tag;
  logic [10:0]  dma_evt_func;
  logic [27:0]  dma_evt_queue;
  logic         dma_cpl_valid;
  logic [10:0]  dma_cpl_tag;
  logic [10:0]  dma_cpl_func;
  logic [27:0]  dma_cpl_queue;
  logic         dma_cpl_drop;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [19:0]  scan_out;

  // bench drivers, cut by the reset of their own side
  logic         req_valid_q = 1'b0;
  logic         req_write_q = 1'b0;
  logic [1:0]   req_table_q = '0;
  logic [10:0]  req_func_q = '0;
  logic [17:0]  req_tag_q = '0;
  logic [127:0] req_data_q = '0;
  logic         rsp_ready_q = 1'b0;
  logic         qsc_ready_q = 1'b0;
  logic         ack_valid_q = 1'b0;
  logic [10:0]  ack_func_q = '0;
  logic         flr_valid_q = 1'b0;
  logic [10:0]  flr_func_q = '0;
  logic         done_ready_q = 1'b0;
  logic         evt_valid_q = 1'b0;
  logic         evt_cpl_q = 1'b0;
  logic [10:0]  evt_tag_q = '0;
  logic [10:0]  evt_func_q = '0;
  logic [27:0]  evt_queue_q = '0;
  logic         psel_q = 1'b0;
  logic         penable_q = 1'b0;
  logic         pwrite_q = 1'b0;
  logic [11:0]  paddr_q = '0;
  logic [31:0]  pwdata_q = '0;

  logic         req_valid_n = 1'b0;
  logic         req_write_n = 1'b0;
  logic [1:0]   req_table_n = '0;
  logic [10:0]  req_func_n = '0;
  logic [17:0]  req_tag_n = '0;
  logic [127:0] req_data_n = '0;
  logic         rsp_ready_n = 1'b0;
  logic         qsc_ready_n = 1'b0;
  logic         ack_valid_n = 1'b0;
  logic [10:0]  ack_func_n = '0;
  logic         flr_valid_n = 1'b0;
  logic [10:0]  flr_func_n = '0;
  logic         done_ready_n = 1'b0;
  logic         evt_valid_n = 1'b0;
  logic         evt_cpl_n = 1'b0;
  logic [10:0]  evt_tag_n = '0;
  logic [10:0]  evt_func_n = '0;
  logic [27:0]  evt_queue_n = '0;

  assign ctx_req_valid = req_valid_q & rst_n;
  assign ctx_req_write = req_write_q;
  assign ctx_req_table = req_table_q;
  assign ctx_req_func = req_func_q;
  assign ctx_req_tag = req_tag_q;
  assign ctx_req_wdata = req_data_q;
  assign ctx_rsp_ready = rsp_ready_q & rst_n;
  assign qsc_req_ready = qsc_ready_q & rst_n;
  assign qsc_ack_valid = ack_valid_q & rst_n;
  assign qsc_ack_func = ack_func_q;
  assign flr_req_valid = flr_valid_q & rst_n;
  assign flr_req_func = flr_func_q;
  assign flr_done_ready = done_ready_q & rst_n;
  assign dma_evt_valid = evt_valid_q & rst_n;
  assign dma_evt_cpl = evt_cpl_q;
  assign dma_evt_tag = evt_tag_q;
  assign dma_evt_func = evt_func_q;
  assign dma_evt_queue = evt_queue_q;
  assign apb_psel = psel_q & apb_rst_n;
  assign apb_penable = penable_q & apb_rst_n;
  assign apb_pwrite = pwrite_q;
  assign apb_paddr = paddr_q;
  assign apb_pwdata = pwdata_q;

  pluvialis_flr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out),
    .ctx_req_valid  (ctx_req_valid),
    .ctx_req_ready  (ctx_req_ready),
    .ctx_req_write  (ctx_req_write),
    .ctx_req_table  (ctx_req_table),
    .ctx_req_func   (ctx_req_func),
    .ctx_req_tag    (ctx_req_tag),
    .ctx_req_wdata  (ctx_req_wdata),
    .ctx_rsp_valid  (ctx_rsp_valid),
    .ctx_rsp_ready  (ctx_rsp_ready),
    .ctx_rsp_tag    (ctx_rsp_tag),
    .ctx_rsp_data   (ctx_rsp_data),
    .qsc_req_valid  (qsc_req_valid),
    .qsc_req_ready  (qsc_req_ready),
    .qsc_req_func   (qsc_req_func),
    .qsc_ack_valid  (qsc_ack_valid),
    .qsc_ack_ready  (qsc_ack_ready),
    .qsc_ack_func   (qsc_ack_func),
    .flr_req_valid  (flr_req_valid),
    .flr_req_ready  (flr_req_ready),
    .flr_req_func   (flr_req_func),
    .flr_done_valid (flr_done_valid),
    .flr_done_ready (flr_done_ready),
    .flr_done_func  (flr_done_func),
    .dma_evt_valid  (dma_evt_valid),
    .dma_evt_ready  (dma_evt_ready),
    .dma_evt_cpl    (dma_evt_cpl),
    .dma_evt_tag    (dma_evt_tag),
    .dma_evt_func   (dma_evt_func),
    .dma_evt_queue  (dma_evt_queue),
    .dma_cpl_valid  (dma_cpl_valid),
    .dma_cpl_tag    (dma_cpl_tag),
    .dma_cpl_func   (dma_cpl_func),
    .dma_cpl_queue  (dma_cpl_queue),
    .dma_cpl_drop   (dma_cpl_drop),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  flr_ref_model model ();

  // run state
  string  test_name = "workload";
  int     seed = 1;
  longint unsigned rng = 64'h9e3779b97f4a7c15;
  longint cycle = 0;
  longint cycle_limit = 300000;
  bit     core_up = 1'b0;
  bit     previous_up = 1'b0;
  longint reset_fall = 0;
  longint release_edge = -1000000;
  int     core_resets = 0;
  longint last_activity = 0;
  realtime core_low_from = 0.0;
  realtime core_low_until = -1.0;
  bit     preload = 1'b0;
  event   cycle_done;

  // context requests
  ctx_item_t   ctx_directed [$];
  ctx_item_t   ctx_checks [$];
  bit          ctx_random = 1'b0;
  int          ctx_rate = 1000;
  int          ctx_write_permille = 500;
  int          ctx_table3_permille = 0;
  int          ctx_slice = -1;
  int          ctx_parity = -1;
  int          ctx_table = -1;
  logic [10:0] ctx_pool [$];
  logic [10:0] hot [$];
  int          hot_permille = 0;
  bit          reserved [FUNCTIONS];
  bit          check_after_done = 1'b0;
  int          window_limit = HELD_LIMIT - 1;
  int          window_accesses [4];
  int          window_func_accesses [FUNCTIONS];
  logic [17:0] next_tag = '0;
  bit          req_from_directed = 1'b0;
  bit          req_accepted = 1'b0;
  longint      requests = 0;
  int          req_stall = 0;

  // responses
  int          rsp_ready_permille = 1000;
  bit          rsp_bursty = 1'b0;
  int          rsp_run = 0;
  int          worst_latency = 0;

  // quiesce and acknowledgement
  int          qsc_ready_permille = 1000;
  bit          qsc_bursty = 1'b0;
  int          qsc_run = 0;
  ack_item_t   ack_waiting [$];
  bit          ack_hold [FUNCTIONS];
  longint      ack_at [FUNCTIONS];
  logic [10:0] stray_acks [$];
  int          ack_delay_min = 2;
  int          ack_delay_max = 40;
  longint      ack_edge [FUNCTIONS];
  bit          ack_accepted = 1'b0;

  // FLR requests and dones
  logic [10:0] flr_directed [$];
  bit          flr_random = 1'b0;
  int          flr_interval = 200;
  int          flr_slice = -1;
  int          flr_repeat_permille = 100;
  logic [10:0] flr_recent [$];
  int          done_ready_permille = 1000;
  bit          done_bursty = 1'b0;
  int          done_run = 0;
  longint      done_edge [FUNCTIONS];
  bit          flr_accepted = 1'b0;
  longint      flrs = 0;
  longint      dones = 0;

  // DMA engine
  dma_item_t   dma_directed [$];
  bit          dma_random = 1'b0;
  int          dma_issue_permille = 400;
  int          dma_latency_min = 8;
  int          dma_latency_max = 300;
  int          dma_inflight_max = 96;
  bit          tag_busy [TAGS];
  longint      tag_due [TAGS];
  logic [10:0] tag_owner [TAGS];
  int          busy_tags [$];
  bit          qm_stopped [FUNCTIONS];
  bit          cpl_hold [FUNCTIONS];
  bit          evt_accepted = 1'b0;

  // throughput window
  bit          measure_on = 1'b0;
  longint      measure_cycles = 0;
  longint      measure_accepts = 0;

  // APB master
  typedef enum int {APB_IDLE, APB_SETUP, APB_ACCESS} apb_state_t;
  apb_state_t   apb_state = APB_IDLE;
  longint       apb_cycle = 0;
  apb_command_t apb_commands [$];
  apb_command_t apb_current = '0;
  int           apb_issued = 0;
  int           apb_started = 0;
  int           apb_finished = 0;
  bit           apb_preload = 1'b0;
  bit           apb_preloaded = 1'b0;
  bit           apb_orphan = 1'b0;
  longint       apb_release_cycle = 0;
  longint       apb_start_cycle = 0;
  realtime      apb_start_time = 0.0;
  bit           apb_core_low = 1'b0;
  bit           apb_core_walk = 1'b0;
  int           apb_walk_checks = 0;
  int           apb_reset_checks = 0;
  logic [31:0]  apb_result_data [int];
  bit           apb_result_error [int];
  bit           apb_result_aborted [int];
  bit           apb_result_overlap [int];
  bit           apb_result_orphan [int];
  int           apb_result_cycles [int];
  bit           poll_on = 1'b0;
  bit           poll_running = 1'b0;
  bit           apb_back_to_back = 1'b0;

  // order and burst monitors
  bit           order_on = 1'b0;
  logic [10:0]  flr_order [$];
  logic [10:0]  done_order [$];
  logic [10:0]  watch_func = '0;
  bit           watch_on = 1'b0;
  bit           watch_tags [logic [17:0]];
  int           burst_left = 0;
  logic [1:0]   read_slice [logic [17:0]];
  bit           rotation_on = 1'b0;
  int           rotation_left [4];
  int           rotation_passed [4];

  // one row streamed across its pass end
  bit           chain_on = 1'b0;
  logic [10:0]  chain_func = '0;
  logic [1:0]   chain_table = '0;
  bit           chain_written = 1'b0;
  logic [127:0] chain_data = '0;
  logic [127:0] chain_expect [logic [17:0]];
  longint       chain_others [logic [17:0]];

  // random numbers
  function automatic longint unsigned random64();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng;
  endfunction

  function automatic int random_below(int n);
    if (n <= 1)
      return 0;
    return int'(random64() % longint'(n));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int permille);
    return random_below(1000) < permille;
  endfunction

  function automatic logic [127:0] random_data();
    return {random64(), random64()};
  endfunction

  function automatic logic pattern(int permille, bit bursty, inout int run, input logic current);
    if (permille >= 1000)
      return 1'b1;
    if (permille <= 0)
      return 1'b0;
    if (!bursty)
      return chance(permille);
    if (run > 0) begin
      run--;
      return current;
    end
    run = random_range(0, 15);
    return chance(permille);
  endfunction

  function automatic logic [10:0] make_func(int slice, int parity, int row);
    return {8'(row), 1'(parity), 2'(slice)};
  endfunction

  function automatic void fail(string text);
    model.mismatch($sformatf("cycle %0d: %s", cycle, text));
  endfunction

  // reset of the core side: the environment shares rst_n and forgets everything
  function automatic void environment_reset();
    core_up = 1'b0;
    reset_fall = cycle;
    core_resets++;
    model.core_reset(cycle);
    ctx_directed.delete();
    ctx_checks.delete();
    read_slice.delete();
    dma_directed.delete();
    flr_directed.delete();
    ack_waiting.delete();
    stray_acks.delete();
    busy_tags.delete();
    flr_recent.delete();
    for (int f = 0; f < FUNCTIONS; f++) begin
      qm_stopped[f] = 1'b0;
      window_func_accesses[f] = 0;
      ack_at[f] = -1;
    end
    for (int t = 0; t < TAGS; t++)
      tag_busy[t] = 1'b0;
    for (int s = 0; s < 4; s++)
      window_accesses[s] = 0;
    req_valid_n = 1'b0;
    ack_valid_n = 1'b0;
    flr_valid_n = 1'b0;
    evt_valid_n = 1'b0;
    req_stall = 0;
  endfunction

  function automatic bit ready_any();
    return ctx_req_ready || qsc_ack_ready || flr_req_ready || dma_evt_ready;
  endfunction

  // input readies stay low in reset and through the counter walk
  function automatic void check_readies();
    longint edges;
    if (!rst_n) begin
      if (cycle - reset_fall >= 3 && ready_any())
        fail($sformatf("input ready high in reset (ctx %0d qsc_ack %0d flr %0d dma %0d)",
                       ctx_req_ready, qsc_ack_ready, flr_req_ready, dma_evt_ready));
      return;
    end
    // release_edge is the first rising edge after the release, so the 131st is READY_EDGE - 1
    edges = cycle - release_edge;
    if (edges < READY_EDGE && ready_any())
      fail($sformatf("input ready high %0d cycles after reset (ctx %0d qsc_ack %0d flr %0d dma %0d)",
                     edges, ctx_req_ready, qsc_ack_ready, flr_req_ready, dma_evt_ready));
    if (edges == READY_EDGE && !(qsc_ack_ready && flr_req_ready && dma_evt_ready
                                 && (ctx_req_ready || rsp_ready_permille != 1000)))
      fail($sformatf("input ready low at the 131st edge after reset (ctx %0d qsc_ack %0d flr %0d dma %0d)",
                     ctx_req_ready, qsc_ack_ready, flr_req_ready, dma_evt_ready));
    if (edges >= READY_EDGE && !qsc_ack_ready)
      fail("qsc_ack_ready low outside reset");
  endfunction

  // output valids low from the first edge of a core reset
  function automatic void check_valids_in_reset();
    if (cycle - reset_fall < (core_resets == 0 ? 2 : 1))
      return;
    if (ctx_rsp_valid || qsc_req_valid || flr_done_valid || dma_cpl_valid)
      fail($sformatf("output valid high %0d cycles into reset (ctx_rsp %0d qsc_req %0d flr_done %0d dma_cpl %0d)",
                     cycle - reset_fall, ctx_rsp_valid, qsc_req_valid, flr_done_valid, dma_cpl_valid));
  endfunction

  // valid held until ready, payload stable, on every channel
  logic         previous_rsp_valid = 1'b0;
  logic         previous_rsp_ready = 1'b0;
  logic [145:0] previous_rsp = '0;
  logic         previous_qsc_valid = 1'b0;
  logic         previous_qsc_ready = 1'b0;
  logic [10:0]  previous_qsc = '0;
  logic         previous_done_valid = 1'b0;
  logic         previous_done_ready = 1'b0;
  logic [10:0]  previous_done = '0;
  logic         previous_req_valid = 1'b0;
  logic         previous_req_ready = 1'b0;
  logic [159:0] previous_req = '0;
  logic         previous_ack_valid = 1'b0;
  logic         previous_ack_ready = 1'b0;
  logic [10:0]  previous_ack = '0;
  logic         previous_flr_valid = 1'b0;
  logic         previous_flr_ready = 1'b0;
  logic [10:0]  previous_flr = '0;
  logic         previous_evt_valid = 1'b0;
  logic         previous_evt_ready = 1'b0;
  logic [50:0]  previous_evt = '0;

  function automatic void check_channel(string name, logic valid_before, logic ready_before,
                                        logic valid_now, logic [159:0] earlier, logic [159:0] now);
    if (!valid_before || ready_before)
      return;
    if (!valid_now)
      fail($sformatf("%s valid dropped without a transfer", name));
    else if (earlier != now)
      fail($sformatf("%s payload changed while waiting for ready", name));
  endfunction

  function automatic void check_protocol();
    if (!previous_up)
      return;
    check_channel("ctx_rsp", previous_rsp_valid, previous_rsp_ready, ctx_rsp_valid,
                  160'(previous_rsp), 160'({ctx_rsp_tag, ctx_rsp_data}));
    check_channel("qsc_req", previous_qsc_valid, previous_qsc_ready, qsc_req_valid,
                  160'(previous_qsc), 160'(qsc_req_func));
    check_channel("flr_done", previous_done_valid, previous_done_ready, flr_done_valid,
                  160'(previous_done), 160'(flr_done_func));
    check_channel("ctx_req", previous_req_valid, previous_req_ready, ctx_req_valid, previous_req,
                  {ctx_req_write, ctx_req_table, ctx_req_func, ctx_req_tag, ctx_req_wdata});
    check_channel("qsc_ack", previous_ack_valid, previous_ack_ready, qsc_ack_valid,
                  160'(previous_ack), 160'(qsc_ack_func));
    check_channel("flr_req", previous_flr_valid, previous_flr_ready, flr_req_valid,
                  160'(previous_flr), 160'(flr_req_func));
    check_channel("dma_evt", previous_evt_valid, previous_evt_ready, dma_evt_valid,
                  160'(previous_evt), 160'({dma_evt_cpl, dma_evt_tag, dma_evt_func, dma_evt_queue}));
  endfunction

  function automatic void save_previous();
    previous_up = core_up && rst_n;
    previous_rsp_valid = ctx_rsp_valid;
    previous_rsp_ready = ctx_rsp_ready;
    previous_rsp = {ctx_rsp_tag, ctx_rsp_data};
    previous_qsc_valid = qsc_req_valid;
    previous_qsc_ready = qsc_req_ready;
    previous_qsc = qsc_req_func;
    previous_done_valid = flr_done_valid;
    previous_done_ready = flr_done_ready;
    previous_done = flr_done_func;
    previous_req_valid = ctx_req_valid;
    previous_req_ready = ctx_req_ready;
    previous_req = {ctx_req_write, ctx_req_table, ctx_req_func, ctx_req_tag, ctx_req_wdata};
    previous_ack_valid = qsc_ack_valid;
    previous_ack_ready = qsc_ack_ready;
    previous_ack = qsc_ack_func;
    previous_flr_valid = flr_req_valid;
    previous_flr_ready = flr_req_ready;
    previous_flr = flr_req_func;
    previous_evt_valid = dma_evt_valid;
    previous_evt_ready = dma_evt_ready;
    previous_evt = {dma_evt_cpl, dma_evt_tag, dma_evt_func, dma_evt_queue};
  endfunction

  // monitors
  function automatic void observe_done();
    logic [10:0] f;
    if (!(flr_done_valid && flr_done_ready))
      return;
    f = flr_done_func;
    dones++;
    if (order_on)
      done_order.push_back(f);
    done_edge[f] = cycle;
    model.flr_done(cycle, f);
    if (model.flr_open[f] != 0)
      return;
    qm_stopped[f] = 1'b0;
    window_accesses[f[1:0]] -= window_func_accesses[f];
    window_func_accesses[f] = 0;
    if (check_after_done)
      for (int t = 0; t < 3; t++)
        ctx_checks.push_back({1'b0, 2'(t), f, 128'd0, cycle + longint'(random_range(1, 40))});
  endfunction

  function automatic void observe_request();
    logic [10:0] f;
    req_accepted = ctx_req_valid && ctx_req_ready;
    if (!ctx_req_valid || ctx_req_ready)
      req_stall = 0;
    else
      req_stall++;
    if (!req_accepted)
      return;
    f = ctx_req_func;
    requests++;
    if (watch_on && f == watch_func && !ctx_req_write)
      watch_tags[ctx_req_tag] = 1'b1;
    if (!ctx_req_write)
      read_slice[ctx_req_tag] = f[1:0];
    if (chain_on && f == chain_func && ctx_req_table == chain_table) begin
      model.retry_upper++;
      if (ctx_req_write) begin
        chain_data = model.stored(ctx_req_table, ctx_req_wdata);
        chain_written = 1'b1;
      end else if (chain_written) begin
        chain_expect[ctx_req_tag] = chain_data;
      end
    end else if (chain_on && f[1:0] == chain_func[1:0] && !ctx_req_write) begin
      chain_others[ctx_req_tag] = cycle;
    end
    if (model.window[f]) begin
      window_accesses[f[1:0]]++;
      window_func_accesses[f]++;
    end
    model.ctx_accept(cycle, ctx_req_write, ctx_req_table, f, ctx_req_tag, ctx_req_wdata);
  endfunction

  function automatic void observe_ack();
    ack_accepted = qsc_ack_valid && qsc_ack_ready;
    if (!ack_accepted)
      return;
    ack_edge[qsc_ack_func] = cycle;
    void'(model.quiesce_ack(cycle, qsc_ack_func));
  endfunction

  function automatic void observe_flr();
    flr_accepted = flr_req_valid && flr_req_ready;
    if (!flr_accepted)
      return;
    flrs++;
    if (order_on)
      flr_order.push_back(flr_req_func);
    model.flr_accept(cycle, flr_req_func);
  endfunction

  // the return arbiter takes the slices in turn
  // A slice waits at most for the three responses already in the output register and its skid, then
  // for one of each other slice.
  function automatic void check_rotation(int s);
    rotation_left[s]--;
    rotation_passed[s] = 0;
    for (int y = 0; y < 4; y++) begin
      if (y == s || rotation_left[y] <= 0)
        continue;
      rotation_passed[y]++;
      if (rotation_passed[y] == ROTATION_LIMIT + 1)
        fail($sformatf("slice %0d with %0d stored responses passed over by %0d responses, last of slice %0d",
                       y, rotation_left[y], ROTATION_LIMIT + 1, s));
    end
  endfunction

  function automatic void observe_response();
    longint accepted;
    if (burst_left > 0 && ctx_rsp_ready) begin
      if (!ctx_rsp_valid) begin
        fail($sformatf("ctx_rsp idle with ready high and %0d stored responses left", burst_left));
        burst_left = 0;
      end else begin
        burst_left--;
      end
    end
    if (!(ctx_rsp_valid && ctx_rsp_ready))
      return;
    if (watch_tags.exists(ctx_rsp_tag))
      watch_tags.delete(ctx_rsp_tag);
    if (read_slice.exists(ctx_rsp_tag)) begin
      if (rotation_on)
        check_rotation(int'(read_slice[ctx_rsp_tag]));
      read_slice.delete(ctx_rsp_tag);
    end
    if (chain_expect.exists(ctx_rsp_tag)) begin
      if (ctx_rsp_data != chain_expect[ctx_rsp_tag])
        fail($sformatf("held stream of func %0h table %0d: read tag %0h returned %h, last write before it %h",
                       chain_func, chain_table, ctx_rsp_tag, ctx_rsp_data, chain_expect[ctx_rsp_tag]));
      chain_expect.delete(ctx_rsp_tag);
    end
    if (chain_others.exists(ctx_rsp_tag))
      chain_others.delete(ctx_rsp_tag);
    accepted = model.ctx_response(cycle, ctx_rsp_tag, ctx_rsp_data);
    if (accepted >= 0 && int'(cycle - accepted) > worst_latency)
      worst_latency = int'(cycle - accepted);
  endfunction

  function automatic void observe_event();
    evt_accepted = dma_evt_valid && dma_evt_ready;
    if (!evt_accepted)
      return;
    model.dma_accept(cycle, dma_evt_cpl, dma_evt_tag, dma_evt_func, dma_evt_queue);
    if (dma_evt_cpl) begin
      tag_busy[dma_evt_tag] = 1'b0;
      return;
    end
    tag_busy[dma_evt_tag] = 1'b1;
    tag_owner[dma_evt_tag] = dma_evt_func;
    tag_due[dma_evt_tag] = cycle + longint'(random_range(dma_latency_min, dma_latency_max));
    busy_tags.push_back(int'(dma_evt_tag));
  endfunction

  function automatic void observe_quiesce();
    logic [10:0] f;
    if (!(qsc_req_valid && qsc_req_ready))
      return;
    f = qsc_req_func;
    model.quiesce_request(cycle, f);
    qm_stopped[f] = 1'b1;
    ack_waiting.push_back({f, cycle + longint'(random_range(ack_delay_min, ack_delay_max))});
  endfunction

  // context request driver
  function automatic int pick_function();
    logic [10:0] f;
    for (int attempt = 0; attempt < 32; attempt++) begin
      if (ctx_pool.size() != 0) begin
        f = ctx_pool[random_below(ctx_pool.size())];
      end else begin
        if (hot.size() != 0 && chance(hot_permille))
          f = hot[random_below(hot.size())];
        else
          f = 11'(random_below(FUNCTIONS));
        if (ctx_slice >= 0)
          f[1:0] = 2'(ctx_slice);
        if (ctx_parity >= 0)
          f[2] = 1'(ctx_parity);
      end
      if (reserved[f])
        continue;
      if (model.window[f] && window_accesses[f[1:0]] >= window_limit)
        continue;
      return int'(f);
    end
    return -1;
  endfunction

  function automatic logic [17:0] allocate_tag();
    do
      next_tag++;
    while (model.read_pending(next_tag));
    return next_tag;
  endfunction

  function automatic void present_request(ctx_item_t item);
    req_valid_n = 1'b1;
    req_write_n = item.write;
    req_table_n = item.table_id;
    req_func_n = item.func;
    req_tag_n = allocate_tag();
    req_data_n = item.write ? item.data : random_data();
  endfunction

  function automatic void drive_request();
    ctx_item_t item;
    int f;
    if (req_valid_q && !req_accepted)
      return;
    req_valid_n = 1'b0;
    req_from_directed = 1'b0;
    if (ctx_directed.size() != 0 && ctx_directed[0].not_before <= cycle) begin
      present_request(ctx_directed.pop_front());
      req_from_directed = 1'b1;
      return;
    end
    if (!rst_n)
      return;
    if (ctx_checks.size() != 0 && ctx_checks[0].not_before <= cycle) begin
      present_request(ctx_checks.pop_front());
      return;
    end
    if (!ctx_random || !chance(ctx_rate))
      return;
    f = pick_function();
    if (f < 0)
      return;
    item.write = chance(ctx_write_permille);
    if (ctx_table >= 0)
      item.table_id = 2'(ctx_table);
    else if (chance(ctx_table3_permille))
      item.table_id = 2'd3;
    else
      item.table_id = 2'(random_below(3));
    item.func = 11'(f);
    item.data = random_data();
    item.not_before = cycle;
    present_request(item);
  endfunction

  // PCIe controller FLR logic
  function automatic logic [10:0] pick_flr_function();
    logic [10:0] f;
    if (flr_recent.size() != 0 && chance(flr_repeat_permille))
      return flr_recent[random_below(flr_recent.size())];
    for (int attempt = 0; attempt < 32; attempt++) begin
      if (busy_tags.size() != 0 && chance(400))
        f = tag_owner[busy_tags[random_below(busy_tags.size())]];
      else if (hot.size() != 0 && chance(hot_permille))
        f = hot[random_below(hot.size())];
      else
        f = 11'(random_below(FUNCTIONS));
      if (flr_slice >= 0)
        f[1:0] = 2'(flr_slice);
      if (!reserved[f])
        break;
    end
    flr_recent.push_back(f);
    if (flr_recent.size() > 12)
      void'(flr_recent.pop_front());
    return f;
  endfunction

  function automatic void drive_flr();
    logic [10:0] f;
    if (flr_valid_q && !flr_accepted)
      return;
    flr_valid_n = 1'b0;
    if (flr_directed.size() != 0) begin
      flr_valid_n = 1'b1;
      flr_func_n = flr_directed.pop_front();
      return;
    end
    if (!rst_n || !flr_random || random_below(flr_interval) != 0)
      return;
    f = pick_flr_function();
    if (reserved[f])
      return;
    flr_valid_n = 1'b1;
    flr_func_n = f;
  endfunction

  // DMA engine: every issued tag completes, tags unique while in flight
  function automatic int free_tag();
    int start;
    start = random_below(TAGS);
    for (int k = 0; k < TAGS; k++)
      if (!tag_busy[(start + k) % TAGS] && !(evt_valid_n && evt_tag_n == 11'((start + k) % TAGS)))
        return (start + k) % TAGS;
    return -1;
  endfunction

  function automatic void present_event(logic cpl, logic [10:0] tag, logic [10:0] func, logic [27:0] queue);
    evt_valid_n = 1'b1;
    evt_cpl_n = cpl;
    evt_tag_n = tag;
    evt_func_n = func;
    evt_queue_n = queue;
  endfunction

  function automatic void drive_event();
    dma_item_t item;
    int tag;
    logic [10:0] f;
    if (evt_valid_q && !evt_accepted)
      return;
    evt_valid_n = 1'b0;
    if (dma_directed.size() != 0 && dma_directed[0].not_before <= cycle) begin
      item = dma_directed.pop_front();
      if (item.cpl)
        for (int i = 0; i < busy_tags.size(); i++)
          if (busy_tags[i] == int'(item.tag)) begin
            busy_tags.delete(i);
            break;
          end
      present_event(item.cpl, item.tag, item.func, item.queue);
      return;
    end
    if (!rst_n)
      return;
    for (int i = 0; i < busy_tags.size(); i++) begin
      tag = busy_tags[i];
      if (tag_due[tag] <= cycle && !cpl_hold[tag_owner[tag]]) begin
        busy_tags.delete(i);
        present_event(1'b1, 11'(tag), 11'(random_below(FUNCTIONS)), 28'(random64()));
        return;
      end
    end
    if (!dma_random || busy_tags.size() >= dma_inflight_max || !chance(dma_issue_permille))
      return;
    for (int attempt = 0; attempt < 8; attempt++) begin
      f = 11'(random_below(FUNCTIONS));
      if (qm_stopped[f] || reserved[f] || model.flr_open[f] != 0)
        continue;
      tag = free_tag();
      if (tag < 0)
        return;
      present_event(1'b0, 11'(tag), f, 28'(random64()));
      return;
    end
  endfunction

  // queue managers: acknowledge only after the function's issues are in
  function automatic void drive_ack();
    logic [10:0] f;
    bit due;
    if (ack_valid_q && !ack_accepted)
      return;
    ack_valid_n = 1'b0;
    if (stray_acks.size() != 0) begin
      ack_valid_n = 1'b1;
      ack_func_n = stray_acks.pop_front();
      return;
    end
    for (int i = 0; i < ack_waiting.size(); i++) begin
      f = ack_waiting[i].func;
      if (ack_at[f] >= 0)
        due = cycle >= ack_at[f];
      else
        due = !ack_hold[f] && ack_waiting[i].due <= cycle;
      if (!due || (evt_valid_n && !evt_cpl_n && evt_func_n == f))
        continue;
      ack_valid_n = 1'b1;
      ack_func_n = f;
      ack_at[f] = -1;
      ack_waiting.delete(i);
      return;
    end
  endfunction

  function automatic bit bench_busy();
    return model.reads_pending() != 0 || model.flr_pending() != 0 || model.cpls_pending() != 0
        || busy_tags.size() != 0 || req_valid_n || flr_valid_n || ack_valid_n || evt_valid_n
        || ctx_directed.size() != 0 || ctx_checks.size() != 0 || dma_directed.size() != 0
        || flr_directed.size() != 0 || ack_waiting.size() != 0 || stray_acks.size() != 0;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    req_accepted = 1'b0;
    ack_accepted = 1'b0;
    flr_accepted = 1'b0;
    evt_accepted = 1'b0;
    if (!rst_n) begin
      if (core_up)
        environment_reset();
      check_readies();
      check_valids_in_reset();
      if (preload) begin
        drive_request();
        drive_flr();
        drive_event();
      end
    end else begin
      if (!core_up) begin
        core_up = 1'b1;
        release_edge = cycle;
      end
      check_protocol();
      check_readies();
      model.dma_cpl_observe(cycle, dma_cpl_valid, dma_cpl_tag, dma_cpl_func, dma_cpl_queue, dma_cpl_drop);
      observe_done();
      observe_request();
      observe_ack();
      observe_flr();
      observe_response();
      observe_event();
      observe_quiesce();
      drive_event();
      drive_ack();
      drive_request();
      drive_flr();
      rsp_ready_n = pattern(rsp_ready_permille, rsp_bursty, rsp_run, rsp_ready_q);
      qsc_ready_n = pattern(qsc_ready_permille, qsc_bursty, qsc_run, qsc_ready_q);
      done_ready_n = pattern(done_ready_permille, done_bursty, done_run, done_ready_q);
      if (measure_on) begin
        measure_cycles++;
        if (req_accepted)
          measure_accepts++;
      end
      if (req_accepted || ack_accepted || flr_accepted || evt_accepted || !bench_busy()
          || (ctx_rsp_valid && ctx_rsp_ready) || (flr_done_valid && flr_done_ready)
          || (qsc_req_valid && qsc_req_ready) || dma_cpl_valid)
        last_activity = cycle;
      if (cycle - last_activity > STALL_LIMIT) begin
        fail($sformatf("watchdog: no progress for %0d cycles (reads %0d, FLRs %0d, tags %0d)",
                       STALL_LIMIT, model.reads_pending(), model.flr_pending(), busy_tags.size()));
        $finish;
      end
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      $finish;
    end
    save_previous();
    req_valid_q <= req_valid_n;
    req_write_q <= req_write_n;
    req_table_q <= req_table_n;
    req_func_q <= req_func_n;
    req_tag_q <= req_tag_n;
    req_data_q <= req_data_n;
    rsp_ready_q <= rsp_ready_n;
    qsc_ready_q <= qsc_ready_n;
    ack_valid_q <= ack_valid_n;
    ack_func_q <= ack_func_n;
    flr_valid_q <= flr_valid_n;
    flr_func_q <= flr_func_n;
    done_ready_q <= done_ready_n;
    evt_valid_q <= evt_valid_n;
    evt_cpl_q <= evt_cpl_n;
    evt_tag_q <= evt_tag_n;
    evt_func_q <= evt_func_n;
    evt_queue_q <= evt_queue_n;
    -> cycle_done;
  end

  realtime apb_low_until = -1.0;

  always @(posedge apb_rst_n)
    apb_low_until = $realtime;

  always @(negedge rst_n)
    core_low_from = $realtime;

  always @(posedge rst_n)
    core_low_until = $realtime;

  // well inside the counter walk, with the synchronizers on both sides allowed for
  function automatic bit core_walk(realtime start);
    return core_low_until + 4.0 * apb_period <= start
        && start + 4.0 * apb_period <= core_low_until + real'(INIT_CYCLES) * clk_period;
  endfunction

  // the core counts as in reset until its counter walk is over, seen through the synchronizers
  function automatic bit core_reset_overlap(realtime start);
    if (!rst_n)
      return 1'b1;
    return core_low_until + real'(READY_BOUND) * clk_period + 4.0 * apb_period >= start;
  endfunction

  // APB master
  always @(posedge apb_clk) begin
    apb_cycle = apb_cycle + 1;
    if (!apb_rst_n) begin
      if (apb_state != APB_IDLE && !apb_preloaded) begin
        apb_result_data[apb_finished] = '0;
        apb_result_error[apb_finished] = 1'b0;
        apb_result_aborted[apb_finished] = 1'b1;
        apb_result_overlap[apb_finished] = 1'b0;
        apb_result_orphan[apb_finished] = 1'b0;
        apb_result_cycles[apb_finished] = 0;
        apb_finished++;
        apb_state = APB_IDLE;
        psel_q <= 1'b0;
        penable_q <= 1'b0;
      end
      if (apb_preload && apb_state == APB_IDLE && apb_commands.size() != 0) begin
        apb_current = apb_commands.pop_front();
        apb_preloaded = 1'b1;
        apb_orphan = 1'b1;
        apb_state = APB_SETUP;
        apb_started++;
        apb_start_cycle = apb_cycle;
        apb_start_time = $realtime;
        apb_core_low = !rst_n;
        apb_core_walk = 1'b0;
        psel_q <= 1'b1;
        penable_q <= 1'b0;
        pwrite_q <= apb_current.write;
        paddr_q <= apb_current.address;
        pwdata_q <= apb_current.data;
      end
    end else begin
      if (apb_preloaded)
        apb_release_cycle = apb_cycle;
      apb_preloaded = 1'b0;
      if (rst_n)
        apb_core_low = 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (apb_commands.size() != 0) begin
            apb_current = apb_commands.pop_front();
            apb_state = APB_SETUP;
            apb_started++;
            apb_start_cycle = apb_cycle;
            apb_start_time = $realtime;
            apb_core_low = !rst_n;
            apb_core_walk = rst_n && core_walk($realtime);
            apb_orphan = 1'b0;
            psel_q <= 1'b1;
            penable_q <= 1'b0;
            pwrite_q <= apb_current.write;
            paddr_q <= apb_current.address;
            pwdata_q <= apb_current.data;
          end
        end
        APB_SETUP: begin
          apb_state = APB_ACCESS;
          penable_q <= 1'b1;
        end
        default: begin
          if (apb_pready) begin
            apb_result_data[apb_finished] = apb_prdata;
            apb_result_error[apb_finished] = apb_pslverr;
            apb_result_aborted[apb_finished] = 1'b0;
            apb_result_overlap[apb_finished] = core_reset_overlap(apb_start_time);
            apb_result_orphan[apb_finished] = apb_orphan;
            apb_result_cycles[apb_finished] = int'(apb_cycle - apb_start_cycle);
            if (apb_orphan && apb_pslverr && apb_cycle - apb_release_cycle > 5)
              model.mismatch($sformatf("APB %03h held across an APB reset ended %0d cycles after the release",
                                       apb_current.address, apb_cycle - apb_release_cycle));
            if ($isunknown({apb_prdata, apb_pslverr}))
              model.mismatch($sformatf("APB %03h answered with unknown bits: prdata %h pslverr %b",
                                       apb_current.address, apb_prdata, apb_pslverr));
            if (apb_pslverr && apb_prdata != '0 && !apb_orphan)
              model.mismatch($sformatf("APB %03h with pslverr returned data %h", apb_current.address, apb_prdata));
            apb_walk_checks += int'(apb_core_walk);
            apb_reset_checks += int'(apb_core_low);
            if (apb_core_walk && (!apb_pslverr || apb_cycle - apb_start_cycle > APB_RESET_BOUND + 1))
              model.mismatch($sformatf("APB %03h in the counter walk ended after %0d cycles with pslverr %0d",
                                       apb_current.address, apb_cycle - apb_start_cycle, apb_pslverr));
            if (apb_core_low && (!apb_pslverr || apb_cycle - apb_start_cycle > APB_RESET_BOUND + 1))
              model.mismatch($sformatf("APB %03h during core reset ended after %0d cycles with pslverr %0d",
                                       apb_current.address, apb_cycle - apb_start_cycle, apb_pslverr));
            apb_finished++;
            apb_state = APB_IDLE;
            psel_q <= 1'b0;
            penable_q <= 1'b0;
            // next setup phase straight after pready, with psel kept high
            if (apb_back_to_back && apb_commands.size() != 0) begin
              apb_current = apb_commands.pop_front();
              apb_state = APB_SETUP;
              apb_started++;
              apb_start_cycle = apb_cycle;
              apb_start_time = $realtime;
              apb_core_low = !rst_n;
              apb_core_walk = rst_n && core_walk($realtime);
              apb_orphan = 1'b0;
              psel_q <= 1'b1;
              pwrite_q <= apb_current.write;
              paddr_q <= apb_current.address;
              pwdata_q <= apb_current.data;
            end
          end else if (apb_core_low && apb_cycle - apb_start_cycle > APB_RESET_BOUND + 1) begin
            model.mismatch($sformatf("APB %03h during core reset not ended within %0d cycles",
                                     apb_current.address, APB_RESET_BOUND));
            apb_core_low = 1'b0;
          end else if (apb_cycle - apb_start_cycle == APB_TIMEOUT) begin
            model.mismatch($sformatf("APB %03h (transfer %0d from %0t, APB reset until %0t) not answered within %0d cycles",
                                     apb_current.address, apb_finished, apb_start_time, apb_low_until, APB_TIMEOUT));
          end
        end
      endcase
    end
  end

  // sequencing helpers
  task automatic wait_cycles(int n);
    repeat (n) @(cycle_done);
  endtask

  task automatic wait_core_ready();
    while (!core_up || cycle - release_edge < READY_BOUND)
      @(cycle_done);
  endtask

  task automatic wait_idle(longint quiet, longint timeout);
    longint start;
    longint idle_since;
    start = cycle;
    idle_since = cycle;
    forever begin
      @(cycle_done);
      if (bench_busy())
        idle_since = cycle;
      else if (cycle - idle_since >= quiet)
        return;
      if (cycle - start > timeout) begin
        fail($sformatf("not idle after %0d cycles: reads %0d, FLRs %0d, completions %0d, tags %0d, acks %0d",
                       timeout, model.reads_pending(), model.flr_pending(), model.cpls_pending(),
                       busy_tags.size(), ack_waiting.size()));
        return;
      end
    end
  endtask

  task automatic wait_done(logic [10:0] f, int count, longint timeout);
    longint start;
    start = cycle;
    while (model.done_total[f] < count) begin
      @(cycle_done);
      if (cycle - start > timeout) begin
        fail($sformatf("FLR of func %0h: %0d dones after %0d cycles, expected %0d",
                       f, model.done_total[f], timeout, count));
        return;
      end
    end
  endtask

  task automatic wait_quiesce(logic [10:0] f, longint timeout);
    longint start;
    start = cycle;
    while (model.quiesce_open[f] == 0) begin
      @(cycle_done);
      if (cycle - start > timeout) begin
        fail($sformatf("no quiesce message for func %0h within %0d cycles", f, timeout));
        return;
      end
    end
  endtask

  task automatic wait_directed();
    while (ctx_directed.size() != 0 || (req_valid_n && req_from_directed))
      @(cycle_done);
  endtask

  task automatic wait_reads(longint timeout);
    longint start;
    start = cycle;
    wait_directed();
    while (model.reads_pending() != 0 || ctx_checks.size() != 0) begin
      @(cycle_done);
      if (cycle - start > timeout) begin
        fail($sformatf("%0d reads not answered within %0d cycles", model.reads_pending(), timeout));
        return;
      end
    end
  endtask

  function automatic void write_row(int table_id, logic [10:0] f, logic [127:0] data, longint not_before);
    ctx_directed.push_back({1'b1, 2'(table_id), f, data, not_before});
  endfunction

  function automatic void read_row(int table_id, logic [10:0] f, longint not_before);
    ctx_directed.push_back({1'b0, 2'(table_id), f, 128'd0, not_before});
  endfunction

  function automatic void read_rows(logic [10:0] f);
    for (int t = 0; t < 3; t++)
      read_row(t, f, cycle);
  endfunction

  function automatic void write_rows(logic [10:0] f);
    for (int t = 0; t < 3; t++)
      write_row(t, f, random_data(), cycle);
  endfunction

  function automatic void dma_issue(logic [10:0] tag, logic [10:0] f);
    dma_directed.push_back({1'b0, tag, f, 28'(random64()), cycle});
  endfunction

  function automatic void dma_complete(logic [10:0] tag);
    dma_directed.push_back({1'b1, tag, 11'd0, 28'd0, cycle});
  endfunction

  task automatic stop_traffic();
    ctx_random = 1'b0;
    dma_random = 1'b0;
    flr_random = 1'b0;
    ctx_pool.delete();
    ctx_slice = -1;
    ctx_parity = -1;
    ctx_table = -1;
  endtask

  task automatic release_holds();
    rsp_ready_permille = 1000;
    qsc_ready_permille = 1000;
    done_ready_permille = 1000;
    for (int f = 0; f < FUNCTIONS; f++) begin
      ack_hold[f] = 1'b0;
      cpl_hold[f] = 1'b0;
    end
  endtask

  task automatic drain();
    stop_traffic();
    release_holds();
    wait_idle(64, 60000);
  endtask

  task automatic measure(int n, output int rate);
    measure_cycles = 0;
    measure_accepts = 0;
    measure_on = 1'b1;
    wait_cycles(n);
    measure_on = 1'b0;
    rate = int'(measure_accepts * 1000 / measure_cycles);
  endtask

  // APB access from the sequencer
  function automatic int apb_issue(logic write, logic [11:0] address, logic [31:0] data);
    apb_commands.push_back({write, address, data});
    apb_issued++;
    return apb_issued - 1;
  endfunction

  task automatic apb_wait(int id);
    wait (apb_finished > id);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output bit error);
    int id;
    id = apb_issue(1'b0, address, 32'd0);
    apb_wait(id);
    data = apb_result_data[id];
    error = apb_result_error[id];
    if (apb_result_aborted[id])
      fail($sformatf("APB read of %03h aborted", address));
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, output bit error);
    int id;
    id = apb_issue(1'b1, address, data);
    apb_wait(id);
    error = apb_result_error[id];
    if (apb_result_aborted[id])
      fail($sformatf("APB write of %03h aborted", address));
  endtask

  task automatic apb_check(logic [11:0] address);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    model.register_check(address, data, error);
  endtask

  task automatic apb_check_all();
    logic [31:0] most;
    logic [31:0] last;
    bit error;
    apb_check(12'h000);
    for (int s = 0; s < 8; s++)
      apb_check(12'(12'h020 + 4 * s));
    apb_check(12'h040);
    apb_check(12'h044);
    apb_check(12'h048);
    apb_check(12'h050);
    for (int s = 0; s < 4; s++) begin
      apb_read(12'(12'h060 + 4 * s), most, error);
      model.register_check(12'(12'h060 + 4 * s), most, error);
      apb_read(12'(12'h070 + 4 * s), last, error);
      model.register_check(12'(12'h070 + 4 * s), last, error);
      if (last > most)
        fail($sformatf("slice %0d PASS_LAST %0d above PASS_MAX %0d", s, last, most));
    end
  endtask

  task automatic read_slots(output logic [31:0] words [8]);
    bit error;
    for (int s = 0; s < 8; s++) begin
      apb_read(12'(12'h020 + 4 * s), words[s], error);
      model.register_check(12'(12'h020 + 4 * s), words[s], error);
    end
  endtask

  task automatic slot_of(logic [10:0] f, int skip, output int slot);
    logic [31:0] data;
    bit error;
    slot = -1;
    for (int s = 0; s < 8; s++) begin
      if (s == skip)
        continue;
      apb_read(12'(12'h020 + 4 * s), data, error);
      if (!error && data[31] && data[10:0] == f) begin
        slot = s;
        return;
      end
    end
    fail($sformatf("no busy slot holds func %0h", f));
  endtask

  task automatic slot_phase(int slot, output int phase);
    logic [31:0] data;
    bit error;
    apb_read(12'h000, data, error);
    phase = int'((data >> (3 * slot)) & 32'd7);
  endtask

  task automatic wait_phase(int slot, int phase, longint timeout, output bit seen);
    longint start;
    int now;
    start = cycle;
    seen = 1'b0;
    if (slot < 0)
      return;
    forever begin
      slot_phase(slot, now);
      if (now == phase) begin
        seen = 1'b1;
        return;
      end
      if (cycle - start > timeout) begin
        fail($sformatf("slot %0d never reported phase %0d (last %0d)", slot, phase, now));
        return;
      end
    end
  endtask

  // polls SLOT_PHASE until count slots show a scrub request sent
  task automatic wait_scrub_sent(int count, longint timeout);
    logic [31:0] data;
    bit error;
    longint start;
    int sent;
    start = cycle;
    forever begin
      apb_read(12'h000, data, error);
      sent = 0;
      for (int slot = 0; slot < 8; slot++)
        sent += int'(((data >> (3 * slot)) & 32'd7) == 32'd7);
      if (sent >= count)
        return;
      if (cycle - start > timeout) begin
        fail($sformatf("%0d slots in phase 7 after %0d cycles, expected %0d", sent, timeout, count));
        return;
      end
    end
  endtask

  // core reset of a given length, asserted between edges
  task automatic core_reset(int length);
    @(posedge clk);
    #(clk_period * (0.15 + 0.6 * real'(random_below(100)) / 100.0));
    rst_n = 1'b0;
    // input readies fall at once, before the next clock edge
    #(clk_period * 0.05);
    if (ready_any())
      fail("input ready still high after rst_n was asserted, before the next clk edge");
    repeat (length) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
  endtask

  // with first set, a read of FLR_COUNT waits in reset to start in the first cycle after it
  task automatic apb_reset(int length, bit first, output int id);
    id = -1;
    @(posedge apb_clk);
    #(apb_period * (0.15 + 0.6 * real'(random_below(100)) / 100.0));
    apb_rst_n = 1'b0;
    if (first) begin
      apb_preload = 1'b1;
      id = apb_issue(1'b0, 12'h040, 32'd0);
    end
    repeat (length) @(posedge apb_clk);
    #(apb_period * 0.3);
    apb_rst_n = 1'b1;
    apb_preload = 1'b0;
  endtask

  task automatic power_up(bit minimum);
    fork
      begin
        repeat (minimum ? 8 : 24) @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
      end
      begin
        repeat (minimum ? 4 : 6) @(posedge apb_clk);
        #(apb_period * 0.3);
        apb_rst_n = 1'b1;
      end
    join
    wait_core_ready();
  endtask

  task automatic finish_run();
    drain();
    apb_check_all();
    $display("SUMMARY test %s seed %0d cycles %0d requests %0d reads %0d compared %0d FLRs %0d dones %0d",
             test_name, seed, cycle, requests, model.checked_reads, model.compared_reads, flrs, dones);
    $display("SUMMARY completions %0d dropped %0d core resets %0d APB in reset %0d in walk %0d",
             model.checked_cpls, model.dropped, core_resets, apb_reset_checks, apb_walk_checks);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic void make_hot(int count);
    hot.delete();
    for (int k = 0; k < count; k++)
      hot.push_back(11'(random_below(FUNCTIONS)));
    hot_permille = 500;
  endfunction

  // sustained workload over all functions and tables
  task automatic test_workload();
    int rate;
    make_hot(128);
    ctx_random = 1'b1;
    ctx_table3_permille = 10;
    check_after_done = 1'b1;
    dma_random = 1'b1;
    flr_random = 1'b1;
    flr_interval = 120;
    wait_cycles(1000);
    measure(12000, rate);
    $display("FIGURE live_per_kcycle %0d", rate);
    if (rate < RATE_GOAL)
      fail($sformatf("sustained rate %0d per 1000 cycles, goal %0d", rate, RATE_GOAL));
  endtask

  // idle read latency, then an FLR on an idle slice
  task automatic test_latency();
    logic [10:0] f;
    logic [10:0] g;
    logic [31:0] data;
    bit error;
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 2; p++)
        for (int t = 0; t < 4; t++) begin
          f = make_func(s, p, random_below(256));
          write_row(t, f, random_data(), cycle);
          wait_directed();
          wait_cycles(12);
          read_row(t, f, cycle);
          wait_reads(100);
          wait_cycles(12);
        end
    $display("FIGURE idle_read_latency %0d", worst_latency);
    if (worst_latency > LATENCY_LIMIT)
      fail($sformatf("idle read latency %0d cycles, limit %0d", worst_latency, LATENCY_LIMIT));

    f = make_func(1, random_below(2), random_below(256));
    g = f ^ 11'h400;
    write_rows(f);
    wait_reads(200);
    cpl_hold[f] = 1'b1;
    dma_issue(11'd17, f);
    dma_issue(11'd18, g);
    wait_cycles(20);
    flr_directed.push_back(f);
    wait_cycles(80);
    cpl_hold[f] = 1'b0;
    wait_done(f, 1, 3000);
    read_rows(f);
    wait_reads(200);
    wait_idle(32, 2000);
    apb_read(12'h074, data, error);
    if (error || data != IDLE_PASS)
      fail($sformatf("slice 1 PASS_LAST %0d after a pass on an idle slice, expected %0d", data, IDLE_PASS));
    apb_check_all();
  endtask

  // full live load on one bank while a pass runs
  task automatic test_scrub_load();
    logic [10:0] f;
    logic [31:0] data;
    int worst;
    bit error;
    f = make_func(0, 1, random_below(256));
    reserved[f] = 1'b1;
    write_rows(f);
    wait_reads(200);
    ctx_random = 1'b1;
    ctx_slice = 0;
    ctx_parity = 0;
    ctx_table = 0;
    wait_cycles(300);
    flr_directed.push_back(f);
    wait_done(f, 1, 5000);
    wait_cycles(50);
    drain();
    read_rows(f);
    wait_reads(200);
    worst = 0;
    for (int s = 0; s < 4; s++) begin
      apb_read(12'(12'h060 + 4 * s), data, error);
      model.register_check(12'(12'h060 + 4 * s), data, error);
      if (int'(data) > worst)
        worst = int'(data);
    end
    $display("FIGURE worst_scrub_pass_cycles %0d", worst);
    if (worst > PASS_LIMIT)
      fail($sformatf("scrub pass of %0d cycles, limit %0d", worst, PASS_LIMIT));

    // full load on each bank in turn
    // A bank in use in every cycle leaves the walk one cycle in four, so the pass takes the limit exactly.
    for (int bank = 0; bank < 6; bank++) begin
      f = make_func(0, bank % 2, 'hd0 + bank);
      reserved[f] = 1'b1;
      for (int r = 0; r < 3; r++)
        ctx_pool.push_back(make_func(0, bank % 2, 'h30 + 4 * bank + r));
      ctx_table = bank / 2;
      ctx_random = 1'b1;
      wait_cycles(100);
      flr_directed.push_back(f);
      wait_done(f, 1, 5000);
      drain();
      apb_read(12'h070, data, error);
      if (error || data != PASS_LIMIT)
        fail($sformatf("slice 0 pass of %0d cycles under full load on bank %0d, expected %0d",
                       data, bank, PASS_LIMIT));
      reserved[f] = 1'b0;
    end
  endtask

  // requests in S1 around the join and the pass end
  task automatic test_hazard();
    logic [10:0] f;
    logic [10:0] g;
    longint span;
    longint x;
    longint first;
    longint earlier;
    bit stalled;
    f = make_func(2, 1, 'h5a);
    g = make_func(2, 0, 'h33);
    reserved[f] = 1'b1;
    reserved[g] = 1'b1;
    write_rows(f);
    write_rows(g);
    wait_reads(200);

    // pass length from the acknowledgement to the done
    ack_hold[f] = 1'b1;
    flr_directed.push_back(f);
    wait_quiesce(f, 500);
    ack_at[f] = cycle + 4;
    wait_done(f, 1, 3000);
    span = done_edge[f] - ack_edge[f];
    $display("NOTE hazard: acknowledgement to done %0d cycles", span);
    wait_cycles(20);

    // bursts of four accesses slid across the pass end
    for (int j = 0; j < 12; j++) begin
      flr_directed.push_back(f);
      wait_quiesce(f, 500);
      x = cycle + 6;
      ack_at[f] = x;
      first = x + 1 + span - 48 + 4 * j;
      write_row(j % 3, f, random_data(), first - 1);
      read_row(j % 3, f, first);
      write_row((j + 1) % 3, f, random_data(), first + 1);
      read_row((j + 1) % 3, f, first + 2);
      wait_done(f, j + 2, 3000);
      if (done_edge[f] - ack_edge[f] != span)
        $display("NOTE hazard: burst %0d saw acknowledgement to done %0d cycles", j, done_edge[f] - ack_edge[f]);
      wait_cycles(30);
      read_rows(f);
      wait_reads(300);
    end

    // writes accepted up to the acknowledgement cycle, reads after it
    for (int j = 0; j < 2; j++) begin
      flr_directed.push_back(f);
      wait_quiesce(f, 500);
      x = cycle + 40;
      for (int k = 0; k <= 24; k++)
        write_row(k % 3, f, random_data(), x - 24 + k);
      ack_at[f] = x;
      for (int k = 0; k < 40; k++)
        read_row((k + j) % 3, f, x + 1 + k);
      wait_done(f, 14 + j, 3000);
      if (ack_edge[f] != x + 1 || model.row_written[int'(f)] != x + 1)
        $display("NOTE hazard: last write before the acknowledgement at %0d, acknowledgement at %0d",
                 model.row_written[int'(f)], ack_edge[f]);
      wait_cycles(30);
      read_rows(f);
      wait_reads(300);
    end

    // the same with the port stalled on response slots, so the flush ends late
    for (int j = 0; j < 3; j++) begin
      rsp_ready_permille = 0;
      ack_hold[f] = 1'b1;
      flr_directed.push_back(f);
      wait_quiesce(f, 500);
      for (int k = 0; k < 30; k++) begin
        read_row(k % 3, g, cycle);
        write_row(k % 3, f, random_data(), cycle);
      end
      stalled = 1'b0;
      for (int k = 0; k < 300 && !stalled; k++) begin
        @(cycle_done);
        stalled = req_stall >= 6;
      end
      if (!stalled)
        $display("NOTE hazard: port did not stall with response ready low");
      earlier = ack_edge[f];
      ack_at[f] = cycle + 1 + j;
      while (ack_edge[f] == earlier)
        @(cycle_done);
      ctx_directed.delete();
      wait_cycles(10 + 5 * j);
      rsp_ready_permille = 1000;
      ack_hold[f] = 1'b0;
      for (int k = 0; k < 6; k++)
        read_row(k % 3, f, cycle + 2 * k);
      wait_done(f, 16 + j, 4000);
      wait_cycles(30);
      read_rows(f);
      wait_reads(600);
    end
    hazard_owner(0);
  endtask

  // Seven FLRs take scrub set entries 0 to 6 in join order and held reads take retry entries 0 to 6, with
  // the reads of the functions in set entries 5 and 6 in retry entries 4 and 6. Writes to those two rows
  // reach the slice just after the pass end, while the reads still wait behind older released entries.
  task automatic hazard_owner(int s);
    logic [10:0] func [7];
    int done_count [7];
    longint start;
    longint write_at;
    for (int k = 0; k < 7; k++) begin
      func[k] = make_func(s, k % 2, 'hf0 + k);
      reserved[func[k]] = 1'b1;
      write_rows(func[k]);
    end
    wait_reads(300);
    for (int k = 0; k < 7; k++)
      done_count[k] = model.done_total[func[k]];
    for (int k = 0; k < 7; k++) begin
      ack_hold[func[k]] = 1'b1;
      flr_directed.push_back(func[k]);
    end
    for (int k = 0; k < 7; k++)
      wait_quiesce(func[k], 1000);

    // joins in order, the first one alone in its pass
    start = cycle;
    for (int k = 0; k < 7; k++) begin
      ack_hold[func[k]] = 1'b0;
      ack_at[func[k]] = start + 4 + 8 * k;
    end
    wait_scrub_sent(7, 2000);
    for (int k = 0; k < 7; k++)
      model.scrub_sent(func[k]);
    for (int k = 1; k < 5; k++)
      read_row(0, func[k], cycle);
    read_row(1, func[5], cycle);
    read_row(1, func[1], cycle);
    read_row(2, func[6], cycle);

    // The second pass runs idle, so it ends one pass length after the first one's done. The writes are
    // timed to reach S1 in the first cycles after that pass end.
    wait_done(func[0], done_count[0] + 1, 2000);
    write_at = done_edge[func[0]] + HAZARD_WRITE_OFFSET;
    write_row(1, func[5], random_data(), write_at);
    write_row(2, func[6], random_data(), write_at);
    for (int k = 1; k < 7; k++)
      wait_done(func[k], done_count[k] + 1, 3000);
    if (done_edge[func[1]] - done_edge[func[0]] != HAZARD_PASS_GAP)
      $display("NOTE hazard: dones of two idle passes %0d cycles apart", done_edge[func[1]] - done_edge[func[0]]);
    wait_reads(300);
    for (int k = 0; k < 7; k++)
      read_rows(func[k]);
    wait_reads(300);
  endtask

  // up to four accesses held per slice while traffic continues at one per cycle
  task automatic test_retry();
    logic [10:0] f;
    int slot;
    int phase;
    int held;
    bit seen;
    longint window_start;
    longint total_cycles;
    longint total_accepts;
    int rate;
    ctx_random = 1'b1;
    dma_random = 1'b1;
    check_after_done = 1'b1;
    wait_cycles(500);
    total_cycles = 0;
    total_accepts = 0;
    held = 0;
    for (int s = 0; s < 4; s++) begin
      f = make_func(s, random_below(2), random_below(256));
      reserved[f] = 1'b1;
      ack_hold[f] = 1'b1;
      flr_directed.push_back(f);
      wait_quiesce(f, 1000);
      slot_of(f, -1, slot);
      ack_hold[f] = 1'b0;
      wait_phase(slot, 7, 3000, seen);
      if (seen)
        model.scrub_sent(f);
      write_row(0, f, random_data(), cycle);
      read_row(1, f, cycle);
      write_row(2, f, random_data(), cycle);
      read_row(0, f, cycle);
      wait_directed();
      measure_cycles = 0;
      measure_accepts = 0;
      measure_on = 1'b1;
      window_start = cycle;
      slot_phase(slot, phase);
      if (phase == 7) begin
        held += 4;
        model.retry_lower += 4;
      end
      while (cycle - window_start < 200 && model.done_total[f] == 0)
        @(cycle_done);
      measure_on = 1'b0;
      total_cycles += measure_cycles;
      total_accepts += measure_accepts;
      wait_done(f, 1, 3000);
      wait_cycles(50);
      read_rows(f);
    end
    rate = int'(total_accepts * 1000 / total_cycles);
    $display("NOTE retry: %0d accesses held, %0d accepted in %0d cycles, %0d per 1000 cycles",
             held, total_accepts, total_cycles, rate);
    if (rate < RATE_GOAL)
      fail($sformatf("rate %0d per 1000 cycles with accesses held, goal %0d", rate, RATE_GOAL));
  endtask

  // response ready held low on a few rows, then random ready on every output
  task automatic test_backpressure();
    ctx_pool.push_back(make_func(0, 0, 'h11));
    ctx_pool.push_back(make_func(0, 1, 'h11));
    ctx_pool.push_back(make_func(0, 0, 'h12));
    ctx_pool.push_back(make_func(1, 0, 'h11));
    ctx_random = 1'b1;
    for (int k = 0; k < 6; k++) begin
      rsp_ready_permille = 0;
      wait_cycles(300);
      rsp_ready_permille = k % 2 == 0 ? 1000 : 500;
      rsp_bursty = 1'b1;
      wait_cycles(120);
    end
    ctx_pool.delete();
    rsp_ready_permille = 500;
    qsc_ready_permille = 300;
    done_ready_permille = 300;
    qsc_bursty = 1'b1;
    done_bursty = 1'b1;
    check_after_done = 1'b1;
    dma_random = 1'b1;
    flr_random = 1'b1;
    flr_interval = 150;
    make_hot(64);
    wait_cycles(6000);
    drain();
    held_quiesce();
  endtask

  task automatic quiesce_phases(string when);
    logic [31:0] words [8];
    logic [31:0] phases;
    int busy;
    bit error;
    read_slots(words);
    apb_read(12'h000, phases, error);
    busy = 0;
    foreach (words[s]) begin
      if (!words[s][31])
        continue;
      busy++;
      if (((phases >> (3 * s)) & 32'd7) != 32'd1)
        fail($sformatf("slot %0d of func %0h in phase %0d %s, expected 1",
                       s, words[s][10:0], (phases >> (3 * s)) & 32'd7, when));
    end
    if (busy != 5)
      fail($sformatf("%0d busy slots %s, expected 5", busy, when));
  endtask

  // Quiesce messages held at the port keep their slots in quiesce, so an acknowledgement that comes
  // before its message is taken is unexpected. The real ones then come in the first cycle allowed.
  task automatic held_quiesce();
    logic [10:0] funcs [5];
    int dones [5];
    int delay_min;
    int delay_max;
    longint start;
    bit error;

    delay_min = ack_delay_min;
    delay_max = ack_delay_max;
    ack_delay_min = 0;
    ack_delay_max = 0;
    qsc_ready_permille = 0;
    for (int k = 0; k < 5; k++) begin
      funcs[k] = make_func(k % 4, 1, 'h50 + k);
      reserved[funcs[k]] = 1'b1;
      dones[k] = model.done_total[funcs[k]];
      flr_directed.push_back(funcs[k]);
    end
    start = cycle;
    while (!qsc_req_valid && cycle - start < 500)
      @(cycle_done);
    if (!qsc_req_valid || qsc_req_func != funcs[0])
      fail($sformatf("quiesce message offered first valid %0d func %0h, expected func %0h", qsc_req_valid, qsc_req_func, funcs[0]));
    wait_cycles(20);
    quiesce_phases("with qsc_req_ready low");

    // acknowledgements of the offered message and of the next one
    for (int k = 0; k < 2; k++) begin
      stray_acks.push_back(funcs[k]);
      wait_cycles(60);
      apb_check(12'h050);
      quiesce_phases($sformatf("after an acknowledgement of func %0h ahead of its message", funcs[k]));
      apb_write(12'h050, 32'd4, error);
      model.error_clear(32'd4);
    end
    apb_check(12'h050);

    qsc_ready_permille = 1000;
    for (int k = 0; k < 5; k++)
      wait_done(funcs[k], dones[k] + 1, 3000);
    wait_idle(32, 3000);
    ack_delay_min = delay_min;
    ack_delay_max = delay_max;
    apb_check(12'h000);
    apb_check(12'h050);
  endtask

  // sustained traffic to one slice
  task automatic test_one_slice();
    int rate;
    make_hot(64);
    ctx_random = 1'b1;
    ctx_slice = 3;
    check_after_done = 1'b1;
    dma_random = 1'b1;
    flr_random = 1'b1;
    flr_slice = 3;
    flr_interval = 400;
    wait_cycles(1000);
    measure(8000, rate);
    $display("FIGURE single_slice_per_kcycle %0d", rate);
    if (rate < RATE_GOAL)
      fail($sformatf("single slice rate %0d per 1000 cycles, goal %0d", rate, RATE_GOAL));
  endtask

  // a second FLR in each phase of the first, done port held off
  task automatic repeat_case(int phase);
    logic [10:0] f;
    logic [10:0] g;
    logic [31:0] data;
    int slot;
    int now;
    int quiesces;
    int expected;
    int dones_before;
    int first_slot;
    int more;
    longint accepted;
    bit seen;
    bit error;
    bit stalled;
    f = make_func(phase % 4, phase % 2, 'h40 + phase);
    g = make_func(phase % 4, 1 - phase % 2, 'h80 + phase);
    $display("NOTE flr_repeat: phase %0d func %0h from cycle %0d", phase, f, cycle);
    reserved[f] = 1'b1;
    reserved[g] = 1'b1;
    write_rows(f);
    wait_reads(200);
    quiesces = model.quiesce_total[f];
    dones_before = model.done_total[f];
    done_ready_permille = 0;
    expected = 1;
    more = 0;
    accepted = cycle;
    case (phase)
      1: begin
        qsc_ready_permille = 0;
        for (int k = 0; k < 4; k++) begin
          reserved[g ^ 11'(8 * (k + 1))] = 1'b1;
          flr_directed.push_back(g ^ 11'(8 * (k + 1)));
        end
        flr_directed.push_back(f);
        wait_cycles(200);
        slot_of(f, -1, slot);
      end
      2: begin
        ack_hold[f] = 1'b1;
        flr_directed.push_back(f);
        wait_quiesce(f, 500);
        slot_of(f, -1, slot);
      end
      3: begin
        cpl_hold[f] = 1'b1;
        dma_issue(11'(100 + phase), f);
        wait_cycles(10);
        flr_directed.push_back(f);
        wait_quiesce(f, 500);
        slot_of(f, -1, slot);
      end
      4: begin
        rsp_ready_permille = 0;
        ack_hold[f] = 1'b1;
        flr_directed.push_back(f);
        wait_quiesce(f, 500);
        for (int k = 0; k < 40; k++)
          read_row(k % 3, g, cycle);
        stalled = 1'b0;
        for (int k = 0; k < 300 && !stalled; k++) begin
          @(cycle_done);
          stalled = req_stall >= 6;
        end
        ack_hold[f] = 1'b0;
        wait_cycles(60);
        ctx_directed.delete();
        slot_of(f, -1, slot);
      end
      5: begin
        // a second slot waits in phase 5 behind the pass of the first, loaded to run long
        ctx_random = 1'b1;
        ctx_slice = phase % 4;
        ctx_parity = 1 - phase % 2;
        ctx_table = 1;
        flr_directed.push_back(f);
        wait_cycles(20);
        slot_of(f, -1, first_slot);
        wait_phase(first_slot, 7, 3000, seen);
        flr_directed.push_back(f);
        while (model.quiesce_total[f] < quiesces + 2 && cycle - accepted < 2000)
          @(cycle_done);
        slot_of(f, first_slot, slot);
        expected = 2;
        more = 1;
      end
      6: begin
        flr_directed.push_back(f);
        wait_cycles(20);
        slot_of(f, -1, slot);
        expected = 2;
      end
      7: begin
        ctx_random = 1'b1;
        ctx_slice = phase % 4;
        ctx_parity = 1 - phase % 2;
        ctx_table = 1;
        flr_directed.push_back(f);
        wait_cycles(20);
        slot_of(f, -1, slot);
        expected = 2;
      end
      default: begin
        done_ready_permille = 1000;
        flr_directed.push_back(f);
        wait_done(f, model.done_total[f] + 1, 3000);
        slot = -1;
        expected = 2;
      end
    endcase
    wait_phase(slot, phase, 3000, seen);
    if (phase == 6 || phase == 7) begin
      write_rows(f);
      wait_directed();
    end
    flr_directed.push_back(f);
    while (flr_directed.size() != 0 || flr_valid_n)
      @(cycle_done);
    accepted = cycle;
    if (slot >= 0 && phase <= 5) begin
      apb_read(12'(12'h020 + 4 * slot), data, error);
      slot_phase(slot, now);
      if (now != phase) begin
        $display("NOTE flr_repeat: phase %0d left before the second request was seen", phase);
      end else if (data[13:12] != 2'd1) begin
        fail($sformatf("slot %0d still in phase %0d shows merge count %0d after a second FLR for func %0h accepted by cycle %0d",
                       slot, phase, data[13:12], f, accepted));
      end
    end
    stop_traffic();
    qsc_ready_permille = 1000;
    rsp_ready_permille = 1000;
    ack_hold[f] = 1'b0;
    cpl_hold[f] = 1'b0;
    wait_cycles(phase >= 5 ? 3000 : 1500);
    done_ready_permille = 1000;
    wait_done(f, dones_before + 2 + more, 6000);
    wait_idle(300, 6000);
    if (expected >= 0 && model.quiesce_total[f] - quiesces != expected)
      fail($sformatf("func %0h: %0d quiesce messages for a second FLR in phase %0d, expected %0d",
                     f, model.quiesce_total[f] - quiesces, phase, expected));
    read_rows(f);
    wait_reads(300);
  endtask

  task automatic test_flr_repeat();
    for (int phase = 1; phase <= 8; phase++)
      repeat_case(phase);
  endtask

  // background APB reads while the resets come and go
  task automatic apb_poller();
    logic [31:0] last;
    int epoch;
    int id;
    poll_running = 1'b1;
    last = '0;
    epoch = core_resets;
    while (poll_on) begin
      id = apb_issue(1'b0, 12'h040, 32'd0);
      apb_wait(id);
      if (apb_result_aborted[id])
        continue;
      if (apb_result_overlap[id])
        continue;
      if (epoch != core_resets) begin
        epoch = core_resets;
        last = '0;
      end
      if (apb_result_error[id])
        fail($sformatf("APB pslverr outside any core reset (transfer %0d of %0d cycles, core reset %0t to %0t)",
                       id, apb_result_cycles[id], core_low_from, core_low_until));
      else if (apb_result_data[id] < last || apb_result_data[id] > model.flr_count)
        fail($sformatf("FLR_COUNT read %0d, previous %0d, accepted %0d",
                       apb_result_data[id], last, model.flr_count));
      else
        last = apb_result_data[id];
    end
    poll_running = 1'b0;
  endtask

  // first accesses, driven while the core is still in reset
  function automatic void first_accesses(logic [10:0] f, bit with_flr);
    write_row(random_below(3), f, random_data(), cycle);
    dma_issue(11'(random_below(TAGS)), f ^ 11'h100);
    if (with_flr)
      flr_directed.push_back(f ^ 11'h200);
  endfunction

  task automatic check_after_core_reset(logic [10:0] f);
    wait_core_ready();
    preload = 1'b0;
    wait_directed();
    read_rows(f);
    if (ctx_random) begin
      wait_directed();
      return;
    end
    wait_reads(400);
    wait_idle(16, 3000);
    apb_check(12'h040);
  endtask

  task automatic transfer_started(int id);
    wait (apb_started > id);
  endtask

  task automatic test_resets();
    logic [10:0] f;
    logic [31:0] value;
    int id;
    int first;
    int length;

    // power-up slot registers, while the first FLR runs
    for (int s = 0; s < 8; s++)
      apb_check(12'(12'h020 + 4 * s));

    // each reset alone in mid-traffic
    f = make_func(3, 0, 'h77);
    reserved[f] = 1'b1;
    ctx_random = 1'b1;
    check_after_done = 1'b1;
    dma_random = 1'b1;
    flr_random = 1'b1;
    flr_interval = 150;
    poll_on = 1'b1;
    fork
      apb_poller();
    join_none
    wait_cycles(1500);
    fork
      core_reset(200);
    join_none
    wait (!rst_n);
    @(cycle_done);
    preload = 1'b1;
    first_accesses(f, 1'b1);
    wait (rst_n);
    check_after_core_reset(f);
    wait_cycles(1500);
    apb_reset(6, 1'b1, first);
    apb_wait(first);
    if (apb_result_aborted[first] || (!apb_result_error[first] && apb_result_data[first] > model.flr_count))
      fail($sformatf("first APB read after an APB reset in traffic returned %0d pslverr %0d aborted %0d, accepted %0d",
                     apb_result_data[first], apb_result_error[first], apb_result_aborted[first], model.flr_count));
    wait_cycles(1500);
    poll_on = 1'b0;
    wait (!poll_running);
    drain();
    apb_check_all();

    // minimum-length resets across one APB transfer
    flr_directed.push_back(make_func(1, 1, 'h21));
    flr_directed.push_back(make_func(2, 0, 'h22));
    wait_idle(64, 4000);
    id = apb_issue(1'b0, 12'h040, 32'd0);
    apb_wait(id);
    length = apb_result_cycles[id];
    $display("NOTE resets: APB read takes %0d APB cycles", length);

    for (int k = 0; k <= length + 1; k++) begin
      value = model.flr_count;
      id = apb_issue(1'b0, 12'h040, 32'd0);
      transfer_started(id);
      repeat (k) @(posedge apb_clk);
      apb_reset(4, 1'b1, first);
      apb_wait(first);
      if (!apb_result_aborted[id] && (apb_result_error[id] || apb_result_data[id] != value))
        fail($sformatf("APB read cut by an APB reset at cycle %0d returned %0d pslverr %0d, expected %0d",
                       k, apb_result_data[id], apb_result_error[id], value));
      if (apb_result_aborted[first] || (!apb_result_error[first] && apb_result_data[first] != value))
        fail($sformatf("first APB read after an APB reset at step %0d returned %0d pslverr %0d, expected %0d",
                       k, apb_result_data[first], apb_result_error[first], value));
      id = apb_issue(1'b0, 12'h040, 32'd0);
      apb_wait(id);
      if (apb_result_error[id] || apb_result_data[id] != value)
        fail($sformatf("second APB read after an APB reset at step %0d returned %0d pslverr %0d, expected %0d",
                       k, apb_result_data[id], apb_result_error[id], value));
      write_row(k % 3, f, random_data(), cycle);
      read_row(k % 3, f, cycle);
      wait_reads(200);
    end

    for (int k = 0; k <= (length + 1) * 9; k++) begin
      value = model.flr_count;
      id = apb_issue(1'b0, 12'h040, 32'd0);
      transfer_started(id);
      @(posedge apb_clk);
      repeat (k) @(cycle_done);
      fork
        core_reset(8);
      join_none
      wait (!rst_n);
      @(cycle_done);
      preload = 1'b1;
      first_accesses(f, k % 8 == 0);
      apb_wait(id);
      if (!apb_result_aborted[id] && !apb_result_error[id] && apb_result_data[id] != value)
        fail($sformatf("APB read cut by a core reset at cycle %0d returned %0d without pslverr, expected %0d",
                       k, apb_result_data[id], value));
      wait (rst_n);
      check_after_core_reset(f);
    end

    for (int k = 0; k <= length + 1; k++) begin
      id = apb_issue(1'b0, 12'h040, 32'd0);
      transfer_started(id);
      repeat (k) @(posedge apb_clk);
      fork
        apb_reset(4, 1'b1, first);
        begin
          #(apb_period * 0.2);
          core_reset(8);
        end
        begin
          wait (!rst_n);
          @(cycle_done);
          preload = 1'b1;
          first_accesses(f, 1'b0);
        end
      join
      apb_wait(first);
      if (apb_result_aborted[first] || (!apb_result_error[first] && apb_result_data[first] != 0))
        fail($sformatf("first APB read after both resets returned %0d pslverr %0d aborted %0d",
                       apb_result_data[first], apb_result_error[first], apb_result_aborted[first]));
      check_after_core_reset(f);
    end

    reset_slot_registers();
  endtask

  task automatic slots_after_core_reset(string when);
    logic [31:0] words [8];
    fork
      core_reset(8);
    join_none
    wait (!rst_n);
    wait (rst_n);
    wait_core_ready();
    apb_check(12'h000);
    read_slots(words);
    foreach (words[s])
      if (words[s] !== 32'd0)
        fail($sformatf("SLOT_FUNC%0d %h after a core reset of 8 cycles %s, expected 0", s, words[s], when));
  endtask

  // slot registers clear on a core reset, and each free slot keeps its last FLR
  task automatic reset_slot_registers();
    logic [10:0] funcs [5];
    logic [31:0] expected [$];
    logic [31:0] words [8];
    int dones [5];
    int zeros;
    int index [$];

    slots_after_core_reset("with earlier FLRs");

    // five FLRs at once, with 0 to 3 merged requests each
    for (int k = 0; k < 5; k++) begin
      funcs[k] = make_func(k % 4, k / 4, 'h68 + k);
      reserved[funcs[k]] = 1'b1;
      ack_hold[funcs[k]] = 1'b1;
      dones[k] = model.done_total[funcs[k]];
      repeat (k % 4 + 1)
        flr_directed.push_back(funcs[k]);
      expected.push_back({18'd0, 2'(k % 4), 1'b0, funcs[k]});
    end
    while (flr_directed.size() != 0 || flr_valid_n)
      @(cycle_done);
    wait_cycles(20);
    for (int k = 0; k < 5; k++)
      ack_hold[funcs[k]] = 1'b0;
    for (int k = 0; k < 5; k++)
      wait_done(funcs[k], dones[k] + k % 4 + 1, 3000);
    wait_idle(32, 3000);

    read_slots(words);
    zeros = 0;
    foreach (words[s]) begin
      index = expected.find_first_index(word) with (word === words[s]);
      if (words[s] === 32'd0)
        zeros++;
      else if (index.size() != 0)
        expected.delete(index[0]);
      else
        fail($sformatf("free SLOT_FUNC%0d %h after five FLRs from a core reset", s, words[s]));
    end
    foreach (expected[k])
      fail($sformatf("no free slot shows func %0h with %0d merged after its FLRs", expected[k][10:0], expected[k][13:12]));
    if (zeros != 3)
      fail($sformatf("%0d free slots read zero after five FLRs from a core reset, expected 3", zeros));

    slots_after_core_reset("with five slots used");
  endtask

  // status registers read under traffic: reserved bits, phase codes, monotonic retry count
  task automatic status_poller();
    logic [31:0] data;
    logic [31:0] retries;
    bit error;
    int epoch;
    poll_running = 1'b1;
    retries = '0;
    epoch = core_resets;
    while (poll_on) begin
      apb_read(12'h000, data, error);
      if (error || data[31:24] != '0)
        fail($sformatf("SLOT_PHASE %h pslverr %0d", data, error));
      apb_read(12'(12'h020 + 4 * random_below(8)), data, error);
      if (error || (data & ~32'h8000_37ff) != '0)
        fail($sformatf("SLOT_FUNC %h pslverr %0d", data, error));
      apb_read(12'h048, data, error);
      if (epoch != core_resets) begin
        epoch = core_resets;
        retries = '0;
      end
      if (error || data < retries || data > model.retry_upper)
        fail($sformatf("RETRY_COUNT %0d, previous %0d, at most %0d", data, retries, model.retry_upper));
      retries = data;
    end
    poll_running = 1'b0;
  endtask

  // everything at once: random readies, repeated FLRs on busy functions, long DMA tags
  task automatic test_mixed();
    make_hot(32);
    hot_permille = 700;
    ctx_random = 1'b1;
    ctx_table3_permille = 20;
    check_after_done = 1'b1;
    dma_random = 1'b1;
    dma_issue_permille = 600;
    dma_latency_min = 2;
    dma_latency_max = 600;
    flr_random = 1'b1;
    flr_interval = 60;
    flr_repeat_permille = 300;
    rsp_ready_permille = 700;
    rsp_bursty = 1'b1;
    qsc_ready_permille = 600;
    qsc_bursty = 1'b1;
    done_ready_permille = 500;
    done_bursty = 1'b1;
    ack_delay_max = 120;
    poll_on = 1'b1;
    fork
      status_poller();
    join_none
    wait_cycles(15000);
    poll_on = 1'b0;
    wait (!poll_running);
  endtask

  // dones of eight FLRs that share a pass, in acceptance order
  task automatic order_dones(int s);
    logic [10:0] f;
    ack_delay_min = 2;
    ack_delay_max = 2;
    flr_order.delete();
    done_order.delete();
    order_on = 1'b1;
    for (int k = 0; k < 8; k++) begin
      f = make_func(s, k % 2, 'h90 + 3 * k + s);
      reserved[f] = 1'b1;
      flr_directed.push_back(f);
    end
    wait_idle(32, 4000);
    order_on = 1'b0;
    ack_delay_min = 2;
    ack_delay_max = 40;
    if (done_order.size() != 8 || done_order != flr_order)
      fail($sformatf("slice %0d: dones %p for FLRs accepted as %p", s, done_order, flr_order));
  endtask

  // more held accesses than retry credits, so the port must wait for the pass end
  task automatic order_retry_full(int s);
    logic [10:0] f;
    int slot;
    bit seen;
    f = make_func(s, random_below(2), 'h60 + s);
    reserved[f] = 1'b1;
    write_rows(f);
    wait_reads(200);
    ack_hold[f] = 1'b1;
    flr_directed.push_back(f);
    wait_quiesce(f, 1000);
    slot_of(f, -1, slot);
    ack_hold[f] = 1'b0;
    wait_phase(slot, 7, 3000, seen);
    if (seen)
      model.scrub_sent(f);
    for (int k = 0; k < 16; k++)
      if (k % 2 == 0)
        write_row(k % 3, f, random_data(), cycle);
      else
        read_row(k % 3, f, cycle);
    wait_done(f, model.done_total[f] + 1, 4000);
    wait_reads(1000);
    wait_idle(32, 3000);
    read_rows(f);
    wait_reads(300);
  endtask

  // one bank at full rate on three rows while a pass walks it
  task automatic order_loaded_pass(int s);
    logic [10:0] f;
    logic [31:0] data;
    int bank;
    int slot;
    bit seen;
    bit error;
    longint start;
    bank = (s + 1) % 6;
    f = make_func(s, 1 - bank % 2, 'hc0 + s);
    reserved[f] = 1'b1;
    for (int r = 0; r < 3; r++)
      ctx_pool.push_back(make_func(s, bank % 2, 'h10 + 5 * s + r));
    ctx_table = bank / 2;
    ctx_random = 1'b1;
    wait_cycles(100);
    watch_func = f;
    watch_on = 1'b1;
    ack_hold[f] = 1'b1;
    flr_directed.push_back(f);
    wait_quiesce(f, 1000);
    slot_of(f, -1, slot);
    ack_hold[f] = 1'b0;
    wait_phase(slot, 7, 3000, seen);
    if (seen)
      model.scrub_sent(f);
    write_row(0, f, random_data(), cycle);
    read_row(1, f, cycle);
    read_row(0, f, cycle);
    wait_done(f, model.done_total[f] + 1, 4000);

    // Entries released at the pass end must not starve behind a live queue that the load keeps full.
    start = cycle;
    while (watch_tags.size() != 0 && cycle - start < PASS_LIMIT)
      @(cycle_done);
    if (watch_tags.size() != 0)
      fail($sformatf("slice %0d: %0d held reads of func %0h unanswered %0d cycles after its done under load",
                     s, watch_tags.size(), f, PASS_LIMIT));
    watch_on = 1'b0;
    watch_tags.delete();
    drain();
    apb_read(12'(12'h060 + 4 * s), data, error);
    model.register_check(12'(12'h060 + 4 * s), data, error);
    if (int'(data) > PASS_LIMIT)
      fail($sformatf("slice %0d: loaded scrub pass of %0d cycles, limit %0d", s, data, PASS_LIMIT));
    read_rows(f);
    wait_reads(300);
  endtask

  // responses stored behind a stalled port leave at one per cycle
  task automatic order_burst();
    for (int s = 0; s < 4; s++)
      for (int r = 0; r < 2; r++)
        ctx_pool.push_back(make_func(s, r, 'h20 + r));
    ctx_write_permille = 200;
    ctx_random = 1'b1;
    for (int k = 0; k < 4; k++) begin
      rsp_ready_permille = 0;
      wait_cycles(150);
      ctx_random = 1'b0;
      wait_directed();
      wait_cycles(40);
      burst_left = model.reads_pending();
      for (int s = 0; s < 4; s++) begin
        rotation_left[s] = 0;
        rotation_passed[s] = 0;
      end
      foreach (read_slice[tag])
        rotation_left[read_slice[tag]]++;
      rotation_on = 1'b1;
      rsp_ready_permille = 1000;
      wait_reads(500);
      rotation_on = 1'b0;
      if (burst_left != 0)
        fail($sformatf("burst ended with %0d responses not seen", burst_left));
      burst_left = 0;
      ctx_random = 1'b1;
    end
    stop_traffic();
    ctx_write_permille = 500;
    wait_idle(32, 3000);
  endtask

  // back-to-back APB transfers with no idle cycle between them
  task automatic order_apb();
    logic [11:0] addresses [$];
    int ids [$];
    addresses = '{12'h040, 12'h044, 12'h048, 12'h050, 12'h000, 12'h020, 12'h03c, 12'h060, 12'h07c, 12'h004};
    apb_back_to_back = 1'b1;
    for (int round = 0; round < 2; round++) begin
      ids.delete();
      foreach (addresses[i])
        ids.push_back(apb_issue(1'b0, addresses[i], 32'd0));
      apb_wait(ids[ids.size() - 1]);
      foreach (addresses[i])
        model.register_check(addresses[i], apb_result_data[ids[i]], apb_result_error[ids[i]]);
    end
    apb_back_to_back = 1'b0;
  endtask

  // core reset while responses wait on a stalled port, so ctx_rsp_valid must fall at the first edge
  task automatic order_reset();
    for (int s = 0; s < 4; s++)
      ctx_pool.push_back(make_func(s, 0, 'h28));
    ctx_random = 1'b1;
    rsp_ready_permille = 0;
    wait_cycles(150);
    if (!ctx_rsp_valid)
      fail("no response waiting before the core reset");
    fork
      core_reset(8);
    join_none
    wait (!rst_n);
    wait (rst_n);
    stop_traffic();
    rsp_ready_permille = 1000;
    wait_core_ready();
  endtask


  // Scrub set entry 0 is taken again while entries 1 to 5 wait for their pass, so the ages of entries 4
  // and 5 and of entries 0 and 5 differ when 4 and 5 report. Every group must see its dones in join order.
  task automatic order_rejoin(int s);
    logic [10:0] first;
    logic [10:0] early [5];
    logic [10:0] late [3];
    int first_dones;
    int early_dones [5];
    longint start;
    first = make_func(s, 0, 'hd0);
    reserved[first] = 1'b1;
    foreach (early[k]) begin
      early[k] = make_func(s, k % 2, 'hd1 + k);
      reserved[early[k]] = 1'b1;
    end
    foreach (late[k]) begin
      late[k] = make_func(s, k % 2, 'hd8 + k);
      reserved[late[k]] = 1'b1;
    end

    // a pass of the first function alone, the early ones join in order during it
    first_dones = model.done_total[first];
    flr_directed.push_back(first);
    wait_scrub_sent(1, 2000);
    foreach (early[k]) begin
      early_dones[k] = model.done_total[early[k]];
      ack_hold[early[k]] = 1'b1;
      flr_directed.push_back(early[k]);
    end
    foreach (early[k])
      wait_quiesce(early[k], 1000);
    start = cycle;
    foreach (early[k]) begin
      ack_hold[early[k]] = 1'b0;
      ack_at[early[k]] = start + 4 + 8 * k;
    end
    wait_done(first, first_dones + 1, 2000);

    // the late ones join in order, the first of them in entry 0, while the early ones are in their pass
    foreach (late[k]) begin
      ack_hold[late[k]] = 1'b1;
      flr_directed.push_back(late[k]);
    end
    foreach (late[k])
      wait_quiesce(late[k], 1000);
    start = cycle;
    foreach (late[k]) begin
      ack_hold[late[k]] = 1'b0;
      ack_at[late[k]] = start + 4 + 8 * k;
    end
    foreach (early[k])
      wait_done(early[k], early_dones[k] + 1, 2000);
    wait_idle(32, 3000);
    for (int k = 1; k < 5; k++)
      if (done_edge[early[k]] <= done_edge[early[k - 1]])
        fail($sformatf("slice %0d: done of func %0h in cycle %0d, of the older func %0h in cycle %0d",
                       s, early[k], done_edge[early[k]], early[k - 1], done_edge[early[k - 1]]));
    for (int k = 1; k < 3; k++)
      if (done_edge[late[k]] <= done_edge[late[k - 1]])
        fail($sformatf("slice %0d: done of func %0h in cycle %0d, of the older func %0h in cycle %0d",
                       s, late[k], done_edge[late[k]], late[k - 1], done_edge[late[k - 1]]));
  endtask

  // A stream to one row of a loaded bank runs from the scrub request across the pass end. Every read of
  // the stream must return the write before it, and the queue behind the released stream must move.
  task automatic order_chain(int s, int fillers);
    logic [10:0] f;
    logic [10:0] held [$];
    int bank;
    int slot;
    int oldest;
    bit seen;
    bit stream_done;
    longint start;
    longint ended;
    bank = (2 * s + fillers) % 6;
    f = make_func(s, bank % 2, 'h90 + 3 * s);
    reserved[f] = 1'b1;

    // earlier slots taken by FLRs that wait for their acknowledgement
    for (int k = 0; k < fillers; k++) begin
      held.push_back(make_func((s + 1) % 4, k % 2, 'h40 + k));
      reserved[held[k]] = 1'b1;
      ack_hold[held[k]] = 1'b1;
      flr_directed.push_back(held[k]);
      wait_quiesce(held[k], 1000);
    end

    for (int r = 0; r < 3; r++)
      ctx_pool.push_back(make_func(s, bank % 2, 'h20 + 5 * s + r));
    ctx_table = bank / 2;
    ctx_random = 1'b1;
    wait_cycles(50);
    ack_hold[f] = 1'b1;
    flr_directed.push_back(f);
    wait_quiesce(f, 1000);
    slot_of(f, -1, slot);
    if (slot != fillers)
      $display("NOTE order: func %0h in slot %0d, %0d earlier slots held", f, slot, fillers);
    ack_hold[f] = 1'b0;
    wait_phase(slot, 7, 3000, seen);
    if (seen)
      model.scrub_sent(f);
    wait_cycles(8);
    chain_func = f;
    chain_table = 2'(bank / 2);
    chain_written = 1'b0;
    chain_on = 1'b1;

    // interleaved with the load until the done, then back to back
    start = cycle;
    ended = -1;
    stream_done = 1'b0;
    while (!stream_done) begin
      if (ended < 0 && model.done_total[f] != 0 && done_edge[f] >= start)
        ended = cycle;
      if (ctx_directed.size() == 0) begin
        if (ended < 0) begin
          write_row(bank / 2, f, random_data(), cycle + 2);
          read_row(bank / 2, f, cycle + 4);
        end else begin
          write_row(bank / 2, f, random_data(), cycle);
          read_row(bank / 2, f, cycle);
        end
      end
      @(cycle_done);
      oldest = 0;
      foreach (chain_others[tag])
        if (int'(cycle - chain_others[tag]) > oldest)
          oldest = int'(cycle - chain_others[tag]);
      if (oldest > 300) begin
        fail($sformatf("slice %0d: read of another func queued %0d cycles behind the stream of func %0h",
                       s, oldest, f));
        stream_done = 1'b1;
      end
      if (ended >= 0 && cycle - ended >= 400)
        stream_done = 1'b1;
      if (cycle - start > 6000) begin
        fail($sformatf("slice %0d: no done for func %0h while streaming", s, f));
        stream_done = 1'b1;
      end
    end
    ctx_directed.delete();
    wait_directed();

    foreach (held[k])
      ack_hold[held[k]] = 1'b0;
    drain();
    chain_on = 1'b0;
    if (chain_expect.size() != 0)
      fail($sformatf("slice %0d: %0d reads of the stream unanswered", s, chain_expect.size()));
    chain_expect.delete();
    chain_others.delete();
    foreach (held[k])
      reserved[held[k]] = 1'b0;
    read_rows(f);
    wait_reads(300);
  endtask

  task automatic test_order();
    order_apb();
    order_burst();
    for (int s = 0; s < 4; s++)
      order_dones(s);
    for (int s = 0; s < 4; s++)
      order_retry_full(s);
    for (int s = 0; s < 4; s++)
      order_loaded_pass(s);
    order_chain(0, 5);
    order_chain(1, 6);
    order_chain(2, 0);
    order_chain(3, 2);
    order_rejoin(0);
    order_apb();
    order_reset();
  endtask

  // register map, W1C, pslverr and error bits
  task automatic test_apb();
    logic [10:0] f;
    logic [10:0] g;
    logic [10:0] h;
    logic [31:0] data;
    int slot;
    int now;
    bit error;
    bit seen;
    logic [11:0] unmapped [$];
    logic [11:0] read_only [$];

    apb_check_all();
    unmapped = '{12'h004, 12'h01c, 12'h041, 12'h042, 12'h04c, 12'h054, 12'h05c, 12'h080, 12'h100, 12'hffc};
    read_only = '{12'h000, 12'h024, 12'h040, 12'h044, 12'h048, 12'h060, 12'h07c};
    foreach (unmapped[i]) begin
      apb_check(unmapped[i]);
      apb_write(unmapped[i], 32'hffff_ffff, error);
      if (!error)
        fail($sformatf("APB write to unmapped %03h without pslverr", unmapped[i]));
    end
    foreach (read_only[i]) begin
      apb_write(read_only[i], 32'hffff_ffff, error);
      if (!error)
        fail($sformatf("APB write to read-only %03h without pslverr", read_only[i]));
      apb_check(read_only[i]);
    end

    // drop counter and FLR counter
    f = make_func(2, 1, 'h31);
    cpl_hold[f] = 1'b1;
    dma_issue(11'd300, f);
    dma_issue(11'd301, f);
    wait_cycles(10);
    flr_directed.push_back(f);
    wait_cycles(60);
    cpl_hold[f] = 1'b0;
    wait_done(f, 1, 3000);
    wait_idle(32, 3000);
    if (model.drop_count != 2)
      fail($sformatf("%0d completions dropped during an FLR, expected 2", model.drop_count));
    apb_check(12'h040);
    apb_check(12'h044);

    // slot status with the acknowledgement held, and a merged request
    g = make_func(1, 0, 'h32);
    ack_hold[g] = 1'b1;
    flr_directed.push_back(g);
    wait_quiesce(g, 500);
    slot_of(g, -1, slot);
    wait_phase(slot, 2, 500, seen);
    flr_directed.push_back(g);
    wait_cycles(40);
    apb_read(12'(12'h020 + 4 * slot), data, error);
    if (error || !data[31] || data[10:0] != g || data[13:12] != 2'd1)
      fail($sformatf("SLOT_FUNC of slot %0d is %h, expected busy, func %0h, one merged", slot, data, g));
    ack_hold[g] = 1'b0;
    wait_done(g, 2, 3000);
    wait_idle(32, 3000);

    // table 3 and W1C
    write_row(3, f, random_data(), cycle);
    read_row(3, f, cycle);
    wait_reads(200);
    wait_cycles(20);
    apb_check(12'h050);
    apb_write(12'h050, 32'd0, error);
    apb_check(12'h050);
    apb_write(12'h050, 32'd1, error);
    apb_check(12'h050);
    apb_write(12'h050, 32'd2, error);
    if (error)
      fail("pslverr on a write to ERROR");
    model.error_clear(32'd2);
    apb_check(12'h050);

    // counter underflow: one tag completed twice
    h = make_func(3, 1, 'h33);
    dma_issue(11'd400, h);
    dma_complete(11'd400);
    dma_complete(11'd400);
    wait_idle(32, 1000);
    apb_check(12'h050);

    // quiesce acknowledgements that no slot waits for: an idle function, and a repeat in drain
    stray_acks.push_back(make_func(0, 0, 'h34));
    wait_cycles(20);
    apb_check(12'h050);
    apb_write(12'h050, 32'd4, error);
    model.error_clear(32'd4);
    h = make_func(0, 1, 'h35);
    cpl_hold[h] = 1'b1;
    dma_issue(11'd401, h);
    wait_cycles(10);
    flr_directed.push_back(h);
    wait_cycles(100);
    slot_of(h, -1, slot);
    wait_phase(slot, 3, 500, seen);
    stray_acks.push_back(h);
    wait_cycles(100);
    slot_phase(slot, now);
    if (now != 3)
      fail($sformatf("slot %0d left drain in phase %0d after a repeated acknowledgement", slot, now));
    cpl_hold[h] = 1'b0;
    wait_done(h, 1, 3000);
    wait_idle(32, 3000);
    apb_check(12'h050);
    apb_write(12'h050, 32'd4, error);
    model.error_clear(32'd4);
    apb_check(12'h050);
    apb_write(12'h050, 32'hffff_ffff, error);
    model.error_clear(32'hffff_ffff);
    apb_check(12'h050);

    // counters under traffic, read when quiet
    ctx_random = 1'b1;
    ctx_table3_permille = 20;
    dma_random = 1'b1;
    flr_random = 1'b1;
    flr_interval = 100;
    check_after_done = 1'b1;
    wait_cycles(3000);
    drain();
    apb_check_all();
    apb_first_setup();
  endtask

  // a read and a write with the setup phase in each of the first four cycles after an APB reset
  task automatic apb_first_setup();
    logic [10:0] f;
    logic [31:0] value;
    longint released;
    int id;
    int unused;
    bit write;
    string kind;

    f = make_func(0, 1, 'h6e);
    reserved[f] = 1'b1;
    for (int k = 1; k <= 4; k++) begin
      for (int step = 0; step < 2; step++) begin
        write = 1'(step);
        if (write) begin
          write_row(3, f, random_data(), cycle);
          wait_directed();
          wait_cycles(20);
          apb_check(12'h050);
        end
        value = model.flr_count;
        kind = write ? "write of 050" : "read of 040";
        fork
          apb_reset(4, 1'b0, unused);
          begin
            wait (!apb_rst_n);
            if (k > 1) begin
              wait (apb_rst_n);
              repeat (k - 1) @(posedge apb_clk);
              #(apb_period * 0.2);
            end
            id = write ? apb_issue(1'b1, 12'h050, 32'd2) : apb_issue(1'b0, 12'h040, 32'd0);
          end
          begin
            wait (!apb_rst_n);
            wait (apb_rst_n);
            released = apb_cycle;
          end
        join
        transfer_started(id);
        if (apb_cycle - released != k)
          fail($sformatf("APB %s set up at edge %0d after the APB reset, expected %0d", kind, apb_cycle - released, k));
        apb_wait(id);
        if (apb_result_aborted[id] || apb_result_error[id])
          fail($sformatf("APB %s with its setup phase in E%0d-E%0d after an APB reset: pslverr %0d aborted %0d data %h",
                         kind, k, k + 1, apb_result_error[id], apb_result_aborted[id], apb_result_data[id]));
        else if (write)
          model.error_clear(32'd2);
        else if (apb_result_data[id] != value)
          fail($sformatf("APB read of 040 with its setup phase in E%0d-E%0d after an APB reset returned %0d, expected %0d",
                         k, k + 1, apb_result_data[id], value));
        if (write)
          apb_check(12'h050);
      end
    end
  endtask

  initial begin
    real period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    rng = 64'h9e3779b97f4a7c15 ^ (longint'(seed) * 64'h2545f4914f6cdd1d);
    void'(random64());
    apb_phase = 0.5 + real'(random_below(900)) / 100.0;
    for (int f = 0; f < FUNCTIONS; f++) begin
      reserved[f] = 1'b0;
      ack_hold[f] = 1'b0;
      ack_at[f] = -1;
      cpl_hold[f] = 1'b0;
      qm_stopped[f] = 1'b0;
      window_func_accesses[f] = 0;
      ack_edge[f] = 0;
      done_edge[f] = 0;
    end
    for (int t = 0; t < TAGS; t++) begin
      tag_busy[t] = 1'b0;
      tag_due[t] = 0;
      tag_owner[t] = '0;
    end
    for (int s = 0; s < 4; s++)
      window_accesses[s] = 0;
    $display("RUN test %s seed %0d clk %0.3f ns apb_clk %0.1f ns", test_name, seed, clk_period, apb_period);
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(apb_phase);
        forever #(apb_period / 2.0) apb_clk = ~apb_clk;
      end
    join_none

    // Both resets fall ahead of the first clock edge, as a falling edge, so
    // the reset synchronizers clear at once from any power-up state.
    #(clk_period / 4.0);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;

    if (test_name == "resets") begin
      preload = 1'b1;
      apb_preload = 1'b1;
      first_accesses(make_func(3, 0, 'h77), 1'b1);
      void'(apb_issue(1'b0, 12'h050, 32'd0));
      power_up(1'b1);
      preload = 1'b0;
      apb_preload = 1'b0;
      reserved[make_func(3, 0, 'h77)] = 1'b1;
    end else begin
      power_up(1'b0);
    end

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "scrub_load": test_scrub_load();
      "hazard": test_hazard();
      "retry": test_retry();
      "backpressure": test_backpressure();
      "one_slice": test_one_slice();
      "flr_repeat": test_flr_repeat();
      "resets": test_resets();
      "apb": test_apb();
      "mixed": test_mixed();
      "order": test_order();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
