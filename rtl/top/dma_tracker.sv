module dma_tracker #(
  parameter int ACTIVE = 11
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        evt_valid,
  input  logic        evt_cpl,
  input  logic [10:0] evt_tag,
  input  logic [10:0] evt_func,
  input  logic [27:0] evt_queue,
  output logic        evt_ready,
  output logic        cpl_valid,
  output logic [10:0] cpl_tag,
  output logic [10:0] cpl_func,
  output logic [27:0] cpl_queue,
  output logic        cpl_drop,
  output logic        init_done,
  input  logic        probe_valid,
  input  logic [10:0] probe_func,
  output logic        probe_taken,
  input  logic [ACTIVE-1:0] active_valid,
  input  logic [10:0] active_func [ACTIVE],
  output logic        update_valid,
  output logic        update_probe,
  output logic [10:0] update_func,
  output logic        update_zero,
  output logic        underflow,
  output logic        dropped,
  output logic        tag_enable,
  output logic        tag_write,
  output logic [10:0] tag_addr,
  output logic [38:0] tag_write_data,
  input  logic [38:0] tag_read_data,
  output logic [3:0]  count_write,
  output logic [6:0]  count_write_addr,
  output logic [63:0] count_write_data,
  output logic [63:0] count_write_mask,
  output logic [3:0]  count_read,
  output logic [6:0]  count_read_addr,
  input  logic [63:0] count_read_data [4]
);

  // port registers
  logic        port_valid_q;
  logic        port_cpl_q;
  logic [10:0] port_tag_q;
  logic [10:0] port_func_q;
  logic [27:0] port_queue_q;
  logic        ready_q;
  logic        offered_q;
  logic        bubble_q;
  logic        arrival;
  logic        inject;
  logic        want_bubble;

  // counter clear
  logic [7:0]  clear_q;
  logic        clearing;

  // pipeline
  logic        lookup_valid_q;
  logic        lookup_cpl_q;
  logic        lookup_probe_q;
  logic [10:0] lookup_tag_q;
  logic [10:0] lookup_func_q;
  logic [27:0] lookup_queue_q;
  logic        read_valid_q;
  logic        read_cpl_q;
  logic        read_probe_q;
  logic [10:0] read_tag_q;
  logic [10:0] read_func_q;
  logic [27:0] read_queue_q;
  logic        read_active;
  logic        fetch_valid_q;
  logic        fetch_cpl_q;
  logic        fetch_probe_q;
  logic [10:0] fetch_tag_q;
  logic [10:0] fetch_func_q;
  logic [27:0] fetch_queue_q;
  logic        fetch_drop_q;
  logic        fetch_last_q;
  logic        fetch_older_q;
  logic [63:0] fetch_row;
  logic [15:0] fetch_lane;
  logic        modify_valid_q;
  logic        modify_cpl_q;
  logic        modify_probe_q;
  logic [10:0] modify_func_q;
  logic [15:0] modify_count_q;
  logic        modify_last_q;
  logic        modify_older_q;
  logic [15:0] count_old;
  logic [15:0] count_new;
  logic        count_underflow;
  logic        result_valid_q;
  logic        result_probe_q;
  logic [10:0] result_func_q;
  logic [15:0] result_count_q;
  logic [15:0] older_count_q;
  logic        underflow_q;

  // completion output
  logic        out_valid_q;
  logic        out_drop_q;
  logic [49:0] out_data_q;
  logic        out_clk;

  // Every event input is captured with nothing in front, because the pins
  // leave about a third of a cycle. The valid is qualified by the ready that
  // was offered in the same cycle.
  always_ff @(posedge clk) begin
    port_valid_q <= evt_valid;
    port_cpl_q <= evt_cpl;
    port_tag_q <= evt_tag;
    port_func_q <= evt_func;
    port_queue_q <= evt_queue;
  end

  assign arrival = port_valid_q & offered_q;

  // probe slots
  // A probe uses any cycle without an event. When the port is busy, ready is
  // dropped for one cycle, and the cycle after that is free for certain.
  assign inject = probe_valid & ~arrival;
  assign want_bubble = probe_valid & ~inject & ~bubble_q;
  assign probe_taken = inject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      offered_q <= 1'b0;
      bubble_q <= 1'b0;
    end else begin
      ready_q <= ~clearing & ~want_bubble;
      offered_q <= ready_q;
      if (inject) begin
        bubble_q <= 1'b0;
      end else if (want_bubble) begin
        bubble_q <= 1'b1;
      end
    end
  end

  assign evt_ready = ready_q;

  // counter clear after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 8'd0;
    end else if (clearing) begin
      clear_q <= clear_q + 8'd1;
    end
  end

  assign clearing = ~clear_q[7];
  assign init_done = clear_q[7];

  // tag table
  assign tag_enable = arrival;
  assign tag_write = arrival & ~port_cpl_q;
  assign tag_addr = port_tag_q;
  assign tag_write_data = {port_func_q, port_queue_q};

  // lookup stage: tag table read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
      lookup_cpl_q <= 1'b0;
      lookup_probe_q <= 1'b0;
    end else begin
      lookup_valid_q <= arrival | inject;
      lookup_cpl_q <= arrival & port_cpl_q;
      lookup_probe_q <= inject;
    end
  end

  always_ff @(posedge clk) begin
    lookup_tag_q <= port_tag_q;
    lookup_func_q <= arrival ? port_func_q : probe_func;
    lookup_queue_q <= port_queue_q;
  end

  // read stage: counter read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_cpl_q <= 1'b0;
      read_probe_q <= 1'b0;
    end else begin
      read_valid_q <= lookup_valid_q;
      read_cpl_q <= lookup_cpl_q;
      read_probe_q <= lookup_probe_q;
    end
  end

  always_ff @(posedge clk) begin
    read_tag_q <= lookup_tag_q;
    read_func_q <= lookup_cpl_q ? tag_read_data[38:28] : lookup_func_q;
    read_queue_q <= lookup_cpl_q ? tag_read_data[27:0] : lookup_queue_q;
  end

  // Counter of function f: memory f[10:9], row f[8:2], lane f[1:0].
  always_comb begin
    count_read = 4'b0000;
    count_read[read_func_q[10:9]] = read_valid_q;
  end

  assign count_read_addr = read_func_q[8:2];

  // drop decision
  always_comb begin
    read_active = 1'b0;
    for (int j = 0; j < ACTIVE; j++) begin
      read_active = read_active | (active_valid[j] & (active_func[j] == read_func_q));
    end
  end

  // fetch stage: counter data, completion out
  // The two older updates have not reached the memory when this one reads
  // it, so their results are forwarded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
      fetch_cpl_q <= 1'b0;
      fetch_probe_q <= 1'b0;
    end else begin
      fetch_valid_q <= read_valid_q;
      fetch_cpl_q <= read_cpl_q;
      fetch_probe_q <= read_probe_q;
    end
  end

  always_ff @(posedge clk) begin
    fetch_tag_q <= read_tag_q;
    fetch_func_q <= read_func_q;
    fetch_queue_q <= read_queue_q;
    fetch_drop_q <= read_active;
    fetch_last_q <= fetch_valid_q & (fetch_func_q == read_func_q);
    fetch_older_q <= modify_valid_q & (modify_func_q == read_func_q);
  end

  assign fetch_row = count_read_data[fetch_func_q[10:9]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_drop_q <= 1'b0;
    end else begin
      out_valid_q <= fetch_valid_q & fetch_cpl_q;
      out_drop_q <= fetch_valid_q & fetch_cpl_q & fetch_drop_q;
    end
  end

  clock_gate u_out_gate (
    .clk      (clk),
    .enable   (fetch_valid_q & fetch_cpl_q),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= {fetch_tag_q, fetch_func_q, fetch_queue_q};
  end

  assign cpl_valid = out_valid_q;
  assign cpl_drop = out_drop_q;
  assign cpl_tag = out_data_q[49:39];
  assign cpl_func = out_data_q[38:28];
  assign cpl_queue = out_data_q[27:0];
  assign dropped = out_valid_q & out_drop_q;

  // lane of the fetched row
  always_comb begin
    case (fetch_func_q[1:0])
      2'd0: fetch_lane = fetch_row[15:0];
      2'd1: fetch_lane = fetch_row[31:16];
      2'd2: fetch_lane = fetch_row[47:32];
      default: fetch_lane = fetch_row[63:48];
    endcase
  end

  // modify stage: count and write back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      modify_valid_q <= 1'b0;
      modify_cpl_q <= 1'b0;
      modify_probe_q <= 1'b0;
    end else begin
      modify_valid_q <= fetch_valid_q;
      modify_cpl_q <= fetch_cpl_q;
      modify_probe_q <= fetch_probe_q;
    end
  end

  always_ff @(posedge clk) begin
    modify_func_q <= fetch_func_q;
    modify_count_q <= fetch_lane;
    modify_last_q <= fetch_last_q;
    modify_older_q <= fetch_older_q;
  end

  always_comb begin
    if (modify_last_q) begin
      count_old = result_count_q;
    end else if (modify_older_q) begin
      count_old = older_count_q;
    end else begin
      count_old = modify_count_q;
    end
  end

  // A decrement of zero and an increment of the maximum both saturate. A
  // probe passes the count through unchanged.
  always_comb begin
    count_new = count_old;
    count_underflow = 1'b0;
    if (modify_cpl_q) begin
      if (count_old == 16'd0) begin
        count_underflow = modify_valid_q;
      end else begin
        count_new = count_old - 16'd1;
      end
    end else if (~modify_probe_q & (count_old != 16'hffff)) begin
      count_new = count_old + 16'd1;
    end
  end

  always_comb begin
    if (clearing) begin
      count_write = 4'b1111;
      count_write_addr = clear_q[6:0];
      count_write_data = 64'd0;
      count_write_mask = {64{1'b1}};
    end else begin
      count_write = 4'b0000;
      count_write[modify_func_q[10:9]] = modify_valid_q & ~modify_probe_q;
      count_write_addr = modify_func_q[8:2];
      count_write_data = {4{count_new}};
      case (modify_func_q[1:0])
        2'd0: count_write_mask = 64'h0000_0000_0000_ffff;
        2'd1: count_write_mask = 64'h0000_0000_ffff_0000;
        2'd2: count_write_mask = 64'h0000_ffff_0000_0000;
        default: count_write_mask = 64'hffff_0000_0000_0000;
      endcase
    end
  end

  // results for forwarding and drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
      result_probe_q <= 1'b0;
      underflow_q <= 1'b0;
    end else begin
      result_valid_q <= modify_valid_q;
      result_probe_q <= modify_probe_q;
      underflow_q <= count_underflow;
    end
  end

  always_ff @(posedge clk) begin
    result_func_q <= modify_func_q;
    result_count_q <= count_new;
    older_count_q <= result_count_q;
  end

  assign update_valid = result_valid_q;
  assign update_probe = result_probe_q;
  assign update_func = result_func_q;
  assign update_zero = (result_count_q == 16'd0);
  assign underflow = underflow_q;

endmodule
