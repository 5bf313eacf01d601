module cfm_compare_tb #(
  parameter int LAG_ENTRIES = 20
);

  import cfm_model_pkg::*;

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

  // random sources: beat content, in_valid, out_ready, port phases
  bit [31:0] random_state[4];

  function automatic bit [31:0] draw(int source);
    bit [31:0] state = random_state[source];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state[source] = state;
    return state;
  endfunction

  function automatic int pick(int source, int low, int high);
    return low + int'(draw(source) % (high - low + 1));
  endfunction

  function automatic bit chance(int source, int percent);
    return int'(draw(source) % 100) < percent;
  endfunction

  // stream
  bit [63:0] beats[$];
  int planned_results = 0;

  function automatic bit [63:0] write_beat(int number, bit [31:0] value);
    bit [63:0] beat = {draw(0), draw(0)};
    beat[63:62] = 2'd1;
    beat[59:56] = 4'(number);
    beat[31:0] = value;
    return beat;
  endfunction

  function automatic bit [63:0] sample_beat();
    bit [63:0] beat = {draw(0), draw(0)};
    beat[63:62] = 2'd0;
    return beat;
  endfunction

  // Every write made here is rejected, so the tile plan holds. An open tile
  // rejects any write, and between tiles only an unknown register or an odd
  // tile size is used.
  function automatic bit [63:0] request_beat(bit tile_open);
    bit [63:0] beat = {draw(0), draw(0)};
    case (pick(0, 0, 9))
      0, 1, 2, 3, 4: beat[63:62] = 2'd2;
      5, 6: beat = write_beat(pick(0, tile_open ? 0 : 6, 15), draw(0) % 20);
      7, 8: beat = write_beat(4, tile_open ? draw(0) : 2 * pick(0, 4, 512) + 1);
      default: beat[63:62] = 2'd3;
    endcase
    return beat;
  endfunction

  function automatic void configure(int pixels, int angles, int frames, int mode);
    beats.push_back(write_beat(0, draw(0)));
    beats.push_back(write_beat(1, draw(0)));
    beats.push_back(write_beat(2, angles));
    beats.push_back(write_beat(3, frames));
    beats.push_back(write_beat(4, pixels));
    beats.push_back(write_beat(5, mode));
  endfunction

  function automatic void add_tile(int pairs, int angles, int frames, int request_percent);
    for (int index = 0; index < pairs * angles * frames; index++) begin
      if (index > 0 && chance(0, request_percent)) beats.push_back(request_beat(1'b1));
      beats.push_back(sample_beat());
    end
    planned_results += pairs;
  endfunction

  // port counts and the reference model
  cfm_model model = new();
  int trace = 0;
  int edge_number = 0;
  int accepted_beats = 0;
  int taken_beats = 0;
  int results = 0;
  int statuses = 0;
  int other_beats = 0;
  int mismatches = 0;
  int unexpected = 0;
  int input_stalls = 0;
  int output_holds = 0;

  always @(posedge clk) begin
    edge_number++;
    if (rst_n) begin
      if (in_valid && !in_ready) input_stalls++;
      if (out_valid && !out_ready) output_holds++;

      if (out_valid && out_ready) begin
        if (trace != 0) $fwrite(trace, "O %0d %h\n", edge_number, out_data);
        if (model.expected.size() == 0) unexpected++;
        else if (model.expected.pop_front() !== out_data) mismatches++;
        case (out_data[143:142])
          2'd0: results++;
          2'd1: statuses++;
          default: other_beats++;
        endcase
        taken_beats++;
      end

      if (in_valid && in_ready) begin
        if (trace != 0) $fwrite(trace, "I %0d %h\n", edge_number, in_data);
        model.put(in_data);
        accepted_beats++;
      end
    end
  end

  // Port activity is drawn every cycle from its own sources, so it does not
  // depend on the engine while beats are left to send. Phases of 1,000 edges
  // set the chances.
  bit driving = 1'b0;
  bit input_gaps = 1'b0;
  bit output_gaps = 1'b0;
  int valid_percent = 100;
  int ready_percent = 100;

  always @(negedge clk) begin
    if (driving) begin
      if (accepted_beats == beats.size()) begin
        valid_percent = 0;
        ready_percent = 100;
      end else if (edge_number % 1000 == 0) begin
        if (input_gaps)
          case (pick(3, 0, 4))
            0, 1: valid_percent = 100;
            2: valid_percent = 85;
            3: valid_percent = 60;
            default: valid_percent = 30;
          endcase
        if (output_gaps)
          case (pick(3, 0, 5))
            0, 1: ready_percent = 100;
            2: ready_percent = 80;
            3: ready_percent = 50;
            4: ready_percent = 20;
            default: ready_percent = 5;
          endcase
      end

      in_valid = chance(1, valid_percent);
      in_data = in_valid ? beats[accepted_beats] : {draw(1), draw(1)};
      out_ready = chance(2, ready_percent);
    end
  end

  string stream = "tiles";
  string trace_path;
  int seed = 1;
  int tiles = 3;
  int pixels = 1024;
  int request_percent = 0;
  int samples = 0;
  int edge_limit;
  bit timed_out;

  initial begin
    void'($value$plusargs("stream=%s", stream));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tiles=%d", tiles));
    void'($value$plusargs("pixels=%d", pixels));
    void'($value$plusargs("requests=%d", request_percent));
    input_gaps = $test$plusargs("input_gaps");
    output_gaps = $test$plusargs("output_gaps");
    foreach (random_state[source]) random_state[source] = 32'h9E3779B9 * (seed + 1) + 32'h85EBCA6B * (source + 1);
    if ($value$plusargs("trace=%s", trace_path)) begin
      trace = $fopen(trace_path, "w");
      if (trace == 0) $fatal(1, "cannot open %s", trace_path);
    end

    case (stream)
      "tiles": begin
        configure(pixels, 8, 16, 0);
        repeat (tiles) add_tile(pixels / 2, 8, 16, request_percent);
      end
      "sweep": begin
        for (int size = 8; size <= 64; size += 2) begin
          configure(size, 8, 16, 0);
          repeat (2) add_tile(size / 2, 8, 16, request_percent);
        end
        configure(1022, 8, 16, 0);
        repeat (2) add_tile(511, 8, 16, request_percent);
      end
      "random": begin
        repeat (tiles) begin
          automatic int pairs = pick(0, 4, 32);
          automatic int angles = pick(0, 1, 8);
          automatic int frames = pick(0, 4, 16);
          if (chance(0, 80)) begin
            beats.push_back(write_beat(0, draw(0)));
            beats.push_back(write_beat(1, draw(0)));
          end
          beats.push_back(write_beat(4, 2 * pairs));
          if (chance(0, 50)) beats.push_back(write_beat(5, draw(0) & 1));
          if (chance(0, 20)) beats.push_back(request_beat(1'b0));
          beats.push_back(write_beat(2, angles));
          beats.push_back(write_beat(3, frames));
          if (chance(0, 20)) beats.push_back(request_beat(1'b0));
          add_tile(pairs, angles, frames, chance(0, 50) ? 3 : 0);
        end
      end
      default: $fatal(1, "unknown stream %s", stream);
    endcase
    foreach (beats[index]) if (beats[index][63:62] == 2'd0) samples++;
    edge_limit = 100000 + 40 * beats.size();

    // reset, then send the stream and drain
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    driving = 1'b1;
    while ((accepted_beats < beats.size() || model.expected.size() != 0) && edge_number < edge_limit)
      @(negedge clk);
    timed_out = edge_number >= edge_limit;
    repeat (30) @(negedge clk);
    if (trace != 0) $fclose(trace);

    $display("compare entries %0d stream %s seed %0d", LAG_ENTRIES, stream, seed);
    $display("compare plan beats %0d samples %0d results %0d statuses %0d", beats.size(), samples,
             planned_results, beats.size() - samples);
    $display("compare counts accepted %0d taken %0d results %0d statuses %0d other %0d mismatches %0d unexpected %0d left %0d input_stalls %0d output_holds %0d timed_out %0d edges %0d",
             accepted_beats, taken_beats, results, statuses, other_beats, mismatches, unexpected,
             model.expected.size(), input_stalls, output_holds, timed_out, edge_number);
    $display("compare done");
    $finish;
  end

endmodule
