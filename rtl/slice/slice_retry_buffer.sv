module slice_retry_buffer #(
  parameter int DEPTH = 8,
  parameter int SCRUB_ENTRIES = 8
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     s1_valid,
  input  logic                     s1_write,
  input  logic [8:0]               s1_func,
  input  logic [17:0]              s1_tag,
  input  logic [127:0]             s1_data,
  input  logic [6:0]               s1_target,
  input  logic                     insert,
  input  logic                     insert_released,
  input  logic [SCRUB_ENTRIES-1:0] insert_owner,
  input  logic [SCRUB_ENTRIES-1:0] member_next,
  input  logic [6:0]               bank_free,
  input  logic                     issue_enable,
  input  logic                     join_valid,
  input  logic [8:0]               join_func,
  output logic                     pick_any,
  output logic                     pick_write,
  output logic [7:0]               pick_row,
  output logic [17:0]              pick_tag,
  output logic [127:0]             pick_data,
  output logic [5:0]               pick_bank,
  output logic                     join_blocked,
  output logic [DEPTH-1:0]         entry_valid,
  output logic [DEPTH-1:0][8:0]    entry_func,
  output logic [DEPTH-1:0]         entry_held
);

  logic [DEPTH-1:0]         valid;
  logic [DEPTH-1:0]         valid_next;
  logic [DEPTH-1:0]         released;
  logic [DEPTH-1:0]         blocked;
  logic [DEPTH-1:0]         join_match;
  logic [DEPTH-1:0]         write_slot;
  logic [DEPTH-1:0]         write_enable;
  logic [DEPTH-1:0]         inserted;
  logic [DEPTH-1:0]         owner_left;
  logic [DEPTH-1:0]         eligible;
  logic [DEPTH-1:0]         pick;

  logic [SCRUB_ENTRIES-1:0] owner         [DEPTH];
  logic                     stored_write  [DEPTH];
  logic [8:0]               stored_func   [DEPTH];
  logic [17:0]              stored_tag    [DEPTH];
  logic [127:0]             stored_data   [DEPTH];
  logic [6:0]               stored_target [DEPTH];
  logic [7:0]               stored_row    [DEPTH];
  logic [5:0]               stored_bank   [DEPTH];

  // lowest free entry
  assign write_slot = ~valid & (valid + 1'b1);

  // S1 is copied into the free entry on every request, whatever its route, to keep the hazard check off the clock gate enable
  assign write_enable = write_slot & {DEPTH{s1_valid}};
  assign inserted = write_slot & {DEPTH{insert}};

  // entries
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(write_enable[k]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic         write;
    logic [8:0]   func;
    logic [17:0]  tag;
    logic [127:0] data;
    logic [6:0]   target;

    always_ff @(posedge entry_clk) begin
      write <= s1_write;
      func <= s1_func;
      tag <= s1_tag;
      data <= s1_data;
      target <= s1_target;
    end

    assign stored_write[k] = write;
    assign stored_func[k] = func;
    assign stored_tag[k] = tag;
    assign stored_data[k] = data;
    assign stored_target[k] = target;
    assign stored_row[k] = func[8:1];
    assign stored_bank[k] = target[5:0];

    assign entry_func[k] = stored_func[k];
    assign owner_left[k] = ~|(owner[k] & member_next);
    assign eligible[k] = valid[k] & released[k] & |(stored_target[k] & bank_free);
    assign join_match[k] = valid[k] & (stored_func[k] == join_func);
  end

  // oldest released entry whose bank is free
  slice_age_matrix #(
    .ENTRIES(DEPTH)
  ) u_order (
    .clk(clk),
    .reset_n(reset_n),
    .allocate(write_enable),
    .request(eligible),
    .grant(pick)
  );

  assign pick_any = |eligible;

  always_comb begin
    pick_write = 1'b0;
    pick_row = '0;
    pick_tag = '0;
    pick_data = '0;
    pick_bank = '0;
    for (int k = 0; k < DEPTH; k++) begin
      pick_write = pick_write | (stored_write[k] & pick[k]);
      pick_row = pick_row | (stored_row[k] & {8{pick[k]}});
      pick_tag = pick_tag | (stored_tag[k] & {18{pick[k]}});
      pick_data = pick_data | (stored_data[k] & {128{pick[k]}});
      pick_bank = pick_bank | (stored_bank[k] & {6{pick[k]}});
    end
  end

  // occupancy, release and join wait
  assign valid_next = (valid & ~(pick & {DEPTH{issue_enable}})) | inserted;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      blocked <= '0;
    end else begin
      valid <= valid_next;
      blocked <= valid_next & (blocked | (join_match & {DEPTH{join_valid}}));
    end
  end

  // an entry is released once the scrub set entry that holds its function has left the set
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (!reset_n) begin
        released[k] <= 1'b0;
        owner[k] <= '0;
      end else if (inserted[k]) begin
        released[k] <= insert_released;
        owner[k] <= insert_owner;
      end else if (owner_left[k]) begin
        released[k] <= 1'b1;
      end
    end
  end

  assign join_blocked = |blocked;
  assign entry_valid = valid;
  assign entry_held = valid & ~released;

  // checks start after a first reset, with a string flag that synthesis ignores
  function logic after_reset();
    static string first_reset = "";
    if (!reset_n) begin
      first_reset = "seen";
    end
    return reset_n && first_reset == "seen";
  endfunction

  // the retry credits bound the occupancy
  always_ff @(posedge clk) begin
    assert (!after_reset() || !insert || |write_slot);
  end

endmodule
