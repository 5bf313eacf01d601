module cfm_compound_bank (
  input  logic clk,
  input  logic scan_en,
  input  logic reset_n,
  input  logic read,
  input  logic [7:0] read_word,
  input  logic write,
  input  logic [7:0] write_word,
  input  logic [59:0] write_data,
  output logic [59:0] read_data
);

  logic held_q;
  logic [7:0] held_word_q;
  logic [59:0] held_data_q;
  logic hold;
  logic held_clk;
  logic chip_enable;
  logic write_enable;
  logic [7:0] address;
  logic [59:0] data;
  logic [63:0] macro_read_data;

  // write register, loaded when a read takes the port
  assign hold = write & read;

  cfm_clock_gate u_held_gate (
    .clk(clk),
    .enable(hold),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word_q <= write_word;
    held_data_q <= write_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_q <= 1'b0;
    end else begin
      held_q <= hold;
    end
  end

  // port requests, read first
  assign chip_enable = read | write | held_q;
  assign write_enable = ~read & (write | held_q);
  assign address = read ? read_word : (held_q ? held_word_q : write_word);
  assign data = held_q ? held_data_q : write_data;

  cfm_sram_256x64 u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(chip_enable),
    .write_enable(write_enable),
    .address(address),
    .write_data({4'b0000, data}),
    .read_data(macro_read_data)
  );

  assign read_data = macro_read_data[59:0];

  // a power-up state is arbitrary, so the checks start once the internal reset has acted
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  // schedule checks
  always_ff @(posedge clk) begin
    if (checks_on && reset_n) begin
      assert (!(held_q && read))
        else $error("compound bank read while its held write waits");
      assert (!(held_q && write))
        else $error("two compound writes in one cycle");
    end
  end

endmodule
