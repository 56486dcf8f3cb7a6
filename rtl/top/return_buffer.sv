module return_buffer #(
  parameter int DEPTH = 11,
  parameter int WIDTH = 146
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int PTR_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [PTR_WIDTH-1:0] LAST = PTR_WIDTH'(DEPTH - 1);

  logic [WIDTH-1:0]       entry_data [DEPTH];
  logic [PTR_WIDTH-1:0]   write_ptr_q;
  logic [PTR_WIDTH-1:0]   read_ptr_q;
  logic [COUNT_WIDTH-1:0] count_q;
  logic                   take;

  // entries
  // Each entry is loaded straight from the slice response pins and is the
  // spine register of the return path.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored_q;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (in_valid & (write_ptr_q == PTR_WIDTH'(i))),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_q <= in_data;
    end

    assign entry_data[i] = stored_q;
  end

  assign head_valid = (count_q != '0);
  assign head_data = entry_data[read_ptr_q];
  assign take = pop & head_valid;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (in_valid) begin
        write_ptr_q <= (write_ptr_q == LAST) ? '0 : write_ptr_q + 1'b1;
      end
      if (take) begin
        read_ptr_q <= (read_ptr_q == LAST) ? '0 : read_ptr_q + 1'b1;
      end
      if (in_valid & ~take) begin
        count_q <= count_q + 1'b1;
      end else if (take & ~in_valid) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(in_valid & ~take & (count_q == COUNT_WIDTH'(DEPTH))));

endmodule
