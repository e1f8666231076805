// Header check, word packing and pending write of one track. A trusted header
// allocates a slot, and each pair of data codewords then forms one 64-bit word
// in the pending-write register until the arbiter takes it. A free of the slot
// being written abandons the rest of the set's writes.
module track_framer
  import deskew_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enabled,
  input  logic word_valid,
  input  logic [1:0] word_kind,
  input  logic [6:0] word_index,
  input  logic [31:0] word_data,
  input  logic word_invalid,
  input  logic check_valid,
  input  logic [3:0] free_mask,
  input  logic write_grant,
  input  logic free_found,
  input  logic [1:0] free_slot,
  output logic header_accept,
  output logic [15:0] header_count,
  output logic [5:0] header_length,
  output logic header_reject,
  output logic drop_set,
  output logic [5:0] set_length,
  output logic check_write,
  output logic complete,
  output logic [1:0] write_slot,
  output logic [6:0] set_words,
  output logic pending_valid,
  output logic pending_load,
  output logic pending_next,
  output logic [1:0] pending_slot,
  output logic [5:0] pending_word,
  output logic [63:0] pending_data
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;

  function automatic logic [7:0] crc8(input logic [23:0] data);
    logic [7:0] value;
    logic feedback;
    value = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      feedback = value[7] ^ data[i];
      value = {value[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return value;
  endfunction

  logic header_valid;
  logic header_trusted;
  logic pending_held;
  logic write_active;
  logic set_checked;
  logic [31:0] even_half;
  logic even_clk;
  logic pending_clk;
  logic push_even;
  logic push_odd;

  // Header check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      header_trusted <= 1'b0;
    end else begin
      header_valid <= enabled && word_valid && word_kind == KIND_HEADER;
      header_trusted <= !word_invalid && word_data[9:8] == HEADER_FORMAT && crc8(word_data[31:8]) == word_data[7:0];
    end
  end

  // The decoder still holds the header in the cycle after the check
  assign header_count = word_data[31:16];
  assign header_length = word_data[15:10];
  assign header_accept = enabled && header_valid && header_trusted;
  assign header_reject = enabled && header_valid && !header_trusted;
  assign drop_set = header_accept && !free_found;

  // A dropped set is still framed to its end, so it needs its length too
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_length <= '0;
    end else if (header_accept) begin
      set_length <= header_length;
    end
  end

  // Set being written and its completion
  assign check_write = check_valid && write_active;
  assign complete = write_active && set_checked && set_words == {1'b0, set_length} + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_slot <= '0;
      set_words <= '0;
      set_checked <= 1'b0;
    end else if (!enabled) begin
      write_active <= 1'b0;
    end else if (header_accept) begin
      write_active <= free_found;
      write_slot <= free_slot;
      set_words <= '0;
      set_checked <= 1'b0;
    end else begin
      if (write_grant && write_active) begin
        set_words <= set_words + 7'd1;
      end

      if (check_write) begin
        set_checked <= 1'b1;
      end

      if (complete || free_mask[write_slot]) begin
        write_active <= 1'b0;
      end
    end
  end

  // Packing
  assign push_even = word_valid && word_kind == KIND_DATA && !word_index[0];
  assign push_odd = word_valid && word_kind == KIND_DATA && word_index[0];

  clock_gate u_even_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(push_even),
    .test_enable(scan_en),
    .gated_clk(even_clk)
  );

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_half <= '0;
    end else begin
      even_half <= word_data;
    end
  end

  clock_gate u_pending_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(push_odd),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_data <= '0;
      pending_word <= '0;
      pending_slot <= '0;
    end else begin
      pending_data <= {even_half, word_data};
      pending_word <= word_index[6:1];
      pending_slot <= write_slot;
    end
  end

  // Pending write, withheld at once when the track is disabled. The arbiter
  // picks its next write from pending_next, the flag after this edge unless
  // a grant takes the word, and pending_load, which keeps a newly packed word
  // whatever the grant.
  assign pending_load = push_odd;
  assign pending_next = enabled && (push_odd ? write_active && !free_mask[write_slot]
                                             : pending_held && !free_mask[pending_slot]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_held <= 1'b0;
    end else begin
      pending_held <= pending_next && (pending_load || !write_grant);
    end
  end

  assign pending_valid = pending_held && enabled;

  // The arbiter must take each word before the next one is packed, and the
  // last word of a set before the next header
  assert property (@(posedge clk) disable iff (!rst_n)
    !(push_odd && write_active && pending_valid) || write_grant);
  assert property (@(posedge clk) disable iff (!rst_n)
    !(header_accept && write_active));

endmodule
