// Requesting half of a four-phase handshake
module handshake_req (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic peer_in_reset,
  input  logic ack_async,
  output logic req,
  output logic busy,
  output logic done,
  output logic withdrawn
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t state;
  logic ack;

  // The synchronizer resets to 1 and we leave reset in RELEASE, so an
  // acknowledge still high from before our own reset is waited out and never
  // taken as the answer to a new request.
  cdc_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ack_async),
    .q(ack)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RELEASE;
      req <= 1'b0;
      done <= 1'b0;
      withdrawn <= 1'b0;
    end else begin
      done <= 1'b0;
      withdrawn <= 1'b0;
      case (state)
        IDLE: begin
          if (start && peer_in_reset) begin
            withdrawn <= 1'b1;
            state <= RELEASE;
          end else if (start) begin
            req <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          // A peer reset wins over a late acknowledge, whose held answer the
          // reset may already have cleared.
          if (peer_in_reset) begin
            req <= 1'b0;
            withdrawn <= 1'b1;
            state <= RELEASE;
          end else if (ack) begin
            req <= 1'b0;
            done <= 1'b1;
            state <= RELEASE;
          end
        end
        default: begin
          if (!ack) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign busy = state != IDLE;

endmodule
