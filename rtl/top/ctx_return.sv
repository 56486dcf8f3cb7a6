module ctx_return #(
  parameter int RSP_SLOTS = 11
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   slice_rsp_valid,
  input  logic [17:0]  slice_rsp_tag [4],
  input  logic [127:0] slice_rsp_data [4],
  output logic [3:0]   slot_release,
  output logic         rsp_valid,
  output logic [17:0]  rsp_tag,
  output logic [127:0] rsp_data,
  input  logic         rsp_ready
);

  logic [3:0]   waiting;
  logic [145:0] head_data [4];
  logic [3:0]   grant;
  logic [3:0]   release_q;
  logic [1:0]   last_q;
  logic         push_ready;
  logic         push_valid;
  logic [145:0] push_data;
  logic [145:0] out_data;

  // per-slice return buffers
  for (genvar s = 0; s < 4; s++) begin : g_slice
    return_buffer #(
      .DEPTH(RSP_SLOTS),
      .WIDTH(146)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (slice_rsp_valid[s]),
      .in_data   ({slice_rsp_tag[s], slice_rsp_data[s]}),
      .head_valid(waiting[s]),
      .head_data (head_data[s]),
      .pop       (grant[s])
    );
  end

  // round-robin arbiter
  always_comb begin
    grant = 4'b0000;
    for (int step = 1; step <= 4; step++) begin
      logic [1:0] candidate;
      candidate = last_q + 2'(step);
      if ((grant == 4'b0000) & push_ready & waiting[candidate]) begin
        grant[candidate] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= 2'd3;
      release_q <= 4'b0000;
    end else begin
      release_q <= grant;
      for (int s = 0; s < 4; s++) begin
        if (grant[s]) begin
          last_q <= 2'(s);
        end
      end
    end
  end

  assign slot_release = release_q;

  // response select
  always_comb begin
    push_data = '0;
    for (int s = 0; s < 4; s++) begin
      push_data = push_data | (head_data[s] & {146{grant[s]}});
    end
  end

  assign push_valid = (grant != 4'b0000);

  // north output register
  output_channel #(
    .WIDTH(146)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push_valid(push_valid),
    .push_data (push_data),
    .push_ready(push_ready),
    .out_valid (rsp_valid),
    .out_data  (out_data),
    .out_ready (rsp_ready)
  );

  assign rsp_tag = out_data[145:128];
  assign rsp_data = out_data[127:0];

endmodule
