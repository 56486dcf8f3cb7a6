module input_channel #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             pin_valid,
  input  logic [WIDTH-1:0] pin_data,
  output logic             pin_ready,
  output logic             arrival,
  output logic [WIDTH-1:0] arrival_data,
  output logic [1:0]       entry_valid,
  output logic [WIDTH-1:0] entry_data [2],
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_take
);

  logic             valid_q;
  logic [WIDTH-1:0] data_q;
  logic             ready_q;
  logic             offered_q;
  logic [1:0]       count_q;
  logic [1:0]       count_next;
  logic             write_ptr_q;
  logic             read_ptr_q;
  logic             buffered;
  logic             pop;
  logic             push;
  logic             drain;

  // pin registers
  // Valid and data are captured on every edge with nothing in front, so the
  // pin has the whole cycle less its budget. A transfer is qualified later by
  // the ready that was offered in that cycle.
  always_ff @(posedge clk) begin
    valid_q <= pin_valid;
    data_q <= pin_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered_q <= 1'b0;
    end else begin
      offered_q <= ready_q;
    end
  end

  assign arrival = valid_q & offered_q;
  assign arrival_data = data_q;

  // head and bypass
  assign buffered = (count_q != 2'd0);
  assign head_valid = buffered | arrival;
  assign head_data = buffered ? entry_data[read_ptr_q] : data_q;
  assign pop = head_valid & head_take;
  assign push = arrival & ~(pop & ~buffered);
  assign drain = pop & buffered;

  // buffer entries
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored_q;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (push & (write_ptr_q == i[0])),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_q <= data_q;
    end

    assign entry_data[i] = stored_q;

    assign entry_valid[i] = (count_q == 2'd2) | ((count_q == 2'd1) & (read_ptr_q == i[0]));
  end

  // occupancy
  always_comb begin
    count_next = count_q;
    if (push & ~drain) begin
      count_next = count_q + 2'd1;
    end else if (drain & ~push) begin
      count_next = count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      write_ptr_q <= 1'b0;
      read_ptr_q <= 1'b0;
    end else begin
      count_q <= count_next;
      if (push) begin
        write_ptr_q <= ~write_ptr_q;
      end
      if (drain) begin
        read_ptr_q <= ~read_ptr_q;
      end
    end
  end

  // registered ready
  // The item offered in this cycle lands one cycle later and the next one a
  // cycle after that, so ready stays up only while both would still fit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= enable & ((count_next == 2'd0) | ((count_next == 2'd1) & ~ready_q));
    end
  end

  assign pin_ready = ready_q;

  assert property (@(posedge clk) disable iff (!rst_n) !(push & ~drain & (count_q == 2'd2)));

endmodule
