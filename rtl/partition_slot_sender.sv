// Slot-state sender: one slot record a cycle, over all 32 slots in turn. At
// each edge every slice registers the record of slot next_slot[1:0] of its
// track, counting with a slot counter of its own, and a cycle later the
// sender takes the record of track next_slot[4:2] into the output register
// through a one-hot select. A record on the port therefore shows its slot as
// it was two edges before.
module partition_slot_sender
  import deskew_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [7:0][1:0] record_state,
  input  logic [7:0][15:0] record_count,
  input  logic [7:0][5:0] record_length,
  input  logic [7:0][1:0] record_flags,
  input  logic [7:0] record_epoch,
  input  logic [7:0] record_trigger,
  input  logic [7:0] record_newest,
  input  logic [7:0] record_sync,
  output logic [2:0] slot_track,
  output logic [1:0] slot_index,
  output logic [1:0] slot_state,
  output logic [15:0] slot_count,
  output logic [5:0] slot_length,
  output logic [1:0] slot_flags,
  output logic slot_epoch,
  output logic slot_trigger,
  output logic slot_newest,
  output logic slot_sync
);

  logic [4:0] next_slot;
  logic [2:0] select_track;
  logic [1:0] select_index;
  logic [7:0] track_select;
  logic [1:0] chosen_state;
  logic [15:0] chosen_count;
  logic [5:0] chosen_length;
  logic [1:0] chosen_flags;
  logic chosen_epoch;
  logic chosen_trigger;
  logic chosen_newest;
  logic chosen_sync;

  // Slot of the records now in the slices
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_slot <= '0;
      select_track <= '0;
      select_index <= '0;
      track_select <= '0;
    end else begin
      next_slot <= next_slot + 5'd1;
      select_track <= next_slot[4:2];
      select_index <= next_slot[1:0];
      track_select <= 8'b0000_0001 << next_slot[4:2];
    end
  end

  // Track select
  always_comb begin
    chosen_state = '0;
    chosen_count = '0;
    chosen_length = '0;
    chosen_flags = '0;
    chosen_epoch = 1'b0;
    chosen_trigger = 1'b0;
    chosen_newest = 1'b0;
    chosen_sync = 1'b0;
    for (int t = 0; t < 8; t++) begin
      chosen_state = chosen_state | (record_state[t] & {2{track_select[t]}});
      chosen_count = chosen_count | (record_count[t] & {16{track_select[t]}});
      chosen_length = chosen_length | (record_length[t] & {6{track_select[t]}});
      chosen_flags = chosen_flags | (record_flags[t] & {2{track_select[t]}});
      chosen_epoch = chosen_epoch | (record_epoch[t] & track_select[t]);
      chosen_trigger = chosen_trigger | (record_trigger[t] & track_select[t]);
      chosen_newest = chosen_newest | (record_newest[t] & track_select[t]);
      chosen_sync = chosen_sync | (record_sync[t] & track_select[t]);
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_track <= '0;
      slot_index <= '0;
      slot_state <= SLOT_FREE;
      slot_count <= '0;
      slot_length <= '0;
      slot_flags <= '0;
      slot_epoch <= 1'b0;
      slot_trigger <= 1'b0;
      slot_newest <= 1'b0;
      slot_sync <= 1'b0;
    end else begin
      slot_track <= select_track;
      slot_index <= select_index;
      slot_state <= chosen_state;
      slot_count <= chosen_count;
      slot_length <= chosen_length;
      slot_flags <= chosen_flags;
      slot_epoch <= chosen_epoch;
      slot_trigger <= chosen_trigger;
      slot_newest <= chosen_newest;
      slot_sync <= chosen_sync;
    end
  end

endmodule
