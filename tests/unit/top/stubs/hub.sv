// Stand-in for the hub in the top's unit bench: runs the datapath from the
// configuration and the BIST hold, counts flush pulses, and can be held busy
module hub (
  input  logic             clk_track,
  input  logic             rst_n,
  input  logic             cfg_enable,
  input  logic             cfg_flush,
  input  logic [31:0]      cfg_track_en,
  input  logic             bist_hold,
  output logic             part_run,
  output logic             hub_idle,
  input  logic [3:0][2:0]  slot_track,
  input  logic [3:0][1:0]  slot_index,
  input  logic [3:0][1:0]  slot_state,
  input  logic [3:0][15:0] slot_count,
  input  logic [3:0][5:0]  slot_length,
  input  logic [3:0][1:0]  slot_flags,
  input  logic [3:0]       slot_epoch,
  input  logic [3:0]       slot_trigger,
  input  logic [3:0]       slot_newest,
  input  logic [3:0]       slot_sync,
  output logic [3:0]       cmd_valid,
  output logic [3:0][2:0]  cmd_track,
  output logic [3:0][1:0]  cmd_slot,
  output logic [3:0]       cmd_drop,
  output logic [3:0]       rd_valid,
  output logic [3:0][2:0]  rd_track,
  output logic [3:0][1:0]  rd_slot,
  output logic [3:0][5:0]  rd_word,
  output logic [3:0]       rd_last,
  input  logic [3:0][63:0] rd_data,
  output logic             ecc_valid,
  input  logic             ecc_ready,
  output logic [63:0]      ecc_data,
  output logic [4:0]       ecc_track,
  output logic [15:0]      ecc_count,
  output logic             ecc_first,
  output logic             ecc_last,
  output logic [2:0]       ecc_flags
);

  int flush_count;
  logic hold_busy = 1'b0;
  logic flush_seen;
  logic [31:0] track_en_seen;

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      part_run <= 1'b0;
      hub_idle <= 1'b0;
      flush_seen <= 1'b0;
      track_en_seen <= '0;
    end else begin
      part_run <= cfg_enable && !bist_hold;
      hub_idle <= !cfg_enable && !part_run && !hold_busy;
      flush_seen <= cfg_flush;
      track_en_seen <= cfg_track_en;
    end
  end

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= 0;
    end else if (cfg_flush) begin
      flush_count <= flush_count + 1;
    end
  end

  // Flush is a single-cycle pulse
  always_ff @(posedge clk_track) begin
    if (rst_n && cfg_flush && flush_seen) begin
      $error("hub stub: cfg_flush high for two cycles");
    end
  end

  assign cmd_valid = '0;
  assign cmd_track = '0;
  assign cmd_slot = '0;
  assign cmd_drop = '0;
  assign rd_valid = '0;
  assign rd_track = '0;
  assign rd_slot = '0;
  assign rd_word = '0;
  assign rd_last = '0;
  assign ecc_valid = 1'b0;
  assign ecc_data = '0;
  assign ecc_track = '0;
  assign ecc_count = '0;
  assign ecc_first = 1'b0;
  assign ecc_last = 1'b0;
  assign ecc_flags = '0;

endmodule
