`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real APB_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CHECK_DELAY = 2;
  localparam int TRAFFIC_CYCLES = 2500;

  logic         clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         apb_rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = 'x;
  wire  [19:0]  scan_out;

  logic         ctx_req_valid = 1'b0;
  wire          ctx_req_ready;
  logic         ctx_req_write = 'x;
  logic [1:0]   ctx_req_table = 'x;
  logic [10:0]  ctx_req_func = 'x;
  logic [17:0]  ctx_req_tag = 'x;
  logic [127:0] ctx_req_wdata = 'x;
  wire          ctx_rsp_valid;
  logic         ctx_rsp_ready = 1'b0;
  wire  [17:0]  ctx_rsp_tag;
  wire  [127:0] ctx_rsp_data;

  wire          qsc_req_valid;
  logic         qsc_req_ready = 1'b0;
  wire  [10:0]  qsc_req_func;
  logic         qsc_ack_valid = 1'b0;
  wire          qsc_ack_ready;
  logic [10:0]  qsc_ack_func = 'x;

  logic         flr_req_valid = 1'b0;
  wire          flr_req_ready;
  logic [10:0]  flr_req_func = 'x;
  wire          flr_done_valid;
  logic         flr_done_ready = 1'b0;
  wire  [10:0]  flr_done_func;

  logic         dma_evt_valid = 1'b0;
  wire          dma_evt_ready;
  logic         dma_evt_cpl = 'x;
  logic [10:0]  dma_evt_tag = 'x;
  logic [10:0]  dma_evt_func = 'x;
  logic [27:0]  dma_evt_queue = 'x;
  wire          dma_cpl_valid;
  wire  [10:0]  dma_cpl_tag;
  wire  [10:0]  dma_cpl_func;
  wire  [27:0]  dma_cpl_queue;
  wire          dma_cpl_drop;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 'x;
  logic [11:0]  apb_paddr = 'x;
  logic [31:0]  apb_pwdata = 'x;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  pluvialis_flr dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;

  // asynchronous to clk, with its own phase
  initial begin
    #(APB_PERIOD * 0.37);
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  int seed = 1;
  int errors = 0;
  bit core_check = 1'b0;
  bit apb_check = 1'b0;
  bit traffic = 1'b0;
  int since_reset = 0;
  int ctx_accepted = 0;
  int ctx_responses = 0;
  int flr_accepted = 0;
  int flr_dones = 0;
  int dma_accepted = 0;
  int dma_completions = 0;
  int apb_transfers = 0;
  int apb_errors = 0;

  // no control output may be unknown once its domain is out of reset
  task automatic expect_known(input string name, input logic [19:0] value, input int width = 1);
    if ($isunknown(value)) begin
      if (errors < 20) begin
        if (width == 1) begin
          $display("%t  %0s is %b", $realtime, name, value[0]);
        end else begin
          $display("%t  %0s is %b", $realtime, name, value);
        end
      end
      errors++;
    end
  endtask

  always @(negedge clk) begin
    if (core_check) begin
      expect_known("ctx_req_ready", ctx_req_ready);
      expect_known("ctx_rsp_valid", ctx_rsp_valid);
      expect_known("qsc_req_valid", qsc_req_valid);
      expect_known("qsc_ack_ready", qsc_ack_ready);
      expect_known("flr_req_ready", flr_req_ready);
      expect_known("flr_done_valid", flr_done_valid);
      expect_known("dma_evt_ready", dma_evt_ready);
      expect_known("dma_cpl_valid", dma_cpl_valid);
      expect_known("dma_cpl_drop", dma_cpl_drop);
      expect_known("scan_out", scan_out, 20);
    end
  end

  always @(negedge apb_clk) begin
    if (apb_check) begin
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
    end
  end

  // resets at their minimum length, each released just after a rising edge
  task automatic core_reset();
    @(posedge clk);
    #0.1 rst_n = 1'b0;
    core_check = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (CHECK_DELAY) @(posedge clk);
    core_check = 1'b1;
  endtask

  task automatic apb_reset();
    @(posedge apb_clk);
    #0.1 apb_rst_n = 1'b0;
    apb_check = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    #0.1 apb_rst_n = 1'b1;
    repeat (CHECK_DELAY) @(posedge apb_clk);
    apb_check = 1'b1;
  endtask

  // Output channels see no ready until 16 cycles after a core reset, so an
  // output valid that reset missed stays unknown where it is checked.
  always @(posedge clk) begin
    since_reset <= rst_n ? since_reset + 1 : 0;
  end

  function automatic logic consumer_ready();
    return since_reset >= 16 && $random(seed) % 2;
  endfunction

  // functions of the flr and dma traffic, spread over slices and rows
  function automatic logic [10:0] pick_function();
    return 11'(({$random(seed)} % 16) * 131);
  endfunction

  // outstanding flr requests per function
  int flr_open [2048];

  // context port
  always @(posedge clk) begin
    if (ctx_req_valid && ctx_req_ready === 1'b1) begin
      ctx_accepted++;
    end
    if (ctx_rsp_valid === 1'b1 && ctx_rsp_ready) begin
      ctx_responses++;
    end
    ctx_rsp_ready <= consumer_ready();
    if (!rst_n || !(ctx_req_valid && ctx_req_ready !== 1'b1)) begin
      if (traffic && rst_n && $random(seed) % 2) begin
        ctx_req_valid <= 1'b1;
        ctx_req_write <= $random(seed);
        ctx_req_table <= $random(seed);
        ctx_req_func <= $random(seed);
        ctx_req_tag <= $random(seed);
        ctx_req_wdata <= {$random(seed), $random(seed), $random(seed), $random(seed)};
      end else begin
        ctx_req_valid <= 1'b0;
        ctx_req_write <= 'x;
        ctx_req_table <= 'x;
        ctx_req_func <= 'x;
        ctx_req_tag <= 'x;
        ctx_req_wdata <= 'x;
      end
    end
  end

  // flr port
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int function_number = 0; function_number < 2048; function_number++) begin
        flr_open[function_number] = 0;
      end
    end else begin
      if (flr_req_valid && flr_req_ready === 1'b1) begin
        flr_accepted++;
        flr_open[flr_req_func]++;
      end
      if (flr_done_valid === 1'b1 && flr_done_ready) begin
        flr_dones++;
        if (!$isunknown(flr_done_func) && flr_open[flr_done_func] > 0) begin
          flr_open[flr_done_func]--;
        end
      end
    end
    flr_done_ready <= consumer_ready();
    if (!rst_n || !(flr_req_valid && flr_req_ready !== 1'b1)) begin
      if (traffic && rst_n && $random(seed) % 48 == 0) begin
        flr_req_valid <= 1'b1;
        flr_req_func <= pick_function();
      end else begin
        flr_req_valid <= 1'b0;
        flr_req_func <= 'x;
      end
    end
  end

  // queue managers: acknowledge a quiesce once no issue of its function is waiting
  logic [10:0] quiesced [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      quiesced.delete();
    end else begin
      if (qsc_ack_valid && qsc_ack_ready === 1'b1) begin
        void'(quiesced.pop_front());
      end
      if (qsc_req_valid === 1'b1 && qsc_req_ready) begin
        quiesced.push_back(qsc_req_func);
      end
    end
    qsc_req_ready <= consumer_ready();
    if (!rst_n || !(qsc_ack_valid && qsc_ack_ready !== 1'b1)) begin
      if (rst_n && quiesced.size() > 0 && $random(seed) % 4 == 0
          && !(dma_evt_valid && !dma_evt_cpl && dma_evt_func == quiesced[0])) begin
        qsc_ack_valid <= 1'b1;
        qsc_ack_func <= quiesced[0];
      end else begin
        qsc_ack_valid <= 1'b0;
        qsc_ack_func <= 'x;
      end
    end
  end

  // dma engine: issues for functions without an open flr, completions oldest first
  logic [10:0] next_tag = 0;
  logic [10:0] issued [$];

  always @(posedge clk) begin
    logic taken;
    logic complete;
    logic [10:0] function_number;
    taken = dma_evt_valid && dma_evt_ready === 1'b1;
    if (!rst_n) begin
      issued.delete();
    end else if (taken) begin
      dma_accepted++;
      if (dma_evt_cpl) begin
        void'(issued.pop_front());
      end else begin
        issued.push_back(dma_evt_tag);
        next_tag = next_tag + 1;
      end
    end
    if (dma_cpl_valid === 1'b1) begin
      dma_completions++;
    end
    if (!rst_n || !dma_evt_valid || taken) begin
      function_number = pick_function();
      complete = issued.size() > 12 || (issued.size() > 0 && $random(seed) % 2)
                 || flr_open[function_number] > 0;
      if (traffic && rst_n && $random(seed) % 2 && (issued.size() > 0 || !complete)) begin
        dma_evt_valid <= 1'b1;
        dma_evt_cpl <= complete;
        dma_evt_tag <= complete ? issued[0] : next_tag;
        dma_evt_func <= complete ? 11'bx : function_number;
        dma_evt_queue <= complete ? 28'bx : 28'($random(seed));
      end else begin
        dma_evt_valid <= 1'b0;
        dma_evt_cpl <= 'x;
        dma_evt_tag <= 'x;
        dma_evt_func <= 'x;
        dma_evt_queue <= 'x;
      end
    end
  end

  // apb master, reads and writes over the register map and beyond it
  initial begin
    forever begin
      @(posedge apb_clk);
      if (traffic && apb_rst_n && $random(seed) % 2) begin
        int wait_cycles;
        apb_psel <= 1'b1;
        apb_pwrite <= $random(seed) % 4 == 0;
        apb_paddr <= ($random(seed) % 2) ? {$random(seed)} % 12'h080 & 12'hffc : $random(seed);
        apb_pwdata <= $random(seed);
        @(posedge apb_clk);
        apb_penable <= 1'b1;
        wait_cycles = 0;
        do begin
          @(posedge apb_clk);
          wait_cycles++;
        end while (apb_pready !== 1'b1 && apb_rst_n && wait_cycles < 200);
        if (apb_pready === 1'b1) begin
          apb_transfers++;
          apb_errors += apb_pslverr === 1'b1;
        end
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        apb_pwrite <= 'x;
        apb_paddr <= 'x;
        apb_pwdata <= 'x;
      end
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    $timeformat(-9, 3, " ns", 10);

    // a few cycles of unknown state, then both resets together
    repeat (3) @(posedge clk);
    fork
      core_reset();
      apb_reset();
    join

    // the counter walk, then traffic
    repeat (140) @(posedge clk);
    traffic = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge clk);

    // each reset alone in the middle of traffic
    core_reset();
    repeat (TRAFFIC_CYCLES / 2) @(posedge clk);
    apb_reset();
    repeat (TRAFFIC_CYCLES / 2) @(posedge clk);
    traffic = 1'b0;
    repeat (200) @(posedge clk);

    $display("accepted: %0d context requests, %0d flr requests, %0d dma events, %0d apb transfers (%0d with pslverr)",
             ctx_accepted, flr_accepted, dma_accepted, apb_transfers, apb_errors);
    $display("returned: %0d context responses, %0d flr dones, %0d dma completions",
             ctx_responses, flr_dones, dma_completions);
    if (ctx_responses == 0 || flr_accepted == 0 || dma_completions == 0 || apb_transfers == 0) begin
      $display("too little traffic to be a test");
      errors++;
    end
    if (errors == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL (%0d unknown samples)", errors);
    end
    $finish;
  end

endmodule
