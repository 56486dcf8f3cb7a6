module slice_ingress #(
  parameter int SCRUB_ENTRIES = 8,
  parameter int RETRY_DEPTH = 8
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          req_valid,
  input  logic                          req_write,
  input  logic [1:0]                    req_table,
  input  logic [8:0]                    req_func,
  input  logic [17:0]                   req_tag,
  input  logic [127:0]                  req_data,
  input  logic [SCRUB_ENTRIES-1:0]      member_staying,
  input  logic [SCRUB_ENTRIES-1:0][8:0] member_func,
  input  logic                          join_valid,
  input  logic [8:0]                    join_func,
  input  logic [SCRUB_ENTRIES-1:0]      join_slot,
  input  logic [RETRY_DEPTH-1:0]        retry_valid,
  input  logic [RETRY_DEPTH-1:0][8:0]   retry_func,
  output logic                          s1_valid,
  output logic                          s1_write,
  output logic [8:0]                    s1_func,
  output logic [17:0]                   s1_tag,
  output logic [127:0]                  s1_data,
  output logic [6:0]                    s1_target,
  output logic                          route_retry,
  output logic                          route_live,
  output logic                          s1_released,
  output logic [SCRUB_ENTRIES-1:0]      s1_owner,
  output logic                          stat_retry
);

  logic [1:0]               s1_table;
  logic [SCRUB_ENTRIES-1:0] set_hit;
  logic                     join_hit;
  logic [RETRY_DEPTH-1:0]   retry_hit;
  logic                     in_set_next;
  logic                     hold;

  // pin register (S1)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_write <= req_write;
    s1_table <= req_table;
    s1_func <= req_func;
    s1_tag <= req_tag;
    s1_data <= req_data;
  end

  // bank one-hot, bit 6 for table 3
  for (genvar t = 0; t < 3; t++) begin : g_target
    assign s1_target[2 * t] = (s1_table == 2'(t)) & ~s1_func[0];
    assign s1_target[2 * t + 1] = (s1_table == 2'(t)) & s1_func[0];
  end

  assign s1_target[6] = s1_table == 2'd3;

  // hazard check against the scrub set as it stands after this edge
  for (genvar j = 0; j < SCRUB_ENTRIES; j++) begin : g_set_hit
    assign set_hit[j] = member_staying[j] & (member_func[j] == s1_func);
  end

  assign join_hit = join_valid & (join_func == s1_func);

  for (genvar k = 0; k < RETRY_DEPTH; k++) begin : g_retry_hit
    assign retry_hit[k] = retry_valid[k] & (retry_func[k] == s1_func);
  end

  assign in_set_next = |set_hit | join_hit;
  assign hold = in_set_next | |retry_hit;
  assign route_retry = s1_valid & hold;
  assign route_live = s1_valid & ~hold;
  assign s1_released = ~in_set_next;
  assign s1_owner = set_hit | (join_slot & {SCRUB_ENTRIES{join_hit}});

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_retry <= 1'b0;
    end else begin
      stat_retry <= route_retry;
    end
  end

endmodule
