// Read data of the four macros, the test-mode copies of their write data and
// the rd_data output register. In test mode every macro's read data is
// replaced by the last word written to it, so no unknown value from a macro
// reaches a scan chain.
module partition_read_port (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] write,
  input  logic [3:0][63:0] write_data,
  input  logic [3:0][63:0] macro_data,
  input  logic read,
  input  logic [1:0] read_macro,
  output logic [63:0] rd_data
);

  logic [3:0][63:0] write_copy;
  logic read_done;
  logic [1:0] done_macro;
  logic output_clk;

  // Copies of the last written word
  for (genvar m = 0; m < 4; m++) begin : g_copy
    logic copy_clk;
    logic [63:0] copy;

    clock_gate u_copy_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(write[m]),
      .test_enable(scan_en),
      .gated_clk(copy_clk)
    );

    always_ff @(posedge copy_clk or negedge rst_n) begin
      if (!rst_n) begin
        copy <= '0;
      end else begin
        copy <= write_data[m];
      end
    end

    assign write_copy[m] = copy;
  end

  // Macro access of the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      done_macro <= '0;
    end else begin
      read_done <= read;
      done_macro <= read_macro;
    end
  end

  // Output register
  clock_gate u_output_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(read_done),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= test_mode ? write_copy[done_macro] : macro_data[done_macro];
    end
  end

endmodule
