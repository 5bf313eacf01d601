`timescale 1ns/10ps

// The cells have no delay, so a flip-flop whose clock passes through more
// buffers than its neighbour's would see the neighbour's new output at the
// same edge. Each flip-flop gets 10 ps from clock to output to avoid that
// race.

module DFFHQNx1_ASAP7_75t_R_delayed (output QN, input D, CLK);
  wire q;
  DFFHQNx1_ASAP7_75t_R flop (.QN(q), .D(D), .CLK(CLK));
  assign #0.01 QN = q;
endmodule

module DFFHQNx2_ASAP7_75t_R_delayed (output QN, input D, CLK);
  wire q;
  DFFHQNx2_ASAP7_75t_R flop (.QN(q), .D(D), .CLK(CLK));
  assign #0.01 QN = q;
endmodule

module DFFHQNx3_ASAP7_75t_R_delayed (output QN, input D, CLK);
  wire q;
  DFFHQNx3_ASAP7_75t_R flop (.QN(q), .D(D), .CLK(CLK));
  assign #0.01 QN = q;
endmodule

module DFFHQx4_ASAP7_75t_R_delayed (output Q, input D, CLK);
  wire q;
  DFFHQx4_ASAP7_75t_R flop (.Q(q), .D(D), .CLK(CLK));
  assign #0.01 Q = q;
endmodule

module SDFHx1_ASAP7_75t_R_delayed (output QN, input D, SE, SI, CLK);
  wire q;
  SDFHx1_ASAP7_75t_R flop (.QN(q), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = q;
endmodule

module SDFHx2_ASAP7_75t_R_delayed (output QN, input D, SE, SI, CLK);
  wire q;
  SDFHx2_ASAP7_75t_R flop (.QN(q), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = q;
endmodule

module SDFHx3_ASAP7_75t_R_delayed (output QN, input D, SE, SI, CLK);
  wire q;
  SDFHx3_ASAP7_75t_R flop (.QN(q), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = q;
endmodule

module SDFHx4_ASAP7_75t_R_delayed (output QN, input D, SE, SI, CLK);
  wire q;
  SDFHx4_ASAP7_75t_R flop (.QN(q), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = q;
endmodule
