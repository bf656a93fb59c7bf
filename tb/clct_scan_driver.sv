// ----------------------------------------------------------------------------
// clct_scan_driver.sv  Scan shift through every chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module clct_scan_driver #(
  parameter int CHAINS = 4
) (
  output logic              shift_clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real SHIFT_PERIOD_NS = 20.0;
  localparam int  LIMIT_DEFAULT   = 1000;

  // ==========================================================================
  // Shift clock and one shift cycle
  // ==========================================================================

  initial begin
    shift_clock = 1'b0;
    forever #(SHIFT_PERIOD_NS / 2.0) shift_clock = ~shift_clock;
  end

  // Inputs change on the falling edge and outputs are read on the next one,
  // so that no input moves at an edge that the clock tree is still carrying.
  task automatic shift(input logic [CHAINS-1:0] data, output logic [CHAINS-1:0] result);
    scan_in = data;
    @(posedge shift_clock);
    @(negedge shift_clock);
    result = scan_out;
  endtask

  // 32-bit Galois LFSR, one pattern bit a step
  function automatic logic [31:0] advance(input logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  // ==========================================================================
  // Check
  // ==========================================================================

  int   limit;
  int   length;
  int   expected [CHAINS];
  int   measured [CHAINS];
  int   errors   [CHAINS];
  logic [31:0] sent_state     [CHAINS];
  logic [31:0] compared_state [CHAINS];

  logic [CHAINS-1:0] data;
  logic [CHAINS-1:0] result;
  int   pending;
  int   longest;
  int   failures;
  int   position;
  logic wanted;

  initial begin
    scan_in = '0;
    if (!$value$plusargs("max_length=%d", limit)) begin
      limit = LIMIT_DEFAULT;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = -1;
      if ($value$plusargs($sformatf("chain%0d_length=%%d", chain), length)) begin
        expected[chain] = length;
      end
      measured[chain] = 0;
      errors[chain]   = 0;
    end

    // Flush the start state with zeros. Twice the limit lets a chain that
    // is too long still be measured rather than only show unknowns.
    @(negedge shift_clock);
    repeat (2 * limit) begin
      shift('0, result);
    end

    // Marker: a single one after the zeros, counted until it leaves
    data = '1;
    for (int cycle = 1; cycle <= 2 * limit; cycle++) begin
      shift(data, result);
      data    = '0;
      pending = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured[chain] == 0 && errors[chain] == 0) begin
          pending++;
          if ($isunknown(result[chain])) begin
            $display("chain %0d: scan_out is %b after %0d marker cycles", chain, result[chain], cycle);
            errors[chain]++;
          end else if (result[chain]) begin
            measured[chain] = cycle;
            pending--;
          end
        end
      end
      if (pending == 0) begin
        break;
      end
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] == 0 && errors[chain] == 0) begin
        $display("chain %0d: marker not seen within %0d cycles", chain, 2 * limit);
        errors[chain]++;
      end
      if (measured[chain] > longest) begin
        longest = measured[chain];
      end
      sent_state[chain]     = 32'h1357_9BDF ^ (chain * 32'h0101_0101);
      compared_state[chain] = sent_state[chain];
    end

    // Pseudo-random pattern of twice each chain's length, compared bit for
    // bit as it leaves, with the zeros ahead of and behind it
    for (int cycle = 1; cycle < 3 * longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        data[chain] = 1'b0;
        if (measured[chain] > 0 && cycle <= 2 * measured[chain]) begin
          data[chain]       = sent_state[chain][0];
          sent_state[chain] = advance(sent_state[chain]);
        end
      end
      shift(data, result);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured[chain] == 0) begin
          continue;
        end
        position = cycle - measured[chain] + 1;
        wanted   = 1'b0;
        if (position >= 1 && position <= 2 * measured[chain]) begin
          wanted                = compared_state[chain][0];
          compared_state[chain] = advance(compared_state[chain]);
        end
        if (result[chain] !== wanted) begin
          if (errors[chain] < 5) begin
            $display("chain %0d: bit %0d leaves as %b, sent as %b", chain, position, result[chain], wanted);
          end
          errors[chain]++;
        end
      end
    end

    // Lengths against the netlist and the limit
    failures = 0;
    $display("%5s  %9s  %8s  %6s", "chain", "simulated", "netlist", "errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected[chain] < 0) begin
        $display("chain %0d: no length from the netlist", chain);
        errors[chain]++;
      end else if (measured[chain] != expected[chain]) begin
        errors[chain]++;
      end
      if (measured[chain] > limit) begin
        $display("chain %0d: %0d flops, over the limit of %0d", chain, measured[chain], limit);
        errors[chain]++;
      end
      $display("%5d  %9d  %8d  %6d", chain, measured[chain], expected[chain], errors[chain]);
      failures += errors[chain];
    end
    $display("FIGURE scan_longest_chain %0d", longest);
    if (failures == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL");
    $fatal(1, "%0d scan errors", failures);
  end

endmodule
