// Even and odd CRC-16 of one set, one byte of each per cycle
module track_crc_check (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic word_valid,
  input  logic [1:0] word_kind,
  input  logic [31:0] word_data,
  input  logic word_invalid,
  output logic check_valid,
  output logic even_bad,
  output logic odd_bad
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_CHECK = 2'd2;

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    logic feedback;
    value = crc;
    for (int i = 7; i >= 0; i--) begin
      feedback = value[15] ^ data[i];
      value = {value[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return value;
  endfunction

  logic [15:0] crc_even;
  logic [15:0] crc_odd;
  logic second_half;
  logic any_invalid;
  logic [7:0] even_byte;
  logic [7:0] odd_byte;
  logic first_half;
  logic start;
  logic crc_clk;

  // Bytes 0 and 1 of the word first, then bytes 2 and 3
  assign first_half = word_valid && word_kind == KIND_DATA;
  assign even_byte = second_half ? word_data[15:8] : word_data[31:24];
  assign odd_byte = second_half ? word_data[7:0] : word_data[23:16];

  assign start = word_valid && word_kind == KIND_HEADER;

  // CRC registers, clocked only at the start of a set and on payload bytes
  clock_gate u_crc_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(start || first_half || second_half),
    .test_enable(scan_en),
    .gated_clk(crc_clk)
  );

  always_ff @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_even <= 16'hFFFF;
      crc_odd <= 16'hFFFF;
    end else if (start) begin
      crc_even <= 16'hFFFF;
      crc_odd <= 16'hFFFF;
    end else begin
      crc_even <= crc16_byte(crc_even, even_byte);
      crc_odd <= crc16_byte(crc_odd, odd_byte);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      any_invalid <= 1'b0;
    end else if (start) begin
      second_half <= 1'b0;
      any_invalid <= 1'b0;
    end else begin
      second_half <= first_half;
      if (first_half) begin
        any_invalid <= any_invalid || word_invalid;
      end
    end
  end

  // Verdict on the CRC codeword
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      even_bad <= 1'b0;
      odd_bad <= 1'b0;
    end else begin
      check_valid <= word_valid && word_kind == KIND_CHECK;
      if (word_valid && word_kind == KIND_CHECK) begin
        even_bad <= any_invalid || word_invalid || crc_even != word_data[31:16];
        odd_bad <= any_invalid || word_invalid || crc_odd != word_data[15:0];
      end
    end
  end

endmodule
