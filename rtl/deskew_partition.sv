// Partition of eight tracks with their four buffer macros. Every input but the
// clock, reset and test controls is registered at the edge, and every output
// leaves a flop. Macro m holds local tracks m and m + 4 at address
// {track[2], slot, word}.
module deskew_partition (
  input  logic clk_track,
  input  logic rst_track_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [5:0] scan_in,
  output logic [5:0] scan_out,
  input  logic [7:0] trk_data,
  input  logic [7:0] trk_valid,
  input  logic cfg_run,
  input  logic [7:0] cfg_track_en,
  input  logic [5:0] cfg_thr_fsync,
  input  logic [5:0] cfg_thr_bsync,
  input  logic [5:0] cfg_thr_resync,
  input  logic [3:0] cfg_search,
  output logic [2:0] slot_track,
  output logic [1:0] slot_index,
  output logic [1:0] slot_state,
  output logic [15:0] slot_count,
  output logic [5:0] slot_length,
  output logic [1:0] slot_flags,
  output logic slot_epoch,
  output logic slot_trigger,
  output logic slot_newest,
  output logic slot_sync,
  input  logic cmd_valid,
  input  logic [2:0] cmd_track,
  input  logic [1:0] cmd_slot,
  input  logic cmd_drop,
  input  logic rd_valid,
  input  logic [2:0] rd_track,
  input  logic [1:0] rd_slot,
  input  logic [5:0] rd_word,
  input  logic rd_last,
  output logic [63:0] rd_data,
  input  logic [2:0] cnt_track,
  input  logic [1:0] cnt_sel,
  output logic [15:0] cnt_data,
  input  logic bist_en,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [8:0] bist_addr,
  input  logic bist_data,
  input  logic bist_check,
  input  logic bist_expect,
  input  logic bist_clear,
  output logic [3:0] bist_fail,
  input  logic [3:0] spare_in,
  output logic [3:0] spare_out
);

  logic [7:0] track_run;
  logic [5:0] config_fsync;
  logic [5:0] config_bsync;
  logic [5:0] config_resync;
  logic [5:0] threshold_fsync;
  logic [5:0] threshold_bsync;
  logic [5:0] threshold_resync;
  logic [3:0] search;
  logic command_valid;
  logic [2:0] command_track;
  logic [1:0] command_slot;
  logic command_drop;
  logic read_last;
  logic [2:0] last_track;
  logic [1:0] last_slot;
  logic [7:0][3:0] command_free;
  logic [7:0][3:0] read_free;
  logic [7:0][3:0] free_slots;
  logic [7:0] drop_track;
  logic [3:0] read_macro;
  logic read_half;
  logic [1:0] read_slot;
  logic [5:0] read_word;

  logic [7:0] write_grant;
  logic [7:0] pending_valid;
  logic [7:0] pending_load;
  logic [7:0] pending_next;
  logic [7:0][1:0] pending_slot;
  logic [7:0][5:0] pending_word;
  logic [7:0][63:0] pending_data;
  logic [7:0][1:0] record_state;
  logic [7:0][15:0] record_count;
  logic [7:0][5:0] record_length;
  logic [7:0][1:0] record_flags;
  logic [7:0] record_epoch;
  logic [7:0] record_trigger;
  logic [7:0] record_newest;
  logic [7:0] record_sync;
  logic [1:0] counter_select;
  logic [7:0][15:0] counter_value;

  logic [3:0] macro_write;
  logic [3:0] memory_enable;
  logic [3:0] write_enable;
  logic [3:0] read_enable;
  logic [3:0][8:0] address;
  logic [3:0][63:0] write_data;
  logic [3:0][63:0] macro_data;
  logic [3:0][63:0] macro_word;
  logic bist_enable;
  logic bist_memory_enable;
  logic bist_write_enable;
  logic bist_read_enable;
  logic [8:0] bist_address;
  logic [63:0] bist_write_data;
  logic bist_read;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Spare ports for a later metal fix: inputs unread, outputs low
  assign spare_out = '0;

  // Boundary registers
  always_ff @(posedge clk_track or negedge rst_track_n) begin
    if (!rst_track_n) begin
      track_run <= '0;
      config_fsync <= '0;
      config_bsync <= '0;
      config_resync <= '0;
      search <= '0;
      command_valid <= 1'b0;
      command_track <= '0;
      command_slot <= '0;
      command_drop <= 1'b0;
      read_last <= 1'b0;
      last_track <= '0;
      last_slot <= '0;
      read_macro <= '0;
      read_half <= 1'b0;
      read_slot <= '0;
      read_word <= '0;
    end else begin
      track_run <= cfg_track_en & {8{cfg_run}};
      config_fsync <= cfg_thr_fsync;
      config_bsync <= cfg_thr_bsync;
      config_resync <= cfg_thr_resync;
      search <= cfg_search;
      command_valid <= cmd_valid;
      command_track <= cmd_track;
      command_slot <= cmd_slot;
      command_drop <= cmd_drop;
      read_last <= rd_valid && rd_last;
      last_track <= rd_track;
      last_slot <= rd_slot;
      read_macro <= rd_valid ? 4'b0001 << rd_track[1:0] : 4'b0000;
      read_half <= rd_track[2];
      read_slot <= rd_slot;
      read_word <= rd_word;
    end
  end

  // Thresholds a cycle after the boundary, in step with the copies of the
  // enable and the search window that every slice keeps
  always_ff @(posedge clk_track or negedge rst_track_n) begin
    if (!rst_track_n) begin
      threshold_fsync <= '0;
      threshold_bsync <= '0;
      threshold_resync <= '0;
    end else begin
      threshold_fsync <= config_fsync;
      threshold_bsync <= config_bsync;
      threshold_resync <= config_resync;
    end
  end

  // Slots freed by a command or by the last read of a set. They are decoded
  // for each track into a second register, because the slices lie too far
  // from the boundary for the decode and the wire in one cycle.
  always_comb begin
    command_free = '0;
    read_free = '0;
    if (command_valid) begin
      command_free[command_track][command_slot] = 1'b1;
    end
    if (read_last) begin
      read_free[last_track][last_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk_track or negedge rst_track_n) begin
    if (!rst_track_n) begin
      free_slots <= '0;
      drop_track <= '0;
    end else begin
      free_slots <= command_free | read_free;
      drop_track <= command_valid && command_drop ? 8'b0000_0001 << command_track : 8'b0000_0000;
    end
  end

  // Track slices
  for (genvar t = 0; t < 8; t++) begin : g_track
    track_slice u_slice (
      .clk(clk_track),
      .rst_n(rst_track_n),
      .scan_en(scan_en),
      .trk_data(trk_data[t]),
      .trk_valid(trk_valid[t]),
      .track_enable(track_run[t]),
      .threshold_fsync(threshold_fsync),
      .threshold_bsync(threshold_bsync),
      .threshold_resync(threshold_resync),
      .search_window(search),
      .free_mask(free_slots[t]),
      .drop_command(drop_track[t]),
      .write_grant(write_grant[t]),
      .pending_valid(pending_valid[t]),
      .pending_load(pending_load[t]),
      .pending_next(pending_next[t]),
      .pending_slot(pending_slot[t]),
      .pending_word(pending_word[t]),
      .pending_data(pending_data[t]),
      .record_state(record_state[t]),
      .record_count(record_count[t]),
      .record_length(record_length[t]),
      .record_flags(record_flags[t]),
      .record_epoch(record_epoch[t]),
      .record_trigger(record_trigger[t]),
      .record_newest(record_newest[t]),
      .record_sync(record_sync[t]),
      .counter_select(counter_select),
      .counter_value(counter_value[t])
    );
  end

  // Macros and their arbiters
  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic [1:0] grant;

    partition_macro_arbiter u_arbiter (
      .clk(clk_track),
      .rst_n(rst_track_n),
      .read(read_macro[m]),
      .read_address({read_half, read_slot, read_word}),
      .pending_valid({pending_valid[m + 4], pending_valid[m]}),
      .pending_load({pending_load[m + 4], pending_load[m]}),
      .pending_next({pending_next[m + 4], pending_next[m]}),
      .pending_slot({pending_slot[m + 4], pending_slot[m]}),
      .pending_word({pending_word[m + 4], pending_word[m]}),
      .pending_data({pending_data[m + 4], pending_data[m]}),
      .write_grant(grant),
      .write(macro_write[m]),
      .memory_enable(memory_enable[m]),
      .write_enable(write_enable[m]),
      .read_enable(read_enable[m]),
      .address(address[m]),
      .write_data(write_data[m])
    );

    assign write_grant[m] = grant[0];
    assign write_grant[m + 4] = grant[1];

    sram_512x64 u_sram (
      .clk(clk_track),
      .memory_enable(memory_enable[m]),
      .write_enable(write_enable[m]),
      .read_enable(read_enable[m]),
      .address(address[m]),
      .write_data(write_data[m]),
      .read_data(macro_data[m]),
      .bist_enable(bist_enable),
      .bist_memory_enable(bist_memory_enable),
      .bist_write_enable(bist_write_enable),
      .bist_read_enable(bist_read_enable),
      .bist_address(bist_address),
      .bist_write_data(bist_write_data)
    );
  end

  partition_read_port u_read_port (
    .clk(clk_track),
    .rst_n(rst_track_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .write(macro_write),
    .write_data(write_data),
    .access(read_macro | {4{bist_read}}),
    .read(read_macro),
    .macro_data(macro_data),
    .macro_word(macro_word),
    .rd_data(rd_data)
  );

  partition_bist u_bist (
    .clk(clk_track),
    .rst_n(rst_track_n),
    .test_mode(test_mode),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .macro_word(macro_word),
    .macro_bist_enable(bist_enable),
    .macro_memory_enable(bist_memory_enable),
    .macro_write_enable(bist_write_enable),
    .macro_read_enable(bist_read_enable),
    .macro_address(bist_address),
    .macro_write_data(bist_write_data),
    .macro_bist_read(bist_read),
    .bist_fail(bist_fail)
  );

  partition_slot_sender u_slot_sender (
    .clk(clk_track),
    .rst_n(rst_track_n),
    .record_state(record_state),
    .record_count(record_count),
    .record_length(record_length),
    .record_flags(record_flags),
    .record_epoch(record_epoch),
    .record_trigger(record_trigger),
    .record_newest(record_newest),
    .record_sync(record_sync),
    .slot_track(slot_track),
    .slot_index(slot_index),
    .slot_state(slot_state),
    .slot_count(slot_count),
    .slot_length(slot_length),
    .slot_flags(slot_flags),
    .slot_epoch(slot_epoch),
    .slot_trigger(slot_trigger),
    .slot_newest(slot_newest),
    .slot_sync(slot_sync)
  );

  partition_counter_port u_counter_port (
    .clk(clk_track),
    .rst_n(rst_track_n),
    .cnt_track(cnt_track),
    .cnt_sel(cnt_sel),
    .counter_select(counter_select),
    .counter_value(counter_value),
    .cnt_data(cnt_data)
  );

endmodule
