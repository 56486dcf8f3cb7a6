module slice_issue (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         retry_any,
  input  logic         retry_write,
  input  logic [7:0]   retry_row,
  input  logic [17:0]  retry_tag,
  input  logic [127:0] retry_data,
  input  logic [5:0]   retry_bank,
  input  logic         queue_any,
  input  logic         queue_write,
  input  logic [7:0]   queue_row,
  input  logic [17:0]  queue_tag,
  input  logic [127:0] queue_data,
  input  logic [5:0]   queue_bank,
  input  logic         s1_write,
  input  logic [7:0]   s1_row,
  input  logic [17:0]  s1_tag,
  input  logic [127:0] s1_data,
  input  logic [6:0]   s1_target,
  input  logic         route_live,
  input  logic         route_retry,
  input  logic [6:0]   bank_free,
  output logic         bypass,
  output logic [5:0]   live_use,
  output logic         live_write,
  output logic [7:0]   live_row,
  output logic [127:0] write_data,
  output logic         read_valid,
  output logic [17:0]  read_tag,
  output logic [5:0]   read_bank,
  output logic         retry_issue,
  output logic [1:0]   crd_live,
  output logic [1:0]   crd_retry
);

  logic         stored_any;
  logic         queue_leg;
  logic         s1_leg;
  logic [17:0]  issue_tag;
  logic [127:0] issue_data;
  logic [5:0]   issue_bank;
  logic         issue_valid;
  logic         queue_issue;
  logic         live_issue;
  logic [5:0]   s1_bank;
  logic         retry_first;
  logic         retry_leg;

  assign s1_bank = s1_target[5:0];

  // priority: stored entries, then S1 bypass
  // Released retry entries and live queue entries take turns when both can issue, because
  // a stream to one function that keeps the retry buffer busy would otherwise starve the queue.
  assign stored_any = retry_any | queue_any;
  assign retry_leg = retry_any & (retry_first | ~queue_any);
  assign bypass = route_live & ~stored_any & |(s1_target & bank_free);
  assign issue_valid = stored_any | bypass;
  assign queue_issue = queue_any & ~retry_leg;
  assign live_issue = queue_issue | bypass;
  assign retry_issue = retry_leg;

  // turn register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retry_first <= 1'b1;
    end else if (retry_any & queue_any) begin
      retry_first <= ~retry_leg;
    end
  end

  // payload select as one AND-OR, since each buffer returns zero without a pick
  // the S1 leg is chosen from registered state, so the hazard check only gates validity
  assign queue_leg = ~retry_leg;
  assign s1_leg = ~stored_any;

  assign live_write = (retry_write & retry_leg) | (queue_write & queue_leg) | (s1_write & s1_leg);
  assign live_row = (retry_row & {8{retry_leg}}) | (queue_row & {8{queue_leg}}) | (s1_row & {8{s1_leg}});
  assign issue_tag = (retry_tag & {18{retry_leg}}) | (queue_tag & {18{queue_leg}}) | (s1_tag & {18{s1_leg}});
  assign issue_data = (retry_data & {128{retry_leg}}) | (queue_data & {128{queue_leg}}) | (s1_data & {128{s1_leg}});
  assign issue_bank = (retry_bank & {6{retry_leg}}) | (queue_bank & {6{queue_leg}}) | (s1_bank & {6{s1_leg}});

  assign live_use = (retry_bank & {6{retry_leg}}) | (queue_bank & {6{queue_leg}}) | (s1_bank & {6{bypass}});

  // shared issue registers
  always_ff @(posedge clk) begin
    write_data <= issue_data;
    read_tag <= issue_tag;
    read_bank <= issue_bank;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid & ~live_write;
    end
  end

  // credit returns
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      crd_live <= '0;
      crd_retry <= '0;
    end else begin
      crd_live <= {route_retry & live_issue, route_retry ^ live_issue};
      crd_retry <= {route_live & retry_leg, route_live ^ retry_leg};
    end
  end

endmodule
