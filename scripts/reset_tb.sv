`timescale 1ns/10ps

module reset_tb;
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg in_valid = 1'b0;
  reg [63:0] in_data = 64'd0;
  reg out_ready = 1'b1;
  reg scan_en = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire in_ready;
  wire out_valid;
  wire [143:0] out_data;
  wire [7:0] scan_out;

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

  localparam integer ResetEdges = 4;
  localparam integer IdleEdges = 20;
  localparam integer WaitEdges = 20;

  // status beat after reset: registers at their reset values, kind 2
  localparam [143:0] ResetStatus = 144'h40000000020000001041ffffffffffffffff;

  always #1 clk = ~clk;

  integer edge_index = 0;
  integer unknown_in_ready = 0;
  integer unknown_out_valid = 0;
  integer unknown_scan_out = 0;
  integer first_unknown = -1;
  integer bit_index;
  reg [7:0] unknown_bits = 8'd0;
  integer accepted_edge = -1;
  integer offered_edge = -1;
  reg [143:0] beat;

  task automatic report(input string name, input bit ok, input string detail);
    if (ok) $display("pass %0s %0s", name, detail);
    else $display("FAIL %0s %0s", name, detail);
  endtask

  // Zero-delay cells settle within the cycle, so inputs change on the
  // falling edge and ports are read 0.1 ns ahead of the rising edge. The
  // task starts and ends on a falling edge.
  task cycle;
    begin
      #0.9;
      if (^in_ready === 1'bx) unknown_in_ready = unknown_in_ready + 1;
      if (^out_valid === 1'bx) unknown_out_valid = unknown_out_valid + 1;
      if (^scan_out === 1'bx) begin
        unknown_scan_out = unknown_scan_out + 1;
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
          if (scan_out[bit_index] !== 1'b0 && scan_out[bit_index] !== 1'b1) unknown_bits[bit_index] = 1'b1;
      end
      if (first_unknown < 0 && ^{in_ready, out_valid, scan_out} === 1'bx) first_unknown = edge_index;
      if (in_valid && in_ready === 1'b1 && accepted_edge < 0) accepted_edge = edge_index;
      if (out_valid === 1'b1 && offered_edge < 0) begin
        offered_edge = edge_index;
        beat = out_data;
      end
      @(negedge clk);
      edge_index = edge_index + 1;
    end
  endtask

  initial begin
    repeat (ResetEdges) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // edge r is the first with rst_n high, and edge_index counts from it
    repeat (IdleEdges) cycle;

    // one status request
    in_valid = 1'b1;
    in_data = {2'd2, 62'd0};
    while (accepted_edge < 0 && edge_index < IdleEdges + WaitEdges) cycle;
    in_valid = 1'b0;
    in_data = 64'd0;
    while (offered_edge < 0 && edge_index < IdleEdges + 2 * WaitEdges) cycle;
    repeat (2) cycle;

    report("xprop/in_ready", unknown_in_ready == 0,
      $sformatf("unknown at %0d of %0d edges from r", unknown_in_ready, edge_index));
    report("xprop/out_valid", unknown_out_valid == 0,
      $sformatf("unknown at %0d of %0d edges from r", unknown_out_valid, edge_index));
    if (unknown_scan_out == 0) report("xprop/scan_out", 1, $sformatf("unknown at 0 of %0d edges from r", edge_index));
    else report("xprop/scan_out", 0, $sformatf("unknown at %0d of %0d edges from r, in bits %b", unknown_scan_out,
      edge_index, unknown_bits));
    if (first_unknown >= 0) $display("note: first unknown control output ahead of edge r+%0d", first_unknown);

    if (accepted_edge >= 0) report("xprop/status_accepted", 1, $sformatf("at edge r+%0d", accepted_edge));
    else report("xprop/status_accepted", 0, $sformatf("in_ready not high within %0d edges", WaitEdges));
    if (offered_edge >= 0) begin
      report("xprop/status_beat", 1, $sformatf("at edge r+%0d", offered_edge));
      report("xprop/status_known", ^beat !== 1'bx, $sformatf("%h", beat));
      report("xprop/status_value", beat === ResetStatus, $sformatf("%h, expected %h", beat, ResetStatus));
    end else begin
      report("xprop/status_beat", 0, $sformatf("no beat within %0d edges", WaitEdges));
    end
    $finish;
  end
endmodule
