module status_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_done,
  input  logic        apb_req,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic        apb_ack,
  output logic [31:0] apb_rdata,
  output logic        apb_error,
  output logic        core_alive,
  input  logic [2:0]  slot_phase [8],
  input  logic [10:0] slot_func [8],
  input  logic [1:0]  slot_merge [8],
  input  logic        flr_accepted,
  input  logic        dropped,
  input  logic        underflow,
  input  logic        table3_seen,
  input  logic        unexpected_ack,
  input  logic [3:0]  stat_retry,
  input  logic [3:0]  stat_pass_done,
  input  logic [10:0] stat_pass_cycles [4]
);

  logic        req_sync;
  logic        alive_q;
  logic        ack_q;
  logic        access;
  logic [32:0] response_q;
  logic        response_clk;
  logic [31:0] read_data;
  logic        legal;
  logic [2:0]  clear;
  logic [2:0]  error_q;
  logic [31:0] flr_count_q;
  logic [31:0] drop_count_q;
  logic [31:0] retry_count_q;
  logic [3:0]  retry_q;
  logic [3:0]  pass_done_q;
  logic [10:0] pass_cycles_q [4];
  logic [10:0] pass_max_q [4];
  logic [10:0] pass_last_q [4];
  logic [2:0]  retry_sum;

  // handshake
  sync_cell u_req_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(apb_req),
    .sync_out(req_sync)
  );

  // The APB side reads alive through a synchronizer and ends a transfer with
  // an error while it is low. It stays low through the counter clear, which
  // makes every core reset long enough to be seen there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alive_q <= 1'b0;
    end else begin
      alive_q <= init_done;
    end
  end

  assign access = req_sync & ~ack_q & alive_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else if (access) begin
      ack_q <= 1'b1;
    end else if (~req_sync) begin
      ack_q <= 1'b0;
    end
  end

  // register map
  always_comb begin
    read_data = 32'd0;
    legal = 1'b1;
    if (apb_addr == 12'h000) begin
      for (int k = 0; k < 8; k++) begin
        read_data[3 * k +: 3] = slot_phase[k];
      end
    end else if ((apb_addr[11:5] == 7'h01) & (apb_addr[1:0] == 2'd0)) begin
      read_data[31] = (slot_phase[apb_addr[4:2]] != 3'd0);
      read_data[13:12] = slot_merge[apb_addr[4:2]];
      read_data[10:0] = slot_func[apb_addr[4:2]];
    end else if (apb_addr == 12'h040) begin
      read_data = flr_count_q;
    end else if (apb_addr == 12'h044) begin
      read_data = drop_count_q;
    end else if (apb_addr == 12'h048) begin
      read_data = retry_count_q;
    end else if (apb_addr == 12'h050) begin
      read_data[2:0] = error_q;
    end else if ((apb_addr[11:4] == 8'h06) & (apb_addr[1:0] == 2'd0)) begin
      read_data[10:0] = pass_max_q[apb_addr[3:2]];
    end else if ((apb_addr[11:4] == 8'h07) & (apb_addr[1:0] == 2'd0)) begin
      read_data[10:0] = pass_last_q[apb_addr[3:2]];
    end else begin
      legal = 1'b0;
    end
    if (apb_write) begin
      legal = (apb_addr == 12'h050);
    end
  end

  clock_gate u_response_gate (
    .clk      (clk),
    .enable   (access),
    .scan_en  (scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_q <= {~legal, (legal & ~apb_write) ? read_data : 32'd0};
  end

  assign apb_ack = ack_q;
  assign apb_error = response_q[32];
  assign apb_rdata = response_q[31:0];
  assign core_alive = alive_q;

  // error bits, set wins over clear
  assign clear = (access & apb_write & legal) ? apb_wdata[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= 3'b000;
    end else begin
      error_q <= (error_q & ~clear) | {unexpected_ack, table3_seen, underflow};
    end
  end

  // slice statistics through the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_q <= 4'b0000;
      pass_done_q <= 4'b0000;
    end else begin
      retry_q <= stat_retry;
      pass_done_q <= stat_pass_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      pass_cycles_q[s] <= stat_pass_cycles[s];
    end
  end

  assign retry_sum = 3'(retry_q[0]) + 3'(retry_q[1]) + 3'(retry_q[2]) + 3'(retry_q[3]);

  // event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flr_count_q <= 32'd0;
      drop_count_q <= 32'd0;
      retry_count_q <= 32'd0;
      for (int s = 0; s < 4; s++) begin
        pass_max_q[s] <= 11'd0;
        pass_last_q[s] <= 11'd0;
      end
    end else begin
      flr_count_q <= flr_count_q + 32'(flr_accepted);
      drop_count_q <= drop_count_q + 32'(dropped);
      retry_count_q <= retry_count_q + 32'(retry_sum);
      for (int s = 0; s < 4; s++) begin
        if (pass_done_q[s]) begin
          pass_last_q[s] <= pass_cycles_q[s];
          if (pass_cycles_q[s] > pass_max_q[s]) begin
            pass_max_q[s] <= pass_cycles_q[s];
          end
        end
      end
    end
  end

endmodule
