// Status counters of one track, 16 bits, saturating
module track_counters (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic sync_loss,
  input  logic resync,
  input  logic even_bad,
  input  logic odd_bad,
  input  logic drop_set,
  input  logic drop_command,
  input  logic [1:0] select,
  output logic [15:0] value
);

  logic [3:0][1:0] increment;
  logic [3:0][15:0] count;

  // Counter 0 sync losses, 1 resyncs, 2 bad codewords, 3 dropped sets. The
  // events are registered first to keep the framing logic off the adders.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment[0] <= {1'b0, sync_loss};
      increment[1] <= {1'b0, resync};
      increment[2] <= {even_bad && odd_bad, even_bad ^ odd_bad};
      increment[3] <= {drop_set && drop_command, drop_set ^ drop_command};
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_counter
    logic [15:0] total;
    logic [16:0] sum;
    logic count_clk;

    assign sum = {1'b0, total} + {15'd0, increment[c]};

    clock_gate u_count_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(increment[c] != 2'd0),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        total <= '0;
      end else begin
        total <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end

    assign count[c] = total;
  end

  assign value = count[select];

endmodule
