// Slot-state sender: one registered slot record a cycle, over all 32 slots in turn
module partition_slot_sender
  import deskew_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic [1:0] report_slot,
  input  logic [7:0][1:0] report_state,
  input  logic [7:0][15:0] report_count,
  input  logic [7:0][5:0] report_length,
  input  logic [7:0][1:0] report_flags,
  input  logic [7:0][6:0] report_words,
  input  logic [7:0] report_epoch,
  input  logic [7:0] report_newest,
  input  logic [7:0] all_allocated,
  input  logic [7:0] in_sync,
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
  logic [2:0] track;
  logic [7:0] three_length;
  logic written_enough;
  logic trigger;

  assign track = next_slot[4:2];
  assign report_slot = next_slot[1:0];

  // Erase trigger, for the newest slot of a full track once floor(3L/8) words
  // are written, or at once for a set under eight words
  assign three_length = 8'd3 * ({2'b00, report_length[track]} + 8'd1);
  assign written_enough = {1'b0, report_words[track]} >= {3'b000, three_length[7:3]} || report_length[track] < 6'd7;
  assign trigger = report_state[track] == SLOT_WRITING && all_allocated[track] && report_newest[track] && written_enough;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_slot <= '0;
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
      next_slot <= next_slot + 5'd1;
      slot_track <= track;
      slot_index <= next_slot[1:0];
      slot_state <= report_state[track];
      slot_count <= report_count[track];
      slot_length <= report_length[track];
      slot_flags <= report_flags[track];
      slot_epoch <= report_epoch[track];
      slot_trigger <= trigger;
      slot_newest <= report_newest[track];
      slot_sync <= in_sync[track];
    end
  end

endmodule
