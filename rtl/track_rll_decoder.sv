// 32/33 decoder with its output register
module track_rll_decoder
  import deskew_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic load,
  input  logic newer_bit,
  input  logic [33:0] history,
  input  logic [1:0] kind,
  input  logic [6:0] index,
  output logic word_valid,
  output logic [1:0] word_kind,
  output logic [6:0] word_index,
  output logic [31:0] word_data,
  output logic word_invalid
);

  function automatic logic has_zero_run(input logic [31:0] word);
    logic found;
    found = 1'b0;
    for (int start = 0; start <= 15; start++) begin
      if (word[start +: 17] == 17'd0) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  logic [32:0] codeword;
  logic [31:0] data;
  logic word_clk;

  // A bit that arrived at the last edge has already moved the history up by
  // one, so the completed codeword then sits one place higher.
  assign codeword = newer_bit ? history[33:1] : history[32:0];

  assign data = codeword[31:0] ^ (codeword[32] ? RLL_MASK : 32'h0);

  clock_gate u_word_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
      word_invalid <= 1'b0;
      word_kind <= '0;
      word_index <= '0;
    end else begin
      word_data <= data;
      word_invalid <= has_zero_run(data) != codeword[32];
      word_kind <= kind;
      word_index <= index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= load;
    end
  end

endmodule
