module slice_bank_arbiter #(
  parameter logic PARITY = 1'b0,
  parameter int   ENTRIES = 8
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    pass_start,
  input  logic                    pass_active,
  input  logic [ENTRIES-1:0]      pass_member,
  input  logic [ENTRIES-1:0][8:0] member_func,
  input  logic                    live_use,
  input  logic                    live_write,
  input  logic [7:0]              live_row,
  output logic                    live_refused,
  output logic                    walk_done,
  output logic                    ram_enable,
  output logic                    ram_write,
  output logic [7:0]              ram_address,
  output logic                    walk_select
);

  logic [8:0]         pointer;
  logic [1:0]         idle_cycles;
  logic               walk_needed;
  logic               walk_holds;
  logic [ENTRIES-1:0] row_match;
  logic               walk_hit;

  assign walk_needed = pass_active & ~pointer[8];
  assign walk_done = pointer[8];

  assign walk_holds = walk_needed & ~live_use;

  // row owner in the current pass
  for (genvar j = 0; j < ENTRIES; j++) begin : g_row_match
    assign row_match[j] = pass_member[j] & (member_func[j] == {pointer[7:0], PARITY});
  end

  assign walk_hit = |row_match;

  // walk pointer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= 9'h100;
    end else if (pass_start) begin
      pointer <= '0;
    end else if (walk_holds) begin
      pointer <= pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !walk_needed || walk_holds) begin
      idle_cycles <= '0;
    end else if (idle_cycles != 2'd3) begin
      idle_cycles <= idle_cycles + 1'b1;
    end
  end

  // refusal after three cycles without a walk step, kept in a register because it gates every issue select
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      live_refused <= 1'b0;
    end else begin
      live_refused <= walk_needed & live_use & idle_cycles[1];
    end
  end

  // issue register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      walk_select <= 1'b0;
    end else begin
      ram_enable <= live_use | (walk_holds & walk_hit);
      ram_write <= live_write | ~live_use;
      walk_select <= ~live_use;
    end
  end

  always_ff @(posedge clk) begin
    if (live_use) begin
      ram_address <= live_row;
    end else begin
      ram_address <= pointer[7:0];
    end
  end

  // checks start after a first reset, with a string flag that synthesis ignores
  function logic after_reset();
    static string first_reset = "";
    if (!reset_n) begin
      first_reset = "seen";
    end
    return reset_n && first_reset == "seen";
  endfunction

  always_ff @(posedge clk) begin
    assert (!after_reset() || !(live_use && live_refused));
    assert (!after_reset() || live_refused == (walk_needed && idle_cycles == 2'd3));
  end

endmodule
