module slice_age_matrix #(
  parameter int ENTRIES = 8
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic [ENTRIES-1:0] allocate,
  input  logic [ENTRIES-1:0] request,
  output logic [ENTRIES-1:0] grant
);

  // pair_older[i][j] is kept for i < j only and is set when entry i was written before entry j
  logic [ENTRIES-1:0] pair_older [ENTRIES];
  logic [ENTRIES-1:0] older [ENTRIES];

  // pair update
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (j > i) begin
          if (!reset_n) begin
            pair_older[i][j] <= 1'b0;
          end else if (allocate[i]) begin
            pair_older[i][j] <= 1'b0;
          end else if (allocate[j]) begin
            pair_older[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  // full matrix view
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          older[i][j] = pair_older[i][j];
        end else if (i > j) begin
          older[i][j] = ~pair_older[j][i];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // oldest requester
  for (genvar i = 0; i < ENTRIES; i++) begin : g_grant
    logic [ENTRIES-1:0] older_request;

    for (genvar j = 0; j < ENTRIES; j++) begin : g_pair
      assign older_request[j] = request[j] & older[j][i];
    end

    assign grant[i] = request[i] & ~|older_request;
  end

endmodule
