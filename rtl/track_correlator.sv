// Sync pattern correlator of one track. The history register holds the last
// valid bits with the newest in bit 0, and its low WINDOW_BITS bits are the
// window. When a bit shifts in we also register the distance of the older
// WINDOW_BITS - 1 bits of the new window to each pattern, so the hit cycle
// only adds the newest bit's mismatch and compares with the threshold.
module track_correlator
  import deskew_pkg::*;
#(
  parameter int WINDOW_BITS = WINDOW,
  parameter int HISTORY_BITS = (WINDOW_BITS > 34) ? WINDOW_BITS : 34
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic shift,
  input  logic bit_in,
  input  logic [5:0] threshold_fsync,
  input  logic [5:0] threshold_bsync,
  input  logic [5:0] threshold_resync,
  output logic [HISTORY_BITS-1:0] history,
  output logic hit_fsync,
  output logic hit_bsync,
  output logic hit_resync
);

  localparam int DISTANCE_BITS = $clog2(WINDOW_BITS + 1);
  localparam logic [WINDOW_BITS-1:0] FSYNC = FSYNC_PATTERN[WINDOW_BITS-1:0];
  localparam logic [WINDOW_BITS-1:0] BSYNC = BSYNC_PATTERN[WINDOW_BITS-1:0];
  localparam logic [WINDOW_BITS-1:0] RESYNC = RESYNC_PATTERN[WINDOW_BITS-1:0];

  function automatic logic [DISTANCE_BITS-1:0] count_ones(input logic [WINDOW_BITS-2:0] bits);
    logic [DISTANCE_BITS-1:0] total;
    total = '0;
    for (int i = 0; i < WINDOW_BITS - 1; i++) begin
      total = total + DISTANCE_BITS'(bits[i]);
    end
    return total;
  endfunction

  // Distance of the older bits to an all-zero history, loaded at reset
  localparam logic [DISTANCE_BITS-1:0] RESET_FSYNC = count_ones(FSYNC[WINDOW_BITS-1:1]);
  localparam logic [DISTANCE_BITS-1:0] RESET_BSYNC = count_ones(BSYNC[WINDOW_BITS-1:1]);
  localparam logic [DISTANCE_BITS-1:0] RESET_RESYNC = count_ones(RESYNC[WINDOW_BITS-1:1]);

  logic window_clk;
  logic [WINDOW_BITS-1:0] window;
  logic [DISTANCE_BITS-1:0] older_fsync;
  logic [DISTANCE_BITS-1:0] older_bsync;
  logic [DISTANCE_BITS-1:0] older_resync;
  logic [DISTANCE_BITS:0] distance_fsync;
  logic [DISTANCE_BITS:0] distance_bsync;
  logic [DISTANCE_BITS:0] distance_resync;

  assign window = history[WINDOW_BITS-1:0];

  // History and lookahead, clocked only on valid bits
  clock_gate u_window_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(shift),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      older_fsync <= RESET_FSYNC;
      older_bsync <= RESET_BSYNC;
      older_resync <= RESET_RESYNC;
    end else begin
      history <= {history[HISTORY_BITS-2:0], bit_in};
      older_fsync <= count_ones(window[WINDOW_BITS-2:0] ^ FSYNC[WINDOW_BITS-1:1]);
      older_bsync <= count_ones(window[WINDOW_BITS-2:0] ^ BSYNC[WINDOW_BITS-1:1]);
      older_resync <= count_ones(window[WINDOW_BITS-2:0] ^ RESYNC[WINDOW_BITS-1:1]);
    end
  end

  // Newest bit and threshold compare
  assign distance_fsync = {1'b0, older_fsync} + (DISTANCE_BITS + 1)'(window[0] ^ FSYNC[0]);
  assign distance_bsync = {1'b0, older_bsync} + (DISTANCE_BITS + 1)'(window[0] ^ BSYNC[0]);
  assign distance_resync = {1'b0, older_resync} + (DISTANCE_BITS + 1)'(window[0] ^ RESYNC[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_fsync <= 1'b0;
      hit_bsync <= 1'b0;
      hit_resync <= 1'b0;
    end else begin
      hit_fsync <= distance_fsync <= (DISTANCE_BITS + 1)'(threshold_fsync);
      hit_bsync <= distance_bsync <= (DISTANCE_BITS + 1)'(threshold_bsync);
      hit_resync <= distance_resync <= (DISTANCE_BITS + 1)'(threshold_resync);
    end
  end

  // The lookahead distance, which the hit flops take, equals the straight
  // full-window distance in every cycle
  assert property (@(posedge clk) disable iff (!rst_n)
    distance_fsync == ($bits(distance_fsync))'($countones(window ^ FSYNC)));
  assert property (@(posedge clk) disable iff (!rst_n)
    distance_bsync == ($bits(distance_bsync))'($countones(window ^ BSYNC)));
  assert property (@(posedge clk) disable iff (!rst_n)
    distance_resync == ($bits(distance_resync))'($countones(window ^ RESYNC)));

endmodule
