`timescale 1ns/10ps

module scan_tb;
  localparam integer Chains = 8;
  localparam integer PatternBits = 48;

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg in_valid = 1'b0;
  reg [63:0] in_data = 64'd0;
  reg out_ready = 1'b1;
  reg scan_en = 1'b1;
  reg [Chains-1:0] scan_in = '0;
  wire in_ready;
  wire out_valid;
  wire [143:0] out_data;
  wire [Chains-1:0] scan_out;

  jewelry_cfm dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #1 clk = ~clk;

  // per chain: a walking one at bit chain+4, alternating bits, then the
  // chain number and its complement, so that crossed chains are told apart
  function automatic bit pattern(input integer chain, input integer index);
    if (index < 16) return index == chain + 4;
    if (index < 32) return index % 2 == 0;
    if (index < 40) return chain[7 - (index - 32)];
    if (index < 48) return !chain[7 - (index - 40)];
    return 1'b0;
  endfunction

  integer length [Chains];
  integer longest = 0;
  integer mismatches [Chains];
  integer first_mismatch [Chains];
  reg [PatternBits-1:0] seen [Chains];
  integer given;
  integer chain;
  integer cycle;
  integer index;
  reg expected;

  initial begin
    for (chain = 0; chain < Chains; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $display("FAIL scan/setup no length for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
      if (length[chain] > longest) longest = length[chain];
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      seen[chain] = '0;
    end

    // cycle k drives bit k-1 of the pattern ahead of edge k, and the state
    // after edge k is read ahead of edge k+1
    for (cycle = 1; cycle <= longest + PatternBits; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < Chains; chain = chain + 1)
        scan_in[chain] = pattern(chain, cycle - 1);
      #0.9;
      for (chain = 0; chain < Chains; chain = chain + 1) begin
        index = cycle - length[chain];
        if (index >= 1 && index <= PatternBits) begin
          // every SDFH stage inverts through QN
          expected = pattern(chain, index - 1) ^ length[chain][0];
          seen[chain][index - 1] = scan_out[chain] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = index - 1;
          end
        end
      end
    end

    for (chain = 0; chain < Chains; chain = chain + 1) begin
      if (mismatches[chain] == 0)
        $display("pass scan/chain%0d %0d flops, %0d-bit pattern out after exactly %0d edges, %0s", chain,
          length[chain], PatternBits, length[chain], length[chain] % 2 ? "inverted" : "true");
      else
        $display("FAIL scan/chain%0d %0d of %0d bits wrong after %0d edges, first at bit %0d (seen %b)", chain,
          mismatches[chain], PatternBits, length[chain], first_mismatch[chain], seen[chain]);
    end
    $finish;
  end
endmodule
