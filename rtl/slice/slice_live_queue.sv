module slice_live_queue #(
  parameter int DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  s1_valid,
  input  logic                  s1_write,
  input  logic [8:0]            s1_func,
  input  logic [17:0]           s1_tag,
  input  logic [127:0]          s1_data,
  input  logic [6:0]            s1_target,
  input  logic                  enqueue,
  input  logic                  issue_enable,
  input  logic [6:0]            bank_free,
  input  logic                  join_valid,
  input  logic [8:0]            join_func,
  output logic                  pick_any,
  output logic                  pick_write,
  output logic [7:0]            pick_row,
  output logic [17:0]           pick_tag,
  output logic [127:0]          pick_data,
  output logic [5:0]            pick_bank,
  output logic                  join_blocked,
  output logic [DEPTH-1:0]      entry_valid,
  output logic [DEPTH-1:0][8:0] entry_func
);

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] blocked;
  logic [DEPTH-1:0] join_match;
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] write_enable;
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] pick;
  logic [DEPTH-1:0] issued;

  logic             stored_write  [DEPTH];
  logic [8:0]       stored_func   [DEPTH];
  logic [17:0]      stored_tag    [DEPTH];
  logic [127:0]     stored_data   [DEPTH];
  logic [6:0]       stored_target [DEPTH];
  logic [7:0]       stored_row    [DEPTH];
  logic [5:0]       stored_bank   [DEPTH];

  // lowest free entry
  assign write_slot = ~valid & (valid + 1'b1);

  // S1 is copied into the free entry on every request, whatever its route, to keep the hazard check off the clock gate enable
  assign write_enable = write_slot & {DEPTH{s1_valid}};

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(write_enable[i]),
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

    assign stored_write[i] = write;
    assign stored_func[i] = func;
    assign stored_tag[i] = tag;
    assign stored_data[i] = data;
    assign stored_target[i] = target;
    assign stored_row[i] = func[8:1];
    assign stored_bank[i] = target[5:0];

    assign entry_func[i] = stored_func[i];
    assign eligible[i] = valid[i] & |(stored_target[i] & bank_free);
    assign join_match[i] = valid[i] & (stored_func[i] == join_func);
  end

  // oldest entry whose bank is free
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
  assign issued = pick & {DEPTH{issue_enable}};

  always_comb begin
    pick_write = 1'b0;
    pick_row = '0;
    pick_tag = '0;
    pick_data = '0;
    pick_bank = '0;
    for (int i = 0; i < DEPTH; i++) begin
      pick_write = pick_write | (stored_write[i] & pick[i]);
      pick_row = pick_row | (stored_row[i] & {8{pick[i]}});
      pick_tag = pick_tag | (stored_tag[i] & {18{pick[i]}});
      pick_data = pick_data | (stored_data[i] & {128{pick[i]}});
      pick_bank = pick_bank | (stored_bank[i] & {6{pick[i]}});
    end
  end

  // occupancy and join wait
  assign valid_next = (valid & ~issued) | (write_slot & {DEPTH{enqueue}});

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      blocked <= '0;
    end else begin
      valid <= valid_next;
      blocked <= valid_next & (blocked | (join_match & {DEPTH{join_valid}}));
    end
  end

  assign join_blocked = |blocked;
  assign entry_valid = valid;

  // checks start after a first reset, with a string flag that synthesis ignores
  function logic after_reset();
    static string first_reset = "";
    if (!reset_n) begin
      first_reset = "seen";
    end
    return reset_n && first_reset == "seen";
  endfunction

  // the live credits bound the occupancy
  always_ff @(posedge clk) begin
    assert (!after_reset() || !enqueue || |write_slot);
  end

endmodule
