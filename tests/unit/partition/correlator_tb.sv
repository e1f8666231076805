// Unit bench of track_correlator against a plain full-window model
`timescale 1ns / 1ps

module correlator_tb #(
  parameter int WINDOW_BITS = deskew_pkg::WINDOW
);
  import deskew_pkg::*;

  localparam int HISTORY_BITS = (WINDOW_BITS > 34) ? WINDOW_BITS : 34;
  localparam logic [WINDOW_BITS-1:0] FSYNC = FSYNC_PATTERN[WINDOW_BITS-1:0];
  localparam logic [WINDOW_BITS-1:0] BSYNC = BSYNC_PATTERN[WINDOW_BITS-1:0];
  localparam logic [WINDOW_BITS-1:0] RESYNC = RESYNC_PATTERN[WINDOW_BITS-1:0];

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic shift = 1'b0;
  logic bit_in = 1'b0;
  logic [5:0] threshold_fsync = 6'd4;
  logic [5:0] threshold_bsync = 6'd4;
  logic [5:0] threshold_resync = 6'd4;
  logic [HISTORY_BITS-1:0] history;
  logic hit_fsync;
  logic hit_bsync;
  logic hit_resync;

  always #5 clk = !clk;

  track_correlator #(
    .WINDOW_BITS(WINDOW_BITS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .shift(shift),
    .bit_in(bit_in),
    .threshold_fsync(threshold_fsync),
    .threshold_bsync(threshold_bsync),
    .threshold_resync(threshold_resync),
    .history(history),
    .hit_fsync(hit_fsync),
    .hit_bsync(hit_bsync),
    .hit_resync(hit_resync)
  );

  int errors = 0;
  int hits[3] = '{0, 0, 0};
  bit source[$];
  logic [WINDOW_BITS-1:0] window = '0;
  logic [2:0] expected = '0;

  function automatic int distance(input logic [WINDOW_BITS-1:0] a, input logic [WINDOW_BITS-1:0] b);
    int total = 0;
    for (int i = 0; i < WINDOW_BITS; i++) begin
      total += int'(a[i] ^ b[i]);
    end
    return total;
  endfunction

  // A pattern with a few bits flipped, most significant bit first
  task automatic push_pattern(input logic [WINDOW_BITS-1:0] pattern, input int flips);
    logic [WINDOW_BITS-1:0] value = pattern;
    for (int f = 0; f < flips; f++) begin
      value[$urandom % WINDOW_BITS] ^= 1'b1;
    end
    for (int i = WINDOW_BITS - 1; i >= 0; i--) begin
      source.push_back(value[i]);
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    #1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < 200000; cycle++) begin
      @(negedge clk);
      if (hit_fsync !== expected[0] || hit_bsync !== expected[1] || hit_resync !== expected[2]) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR at %0t: hits %b%b%b, expected %b", $time, hit_resync, hit_bsync, hit_fsync, expected);
        end
      end
      hits[0] += int'(hit_fsync);
      hits[1] += int'(hit_bsync);
      hits[2] += int'(hit_resync);
      if (shift) begin
        window = {window[WINDOW_BITS-2:0], bit_in};
      end

      if (source.size() == 0) begin
        case ($urandom % 4)
          0: push_pattern(FSYNC, int'($urandom % 7));
          1: push_pattern(BSYNC, int'($urandom % 7));
          2: push_pattern(RESYNC, int'($urandom % 7));
          default: begin
            for (int i = 0; i < 20; i++) begin
              source.push_back(1'($urandom));
            end
          end
        endcase
      end
      if ($urandom % 500 == 0) begin
        threshold_fsync = 6'($urandom % 9);
        threshold_bsync = 6'($urandom % 9);
        threshold_resync = 6'($urandom % 9);
      end
      shift = ($urandom % 4) != 0;
      bit_in = shift ? source.pop_front() : 1'($urandom);
      expected[0] = distance(window, FSYNC) <= int'(threshold_fsync);
      expected[1] = distance(window, BSYNC) <= int'(threshold_bsync);
      expected[2] = distance(window, RESYNC) <= int'(threshold_resync);
    end
    if (hits[0] == 0 || hits[1] == 0 || hits[2] == 0) begin
      errors++;
      $display("ERROR: a pattern was never hit");
    end
    if (errors == 0) begin
      $display("BENCH PASS: window %0d, hits %0d %0d %0d", WINDOW_BITS, hits[0], hits[1], hits[2]);
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
