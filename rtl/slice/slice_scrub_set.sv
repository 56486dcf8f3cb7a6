module slice_scrub_set #(
  parameter int ENTRIES = 8
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scrub_req_valid,
  input  logic [8:0]              scrub_req_func,
  input  logic                    join_blocked,
  input  logic                    walk_done,
  output logic                    join_valid,
  output logic [8:0]              join_func,
  output logic [ENTRIES-1:0]      join_slot,
  output logic [ENTRIES-1:0][8:0] member_func,
  output logic [ENTRIES-1:0]      member,
  output logic [ENTRIES-1:0]      member_joined,
  output logic [ENTRIES-1:0]      member_staying,
  output logic [ENTRIES-1:0]      member_next,
  output logic [ENTRIES-1:0]      pass_member,
  output logic                    pass_active,
  output logic                    pass_start,
  output logic                    scrub_done_valid,
  output logic [8:0]              scrub_done_func,
  output logic                    stat_pass_done,
  output logic [10:0]             stat_pass_cycles
);

  typedef enum logic [2:0] {
    FREE,
    JOINING,
    PENDING,
    IN_PASS,
    REPORT
  } entry_state_t;

  entry_state_t       state [ENTRIES];
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] reporting;
  logic [ENTRIES-1:0] join_allocate;
  logic [ENTRIES-1:0] report_grant;
  logic               pass_end;
  logic [10:0]        pass_cycles;
  logic [8:0]         report_func;

  // pin register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      join_valid <= 1'b0;
    end else begin
      join_valid <= scrub_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    join_func <= scrub_req_func;
  end

  // state decode
  for (genvar i = 0; i < ENTRIES; i++) begin : g_decode
    assign free[i] = state[i] == FREE;
    assign pending[i] = state[i] == PENDING;
    assign pass_member[i] = state[i] == IN_PASS;
    assign reporting[i] = state[i] == REPORT;
    assign member_joined[i] = pending[i] | pass_member[i];
    assign member[i] = member_joined[i] | (state[i] == JOINING);
  end

  // lowest free entry
  assign join_slot = free & (~free + 1'b1);
  assign join_allocate = join_slot & {ENTRIES{join_valid}};

  // pass control
  assign pass_end = pass_active & walk_done;
  assign pass_start = ~pass_active & |pending;

  // membership after this edge, with the joining entry kept apart because its function is written at the edge
  assign member_staying = member & ~(pass_member & {ENTRIES{pass_end}});
  assign member_next = member_staying | join_allocate;

  // entry state
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!reset_n) begin
        state[i] <= FREE;
      end else begin
        case (state[i])
          FREE: begin
            if (join_allocate[i]) begin
              state[i] <= JOINING;
            end
          end
          JOINING: begin
            if (!join_blocked) begin
              state[i] <= PENDING;
            end
          end
          PENDING: begin
            if (pass_start) begin
              state[i] <= IN_PASS;
            end
          end
          IN_PASS: begin
            if (pass_end) begin
              state[i] <= REPORT;
            end
          end
          REPORT: begin
            if (report_grant[i]) begin
              state[i] <= FREE;
            end
          end
          default: begin
            state[i] <= FREE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (join_allocate[i]) begin
        member_func[i] <= join_func;
      end
    end
  end

  // done reporting in join order
  slice_age_matrix #(
    .ENTRIES(ENTRIES)
  ) u_report_order (
    .clk(clk),
    .reset_n(reset_n),
    .allocate(join_allocate),
    .request(reporting),
    .grant(report_grant)
  );

  always_comb begin
    report_func = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      report_func = report_func | (member_func[i] & {9{report_grant[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scrub_done_valid <= 1'b0;
      scrub_done_func <= '0;
    end else begin
      scrub_done_valid <= |reporting;
      scrub_done_func <= report_func;
    end
  end

  // pass state and length
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_active <= 1'b0;
    end else if (pass_start) begin
      pass_active <= 1'b1;
    end else if (pass_end) begin
      pass_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || pass_start) begin
      pass_cycles <= '0;
    end else if (pass_active && !walk_done && !(&pass_cycles)) begin
      pass_cycles <= pass_cycles + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_pass_done <= 1'b0;
      stat_pass_cycles <= '0;
    end else begin
      stat_pass_done <= pass_end;
      if (pass_end) begin
        stat_pass_cycles <= pass_cycles;
      end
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

  // a join always finds a free entry because the top has eight sequencer slots
  always_ff @(posedge clk) begin
    assert (!after_reset() || !join_valid || |free);
  end

endmodule
