module cfm_rate_tb #(
  parameter int LAG_ENTRIES = 20
);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [63:0] in_data = '0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [143:0] out_data;
  logic [7:0] scan_out;

  jewelry_cfm #(
    .LAG_ENTRIES(LAG_ENTRIES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  always #1 clk = ~clk;

  // stream
  int pixels = 1024;
  int angles = 8;
  int frames = 16;
  int tiles = 3;
  int pairs;
  longint tile_samples;
  longint beats;
  longint edge_limit;
  bit [31:0] registers[6] = '{32'hFFD0A060, 32'h60A0D0FF, 0, 0, 0, 0};
  bit [31:0] random_state = 32'h2545F491;

  function automatic bit [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // configuration writes of registers 0 to 5, then the samples
  function automatic bit [63:0] make_beat(longint index);
    bit [63:0] beat = {draw(), draw()};
    if (index < 6) begin
      beat[63:62] = 2'd1;
      beat[59:56] = 4'(index);
      beat[31:0] = registers[index];
    end else begin
      beat[63:62] = 2'd0;
    end
    return beat;
  endfunction

  // port counts
  longint edge_number = 0;
  bit accepted = 1'b0;
  longint samples_accepted = 0;
  longint first_sample_edge = -1;
  longint last_sample_edge = -1;
  longint results = 0;
  longint statuses = 0;
  longint status_errors = 0;
  longint order_errors = 0;
  longint other_beats = 0;
  longint next_pair = 0;
  logic [143:0] last_status = '0;

  always @(posedge clk) begin
    edge_number++;
    accepted = 1'b0;
    if (rst_n) begin
      if (in_valid && in_ready) begin
        accepted = 1'b1;
        if (in_data[63:62] == 2'd0) begin
          if (samples_accepted == 0) first_sample_edge = edge_number;
          last_sample_edge = edge_number;
          samples_accepted++;
        end
      end

      if (out_valid && out_ready) begin
        case (out_data[143:142])
          2'd0: begin
            if (longint'(out_data[140:132]) != next_pair || out_data[141] != (next_pair == pairs - 1))
              order_errors++;
            next_pair = next_pair == pairs - 1 ? 0 : next_pair + 1;
            results++;
          end
          2'd1: begin
            if (out_data[103:100] != '0) status_errors++;
            last_status = out_data;
            statuses++;
          end
          default: other_beats++;
        endcase
      end
    end
  end

  initial begin
    bit timed_out = 1'b0;
    longint index = 0;

    void'($value$plusargs("pixels=%d", pixels));
    void'($value$plusargs("angles=%d", angles));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("tiles=%d", tiles));
    pairs = pixels / 2;
    tile_samples = longint'(pairs) * angles * frames;
    beats = 6 + tiles * tile_samples;
    edge_limit = 1000 + 2 * beats;
    registers[2] = angles;
    registers[3] = frames;
    registers[4] = pixels;

    // reset
    repeat (6) @(negedge clk);
    rst_n = 1'b1;

    // in_valid stays high until the last beat is accepted
    in_data = make_beat(index);
    in_valid = 1'b1;
    while (index < beats && edge_number < edge_limit) begin
      @(negedge clk);
      if (accepted) begin
        index++;
        if (index < beats) in_data = make_beat(index);
      end
    end
    in_valid = 1'b0;

    // drain, then look for stray beats
    while ((results < tiles * pairs || statuses < 6) && edge_number < edge_limit) @(negedge clk);
    timed_out = edge_number >= edge_limit;
    repeat (20) @(negedge clk);

    $display("rate entries %0d pixels %0d angles %0d frames %0d tiles %0d", LAG_ENTRIES, pixels, angles, frames,
             tiles);
    $display("rate counts samples %0d first %0d last %0d results %0d statuses %0d status_errors %0d order_errors %0d other %0d timed_out %0d edges %0d",
             samples_accepted, first_sample_edge, last_sample_edge, results, statuses, status_errors, order_errors,
             other_beats, timed_out, edge_number);
    $display("rate setting angles %0d frames %0d pixels %0d mode %0d", last_status[67:64], last_status[72:68],
             last_status[83:73], last_status[111]);
    $display("rate done");
    $finish;
  end

endmodule
