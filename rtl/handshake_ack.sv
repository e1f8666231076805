// Acknowledging half of a four-phase handshake
module handshake_ack (
  input  logic clk,
  input  logic rst_n,
  input  logic req_async,
  input  logic answer,
  output logic request,
  output logic ack
);

  logic req;
  logic req_was_low;

  cdc_sync #(
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_async),
    .q(req)
  );

  // New request only after the request was seen low since reset
  assign request = req && req_was_low;

  // An answer to a request that has already been withdrawn raises nothing,
  // so a requester that was reset meanwhile never sees a stray acknowledge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_was_low <= 1'b0;
      ack <= 1'b0;
    end else begin
      req_was_low <= !req;
      if (!req) begin
        ack <= 1'b0;
      end else if (answer) begin
        ack <= 1'b1;
      end
    end
  end

endmodule
