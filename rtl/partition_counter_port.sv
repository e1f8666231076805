// Counter read port: select register, then the selected counter in cnt_data
module partition_counter_port (
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] cnt_track,
  input  logic [1:0] cnt_sel,
  output logic [1:0] counter_select,
  input  logic [7:0][15:0] counter_value,
  output logic [15:0] cnt_data
);

  logic [2:0] track;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track <= '0;
      counter_select <= '0;
      cnt_data <= '0;
    end else begin
      track <= cnt_track;
      counter_select <= cnt_sel;
      cnt_data <= counter_value[track];
    end
  end

endmodule
