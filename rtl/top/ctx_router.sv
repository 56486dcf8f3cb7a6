module ctx_router #(
  parameter int LIVE_QUEUE_DEPTH = 8,
  parameter int RETRY_DEPTH = 8,
  parameter int RSP_SLOTS = 11
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [1:0]   req_table,
  input  logic [10:0]  req_func,
  input  logic [17:0]  req_tag,
  input  logic [127:0] req_wdata,
  output logic         req_ready,
  output logic [3:0]   slice_valid,
  output logic         slice_write,
  output logic [1:0]   slice_table,
  output logic [8:0]   slice_func,
  output logic [17:0]  slice_tag,
  output logic [127:0] slice_data,
  input  logic [1:0]   crd_live [4],
  input  logic [1:0]   crd_retry [4],
  input  logic [3:0]   slot_release,
  output logic         arrival_seen,
  output logic         forward_seen,
  output logic         table3_seen
);

  localparam int LIVE_WIDTH = $clog2(LIVE_QUEUE_DEPTH + 1);
  localparam int RETRY_WIDTH = $clog2(RETRY_DEPTH + 1);
  localparam int RSP_WIDTH = $clog2(RSP_SLOTS + 1);

  logic [159:0]           arrival_data;
  logic                   arrival;
  logic [1:0]             entry_valid;
  logic [159:0]           entry_data [2];
  logic                   head_valid;
  logic [159:0]           head_data;
  logic                   take;
  logic                   head_write;
  logic [1:0]             head_slice;
  logic [1:0]             live_return_q [4];
  logic [1:0]             retry_return_q [4];
  logic [LIVE_WIDTH-1:0]  live_count_q [4];
  logic [RETRY_WIDTH-1:0] retry_count_q [4];
  logic [RSP_WIDTH-1:0]   rsp_count_q [4];
  logic [3:0]             live_ok;
  logic [3:0]             retry_ok;
  logic [3:0]             rsp_ok;
  logic [3:0]             spend;
  logic [3:0]             spend_read;
  logic [3:0]             valid_q;
  logic [157:0]           spine_q;
  logic                   spine_clk;
  logic                   arrival_q;
  logic                   forward_q;
  logic                   table3_q;

  // north input buffer
  input_channel #(
    .WIDTH(160)
  ) u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .enable      (enable),
    .pin_valid   (req_valid),
    .pin_data    ({req_write, req_table, req_func, req_tag, req_wdata}),
    .pin_ready   (req_ready),
    .arrival     (arrival),
    .arrival_data(arrival_data),
    .entry_valid (entry_valid),
    .entry_data  (entry_data),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_take   (take)
  );

  assign head_write = head_data[159];
  assign head_slice = head_data[147:146];

  // credit returns through the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        live_return_q[s] <= 2'd0;
        retry_return_q[s] <= 2'd0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        live_return_q[s] <= crd_live[s];
        retry_return_q[s] <= crd_retry[s];
      end
    end
  end

  // forward decision
  // A credit returned in this cycle is usable at once, so the check is a
  // zero test on the count and on the return rather than a sum.
  for (genvar s = 0; s < 4; s++) begin : g_credit
    assign live_ok[s] = (live_count_q[s] != '0) | (live_return_q[s] != 2'd0);
    assign retry_ok[s] = (retry_count_q[s] != '0) | (retry_return_q[s] != 2'd0);
    assign rsp_ok[s] = (rsp_count_q[s] != '0) | slot_release[s];
  end

  assign take = head_valid & live_ok[head_slice] & retry_ok[head_slice] & (head_write | rsp_ok[head_slice]);

  always_comb begin
    spend = 4'b0000;
    spend[head_slice] = take;
  end

  assign spend_read = spend & {4{~head_write}};

  // credit pools
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        live_count_q[s] <= LIVE_WIDTH'(LIVE_QUEUE_DEPTH);
        retry_count_q[s] <= RETRY_WIDTH'(RETRY_DEPTH);
        rsp_count_q[s] <= RSP_WIDTH'(RSP_SLOTS);
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        live_count_q[s] <= live_count_q[s] + LIVE_WIDTH'(live_return_q[s]) - LIVE_WIDTH'(spend[s]);
        retry_count_q[s] <= retry_count_q[s] + RETRY_WIDTH'(retry_return_q[s]) - RETRY_WIDTH'(spend[s]);
        rsp_count_q[s] <= rsp_count_q[s] + RSP_WIDTH'(slot_release[s]) - RSP_WIDTH'(spend_read[s]);
      end
    end
  end

  // spine register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 4'b0000;
    end else begin
      valid_q <= spend;
    end
  end

  clock_gate u_spine_gate (
    .clk      (clk),
    .enable   (take),
    .scan_en  (scan_en),
    .gated_clk(spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    spine_q <= {head_data[159:157], head_data[156:148], head_data[145:0]};
  end

  assign slice_valid = valid_q;
  assign slice_write = spine_q[157];
  assign slice_table = spine_q[156:155];
  assign slice_func = spine_q[154:146];
  assign slice_tag = spine_q[145:128];
  assign slice_data = spine_q[127:0];

  // flush tracking and table 3 errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_q <= 1'b0;
      forward_q <= 1'b0;
      table3_q <= 1'b0;
    end else begin
      arrival_q <= arrival;
      forward_q <= take;
      table3_q <= arrival & (arrival_data[158:157] == 2'd3);
    end
  end

  assign arrival_seen = arrival_q;
  assign forward_seen = forward_q;
  assign table3_seen = table3_q;

  // pool bounds, kept from one cycle to the next, so a random power-up state stays quiet
  for (genvar s = 0; s < 4; s++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      (live_count_q[s] <= LIVE_WIDTH'(LIVE_QUEUE_DEPTH)) |=> (live_count_q[s] <= LIVE_WIDTH'(LIVE_QUEUE_DEPTH)));
    assert property (@(posedge clk) disable iff (!rst_n)
      (retry_count_q[s] <= RETRY_WIDTH'(RETRY_DEPTH)) |=> (retry_count_q[s] <= RETRY_WIDTH'(RETRY_DEPTH)));
    assert property (@(posedge clk) disable iff (!rst_n)
      (rsp_count_q[s] <= RSP_WIDTH'(RSP_SLOTS)) |=> (rsp_count_q[s] <= RSP_WIDTH'(RSP_SLOTS)));
  end

endmodule
