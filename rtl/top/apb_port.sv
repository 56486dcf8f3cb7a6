module apb_port (
  input  logic        apb_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        core_req,
  output logic        core_write,
  output logic [11:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_error,
  input  logic        core_alive
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAIT_ACK = 2'd1;
  localparam logic [1:0] WAIT_RELEASE = 2'd2;

  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [31:0] pwdata_q;
  logic [1:0]  state_q;
  logic        armed_q;
  logic        req_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [44:0] held_q;
  logic        ack_sync;
  logic        alive_sync;
  logic        start;
  logic        finish;
  logic        abort;
  logic        refuse;
  logic        orphan_q;
  logic        orphan;
  logic        held_clk;
  logic        response_clk;

  // pin registers
  // No reset: the synchronized reset is released two edges after the pin, and
  // a setup phase sampled in those edges must still be seen.
  always_ff @(posedge apb_clk) begin
    psel_q <= psel;
    penable_q <= penable;
    pwrite_q <= pwrite;
    paddr_q <= paddr;
    pwdata_q <= pwdata;
  end

  // core status
  // The core runs on through an APB reset, so its status is synchronized
  // without one and is true from the first edge after the release.
  sync_cell u_ack_sync (
    .clk     (apb_clk),
    .rst_n   (1'b1),
    .async_in(core_ack),
    .sync_out(ack_sync)
  );

  sync_cell u_alive_sync (
    .clk     (apb_clk),
    .rst_n   (1'b1),
    .async_in(core_alive),
    .sync_out(alive_sync)
  );

  // transfer control
  // A transfer is taken once per setup phase, because the registered access
  // phase is still seen in the cycle after pready.
  assign start = (state_q == IDLE) & armed_q & psel_q & penable_q & ~ack_sync;
  assign refuse = start & ~alive_sync;

  // An access phase that was already under way when the APB side left reset has no
  // setup phase behind it, so it is answered with an error instead of waiting forever.
  assign orphan = (state_q == IDLE) & orphan_q & ~armed_q & psel_q & penable_q;
  assign finish = (state_q == WAIT_ACK) & ack_sync;
  assign abort = (state_q == WAIT_ACK) & ~ack_sync & ~alive_sync;

  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      armed_q <= 1'b0;
      req_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      orphan_q <= 1'b1;
    end else begin
      pready_q <= refuse | finish | abort | orphan;
      pslverr_q <= refuse | abort | orphan | (finish & core_error);
      if (orphan | (psel_q & ~penable_q)) begin
        orphan_q <= 1'b0;
      end
      if (psel_q & ~penable_q) begin
        armed_q <= 1'b1;
      end else if (start) begin
        armed_q <= 1'b0;
      end
      case (state_q)
        IDLE: begin
          if (start & alive_sync) begin
            state_q <= WAIT_ACK;
            req_q <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (finish | abort) begin
            state_q <= WAIT_RELEASE;
            req_q <= 1'b0;
          end
        end
        default: begin
          if (~ack_sync) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // held request
  clock_gate u_held_gate (
    .clk      (apb_clk),
    .enable   (start),
    .scan_en  (scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_q <= {pwrite_q, paddr_q, pwdata_q};
  end

  assign core_req = req_q;
  assign core_write = held_q[44];
  assign core_addr = held_q[43:32];
  assign core_wdata = held_q[31:0];

  // held response
  // The core keeps its answer stable from its ack until it sees req fall.
  clock_gate u_response_gate (
    .clk      (apb_clk),
    .enable   (refuse | finish | abort),
    .scan_en  (scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    prdata_q <= finish ? core_rdata : 32'd0;
  end

  assign prdata = prdata_q;
  assign pready = pready_q;
  assign pslverr = pslverr_q;

endmodule
