module cfm_lag_bank (
  input  logic clk,
  input  logic scan_en,
  input  logic reset_n,
  input  logic read,
  input  logic [7:0] read_word,
  input  logic write,
  input  logic [7:0] write_word,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic chip_enable;
  logic [7:0] address;

  assign chip_enable = read | write;
  assign address = read ? read_word : write_word;

  cfm_sram_256x128 u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(chip_enable),
    .write_enable(write),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

  // a power-up state is arbitrary, so the checks start once the internal reset has acted
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  // schedule check
  always_ff @(posedge clk) begin
    if (checks_on && reset_n) begin
      assert (!(read && write))
        else $error("lag bank read and write in one cycle");
    end
  end

endmodule
