// Slot record lane of one partition
//
// We register the partition's record at the hub, compare its count with N in
// the next cycle and register the result, so the copy stores the count's
// relation to N and never the count itself. A result that is still in the
// lane when N advances is shifted by one, so what reaches the copy is always
// relative to the N of the cycle in which it is written. While N is reloaded
// the same subtractor compares against the lane's running oldest count.
module hub_lane (
  input  logic clk_track,
  input  logic rst_n,

  input  logic [2:0] slot_track,
  input  logic [1:0] slot_index,
  input  logic [1:0] slot_state,
  input  logic [15:0] slot_count,
  input  logic [5:0] slot_length,
  input  logic [1:0] slot_flags,
  input  logic slot_epoch,
  input  logic slot_trigger,
  input  logic slot_newest,
  input  logic slot_sync,

  input  logic [7:0] track_live,
  input  logic [15:0] next_count,
  input  logic advance,
  input  logic scan_active,
  input  logic scan_clear,

  output logic record_valid,
  output logic [2:0] record_track,
  output logic [1:0] record_index,
  output logic [1:0] record_state,
  output logic [5:0] record_length,
  output logic [1:0] record_flags,
  output logic record_epoch,
  output logic record_trigger,
  output logic record_newest,
  output logic record_sync,
  output logic record_older,
  output logic [3:0] record_equal,
  output logic record_far,

  output logic scan_found,
  output logic [15:0] scan_oldest
);

  import deskew_pkg::*;

  logic [2:0] input_track;
  logic [1:0] input_index;
  logic [1:0] input_state;
  logic [15:0] input_count;
  logic [5:0] input_length;
  logic [1:0] input_flags;
  logic input_epoch;
  logic input_trigger;
  logic input_newest;
  logic input_sync;

  logic input_live;
  logic [15:0] base;
  logic [15:0] difference;
  logic older;
  logic [3:0] equal;
  logic far;
  logic scan_take;

  // Input register
  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      input_track <= '0;
      input_index <= '0;
      input_state <= SLOT_FREE;
      input_count <= '0;
      input_length <= '0;
      input_flags <= '0;
      input_epoch <= 1'b0;
      input_trigger <= 1'b0;
      input_newest <= 1'b0;
      input_sync <= 1'b0;
    end else begin
      input_track <= slot_track;
      input_index <= slot_index;
      input_state <= slot_state;
      input_count <= slot_count;
      input_length <= slot_length;
      input_flags <= slot_flags;
      input_epoch <= slot_epoch;
      input_trigger <= slot_trigger;
      input_newest <= slot_newest;
      input_sync <= slot_sync;
    end
  end

  // Relation to N, or to the running oldest during a reload
  assign input_live = track_live[input_track];
  assign base = scan_active ? scan_oldest : next_count;
  assign difference = input_count - base;
  assign older = difference[15] && (difference[14:0] != 15'd0);
  assign far = !older && (difference[15:2] != 14'd0);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      equal[k] = (difference == 16'(k));
    end
  end

  // Running oldest count
  assign scan_take = scan_active && input_live && (input_state != SLOT_FREE)
                     && (scan_clear || !scan_found || older);

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      scan_found <= 1'b0;
      scan_oldest <= '0;
    end else if (scan_take) begin
      scan_found <= 1'b1;
      scan_oldest <= input_count;
    end else if (scan_clear) begin
      scan_found <= 1'b0;
    end
  end

  // Result register
  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_track <= '0;
      record_index <= '0;
      record_state <= SLOT_FREE;
      record_length <= '0;
      record_flags <= '0;
      record_epoch <= 1'b0;
      record_trigger <= 1'b0;
      record_newest <= 1'b0;
      record_sync <= 1'b0;
      record_older <= 1'b0;
      record_equal <= '0;
      record_far <= 1'b0;
    end else begin
      record_valid <= input_live;
      record_track <= input_track;
      record_index <= input_index;
      record_state <= input_state;
      record_length <= input_length;
      record_flags <= input_flags;
      record_epoch <= input_epoch;
      record_trigger <= input_trigger;
      record_newest <= input_newest;
      record_sync <= input_sync;
      if (scan_active) begin
        record_older <= 1'b0;
        record_equal <= '0;
        record_far <= 1'b0;
      end else if (advance) begin
        record_older <= older || equal[0];
        record_equal <= {1'b0, equal[3:1]};
        record_far <= 1'b0;
      end else begin
        record_older <= older;
        record_equal <= equal;
        record_far <= far;
      end
    end
  end

endmodule
