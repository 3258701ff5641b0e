// Scan shift testbench
`timescale 1ns/10ps

module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int HEADER_BITS = 49;
  localparam real PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic scan_enable = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  int length [CHAINS];
  bit parity [CHAINS];
  bit on_hclk [CHAINS];
  int mismatches [CHAINS];
  int failures = 0;

  // Stream of chain c: L ones to flush the chain, 0110 1001, the chain
  // number, then a one that walks at an offset of its own through zeros
  function automatic bit stream_bit(int chain, int index);
    int offset;
    if (index < length[chain])
      return 1'b1;
    offset = index - length[chain];
    if (offset < 8)
      return 8'b0110_1001 >> (7 - offset);
    if (offset < 16)
      return 8'(chain) >> (15 - offset);
    return (offset - 16) == (8 + chain);
  endfunction

  // Read the chain summary written by the stitching step
  task automatic read_chains(string path);
    int file;
    int chain;
    int chain_length;
    int chain_parity;
    int count;
    string clock;
    string line;
    string scan_in_name;
    string scan_out_name;
    for (int c = 0; c < CHAINS; c++)
      length[c] = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open %s", path);
      $finish;
    end
    void'($fgets(line, file));
    while ($fgets(line, file) != 0) begin
      count = $sscanf(line, "%d %s %d %d %s %s", chain, clock, chain_length, chain_parity,
                      scan_in_name, scan_out_name);
      if (count != 6 || chain < 0 || chain >= CHAINS || chain_length < 1
          || !(clock == "core_clk" || clock == "hclk")) begin
        $display("SCAN FAIL unreadable chain line: %s", line);
        $finish;
      end
      length[chain] = chain_length;
      parity[chain] = chain_parity[0];
      on_hclk[chain] = clock == "hclk";
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++)
      if (length[c] == 0) begin
        $display("SCAN FAIL chain %0d missing from %s", c, path);
        $finish;
      end
  endtask

  // Shift every chain of one clock while the other clock stands still
  task automatic shift_clock(bit hclk_chains);
    int cycles = 0;
    int first_out;
    string verdict;
    for (int c = 0; c < CHAINS; c++)
      if (on_hclk[c] == hclk_chains)
        cycles = (2 * length[c] + HEADER_BITS - 1 > cycles) ? 2 * length[c] + HEADER_BITS - 1 : cycles;
    $display("SCAN shifting %0s chains for %0d cycles", hclk_chains ? "hclk" : "core_clk", cycles);
    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      for (int c = 0; c < CHAINS; c++)
        if (on_hclk[c] == hclk_chains)
          scan_in[c] = edge_count < length[c] + HEADER_BITS ? stream_bit(c, edge_count) : 1'b0;
      #(PERIOD / 2);
      if (hclk_chains)
        hclk = 1'b1;
      else
        core_clk = 1'b1;
      #(PERIOD / 2);

      // Check the bit that left the chain at this edge
      for (int c = 0; c < CHAINS; c++) begin
        if (on_hclk[c] != hclk_chains)
          continue;
        first_out = edge_count - (length[c] - 1);
        if (first_out < 0 || first_out >= length[c] + HEADER_BITS)
          continue;
        if (scan_out[c] !== (stream_bit(c, first_out) ^ parity[c])) begin
          if (mismatches[c] == 0)
            $display("SCAN chain %0d: first mismatch at bit %0d (edge %0d): scan_out %b, expected %b",
                     c, first_out, edge_count + 1, scan_out[c], stream_bit(c, first_out) ^ parity[c]);
          mismatches[c]++;
        end
        if (first_out == length[c] + HEADER_BITS - 1) begin
          verdict = "pass";
          if (mismatches[c] != 0) begin
            verdict = $sformatf("FAIL (%0d mismatches)", mismatches[c]);
            failures++;
          end
          $display("SCAN chain %2d  %-8s %6d flops  parity %0d  %6d bits  %0s", c,
                   on_hclk[c] ? "hclk" : "core_clk", length[c], parity[c], length[c] + HEADER_BITS,
                   verdict);
        end
      end
      if (hclk_chains)
        hclk = 1'b0;
      else
        core_clk = 1'b0;
    end
  endtask

  initial begin
    string chains_file;
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("SCAN FAIL no +chains= file given");
      $finish;
    end
    read_chains(chains_file);
    for (int c = 0; c < CHAINS; c++)
      mismatches[c] = 0;
    shift_clock(1'b0);
    shift_clock(1'b1);
    if (failures == 0)
      $display("SCAN PASS %0d chains", CHAINS);
    else
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end
endmodule
