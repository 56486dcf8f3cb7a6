module slice_response (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 read_valid,
  input  logic [17:0]          read_tag,
  input  logic [5:0]           read_bank,
  input  logic [3:0][127:0]    wide_read_data,
  input  logic [1:0][63:0]     narrow_read_data,
  output logic                 rsp_valid,
  output logic [17:0]          rsp_tag,
  output logic [127:0]         rsp_data
);

  logic         data_valid;
  logic [17:0]  data_tag;
  logic [5:0]   data_select;
  logic [127:0] wide_word;
  logic [63:0]  narrow_word;
  logic [127:0] read_word;

  // SRAM access cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
      data_select <= '0;
    end else begin
      data_valid <= read_valid;
      data_select <= read_bank & {6{read_valid}};
    end
  end

  always_ff @(posedge clk) begin
    data_tag <= read_tag;
  end

  // bank select, zero above a translation entry and for table 3
  always_comb begin
    wide_word = '0;
    for (int b = 0; b < 4; b++) begin
      wide_word = wide_word | (wide_read_data[b] & {128{data_select[b]}});
    end
  end

  always_comb begin
    narrow_word = '0;
    for (int b = 0; b < 2; b++) begin
      narrow_word = narrow_word | (narrow_read_data[b] & {64{data_select[4 + b]}});
    end
  end

  assign read_word = wide_word | {64'b0, narrow_word};

  // response register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_tag <= data_tag;
    rsp_data <= read_word;
  end

endmodule
