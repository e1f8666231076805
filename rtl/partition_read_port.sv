// Read data of the four macros and the rd_data output register. The macros'
// read data comes too late in the cycle for the four-way select, so each
// macro's word is first taken into a register beside it, and the output
// register selects among those a cycle later. In test mode the register
// beside a macro takes the macro's write data on every write instead, so it
// holds the last word written and no unknown value from a macro reaches a
// scan chain.
module partition_read_port (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] write,
  input  logic [3:0][63:0] write_data,
  input  logic [3:0] access,
  input  logic [3:0] read,
  input  logic [3:0][63:0] macro_data,
  output logic [3:0][63:0] macro_word,
  output logic [63:0] rd_data
);

  logic [3:0] access_done;
  logic [3:0] read_done;
  logic [3:0] read_ready;
  logic [63:0] selected;
  logic output_clk;

  // Macro accesses in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= '0;
      read_done <= '0;
      read_ready <= '0;
    end else begin
      access_done <= access;
      read_done <= read;
      read_ready <= read_done;
    end
  end

  // Registers beside the macros
  for (genvar m = 0; m < 4; m++) begin : g_word
    logic word_clk;
    logic [63:0] word;

    clock_gate u_word_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(test_mode ? write[m] : access_done[m]),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= test_mode ? write_data[m] : macro_data[m];
      end
    end

    assign macro_word[m] = word;
  end

  // Output register, with one select bit for each macro
  always_comb begin
    selected = '0;
    for (int m = 0; m < 4; m++) begin
      selected = selected | (macro_word[m] & {64{read_ready[m]}});
    end
  end

  clock_gate u_output_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(read_ready != 4'd0),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= selected;
    end
  end

endmodule
