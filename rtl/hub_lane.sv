// Slot record lane of one partition
//
// We register the partition's record at the hub, compare its count with N in
// the next cycle and register the result, so the copy stores the count's
// relation to N and never the count itself. A result that is still in the
// lane when N advances is shifted by one, so what reaches the copy is always
// relative to the N of the cycle in which it is written. While N is reloaded
// a second subtractor keeps the lane's running oldest count, and in the pass
// that follows a new N we note which tracks vote for it.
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
  input  logic vote_active,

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
  output logic record_previous,
  output logic record_recent,
  output logic [3:0] record_equal,
  output logic record_far,
  output logic record_near,

  output logic scan_found,
  output logic [15:0] scan_oldest,
  output logic [3:0] vote_support,
  output logic [3:0] vote_present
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
  logic [15:0] difference;
  logic [15:0] scan_difference;
  logic older;
  logic previous;
  logic recent;
  logic [3:0] equal;
  logic far;
  logic near;
  logic near_advanced;
  logic scan_take;
  logic input_held;
  logic [7:0] support_tracks;
  logic [7:0] present_tracks;
  logic [7:0] support_next;
  logic [7:0] present_next;
  logic [3:0] support_sum;
  logic [3:0] present_sum;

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

  // Relation to N
  assign input_live = track_live[input_track];
  assign difference = input_count - next_count;
  assign older = difference[15] && (difference[14:0] != 15'd0);
  assign far = !older && (difference[15:2] != 14'd0);
  assign previous = (difference == 16'hFFFF);
  assign recent = (difference[15:2] == 14'h3FFF);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      equal[k] = (difference == 16'(k));
    end
  end

  // From N to N+3, and from N+1 to N+4 for a result shifted by an advance
  assign near = (difference[15:2] == 14'd0);
  assign near_advanced = (near && (difference[1:0] != 2'd0)) || (difference == 16'd4);

  // Running oldest count
  // In the vote pass only counts beyond N+3 are taken, which gives the next
  // candidate if this N is turned down.
  assign input_held = input_live && (input_state != SLOT_FREE);
  assign scan_difference = input_count - scan_oldest;
  assign scan_take = input_held && (scan_active || (vote_active && far))
                     && (scan_clear || !scan_found
                         || (scan_difference[15] && (scan_difference[14:0] != 15'd0)));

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

  // Vote for N
  // A track supports N when it holds or writes a set from N to N+3, and it
  // takes part when it holds or writes any set.
  always_comb begin
    support_next = scan_clear ? 8'd0 : support_tracks;
    present_next = scan_clear ? 8'd0 : present_tracks;
    if (vote_active && input_held) begin
      present_next[input_track] = 1'b1;
      if (near) begin
        support_next[input_track] = 1'b1;
      end
    end
  end

  always_comb begin
    support_sum = '0;
    present_sum = '0;
    for (int t = 0; t < 8; t++) begin
      support_sum = support_sum + 4'(support_tracks[t]);
      present_sum = present_sum + 4'(present_tracks[t]);
    end
  end

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      support_tracks <= '0;
      present_tracks <= '0;
      vote_support <= '0;
      vote_present <= '0;
    end else begin
      support_tracks <= support_next;
      present_tracks <= present_next;
      vote_support <= support_sum;
      vote_present <= present_sum;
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
      record_previous <= 1'b0;
      record_recent <= 1'b0;
      record_equal <= '0;
      record_far <= 1'b0;
      record_near <= 1'b0;
    end else begin
      record_valid <= 1'b1;
      record_track <= input_track;
      record_index <= input_index;
      record_state <= input_state;
      record_length <= input_length;
      record_flags <= input_flags;
      record_epoch <= input_epoch;
      record_trigger <= input_trigger;
      record_newest <= input_newest;
      record_sync <= input_sync;
      if (advance) begin
        record_older <= older || equal[0];
        record_previous <= equal[0];
        record_recent <= (recent && (difference[1:0] != 2'd0)) || equal[0];
        record_equal <= {1'b0, equal[3:1]};
        record_far <= 1'b0;
        record_near <= near_advanced;
      end else begin
        record_older <= older;
        record_previous <= previous;
        record_recent <= recent;
        record_equal <= equal;
        record_far <= far;
        record_near <= near;
      end
    end
  end

endmodule
