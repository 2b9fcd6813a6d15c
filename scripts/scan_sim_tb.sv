// ----------------------------------------------------------------------
// scan_sim_tb.sv
// Shift testbench for the scan chains of a netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_sim_tb;

  `include "scan_chains.svh"

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stream [CYCLES];
  int                errors [CHAINS];
  int                unknown [CHAINS];
  int                compared [CHAINS];
  int                first_error [CHAINS];
  string             stream_file;

  `include "scan_dut.svh"

  // Expected bit at scan_out after shift cycle n, or x before the chain
  // has filled
  function automatic logic expected(int chain, int cycle);
    if (cycle < LENGTH[chain]) return 1'bx;
    return stream[cycle - LENGTH[chain]][chain] ^ INVERTED[chain];
  endfunction

  initial begin
    if (!$value$plusargs("stream=%s", stream_file)) begin
      $display("FAIL  stream file not given");
      $finish;
    end
    $readmemb(stream_file, stream);
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      unknown[chain] = 0;
      compared[chain] = 0;
      first_error[chain] = -1;
    end

    // 10 ns shift clock. scan_in changes while the clock is low, and
    // scan_out is read just before the falling edge.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stream[cycle];
      #5 clock = 1'b1;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] == 0 || cycle + 1 < LENGTH[chain]) continue;
        compared[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
        end
        if (scan_out[chain] !== expected(chain, cycle + 1)) begin
          errors[chain]++;
          if (first_error[chain] < 0) first_error[chain] = cycle + 1;
        end
      end
      #1 clock = 1'b0;
    end

    // Verdict by chain
    begin
      automatic int failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] == 0) begin
          $display("FAIL  shift_chain_%0d  not traced, not simulated", chain);
          failed++;
        end else if (errors[chain] != 0 || compared[chain] == 0) begin
          $display("FAIL  shift_chain_%0d  %0d of %0d bits wrong (%0d unknown), first after cycle %0d, length %0d",
                   chain, errors[chain], compared[chain], unknown[chain], first_error[chain], LENGTH[chain]);
          failed++;
        end else begin
          $display("PASS  shift_chain_%0d  %0d bits after exactly %0d cycles, %s, loads after cycles %0d and %0d intact",
                   chain, compared[chain], LENGTH[chain], INVERTED[chain] ? "inverted" : "not inverted",
                   FIRST_LOAD, SECOND_LOAD);
        end
      end
      if (failed != 0) $display("SCAN SHIFT FAIL %0d of %0d chains", failed, CHAINS);
      else $display("SCAN SHIFT PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
