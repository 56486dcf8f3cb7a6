module output_channel #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  output logic             push_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic [WIDTH-1:0] skid_data [2];
  logic [1:0]       skid_count_q;
  logic             skid_write_q;
  logic             skid_read_q;
  logic             push_ready_q;
  logic             push;
  logic             load;
  logic             skid_occupied;
  logic             fill;
  logic             skid_push;
  logic             skid_pop;
  logic [1:0]       held;
  logic             out_clk;

  assign push = push_valid & push_ready_q;

  // The ready pin reaches only the load enable of the output register and
  // the skid pointers.
  assign load = ~out_valid_q | out_ready;
  assign skid_occupied = (skid_count_q != 2'd0);
  assign fill = load & (skid_occupied | push);
  assign skid_pop = load & skid_occupied;
  assign skid_push = push & ~(load & ~skid_occupied);

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (load) begin
      out_valid_q <= skid_occupied | push;
    end
  end

  clock_gate u_out_gate (
    .clk      (clk),
    .enable   (fill),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= skid_occupied ? skid_data[skid_read_q] : push_data;
  end

  // skid entries
  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic             skid_clk;
    logic [WIDTH-1:0] stored_q;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (skid_push & (skid_write_q == i[0])),
      .scan_en  (scan_en),
      .gated_clk(skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      stored_q <= push_data;
    end

    assign skid_data[i] = stored_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count_q <= 2'd0;
      skid_write_q <= 1'b0;
      skid_read_q <= 1'b0;
    end else begin
      if (skid_push & ~skid_pop) begin
        skid_count_q <= skid_count_q + 2'd1;
      end else if (skid_pop & ~skid_push) begin
        skid_count_q <= skid_count_q - 2'd1;
      end
      if (skid_push) begin
        skid_write_q <= ~skid_write_q;
      end
      if (skid_pop) begin
        skid_read_q <= ~skid_read_q;
      end
    end
  end

  // producer ready
  // Counted without this cycle's transfer, so the pin stays out of it. The
  // output register and both skid entries cover the two cycles it lags.
  assign held = {1'b0, out_valid_q} + skid_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_ready_q <= 1'b0;
    end else begin
      push_ready_q <= ({1'b0, held} + {2'b00, push}) <= 3'd2;
    end
  end

  assign push_ready = push_ready_q;
  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

  assert property (@(posedge clk) disable iff (!rst_n) !(skid_push & ~skid_pop & (skid_count_q == 2'd2)));

endmodule
