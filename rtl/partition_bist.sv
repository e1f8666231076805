// BIST port of the four macros and their sticky fail bits. Commands are
// registered once and go to every macro at the same time. The read data of a
// checked command is compared one cycle after the macro access, four bits
// at a time, and the groups are folded into the fail bits a cycle later. In
// test mode the compare is held off, so no unknown macro output is captured.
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
  input  logic [3:0][63:0] macro_data,
  output logic macro_bist_enable,
  output logic macro_memory_enable,
  output logic macro_write_enable,
  output logic macro_read_enable,
  output logic [8:0] macro_address,
  output logic [63:0] macro_write_data,
  output logic [3:0] bist_fail
);

  logic data;
  logic check;
  logic expect_value;
  logic clear;
  logic check_access;
  logic expect_access;
  logic [3:0][15:0] group_fail;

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

  // Check and expected value in step with the macro access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_access <= 1'b0;
      expect_access <= 1'b0;
    end else begin
      check_access <= check;
      expect_access <= expect_value;
    end
  end

  // The macro's read data arrives late in the cycle, so each group of four
  // bits is compared and registered before the groups are joined.
  for (genvar m = 0; m < 4; m++) begin : g_compare
    for (genvar g = 0; g < 16; g++) begin : g_group
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          group_fail[m][g] <= 1'b0;
        end else begin
          group_fail[m][g] <= check_access && !test_mode && macro_data[m][4*g +: 4] != {4{expect_access}};
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bist_fail[m] <= 1'b0;
      end else begin
        bist_fail[m] <= (bist_fail[m] && !clear) || group_fail[m] != 16'd0;
      end
    end
  end

endmodule
