`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD = 10.0;
  localparam int CHECKED = 256;
  localparam int EDGES = LONGEST + CHECKED;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "dut.svh"

  always #(PERIOD / 2) clk = ~clk;

  int errors = 0;
  int seed = 1;
  logic [CHAINS-1:0] pattern [EDGES + 1];
  int arrival [CHAINS];
  int chain_errors [CHAINS];
  logic [CHAINS-1:0] inverted;

  // scan_in changes away from the rising edge, scan_out is read once that edge has settled
  task automatic shift(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] sample);
    scan_in = value;
    @(posedge clk);
    #(PERIOD / 4);
    sample = scan_out;
    @(negedge clk);
  endtask

  task automatic report(input int chain, input string message);
    chain_errors[chain]++;
    if (errors < 40) begin
      $display("chain %0d: %s", chain, message);
    end
    errors++;
  endtask

  // Every flop starts unknown, so the first known value at a scan_out is
  // the head of the pattern and its edge count is the chain length.
  initial begin
    logic [CHAINS-1:0] sample;
    logic [CHAINS-1:0] sent;
    logic [CHAINS-1:0] word;
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      arrival[chain] = -1;
      chain_errors[chain] = 0;
    end

    // scan_out before the first edge
    #(PERIOD / 4);
    sample = scan_out;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$isunknown(sample[chain])) begin
        arrival[chain] = 0;
        report(chain, "scan_out is known before the first shift, so the chain holds no flop");
      end
    end

    // random bits into every chain at once
    for (int edge_count = 1; edge_count <= EDGES; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain] = $random(seed);
      end
      pattern[edge_count] = sent;
      shift(sent, sample);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        if (arrival[chain] < 0 && !$isunknown(sample[chain])) begin
          arrival[chain] = edge_count;
          word = pattern[1];
          inverted[chain] = sample[chain] ^ word[chain];
          if (edge_count != netlist_length(chain)) begin
            report(chain, $sformatf("first known value after %0d shifts, netlist length %0d", edge_count,
                                    netlist_length(chain)));
          end
          if (inverted[chain] !== netlist_parity(chain)) begin
            report(chain, $sformatf("inversion %b, netlist parity %0d", inverted[chain], netlist_parity(chain)));
          end
        end
        if (arrival[chain] > 0) begin
          first = edge_count - arrival[chain] + 1;
          word = pattern[first];
          if (sample[chain] !== (word[chain] ^ inverted[chain])) begin
            report(chain, $sformatf("bit %0d came out as %b after %0d shifts, %b expected", first, sample[chain],
                                    edge_count, word[chain] ^ inverted[chain]));
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (arrival[chain] < 0) begin
        report(chain, $sformatf("scan_out still unknown after %0d shifts", EDGES));
      end
      if (chain_errors[chain] == 0) begin
        string kind;
        kind = inverted[chain] ? "inverting" : "non-inverting";
        $display("chain %0d: %0d flops, %0s, %0d bits checked", chain, arrival[chain], kind,
                 EDGES - arrival[chain] + 1);
      end else begin
        $display("chain %0d: broken, %0d errors", chain, chain_errors[chain]);
      end
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
