`timescale 1ns/1ps

// Scan shift through every chain of a stitched netlist at once
module scan_shift_tb;

  localparam int MARGIN = 64;
  localparam int PREPARE_CYCLES = 64;
  localparam int REPORTED_ERRORS = 10;

  `include "scan_chains.svh"

  localparam int SHIFT_CYCLES = LONGEST + MARGIN;

  logic clock = 1'b0;
  logic reset_n;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // 100 MHz shift clock
  always #5 clock = ~clock;

  bit history [CHAINS][SHIFT_CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int reported;

  function automatic void fail(string message);
    if (reported < REPORTED_ERRORS) begin
      $display("SCAN SHIFT ERROR: %s", message);
    end
    reported++;
  endfunction

  // Called at a falling edge. After `edges` shift edges, chain c shows the
  // bit that went in LENGTH[c] edges earlier. Before that it shows what was
  // there, which is unknown on the first load and captured data after it.
  task automatic shift(string phase, bit unknown_allowed);
    for (int edges = 0; edges < SHIFT_CYCLES; edges++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (edges >= LENGTH[c]) begin
          compared[c]++;
          if ($isunknown(scan_out[c])) begin
            unknowns[c]++;
            fail($sformatf("%s: scan_out[%0d] is unknown after %0d shifts", phase, c, edges));
          end else if (scan_out[c] !== (history[c][edges - LENGTH[c]] ^ INVERTS[c])) begin
            mismatches[c]++;
            fail($sformatf("%s: scan_out[%0d] is %b after %0d shifts, expected %b from scan-in bit %0d",
                           phase, c, scan_out[c], edges, history[c][edges - LENGTH[c]] ^ INVERTS[c], edges - LENGTH[c]));
          end
        end else if (!unknown_allowed && $isunknown(scan_out[c])) begin
          unknowns[c]++;
          fail($sformatf("%s: scan_out[%0d] is unknown after %0d shifts of captured data", phase, c, edges));
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        history[c][edges] = $urandom_range(1);
        scan_in[c] = history[c][edges];
      end
      randomize_inputs();
      @(negedge clock);
    end
  endtask

  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    reset_n = 1'b0;
    randomize_inputs();

    // functional reset first, so any clamp register holds 1
    repeat (PREPARE_CYCLES) begin
      @(negedge clock);
      randomize_inputs();
    end
    reset_n = 1'b1;
    @(negedge clock);
    test_mode = 1'b1;
    scan_en = 1'b1;

    // first load from an unknown state
    shift("first load", 1'b1);

    // one capture cycle, then a load that unloads it
    scan_en = 1'b0;
    randomize_inputs();
    @(negedge clock);
    scan_en = 1'b1;
    shift("after capture", 1'b0);

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d mismatches, %0d unknown",
               c, LENGTH[c], INVERTS[c] ? "inverting" : "non-inverting", compared[c], mismatches[c], unknowns[c]);
    end
    if (reported == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $error("SCAN SHIFT FAIL: %0d errors", reported);
    end
    $finish;
  end

endmodule
