module pluvialis_flr #(
  parameter int LIVE_QUEUE_DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  input  logic         ctx_req_valid,
  output logic         ctx_req_ready,
  input  logic         ctx_req_write,
  input  logic [1:0]   ctx_req_table,
  input  logic [10:0]  ctx_req_func,
  input  logic [17:0]  ctx_req_tag,
  input  logic [127:0] ctx_req_wdata,
  output logic         ctx_rsp_valid,
  input  logic         ctx_rsp_ready,
  output logic [17:0]  ctx_rsp_tag,
  output logic [127:0] ctx_rsp_data,

  output logic         qsc_req_valid,
  input  logic         qsc_req_ready,
  output logic [10:0]  qsc_req_func,
  input  logic         qsc_ack_valid,
  output logic         qsc_ack_ready,
  input  logic [10:0]  qsc_ack_func,

  input  logic         flr_req_valid,
  output logic         flr_req_ready,
  input  logic [10:0]  flr_req_func,
  output logic         flr_done_valid,
  input  logic         flr_done_ready,
  output logic [10:0]  flr_done_func,

  input  logic         dma_evt_valid,
  output logic         dma_evt_ready,
  input  logic         dma_evt_cpl,
  input  logic [10:0]  dma_evt_tag,
  input  logic [10:0]  dma_evt_func,
  input  logic [27:0]  dma_evt_queue,
  output logic         dma_cpl_valid,
  output logic [10:0]  dma_cpl_tag,
  output logic [10:0]  dma_cpl_func,
  output logic [27:0]  dma_cpl_queue,
  output logic         dma_cpl_drop,

  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  localparam int RETRY_DEPTH = 8;
  localparam int RSP_SLOTS = 11;
  localparam int ACTIVE = 11;

  logic         core_rst_n;
  logic         apb_core_rst_n;
  logic [1:0]   slice_rst_q;
  logic         init_done;

  logic         ctx_ready;
  logic         north_rst_n;
  logic         west_rst_n;
  logic         flr_ready;
  logic         ack_ready;
  logic         evt_ready;

  logic [3:0]   req_valid;
  logic         req_write;
  logic [1:0]   req_table;
  logic [8:0]   req_func;
  logic [17:0]  req_tag;
  logic [127:0] req_data;
  logic [1:0]   crd_live [4];
  logic [1:0]   crd_retry [4];
  logic [3:0]   rsp_valid;
  logic [17:0]  rsp_tag [4];
  logic [127:0] rsp_data [4];
  logic [3:0]   slot_release;
  logic         ctx_arrival;
  logic         ctx_forward;
  logic         table3_seen;

  logic [3:0]   scrub_req_valid;
  logic [8:0]   scrub_req_func [4];
  logic [3:0]   scrub_done_valid;
  logic [8:0]   scrub_done_func [4];
  logic [3:0]   stat_retry;
  logic [3:0]   stat_pass_done;
  logic [10:0]  stat_pass_cycles [4];

  logic         probe_valid;
  logic [10:0]  probe_func;
  logic         probe_taken;
  logic         update_valid;
  logic         update_probe;
  logic [10:0]  update_func;
  logic         update_zero;
  logic [ACTIVE-1:0] active_valid;
  logic [10:0]  active_func [ACTIVE];
  logic         underflow;
  logic         dropped;
  logic         tag_enable;
  logic         tag_write;
  logic [10:0]  tag_addr;
  logic [38:0]  tag_write_data;
  logic [38:0]  tag_read_data;
  logic [3:0]   count_write;
  logic [6:0]   count_write_addr;
  logic [63:0]  count_write_data;
  logic [63:0]  count_write_mask;
  logic [3:0]   count_read;
  logic [6:0]   count_read_addr;
  logic [63:0]  count_read_data [4];

  logic [2:0]   slot_phase [8];
  logic [10:0]  slot_func [8];
  logic [1:0]   slot_merge [8];
  logic         flr_accepted;
  logic         unexpected_ack;

  logic         apb_req;
  logic         apb_write;
  logic [11:0]  apb_addr;
  logic [31:0]  apb_wdata;
  logic         apb_ack;
  logic [31:0]  apb_rdata;
  logic         apb_error;
  logic         core_alive;

  // resets
  reset_sync u_core_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk      (apb_clk),
    .rst_in_n (apb_rst_n),
    .test_mode(test_mode),
    .rst_out_n(apb_core_rst_n)
  );

  always_ff @(posedge clk) begin
    slice_rst_q[0] <= core_rst_n;
    slice_rst_q[1] <= slice_rst_q[0];
  end

  // Input readies also fall with the asynchronous reset, so no transfer is
  // taken in the cycle in which the reset is asserted.
  // Each edge's readies are gated by a reset synchronizer of their own, placed at those pins,
  // because the gate after the core's synchronizer is a path across the die.
  reset_sync u_north_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(north_rst_n)
  );

  reset_sync u_west_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(west_rst_n)
  );

  assign ctx_req_ready = ctx_ready & north_rst_n;
  assign qsc_ack_ready = ack_ready & north_rst_n;
  assign flr_req_ready = flr_ready & west_rst_n;
  assign dma_evt_ready = evt_ready & west_rst_n;

  // context request path
  ctx_router #(
    .LIVE_QUEUE_DEPTH(LIVE_QUEUE_DEPTH),
    .RETRY_DEPTH     (RETRY_DEPTH),
    .RSP_SLOTS       (RSP_SLOTS)
  ) u_router (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .enable      (init_done),
    .req_valid   (ctx_req_valid),
    .req_write   (ctx_req_write),
    .req_table   (ctx_req_table),
    .req_func    (ctx_req_func),
    .req_tag     (ctx_req_tag),
    .req_wdata   (ctx_req_wdata),
    .req_ready   (ctx_ready),
    .slice_valid (req_valid),
    .slice_write (req_write),
    .slice_table (req_table),
    .slice_func  (req_func),
    .slice_tag   (req_tag),
    .slice_data  (req_data),
    .crd_live    (crd_live),
    .crd_retry   (crd_retry),
    .slot_release(slot_release),
    .arrival_seen(ctx_arrival),
    .forward_seen(ctx_forward),
    .table3_seen (table3_seen)
  );

  // context slices
  // The hardened slice is instantiated without a parameter override, so its own default
  // LIVE_QUEUE_DEPTH must equal this level's.
  ctx_slice u_slice0 (
    .clk             (clk),
    .rst_n           (slice_rst_q[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .req_valid       (req_valid[0]),
    .req_write       (req_write),
    .req_table       (req_table),
    .req_func        (req_func),
    .req_tag         (req_tag),
    .req_data        (req_data),
    .scrub_req_valid (scrub_req_valid[0]),
    .scrub_req_func  (scrub_req_func[0]),
    .crd_live        (crd_live[0]),
    .crd_retry       (crd_retry[0]),
    .rsp_valid       (rsp_valid[0]),
    .rsp_tag         (rsp_tag[0]),
    .rsp_data        (rsp_data[0]),
    .scrub_done_valid(scrub_done_valid[0]),
    .scrub_done_func (scrub_done_func[0]),
    .stat_retry      (stat_retry[0]),
    .stat_pass_done  (stat_pass_done[0]),
    .stat_pass_cycles(stat_pass_cycles[0])
  );

  ctx_slice u_slice1 (
    .clk             (clk),
    .rst_n           (slice_rst_q[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .req_valid       (req_valid[1]),
    .req_write       (req_write),
    .req_table       (req_table),
    .req_func        (req_func),
    .req_tag         (req_tag),
    .req_data        (req_data),
    .scrub_req_valid (scrub_req_valid[1]),
    .scrub_req_func  (scrub_req_func[1]),
    .crd_live        (crd_live[1]),
    .crd_retry       (crd_retry[1]),
    .rsp_valid       (rsp_valid[1]),
    .rsp_tag         (rsp_tag[1]),
    .rsp_data        (rsp_data[1]),
    .scrub_done_valid(scrub_done_valid[1]),
    .scrub_done_func (scrub_done_func[1]),
    .stat_retry      (stat_retry[1]),
    .stat_pass_done  (stat_pass_done[1]),
    .stat_pass_cycles(stat_pass_cycles[1])
  );

  ctx_slice u_slice2 (
    .clk             (clk),
    .rst_n           (slice_rst_q[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .req_valid       (req_valid[2]),
    .req_write       (req_write),
    .req_table       (req_table),
    .req_func        (req_func),
    .req_tag         (req_tag),
    .req_data        (req_data),
    .scrub_req_valid (scrub_req_valid[2]),
    .scrub_req_func  (scrub_req_func[2]),
    .crd_live        (crd_live[2]),
    .crd_retry       (crd_retry[2]),
    .rsp_valid       (rsp_valid[2]),
    .rsp_tag         (rsp_tag[2]),
    .rsp_data        (rsp_data[2]),
    .scrub_done_valid(scrub_done_valid[2]),
    .scrub_done_func (scrub_done_func[2]),
    .stat_retry      (stat_retry[2]),
    .stat_pass_done  (stat_pass_done[2]),
    .stat_pass_cycles(stat_pass_cycles[2])
  );

  ctx_slice u_slice3 (
    .clk             (clk),
    .rst_n           (slice_rst_q[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .req_valid       (req_valid[3]),
    .req_write       (req_write),
    .req_table       (req_table),
    .req_func        (req_func),
    .req_tag         (req_tag),
    .req_data        (req_data),
    .scrub_req_valid (scrub_req_valid[3]),
    .scrub_req_func  (scrub_req_func[3]),
    .crd_live        (crd_live[3]),
    .crd_retry       (crd_retry[3]),
    .rsp_valid       (rsp_valid[3]),
    .rsp_tag         (rsp_tag[3]),
    .rsp_data        (rsp_data[3]),
    .scrub_done_valid(scrub_done_valid[3]),
    .scrub_done_func (scrub_done_func[3]),
    .stat_retry      (stat_retry[3]),
    .stat_pass_done  (stat_pass_done[3]),
    .stat_pass_cycles(stat_pass_cycles[3])
  );

  // context response path
  ctx_return #(
    .RSP_SLOTS(RSP_SLOTS)
  ) u_return (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .slice_rsp_valid(rsp_valid),
    .slice_rsp_tag  (rsp_tag),
    .slice_rsp_data (rsp_data),
    .slot_release   (slot_release),
    .rsp_valid      (ctx_rsp_valid),
    .rsp_tag        (ctx_rsp_tag),
    .rsp_data       (ctx_rsp_data),
    .rsp_ready      (ctx_rsp_ready)
  );

  // flr sequencer
  flr_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .enable          (init_done),
    .flr_req_valid   (flr_req_valid),
    .flr_req_func    (flr_req_func),
    .flr_req_ready   (flr_ready),
    .flr_done_valid  (flr_done_valid),
    .flr_done_func   (flr_done_func),
    .flr_done_ready  (flr_done_ready),
    .qsc_req_valid   (qsc_req_valid),
    .qsc_req_func    (qsc_req_func),
    .qsc_req_ready   (qsc_req_ready),
    .qsc_ack_valid   (qsc_ack_valid),
    .qsc_ack_func    (qsc_ack_func),
    .qsc_ack_ready   (ack_ready),
    .ctx_arrival     (ctx_arrival),
    .ctx_forward     (ctx_forward),
    .probe_valid     (probe_valid),
    .probe_func      (probe_func),
    .probe_taken     (probe_taken),
    .update_valid    (update_valid),
    .update_probe    (update_probe),
    .update_func     (update_func),
    .update_zero     (update_zero),
    .active_valid    (active_valid),
    .active_func     (active_func),
    .scrub_req_valid (scrub_req_valid),
    .scrub_req_func  (scrub_req_func),
    .scrub_done_valid(scrub_done_valid),
    .scrub_done_func (scrub_done_func),
    .slot_phase      (slot_phase),
    .slot_func       (slot_func),
    .slot_merge      (slot_merge),
    .flr_accepted    (flr_accepted),
    .unexpected_ack  (unexpected_ack)
  );

  // dma tag tracking
  dma_tracker #(
    .ACTIVE(ACTIVE)
  ) u_dma (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .evt_valid       (dma_evt_valid),
    .evt_cpl         (dma_evt_cpl),
    .evt_tag         (dma_evt_tag),
    .evt_func        (dma_evt_func),
    .evt_queue       (dma_evt_queue),
    .evt_ready       (evt_ready),
    .cpl_valid       (dma_cpl_valid),
    .cpl_tag         (dma_cpl_tag),
    .cpl_func        (dma_cpl_func),
    .cpl_queue       (dma_cpl_queue),
    .cpl_drop        (dma_cpl_drop),
    .init_done       (init_done),
    .probe_valid     (probe_valid),
    .probe_func      (probe_func),
    .probe_taken     (probe_taken),
    .active_valid    (active_valid),
    .active_func     (active_func),
    .update_valid    (update_valid),
    .update_probe    (update_probe),
    .update_func     (update_func),
    .update_zero     (update_zero),
    .underflow       (underflow),
    .dropped         (dropped),
    .tag_enable      (tag_enable),
    .tag_write       (tag_write),
    .tag_addr        (tag_addr),
    .tag_write_data  (tag_write_data),
    .tag_read_data   (tag_read_data),
    .count_write     (count_write),
    .count_write_addr(count_write_addr),
    .count_write_data(count_write_data),
    .count_write_mask(count_write_mask),
    .count_read      (count_read),
    .count_read_addr (count_read_addr),
    .count_read_data (count_read_data)
  );

  tag_table_ram u_tag_table (
    .clk       (clk),
    .enable    (tag_enable),
    .write     (tag_write),
    .addr      (tag_addr),
    .write_data(tag_write_data),
    .read_data (tag_read_data)
  );

  counter_ram u_counter0 (
    .clk       (clk),
    .write     (count_write[0]),
    .write_addr(count_write_addr),
    .write_data(count_write_data),
    .write_mask(count_write_mask),
    .read      (count_read[0]),
    .read_addr (count_read_addr),
    .read_data (count_read_data[0])
  );

  counter_ram u_counter1 (
    .clk       (clk),
    .write     (count_write[1]),
    .write_addr(count_write_addr),
    .write_data(count_write_data),
    .write_mask(count_write_mask),
    .read      (count_read[1]),
    .read_addr (count_read_addr),
    .read_data (count_read_data[1])
  );

  counter_ram u_counter2 (
    .clk       (clk),
    .write     (count_write[2]),
    .write_addr(count_write_addr),
    .write_data(count_write_data),
    .write_mask(count_write_mask),
    .read      (count_read[2]),
    .read_addr (count_read_addr),
    .read_data (count_read_data[2])
  );

  counter_ram u_counter3 (
    .clk       (clk),
    .write     (count_write[3]),
    .write_addr(count_write_addr),
    .write_data(count_write_data),
    .write_mask(count_write_mask),
    .read      (count_read[3]),
    .read_addr (count_read_addr),
    .read_data (count_read_data[3])
  );

  // apb registers
  apb_port u_apb (
    .apb_clk   (apb_clk),
    .rst_n     (apb_core_rst_n),
    .scan_en   (scan_en),
    .psel      (apb_psel),
    .penable   (apb_penable),
    .pwrite    (apb_pwrite),
    .paddr     (apb_paddr),
    .pwdata    (apb_pwdata),
    .prdata    (apb_prdata),
    .pready    (apb_pready),
    .pslverr   (apb_pslverr),
    .core_req  (apb_req),
    .core_write(apb_write),
    .core_addr (apb_addr),
    .core_wdata(apb_wdata),
    .core_ack  (apb_ack),
    .core_rdata(apb_rdata),
    .core_error(apb_error),
    .core_alive(core_alive)
  );

  status_regs u_status (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .apb_req         (apb_req),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_ack         (apb_ack),
    .apb_rdata       (apb_rdata),
    .apb_error       (apb_error),
    .core_alive      (core_alive),
    .slot_phase      (slot_phase),
    .slot_func       (slot_func),
    .slot_merge      (slot_merge),
    .flr_accepted    (flr_accepted),
    .dropped         (dropped),
    .underflow       (underflow),
    .table3_seen     (table3_seen),
    .unexpected_ack  (unexpected_ack),
    .stat_retry      (stat_retry),
    .stat_pass_done  (stat_pass_done),
    .stat_pass_cycles(stat_pass_cycles)
  );

  // Chains 0 to 3 are stitched through the top registers by the flow.
  assign scan_out[3:0] = 4'b0000;

endmodule
