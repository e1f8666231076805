// BIST port of the four macros and their sticky fail bits. Commands are
// registered once and go to every macro at the same time. The read data of a
// checked command is compared in the register beside each macro and folded
// straight into the fail bits, so a fail bit rises four cycles after its
// command is on the port. In test mode the compare is held off.
module partition_bist (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic bist_en,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [8:0] bist_addr,
  input  logic bist_data,
  input  logic bist_check,
  input  logic bist_expect,
  input  logic bist_clear,
  input  logic [3:0][63:0] macro_word,
  output logic macro_bist_enable,
  output logic macro_memory_enable,
  output logic macro_write_enable,
  output logic macro_read_enable,
  output logic [8:0] macro_address,
  output logic [63:0] macro_write_data,
  output logic macro_bist_read,
  output logic [3:0] bist_fail
);

  logic data;
  logic check;
  logic expect_value;
  logic clear;
  logic check_access;
  logic expect_access;
  logic check_word;
  logic expect_word;

  // Command register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_bist_enable <= 1'b0;
      macro_memory_enable <= 1'b0;
      macro_write_enable <= 1'b0;
      macro_read_enable <= 1'b0;
      macro_address <= '0;
      data <= 1'b0;
      check <= 1'b0;
      expect_value <= 1'b0;
      clear <= 1'b0;
    end else begin
      macro_bist_enable <= bist_en;
      macro_memory_enable <= bist_men;
      macro_write_enable <= bist_wen;
      macro_read_enable <= bist_ren;
      macro_address <= bist_addr;
      data <= bist_data;
      check <= bist_check;
      expect_value <= bist_expect;
      clear <= bist_clear;
    end
  end

  assign macro_write_data = {64{data}};
  assign macro_bist_read = macro_bist_enable && macro_memory_enable && macro_read_enable;

  // Check and expected value in step with the macro access, then with the
  // registered read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_access <= 1'b0;
      expect_access <= 1'b0;
      check_word <= 1'b0;
      expect_word <= 1'b0;
    end else begin
      check_access <= check;
      expect_access <= expect_value;
      check_word <= check_access;
      expect_word <= expect_access;
    end
  end

  // Sticky fail bits. Each word is reduced to "any one" and "any zero"
  // beside its macro, so the expected value only picks between the two.
  for (genvar m = 0; m < 4; m++) begin : g_compare
    logic any_one;
    logic any_zero;

    assign any_one = |macro_word[m];
    assign any_zero = !(&macro_word[m]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bist_fail[m] <= 1'b0;
      end else begin
        bist_fail[m] <= (bist_fail[m] && !clear) || (check_word && !test_mode && (expect_word ? any_zero : any_one));
      end
    end
  end

endmodule
