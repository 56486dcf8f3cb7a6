module ctx_slice #(
  parameter int LIVE_QUEUE_DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [1:0]   req_table,
  input  logic [8:0]   req_func,
  input  logic [17:0]  req_tag,
  input  logic [127:0] req_data,
  input  logic         scrub_req_valid,
  input  logic [8:0]   scrub_req_func,
  output logic [3:0]   scan_out,
  output logic [1:0]   crd_live,
  output logic [1:0]   crd_retry,
  output logic         rsp_valid,
  output logic [17:0]  rsp_tag,
  output logic [127:0] rsp_data,
  output logic         scrub_done_valid,
  output logic [8:0]   scrub_done_func,
  output logic         stat_retry,
  output logic         stat_pass_done,
  output logic [10:0]  stat_pass_cycles
);

  localparam int RETRY_DEPTH = 8;
  localparam int SCRUB_ENTRIES = 8;

  logic reset_n;

  logic                          join_valid;
  logic [8:0]                    join_func;
  logic [SCRUB_ENTRIES-1:0]      join_slot;
  logic [SCRUB_ENTRIES-1:0][8:0] member_func;
  logic [SCRUB_ENTRIES-1:0]      member;
  logic [SCRUB_ENTRIES-1:0]      member_joined;
  logic [SCRUB_ENTRIES-1:0]      member_staying;
  logic [SCRUB_ENTRIES-1:0]      member_next;
  logic [SCRUB_ENTRIES-1:0]      pass_member;
  logic                          pass_active;
  logic                          pass_start;

  logic         s1_valid;
  logic         s1_write;
  logic [8:0]   s1_func;
  logic [17:0]  s1_tag;
  logic [127:0] s1_data;
  logic [6:0]   s1_target;
  logic         route_retry;
  logic         route_live;
  logic         s1_released;
  logic [SCRUB_ENTRIES-1:0] s1_owner;

  logic                             queue_any;
  logic                             queue_write;
  logic [7:0]                       queue_row;
  logic [17:0]                      queue_tag;
  logic [127:0]                     queue_data;
  logic [5:0]                       queue_bank;
  logic                             queue_blocked;
  logic [LIVE_QUEUE_DEPTH-1:0]      queue_valid;
  logic [LIVE_QUEUE_DEPTH-1:0][8:0] queue_func;

  logic                        retry_any;
  logic                        retry_issue;
  logic                        retry_write;
  logic [7:0]                  retry_row;
  logic [17:0]                 retry_tag;
  logic [127:0]                retry_data;
  logic [5:0]                  retry_bank;
  logic                        retry_blocked;
  logic [RETRY_DEPTH-1:0]      retry_valid;
  logic [RETRY_DEPTH-1:0][8:0] retry_func;
  logic [RETRY_DEPTH-1:0]      retry_held;

  logic         bypass;
  logic [5:0]   live_use;
  logic         live_write;
  logic [7:0]   live_row;
  logic [127:0] write_data;
  logic         read_valid;
  logic [17:0]  read_tag;
  logic [5:0]   read_bank;

  logic [6:0]          bank_free;
  logic [5:0]          live_refused;
  logic [5:0]          walk_done;
  logic [5:0]          ram_enable;
  logic [5:0]          ram_write;
  logic [7:0]          ram_address [6];
  logic [5:0]          walk_select;
  logic [3:0][127:0]   wide_write_data;
  logic [1:0][63:0]    narrow_write_data;
  logic [3:0][127:0]   wide_read_data;
  logic [1:0][63:0]    narrow_read_data;

  assign scan_out = '0;

  // reset pin register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // scrub set and pass control
  slice_scrub_set #(
    .ENTRIES(SCRUB_ENTRIES)
  ) u_scrub_set (
    .clk(clk),
    .reset_n(reset_n),
    .scrub_req_valid(scrub_req_valid),
    .scrub_req_func(scrub_req_func),
    .join_blocked(queue_blocked | retry_blocked),
    .walk_done(&walk_done),
    .join_valid(join_valid),
    .join_func(join_func),
    .join_slot(join_slot),
    .member_func(member_func),
    .member(member),
    .member_joined(member_joined),
    .member_staying(member_staying),
    .member_next(member_next),
    .pass_member(pass_member),
    .pass_active(pass_active),
    .pass_start(pass_start),
    .scrub_done_valid(scrub_done_valid),
    .scrub_done_func(scrub_done_func),
    .stat_pass_done(stat_pass_done),
    .stat_pass_cycles(stat_pass_cycles)
  );

  // S1 and hazard check
  slice_ingress #(
    .SCRUB_ENTRIES(SCRUB_ENTRIES),
    .RETRY_DEPTH(RETRY_DEPTH)
  ) u_ingress (
    .clk(clk),
    .reset_n(reset_n),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_table(req_table),
    .req_func(req_func),
    .req_tag(req_tag),
    .req_data(req_data),
    .member_staying(member_staying),
    .member_func(member_func),
    .join_valid(join_valid),
    .join_func(join_func),
    .join_slot(join_slot),
    .retry_valid(retry_valid),
    .retry_func(retry_func),
    .s1_valid(s1_valid),
    .s1_write(s1_write),
    .s1_func(s1_func),
    .s1_tag(s1_tag),
    .s1_data(s1_data),
    .s1_target(s1_target),
    .route_retry(route_retry),
    .route_live(route_live),
    .s1_released(s1_released),
    .s1_owner(s1_owner),
    .stat_retry(stat_retry)
  );

  // live request queue
  slice_live_queue #(
    .DEPTH(LIVE_QUEUE_DEPTH)
  ) u_live_queue (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .s1_valid(s1_valid),
    .s1_write(s1_write),
    .s1_func(s1_func),
    .s1_tag(s1_tag),
    .s1_data(s1_data),
    .s1_target(s1_target),
    .enqueue(route_live & ~bypass),
    .issue_enable(~retry_issue),
    .bank_free(bank_free),
    .join_valid(join_valid),
    .join_func(join_func),
    .pick_any(queue_any),
    .pick_write(queue_write),
    .pick_row(queue_row),
    .pick_tag(queue_tag),
    .pick_data(queue_data),
    .pick_bank(queue_bank),
    .join_blocked(queue_blocked),
    .entry_valid(queue_valid),
    .entry_func(queue_func)
  );

  // retry buffer
  slice_retry_buffer #(
    .DEPTH(RETRY_DEPTH),
    .SCRUB_ENTRIES(SCRUB_ENTRIES)
  ) u_retry_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .s1_valid(s1_valid),
    .s1_write(s1_write),
    .s1_func(s1_func),
    .s1_tag(s1_tag),
    .s1_data(s1_data),
    .s1_target(s1_target),
    .insert(route_retry),
    .insert_released(s1_released),
    .insert_owner(s1_owner),
    .member_next(member_next),
    .bank_free(bank_free),
    .issue_enable(retry_issue),
    .join_valid(join_valid),
    .join_func(join_func),
    .pick_any(retry_any),
    .pick_write(retry_write),
    .pick_row(retry_row),
    .pick_tag(retry_tag),
    .pick_data(retry_data),
    .pick_bank(retry_bank),
    .join_blocked(retry_blocked),
    .entry_valid(retry_valid),
    .entry_func(retry_func),
    .entry_held(retry_held)
  );

  // issue select and credit returns
  slice_issue u_issue (
    .clk(clk),
    .reset_n(reset_n),
    .retry_any(retry_any),
    .retry_write(retry_write),
    .retry_row(retry_row),
    .retry_tag(retry_tag),
    .retry_data(retry_data),
    .retry_bank(retry_bank),
    .queue_any(queue_any),
    .queue_write(queue_write),
    .queue_row(queue_row),
    .queue_tag(queue_tag),
    .queue_data(queue_data),
    .queue_bank(queue_bank),
    .s1_write(s1_write),
    .s1_row(s1_func[8:1]),
    .s1_tag(s1_tag),
    .s1_data(s1_data),
    .s1_target(s1_target),
    .route_live(route_live),
    .route_retry(route_retry),
    .bank_free(bank_free),
    .bypass(bypass),
    .live_use(live_use),
    .live_write(live_write),
    .live_row(live_row),
    .write_data(write_data),
    .read_valid(read_valid),
    .read_tag(read_tag),
    .read_bank(read_bank),
    .retry_issue(retry_issue),
    .crd_live(crd_live),
    .crd_retry(crd_retry)
  );

  // walk and arbitration per bank
  for (genvar b = 0; b < 6; b++) begin : g_arbiter
    slice_bank_arbiter #(
      .PARITY(1'(b % 2)),
      .ENTRIES(SCRUB_ENTRIES)
    ) u_arbiter (
      .clk(clk),
      .reset_n(reset_n),
      .pass_start(pass_start),
      .pass_active(pass_active),
      .pass_member(pass_member),
      .member_func(member_func),
      .live_use(live_use[b]),
      .live_write(live_write),
      .live_row(live_row),
      .live_refused(live_refused[b]),
      .walk_done(walk_done[b]),
      .ram_enable(ram_enable[b]),
      .ram_write(ram_write[b]),
      .ram_address(ram_address[b]),
      .walk_select(walk_select[b])
    );
  end

  assign bank_free = {1'b1, ~live_refused};

  // walk writes zero through the shared write data register
  for (genvar b = 0; b < 4; b++) begin : g_wide_data
    assign wide_write_data[b] = write_data & {128{~walk_select[b]}};
  end

  for (genvar b = 0; b < 2; b++) begin : g_narrow_data
    assign narrow_write_data[b] = write_data[63:0] & {64{~walk_select[4 + b]}};
  end

  // queue context banks
  ctx_ram_256x128 u_bank0 (
    .clk(clk),
    .enable(ram_enable[0]),
    .write(ram_write[0]),
    .address(ram_address[0]),
    .write_data(wide_write_data[0]),
    .read_data(wide_read_data[0])
  );

  ctx_ram_256x128 u_bank1 (
    .clk(clk),
    .enable(ram_enable[1]),
    .write(ram_write[1]),
    .address(ram_address[1]),
    .write_data(wide_write_data[1]),
    .read_data(wide_read_data[1])
  );

  // MSI-X vector banks
  ctx_ram_256x128 u_bank2 (
    .clk(clk),
    .enable(ram_enable[2]),
    .write(ram_write[2]),
    .address(ram_address[2]),
    .write_data(wide_write_data[2]),
    .read_data(wide_read_data[2])
  );

  ctx_ram_256x128 u_bank3 (
    .clk(clk),
    .enable(ram_enable[3]),
    .write(ram_write[3]),
    .address(ram_address[3]),
    .write_data(wide_write_data[3]),
    .read_data(wide_read_data[3])
  );

  // translation entry banks
  ctx_ram_256x64 u_bank4 (
    .clk(clk),
    .enable(ram_enable[4]),
    .write(ram_write[4]),
    .address(ram_address[4]),
    .write_data(narrow_write_data[0]),
    .read_data(narrow_read_data[0])
  );

  ctx_ram_256x64 u_bank5 (
    .clk(clk),
    .enable(ram_enable[5]),
    .write(ram_write[5]),
    .address(ram_address[5]),
    .write_data(narrow_write_data[1]),
    .read_data(narrow_read_data[1])
  );

  // response
  slice_response u_response (
    .clk(clk),
    .reset_n(reset_n),
    .read_valid(read_valid),
    .read_tag(read_tag),
    .read_bank(read_bank),
    .wide_read_data(wide_read_data),
    .narrow_read_data(narrow_read_data),
    .rsp_valid(rsp_valid),
    .rsp_tag(rsp_tag),
    .rsp_data(rsp_data)
  );

  // Checks start after a first reset, because gate simulation starts from
  // random states. The flag is a string, as synthesis builds a wire for a
  // static bit even when only assertions read it, and removing that wire
  // again reorders the netlist.
  function logic after_reset();
    static string first_reset = "";
    if (!reset_n) begin
      first_reset = "seen";
    end
    return reset_n && first_reset == "seen";
  endfunction

  // ordering invariants
  for (genvar i = 0; i < LIVE_QUEUE_DEPTH; i++) begin : g_queue_check
    logic [SCRUB_ENTRIES-1:0] joined_match;

    for (genvar j = 0; j < SCRUB_ENTRIES; j++) begin : g_member
      assign joined_match[j] = member_joined[j] & (member_func[j] == queue_func[i]);
    end

    always_ff @(posedge clk) begin
      assert (!after_reset() || !queue_valid[i] || !(|joined_match));
    end
  end

  for (genvar k = 0; k < RETRY_DEPTH; k++) begin : g_retry_check
    logic [SCRUB_ENTRIES-1:0] member_match;

    for (genvar j = 0; j < SCRUB_ENTRIES; j++) begin : g_member
      assign member_match[j] = member[j] & (member_func[j] == retry_func[k]);
    end

    always_ff @(posedge clk) begin
      assert (!after_reset() || !retry_held[k] || |member_match);
    end
  end

endmodule
