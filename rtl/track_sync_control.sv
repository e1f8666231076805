// Framing of one track. Each valid bit is taken one cycle after it entered the
// correlator, together with its hit flags. We hunt for FSYNC, count out the
// header, the data codewords, the resync fields, the CRC codeword and the BSYNC
// field, and tell the decoder when a codeword is complete. A resync hit inside
// the search window restarts the framing of the next data codeword, and later
// positions are counted from that point.
module track_sync_control
  import deskew_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic enabled,
  input  logic bit_valid,
  input  logic hit_fsync,
  input  logic hit_bsync,
  input  logic hit_resync,
  input  logic [3:0] search,
  input  logic [5:0] set_length,
  input  logic header_reject,
  output logic codeword_done,
  output logic [1:0] codeword_kind,
  output logic [6:0] codeword_index,
  output logic resync_moved,
  output logic tail_missed,
  output logic in_sync
);

  typedef enum logic [2:0] {
    HUNT,
    HEADER,
    DATA,
    GAP,
    CHECK,
    TAIL
  } frame_state_t;

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_CHECK = 2'd2;

  frame_state_t state;
  logic [5:0] bit_count;
  logic [6:0] index;
  logic late_open;
  logic [6:0] field_end;
  logic [6:0] early_limit;
  logic [6:0] tail_limit;
  logic codeword_end;
  logic last_data;
  logic early_hit;
  logic late_hit;
  logic moved_early;
  logic moved_late;
  logic header_ended;
  logic hunt_hit;

  // Field limits, in bits already taken
  assign field_end = 7'(WINDOW - 1);
  assign early_limit = 7'(WINDOW - 1) - 7'(search);
  assign tail_limit = 7'(WINDOW - 1) + 7'(search);
  assign codeword_end = bit_count == 6'd32;
  assign last_data = index == {set_length, 1'b1};
  assign early_hit = hit_resync && {1'b0, bit_count} >= early_limit;
  assign late_hit = late_open && hit_resync;

  // Codeword strobe for the decoder
  always_comb begin
    codeword_done = 1'b0;
    codeword_kind = KIND_DATA;
    if (enabled && bit_valid && codeword_end) begin
      case (state)
        HEADER: begin
          codeword_done = 1'b1;
          codeword_kind = KIND_HEADER;
        end
        DATA: begin
          codeword_done = 1'b1;
          codeword_kind = KIND_DATA;
        end
        CHECK: begin
          codeword_done = 1'b1;
          codeword_kind = KIND_CHECK;
        end
        default: begin
          codeword_done = 1'b0;
        end
      endcase
    end
  end

  assign codeword_index = index;

  // Events for the counters
  assign moved_early = state == GAP && early_hit && {1'b0, bit_count} != field_end;
  assign moved_late = state == DATA && late_hit;
  assign resync_moved = enabled && bit_valid && (moved_early || moved_late);
  assign tail_missed = enabled && bit_valid && state == TAIL && !hit_bsync && {1'b0, bit_count} == tail_limit;

  // The header check answers two cycles after the header's last bit, so we
  // note an FSYNC hit on the bit in between and hunt on from there when the
  // header is rejected.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_ended <= 1'b0;
      hunt_hit <= 1'b0;
    end else begin
      header_ended <= enabled && bit_valid && state == HEADER && codeword_end;
      hunt_hit <= header_ended && bit_valid && hit_fsync;
    end
  end

  // Framing state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HUNT;
      bit_count <= '0;
      index <= '0;
      late_open <= 1'b0;
      in_sync <= 1'b0;
    end else if (!enabled) begin
      state <= HUNT;
      bit_count <= '0;
      late_open <= 1'b0;
      in_sync <= 1'b0;
    end else if (header_reject) begin
      late_open <= 1'b0;
      if (hunt_hit) begin
        state <= HEADER;
        bit_count <= bit_valid ? 6'd1 : 6'd0;
        in_sync <= 1'b1;
      end else if (bit_valid && hit_fsync) begin
        state <= HEADER;
        bit_count <= '0;
        in_sync <= 1'b1;
      end else begin
        state <= HUNT;
        bit_count <= '0;
        in_sync <= 1'b0;
      end
    end else if (bit_valid) begin
      case (state)
        HUNT: begin
          if (hit_fsync) begin
            state <= HEADER;
            bit_count <= '0;
            in_sync <= 1'b1;
          end
        end

        HEADER: begin
          if (codeword_end) begin
            state <= DATA;
            bit_count <= '0;
            index <= '0;
          end else begin
            bit_count <= bit_count + 6'd1;
          end
        end

        DATA: begin
          if (late_hit) begin
            bit_count <= '0;
            late_open <= 1'b0;
          end else if (codeword_end) begin
            bit_count <= '0;
            index <= index + 7'd1;
            if (last_data) begin
              state <= CHECK;
            end else if ((index + 7'd1) % 7'(RESYNC_SPACING) == 7'd0) begin
              state <= GAP;
            end
          end else begin
            bit_count <= bit_count + 6'd1;
            late_open <= late_open && (bit_count + 6'd1) < {2'b00, search};
          end
        end

        GAP: begin
          if (early_hit) begin
            state <= DATA;
            bit_count <= '0;
          end else if ({1'b0, bit_count} == field_end) begin
            state <= DATA;
            bit_count <= '0;
            late_open <= search != 4'd0;
          end else begin
            bit_count <= bit_count + 6'd1;
          end
        end

        CHECK: begin
          if (codeword_end) begin
            state <= TAIL;
            bit_count <= '0;
          end else begin
            bit_count <= bit_count + 6'd1;
          end
        end

        TAIL: begin
          if (hit_bsync && {1'b0, bit_count} >= early_limit) begin
            state <= HUNT;
          end else if ({1'b0, bit_count} == tail_limit) begin
            state <= HUNT;
            in_sync <= 1'b0;
          end else begin
            bit_count <= bit_count + 6'd1;
          end
        end

        default: begin
          state <= HUNT;
        end
      endcase
    end
  end

endmodule
