module flr_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        flr_req_valid,
  input  logic [10:0] flr_req_func,
  output logic        flr_req_ready,
  output logic        flr_done_valid,
  output logic [10:0] flr_done_func,
  input  logic        flr_done_ready,
  output logic        qsc_req_valid,
  output logic [10:0] qsc_req_func,
  input  logic        qsc_req_ready,
  input  logic        qsc_ack_valid,
  input  logic [10:0] qsc_ack_func,
  output logic        qsc_ack_ready,
  input  logic        ctx_arrival,
  input  logic        ctx_forward,
  output logic        probe_valid,
  output logic [10:0] probe_func,
  input  logic        probe_taken,
  input  logic        update_valid,
  input  logic        update_probe,
  input  logic [10:0] update_func,
  input  logic        update_zero,
  output logic [10:0] active_valid,
  output logic [10:0] active_func [11],
  output logic [3:0]  scrub_req_valid,
  output logic [8:0]  scrub_req_func [4],
  input  logic [3:0]  scrub_done_valid,
  input  logic [8:0]  scrub_done_func [4],
  output logic [2:0]  slot_phase [8],
  output logic [10:0] slot_func [8],
  output logic [1:0]  slot_merge [8],
  output logic        flr_accepted,
  output logic        unexpected_ack
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] QUIESCE = 3'd1;
  localparam logic [2:0] ACK = 3'd2;
  localparam logic [2:0] DRAIN = 3'd3;
  localparam logic [2:0] FLUSH = 3'd4;
  localparam logic [2:0] SCRUB = 3'd5;
  localparam logic [2:0] DONE = 3'd6;

  logic [2:0]       phase_q [8];
  logic [10:0]      func_q [8];
  logic [1:0]       merge_q [8];
  logic [7:0]       probe_sent_q;
  logic [7:0]       probe_seen_q;
  logic [7:0]       flush_armed_q;
  logic [1:0]       flush_left_q [8];
  logic [7:0]       scrub_sent_q;
  logic [2:0]       push_left_q [8];
  logic [2:0]       accept_left_q [8];
  logic [7:0]       elder_q [8];

  logic             request_arrival;
  logic [10:0]      request_arrival_func;
  logic [1:0]       request_entry_valid;
  logic [10:0]      request_entry_func [2];
  logic             head_valid;
  logic [10:0]      head_func;
  logic             take;
  logic [7:0]       open_match;
  logic [7:0]       open_full;
  logic [7:0]       free;
  logic [7:0]       first_free;
  logic [7:0]       allocate;
  logic [7:0]       merge_hit;

  logic [7:0]       quiesce_want;
  logic [7:0]       quiesce_oldest;
  logic [7:0]       quiesce_grant;
  logic             quiesce_ready;
  logic [13:0]      quiesce_data;
  logic [13:0]      quiesce_out;
  logic [7:0]       quiesce_sent_q;
  logic             quiesce_taken_q;
  logic [2:0]       quiesce_taken_slot_q;

  logic             ack_valid_q;
  logic [10:0]      ack_func_q;
  logic             ack_ready_q;
  logic             ack_offered_q;
  logic             ack_arrival;
  logic [7:0]       ack_hit;
  logic             unexpected_q;

  logic [1:0]       pending_q;
  logic [1:0]       pending_now;

  logic [7:0]       probe_want;
  logic [7:0]       probe_pick;
  logic [7:0]       update_hit;

  logic [7:0]       scrub_open;
  logic [7:0]       scrub_twin [8];
  logic [7:0]       scrub_want;
  logic [7:0]       scrub_grant;
  logic [3:0]       scrub_valid_q;
  logic [8:0]       scrub_func_q [4];
  logic [3:0]       scrub_done_valid_q;
  logic [8:0]       scrub_done_func_q [4];
  logic [7:0]       scrub_hit;

  logic [7:0]       done_want;
  logic [7:0]       done_oldest;
  logic [7:0]       done_grant;
  logic             done_ready;
  logic [13:0]      done_data;
  logic [13:0]      done_out;
  logic             done_taken_q;
  logic [2:0]       done_taken_slot_q;
  logic             accepted_q;

  function automatic logic [7:0] lowest(input logic [7:0] want);
    logic [7:0] pick;
    logic       found;
    pick = 8'h00;
    found = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (want[i] & ~found) begin
        pick[i] = 1'b1;
        found = 1'b1;
      end
    end
    return pick;
  endfunction

  // request port
  input_channel #(
    .WIDTH(11)
  ) u_request (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .enable      (enable),
    .pin_valid   (flr_req_valid),
    .pin_data    (flr_req_func),
    .pin_ready   (flr_req_ready),
    .arrival     (request_arrival),
    .arrival_data(request_arrival_func),
    .entry_valid (request_entry_valid),
    .entry_data  (request_entry_func),
    .head_valid  (head_valid),
    .head_data   (head_func),
    .head_take   (take)
  );

  // merge or allocate
  // A request merges only into a slot that has not yet sent its scrub request, so every
  // accepted request is followed by a full pass. Later ones take a slot of their own.
  for (genvar k = 0; k < 8; k++) begin : g_match
    assign free[k] = (phase_q[k] == IDLE);
    assign scrub_open[k] = (phase_q[k] == SCRUB) & scrub_sent_q[k];
    assign open_match[k] = ~free[k] & (phase_q[k] != DONE) & ~scrub_open[k] & (func_q[k] == head_func);
    assign open_full[k] = open_match[k] & (merge_q[k] == 2'd3);
  end

  assign first_free = lowest(free);
  assign take = head_valid & ((open_match != 8'h00) ? (open_full == 8'h00) : (free != 8'h00));
  assign merge_hit = open_match & {8{take}};
  assign allocate = first_free & {8{take & (open_match == 8'h00)}};

  // quiesce requests, oldest slot first
  for (genvar k = 0; k < 8; k++) begin : g_quiesce
    assign quiesce_want[k] = (phase_q[k] == QUIESCE) & ~quiesce_sent_q[k];
    assign quiesce_oldest[k] = quiesce_want[k] & ((quiesce_want & elder_q[k]) == 8'h00);
  end

  assign quiesce_grant = quiesce_oldest & {8{quiesce_ready}};

  always_comb begin
    quiesce_data = '0;
    for (int k = 0; k < 8; k++) begin
      if (quiesce_grant[k]) begin
        quiesce_data = {3'(k), func_q[k]};
      end
    end
  end

  output_channel #(
    .WIDTH(14)
  ) u_quiesce (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push_valid(quiesce_grant != 8'h00),
    .push_data (quiesce_data),
    .push_ready(quiesce_ready),
    .out_valid (qsc_req_valid),
    .out_data  (quiesce_out),
    .out_ready (qsc_req_ready)
  );

  assign qsc_req_func = quiesce_out[10:0];

  // The slot waits in quiesce until the port takes its own message, so an
  // acknowledgement that comes before that is not matched to it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiesce_taken_q <= 1'b0;
    end else begin
      quiesce_taken_q <= qsc_req_valid & qsc_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    quiesce_taken_slot_q <= quiesce_out[13:11];
  end

  // quiesce acknowledge
  // Always ready once the counters are clear, so the pin register needs no
  // buffer behind it.
  always_ff @(posedge clk) begin
    ack_valid_q <= qsc_ack_valid;
    ack_func_q <= qsc_ack_func;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_ready_q <= 1'b0;
      ack_offered_q <= 1'b0;
      unexpected_q <= 1'b0;
    end else begin
      ack_ready_q <= enable;
      ack_offered_q <= ack_ready_q;
      unexpected_q <= ack_arrival & (ack_hit == 8'h00);
    end
  end

  assign qsc_ack_ready = ack_ready_q;
  assign ack_arrival = ack_valid_q & ack_offered_q;
  assign unexpected_ack = unexpected_q;

  for (genvar k = 0; k < 8; k++) begin : g_ack
    assign ack_hit[k] = ack_arrival & (phase_q[k] == ACK) & (func_q[k] == ack_func_q);
  end

  // context requests still ahead of an acknowledge
  assign pending_now = pending_q + {1'b0, ctx_arrival} - {1'b0, ctx_forward};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 2'd0;
    end else begin
      pending_q <= pending_now;
    end
  end

  // drain probes
  for (genvar k = 0; k < 8; k++) begin : g_probe
    assign probe_want[k] = (phase_q[k] == DRAIN) & ~probe_sent_q[k];
    assign update_hit[k] = update_valid & (phase_q[k] == DRAIN) & (func_q[k] == update_func);
  end

  assign probe_pick = lowest(probe_want);
  assign probe_valid = (probe_want != 8'h00);

  always_comb begin
    probe_func = '0;
    for (int k = 0; k < 8; k++) begin
      probe_func = probe_func | (func_q[k] & {11{probe_pick[k]}});
    end
  end

  // scrub requests, one per slice and cycle
  for (genvar k = 0; k < 8; k++) begin : g_scrub
    // a second slot of one function waits until the first one's pass has been reported
    for (genvar j = 0; j < 8; j++) begin : g_twin
      assign scrub_twin[k][j] = (j != k) & scrub_open[j] & (func_q[j] == func_q[k]);
    end

    assign scrub_want[k] = (phase_q[k] == SCRUB) & ~scrub_sent_q[k] & ~|scrub_twin[k];
    assign scrub_hit[k] = (phase_q[k] == SCRUB) & scrub_sent_q[k] & scrub_done_valid_q[func_q[k][1:0]]
                          & (scrub_done_func_q[func_q[k][1:0]] == func_q[k][10:2]);
  end

  always_comb begin
    scrub_grant = 8'h00;
    for (int s = 0; s < 4; s++) begin
      logic [7:0] candidate;
      for (int k = 0; k < 8; k++) begin
        candidate[k] = scrub_want[k] & (func_q[k][1:0] == 2'(s));
      end
      scrub_grant = scrub_grant | lowest(candidate);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_valid_q <= 4'b0000;
      scrub_done_valid_q <= 4'b0000;
    end else begin
      for (int s = 0; s < 4; s++) begin
        scrub_valid_q[s] <= 1'b0;
        for (int k = 0; k < 8; k++) begin
          if (scrub_grant[k] & (func_q[k][1:0] == 2'(s))) begin
            scrub_valid_q[s] <= 1'b1;
          end
        end
      end
      scrub_done_valid_q <= scrub_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      scrub_done_func_q[s] <= scrub_done_func[s];
      for (int k = 0; k < 8; k++) begin
        if (scrub_grant[k] & (func_q[k][1:0] == 2'(s))) begin
          scrub_func_q[s] <= func_q[k][10:2];
        end
      end
    end
  end

  assign scrub_req_valid = scrub_valid_q;
  assign scrub_req_func = scrub_func_q;

  // done reports, oldest slot first
  for (genvar k = 0; k < 8; k++) begin : g_done
    assign done_want[k] = (phase_q[k] == DONE) & (push_left_q[k] != 3'd0);
    assign done_oldest[k] = done_want[k] & ((done_want & elder_q[k]) == 8'h00);
  end

  assign done_grant = done_oldest & {8{done_ready}};

  always_comb begin
    done_data = '0;
    for (int k = 0; k < 8; k++) begin
      if (done_grant[k]) begin
        done_data = {3'(k), func_q[k]};
      end
    end
  end

  output_channel #(
    .WIDTH(14)
  ) u_done (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push_valid(done_grant != 8'h00),
    .push_data (done_data),
    .push_ready(done_ready),
    .out_valid (flr_done_valid),
    .out_data  (done_out),
    .out_ready (flr_done_ready)
  );

  assign flr_done_func = done_out[10:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_taken_q <= 1'b0;
    end else begin
      done_taken_q <= flr_done_valid & flr_done_ready;
    end
  end

  always_ff @(posedge clk) begin
    done_taken_slot_q <= done_out[13:11];
  end

  // slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        phase_q[k] <= IDLE;
        merge_q[k] <= 2'd0;
        flush_left_q[k] <= 2'd0;
        push_left_q[k] <= 3'd0;
        accept_left_q[k] <= 3'd0;
      end
      quiesce_sent_q <= 8'h00;
      probe_sent_q <= 8'h00;
      probe_seen_q <= 8'h00;
      flush_armed_q <= 8'h00;
      scrub_sent_q <= 8'h00;
    end else begin
      for (int k = 0; k < 8; k++) begin
        logic [1:0] merge_next;

        merge_next = merge_q[k] + {1'b0, merge_hit[k]};
        merge_q[k] <= merge_next;

        case (phase_q[k])
          IDLE: begin
            if (allocate[k]) begin
              phase_q[k] <= QUIESCE;
              merge_q[k] <= 2'd0;
              quiesce_sent_q[k] <= 1'b0;
            end
          end
          QUIESCE: begin
            if (quiesce_grant[k]) begin
              quiesce_sent_q[k] <= 1'b1;
            end
            if (quiesce_taken_q & (quiesce_taken_slot_q == 3'(k))) begin
              phase_q[k] <= ACK;
            end
          end
          ACK: begin
            if (ack_hit[k]) begin
              phase_q[k] <= DRAIN;
              probe_sent_q[k] <= 1'b0;
              probe_seen_q[k] <= 1'b0;
            end
          end
          DRAIN: begin
            if (probe_pick[k] & probe_taken) begin
              probe_sent_q[k] <= 1'b1;
            end
            if (update_hit[k] & probe_sent_q[k] & ~probe_seen_q[k] & update_probe) begin
              probe_seen_q[k] <= 1'b1;
              if (update_zero) begin
                phase_q[k] <= FLUSH;
              end
            end
            if (update_hit[k] & probe_seen_q[k] & ~update_probe & update_zero) begin
              phase_q[k] <= FLUSH;
            end
          end
          FLUSH: begin
            if (~flush_armed_q[k] & (flush_left_q[k] == 2'd0)) begin
              phase_q[k] <= SCRUB;
              scrub_sent_q[k] <= 1'b0;
            end
          end
          SCRUB: begin
            if (scrub_grant[k]) begin
              scrub_sent_q[k] <= 1'b1;
            end
            if (scrub_hit[k]) begin
              phase_q[k] <= DONE;
              push_left_q[k] <= {1'b0, merge_next} + 3'd1;
              accept_left_q[k] <= {1'b0, merge_next} + 3'd1;
            end
          end
          DONE: begin
            if (done_grant[k]) begin
              push_left_q[k] <= push_left_q[k] - 3'd1;
            end
            if (done_taken_q & (done_taken_slot_q == 3'(k))) begin
              accept_left_q[k] <= accept_left_q[k] - 3'd1;
              if (accept_left_q[k] == 3'd1) begin
                phase_q[k] <= IDLE;
              end
            end
          end
          default: begin
            phase_q[k] <= IDLE;
          end
        endcase

        // flush runs beside drain
        if (ack_hit[k]) begin
          flush_armed_q[k] <= 1'b1;
        end else if (flush_armed_q[k]) begin
          flush_armed_q[k] <= 1'b0;
          flush_left_q[k] <= pending_now;
        end else if ((flush_left_q[k] != 2'd0) & ctx_forward) begin
          flush_left_q[k] <= flush_left_q[k] - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        func_q[k] <= 11'd0;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (allocate[k]) begin
          func_q[k] <= head_func;
        end
      end
    end
  end

  // allocation order
  // elder_q[k] marks the slots allocated before slot k. A new slot is younger
  // than every other.
  for (genvar k = 0; k < 8; k++) begin : g_age
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        elder_q[k] <= 8'h00;
      end else if (allocate[k]) begin
        elder_q[k] <= ~(8'h01 << k);
      end else begin
        elder_q[k] <= elder_q[k] & ~allocate;
      end
    end
  end

  // drop window and status
  for (genvar k = 0; k < 8; k++) begin : g_active
    assign active_valid[k] = (phase_q[k] != IDLE);
    assign active_func[k] = func_q[k];
    // status code 7 marks a scrub whose request has left, after which no request merges
    assign slot_phase[k] = scrub_open[k] ? 3'd7 : phase_q[k];
    assign slot_func[k] = func_q[k];
    assign slot_merge[k] = merge_q[k];
  end

  assign active_valid[8] = request_arrival;
  assign active_func[8] = request_arrival_func;
  assign active_valid[10:9] = request_entry_valid;
  assign active_func[9] = request_entry_func[0];
  assign active_func[10] = request_entry_func[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_q <= 1'b0;
    end else begin
      accepted_q <= request_arrival;
    end
  end

  assign flr_accepted = accepted_q;

  // at most one slot per function waits for an acknowledge
  for (genvar k = 0; k < 8; k++) begin : g_check
    for (genvar j = k + 1; j < 8; j++) begin : g_pair
      assert property (@(posedge clk) disable iff (!rst_n)
                       !((phase_q[k] == ACK) & (phase_q[j] == ACK) & (func_q[k] == func_q[j])));
    end
  end

endmodule
