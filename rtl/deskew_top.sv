// Track deskew aligner: four partitions, the hub and the control and test logic.
// The track reset is synchronized and then pipelined by two registers. The
// second one is copied for every reset tree (each partition, the registers
// beside it, the hub and the control logic), so all of them leave reset in the
// same cycle. Test mode bypasses the pipeline so that the pin drives the resets. Configuration, counter select
// and BIST commands reach every partition through a register stage of its
// own, placed beside the partition's pins with its reset register, and the
// counter value and BIST fail bits come back through one.
module deskew_top (
  // Track clock, reset and inputs
  input  logic        clk_track,
  input  logic        rst_track_n,
  input  logic [31:0] trk_data,
  input  logic [31:0] trk_valid,

  // Output stream
  output logic        ecc_valid,
  input  logic        ecc_ready,
  output logic [63:0] ecc_data,
  output logic [4:0]  ecc_track,
  output logic [15:0] ecc_count,
  output logic        ecc_first,
  output logic        ecc_last,
  output logic [2:0]  ecc_flags,

  // AHB-Lite
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic        ahb_resp,

  // Test
  input  logic        clk_jtag,
  input  logic        rst_jtag_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // Resets and test mode
  logic test_mode;
  logic reset_synced;
  logic reset_stage;
  logic control_reset;
  logic hub_reset;
  logic track_rst_n;
  logic hub_rst_n;
  logic [3:0] part_rst_n;

  // Configuration shadow
  logic cfg_enable;
  logic cfg_flush;
  logic [5:0] cfg_thr_fsync;
  logic [5:0] cfg_thr_bsync;
  logic [5:0] cfg_thr_resync;
  logic [3:0] cfg_search;
  logic [31:0] cfg_track_en;
  logic [2:0] cnt_track;
  logic [1:0] cnt_sel;
  logic track_ready;

  // Crossings
  logic copy_req;
  logic copy_ack;
  logic copy_enable;
  logic copy_flush;
  logic [5:0] copy_thr_fsync;
  logic [5:0] copy_thr_bsync;
  logic [5:0] copy_thr_resync;
  logic [3:0] copy_search;
  logic [31:0] copy_track_en;
  logic count_req;
  logic count_ack;
  logic [6:0] count_address;
  logic count_released;
  logic [15:0] count_value;
  logic set_sent;
  logic fabric_bist_req;
  logic fabric_bist_ack;
  logic [17:0] fabric_bist_answer;
  logic jtag_bist_req;
  logic jtag_bist_ack;
  logic [17:0] jtag_bist_answer;

  // Memory BIST
  logic bist_hold;
  logic bist_en;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [8:0] bist_addr;
  logic bist_data;
  logic bist_expect;
  logic bist_clear;

  // Partition pipelines
  logic [3:0][5:0] part_thr_fsync;
  logic [3:0][5:0] part_thr_bsync;
  logic [3:0][5:0] part_thr_resync;
  logic [3:0][3:0] part_search;
  logic [3:0][7:0] part_track_en;
  logic [3:0][2:0] part_cnt_track;
  logic [3:0][1:0] part_cnt_sel;
  logic [3:0] part_bist_en;
  logic [3:0] part_bist_men;
  logic [3:0] part_bist_wen;
  logic [3:0] part_bist_ren;
  logic [3:0][8:0] part_bist_addr;
  logic [3:0] part_bist_data;
  logic [3:0] part_bist_expect;
  logic [3:0] part_bist_clear;

  // Partition outputs and hub commands
  logic part_run;
  logic hub_idle;
  logic [3:0][2:0] slot_track;
  logic [3:0][1:0] slot_index;
  logic [3:0][1:0] slot_state;
  logic [3:0][15:0] slot_count;
  logic [3:0][5:0] slot_length;
  logic [3:0][1:0] slot_flags;
  logic [3:0] slot_epoch;
  logic [3:0] slot_trigger;
  logic [3:0] slot_newest;
  logic [3:0] slot_sync;
  logic [3:0] cmd_valid;
  logic [3:0][2:0] cmd_track;
  logic [3:0][1:0] cmd_slot;
  logic [3:0] cmd_drop;
  logic [3:0] rd_valid;
  logic [3:0][2:0] rd_track;
  logic [3:0][1:0] rd_slot;
  logic [3:0][5:0] rd_word;
  logic [3:0] rd_last;
  logic [3:0][63:0] rd_data;
  logic [3:0][15:0] cnt_data;
  logic [3:0][3:0] bist_fail;
  logic [3:0][15:0] part_cnt_data;
  logic [3:0][3:0] part_bist_fail;

  // Track reset
  // Every pipeline register is cleared by the pin itself, so a reset reaches
  // every partition at once and only its release is synchronous.
  cdc_sync #(
    .RESET_VALUE(1'b0)
  ) u_reset_sync (
    .clk(clk_track),
    .rst_n(rst_track_n),
    .d(1'b1),
    .q(reset_synced)
  );

  always_ff @(posedge clk_track or negedge rst_track_n) begin
    if (!rst_track_n) begin
      reset_stage <= 1'b0;
      control_reset <= 1'b0;
      hub_reset <= 1'b0;
    end else begin
      reset_stage <= reset_synced;
      control_reset <= reset_stage;
      hub_reset <= reset_stage;
    end
  end

  assign track_rst_n = test_mode ? rst_track_n : control_reset;
  assign hub_rst_n = test_mode ? rst_track_n : hub_reset;

  // Revision. Each version bit has a tie-high and a tie-low cell of its own,
  // so a metal fix can change the version without new cells.
  logic [3:0] version;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_revision
    revision_bit #(
      .VALUE(deskew_pkg::VERSION[bit_index])
    ) u_bit (
      .value(version[bit_index])
    );
  end

  // Register block
  ahb_regs u_ahb_regs (
    .clk(clk_fabric),
    .rst_n(rst_fabric_n),
    .scan_en(scan_en),
    .version(version),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_rdata(ahb_rdata),
    .ahb_resp(ahb_resp),
    .track_ready_async(track_ready),
    .copy_req(copy_req),
    .copy_ack_async(copy_ack),
    .copy_enable(copy_enable),
    .copy_flush(copy_flush),
    .copy_thr_fsync(copy_thr_fsync),
    .copy_thr_bsync(copy_thr_bsync),
    .copy_thr_resync(copy_thr_resync),
    .copy_search(copy_search),
    .copy_track_en(copy_track_en),
    .count_req(count_req),
    .count_ack_async(count_ack),
    .count_address(count_address),
    .count_released(count_released),
    .count_value_async(count_value),
    .bist_req(fabric_bist_req),
    .bist_ack_async(fabric_bist_ack),
    .bist_answer_async(fabric_bist_answer)
  );

  // Configuration shadow and counter reads
  cfg_shadow u_cfg_shadow (
    .clk(clk_track),
    .rst_n(track_rst_n),
    .scan_en(scan_en),
    .copy_req_async(copy_req),
    .copy_ack(copy_ack),
    .copy_enable(copy_enable),
    .copy_flush(copy_flush),
    .copy_thr_fsync(copy_thr_fsync),
    .copy_thr_bsync(copy_thr_bsync),
    .copy_thr_resync(copy_thr_resync),
    .copy_search(copy_search),
    .copy_track_en(copy_track_en),
    .count_req_async(count_req),
    .count_ack(count_ack),
    .count_address(count_address),
    .count_released(count_released),
    .count_value(count_value),
    .cfg_enable(cfg_enable),
    .cfg_flush(cfg_flush),
    .cfg_thr_fsync(cfg_thr_fsync),
    .cfg_thr_bsync(cfg_thr_bsync),
    .cfg_thr_resync(cfg_thr_resync),
    .cfg_search(cfg_search),
    .cfg_track_en(cfg_track_en),
    .cnt_track(cnt_track),
    .cnt_sel(cnt_sel),
    .cnt_data(part_cnt_data),
    .set_sent(set_sent),
    .track_ready(track_ready)
  );

  // Memory BIST
  mbist_engine u_mbist_engine (
    .clk(clk_track),
    .rst_n(track_rst_n),
    .scan_en(scan_en),
    .fabric_req_async(fabric_bist_req),
    .fabric_ack(fabric_bist_ack),
    .fabric_answer(fabric_bist_answer),
    .jtag_req_async(jtag_bist_req),
    .jtag_ack(jtag_bist_ack),
    .jtag_answer(jtag_bist_answer),
    .cfg_enable(cfg_enable),
    .hub_idle(hub_idle),
    .bist_hold(bist_hold),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(part_bist_fail)
  );

  // Test access port
  jtag_tap u_jtag_tap (
    .clk(clk_jtag),
    .rst_n(rst_jtag_n),
    .version(version),
    .tms(jtag_tms),
    .tdi(jtag_tdi),
    .tdo(jtag_tdo),
    .test_mode(test_mode),
    .track_ready_async(track_ready),
    .bist_req(jtag_bist_req),
    .bist_ack_async(jtag_bist_ack),
    .bist_answer_async(jtag_bist_answer)
  );

  // Partition pipelines
  for (genvar p = 0; p < 4; p++) begin : g_partition
    logic partition_reset;
    logic pipeline_reset;
    logic pipeline_rst_n;
    logic [5:0] thr_fsync;
    logic [5:0] thr_bsync;
    logic [5:0] thr_resync;
    logic [3:0] search;
    logic [7:0] track_en;
    logic [2:0] count_track;
    logic [1:0] count_sel;
    logic bist_en_q;
    logic bist_men_q;
    logic bist_wen_q;
    logic bist_ren_q;
    logic [8:0] bist_addr_q;
    logic bist_data_q;
    logic bist_expect_q;
    logic bist_clear_q;
    logic [15:0] count_data;
    logic [3:0] fail;

    // The partition's reset pin and the registers beside it have a final
    // stage each, so the pin sees a short wire and the local reset tree
    // stays out of its path.
    always_ff @(posedge clk_track or negedge rst_track_n) begin
      if (!rst_track_n) begin
        partition_reset <= 1'b0;
        pipeline_reset <= 1'b0;
      end else begin
        partition_reset <= reset_stage;
        pipeline_reset <= reset_stage;
      end
    end

    assign part_rst_n[p] = test_mode ? rst_track_n : partition_reset;
    assign pipeline_rst_n = test_mode ? rst_track_n : pipeline_reset;

    always_ff @(posedge clk_track or negedge pipeline_rst_n) begin
      if (!pipeline_rst_n) begin
        thr_fsync <= 6'd3;
        thr_bsync <= 6'd3;
        thr_resync <= 6'd3;
        search <= 4'd4;
        track_en <= '1;
        count_track <= '0;
        count_sel <= '0;
        bist_en_q <= 1'b0;
        bist_men_q <= 1'b0;
        bist_wen_q <= 1'b0;
        bist_ren_q <= 1'b0;
        bist_addr_q <= '0;
        bist_data_q <= 1'b0;
        bist_expect_q <= 1'b0;
        bist_clear_q <= 1'b0;
        count_data <= '0;
        fail <= '0;
      end else begin
        thr_fsync <= cfg_thr_fsync;
        thr_bsync <= cfg_thr_bsync;
        thr_resync <= cfg_thr_resync;
        search <= cfg_search;
        track_en <= cfg_track_en[8*p +: 8];
        count_track <= cnt_track;
        count_sel <= cnt_sel;
        bist_en_q <= bist_en;
        bist_men_q <= bist_men;
        bist_wen_q <= bist_wen;
        bist_ren_q <= bist_ren;
        bist_addr_q <= bist_addr;
        bist_data_q <= bist_data;
        bist_expect_q <= bist_expect;
        bist_clear_q <= bist_clear;
        count_data <= cnt_data[p];
        fail <= bist_fail[p];
      end
    end

    assign part_thr_fsync[p] = thr_fsync;
    assign part_thr_bsync[p] = thr_bsync;
    assign part_thr_resync[p] = thr_resync;
    assign part_search[p] = search;
    assign part_track_en[p] = track_en;
    assign part_cnt_track[p] = count_track;
    assign part_cnt_sel[p] = count_sel;
    assign part_bist_en[p] = bist_en_q;
    assign part_bist_men[p] = bist_men_q;
    assign part_bist_wen[p] = bist_wen_q;
    assign part_bist_ren[p] = bist_ren_q;
    assign part_bist_addr[p] = bist_addr_q;
    assign part_bist_data[p] = bist_data_q;
    assign part_bist_expect[p] = bist_expect_q;
    assign part_bist_clear[p] = bist_clear_q;
    assign part_cnt_data[p] = count_data;
    assign part_bist_fail[p] = fail;
  end

  // Hub
  hub u_hub (
    .clk_track(clk_track),
    .rst_n(hub_rst_n),
    .cfg_enable(cfg_enable),
    .cfg_flush(cfg_flush),
    .cfg_track_en(cfg_track_en),
    .bist_hold(bist_hold),
    .part_run(part_run),
    .hub_idle(hub_idle),
    .slot_track(slot_track),
    .slot_index(slot_index),
    .slot_state(slot_state),
    .slot_count(slot_count),
    .slot_length(slot_length),
    .slot_flags(slot_flags),
    .slot_epoch(slot_epoch),
    .slot_trigger(slot_trigger),
    .slot_newest(slot_newest),
    .slot_sync(slot_sync),
    .cmd_valid(cmd_valid),
    .cmd_track(cmd_track),
    .cmd_slot(cmd_slot),
    .cmd_drop(cmd_drop),
    .rd_valid(rd_valid),
    .rd_track(rd_track),
    .rd_slot(rd_slot),
    .rd_word(rd_word),
    .rd_last(rd_last),
    .rd_data(rd_data),
    .ecc_valid(ecc_valid),
    .ecc_ready(ecc_ready),
    .ecc_data(ecc_data),
    .ecc_track(ecc_track),
    .ecc_count(ecc_count),
    .ecc_first(ecc_first),
    .ecc_last(ecc_last),
    .ecc_flags(ecc_flags),
    .set_sent(set_sent)
  );

  // Partitions
  // Every BIST read is checked, so bist_check takes the read enable's register.
  deskew_partition u_partition_0 (
    .clk_track(clk_track),
    .rst_track_n(part_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:0]),
    .scan_out(),
    .trk_data(trk_data[7:0]),
    .trk_valid(trk_valid[7:0]),
    .cfg_run(part_run),
    .cfg_track_en(part_track_en[0]),
    .cfg_thr_fsync(part_thr_fsync[0]),
    .cfg_thr_bsync(part_thr_bsync[0]),
    .cfg_thr_resync(part_thr_resync[0]),
    .cfg_search(part_search[0]),
    .slot_track(slot_track[0]),
    .slot_index(slot_index[0]),
    .slot_state(slot_state[0]),
    .slot_count(slot_count[0]),
    .slot_length(slot_length[0]),
    .slot_flags(slot_flags[0]),
    .slot_epoch(slot_epoch[0]),
    .slot_trigger(slot_trigger[0]),
    .slot_newest(slot_newest[0]),
    .slot_sync(slot_sync[0]),
    .cmd_valid(cmd_valid[0]),
    .cmd_track(cmd_track[0]),
    .cmd_slot(cmd_slot[0]),
    .cmd_drop(cmd_drop[0]),
    .rd_valid(rd_valid[0]),
    .rd_track(rd_track[0]),
    .rd_slot(rd_slot[0]),
    .rd_word(rd_word[0]),
    .rd_last(rd_last[0]),
    .rd_data(rd_data[0]),
    .cnt_track(part_cnt_track[0]),
    .cnt_sel(part_cnt_sel[0]),
    .cnt_data(cnt_data[0]),
    .bist_en(part_bist_en[0]),
    .bist_men(part_bist_men[0]),
    .bist_wen(part_bist_wen[0]),
    .bist_ren(part_bist_ren[0]),
    .bist_addr(part_bist_addr[0]),
    .bist_data(part_bist_data[0]),
    .bist_check(part_bist_ren[0]),
    .bist_expect(part_bist_expect[0]),
    .bist_clear(part_bist_clear[0]),
    .bist_fail(bist_fail[0]),
    .spare_in('0),
    .spare_out()
  );

  deskew_partition u_partition_1 (
    .clk_track(clk_track),
    .rst_track_n(part_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:6]),
    .scan_out(),
    .trk_data(trk_data[15:8]),
    .trk_valid(trk_valid[15:8]),
    .cfg_run(part_run),
    .cfg_track_en(part_track_en[1]),
    .cfg_thr_fsync(part_thr_fsync[1]),
    .cfg_thr_bsync(part_thr_bsync[1]),
    .cfg_thr_resync(part_thr_resync[1]),
    .cfg_search(part_search[1]),
    .slot_track(slot_track[1]),
    .slot_index(slot_index[1]),
    .slot_state(slot_state[1]),
    .slot_count(slot_count[1]),
    .slot_length(slot_length[1]),
    .slot_flags(slot_flags[1]),
    .slot_epoch(slot_epoch[1]),
    .slot_trigger(slot_trigger[1]),
    .slot_newest(slot_newest[1]),
    .slot_sync(slot_sync[1]),
    .cmd_valid(cmd_valid[1]),
    .cmd_track(cmd_track[1]),
    .cmd_slot(cmd_slot[1]),
    .cmd_drop(cmd_drop[1]),
    .rd_valid(rd_valid[1]),
    .rd_track(rd_track[1]),
    .rd_slot(rd_slot[1]),
    .rd_word(rd_word[1]),
    .rd_last(rd_last[1]),
    .rd_data(rd_data[1]),
    .cnt_track(part_cnt_track[1]),
    .cnt_sel(part_cnt_sel[1]),
    .cnt_data(cnt_data[1]),
    .bist_en(part_bist_en[1]),
    .bist_men(part_bist_men[1]),
    .bist_wen(part_bist_wen[1]),
    .bist_ren(part_bist_ren[1]),
    .bist_addr(part_bist_addr[1]),
    .bist_data(part_bist_data[1]),
    .bist_check(part_bist_ren[1]),
    .bist_expect(part_bist_expect[1]),
    .bist_clear(part_bist_clear[1]),
    .bist_fail(bist_fail[1]),
    .spare_in('0),
    .spare_out()
  );

  deskew_partition u_partition_2 (
    .clk_track(clk_track),
    .rst_track_n(part_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[17:12]),
    .scan_out(),
    .trk_data(trk_data[23:16]),
    .trk_valid(trk_valid[23:16]),
    .cfg_run(part_run),
    .cfg_track_en(part_track_en[2]),
    .cfg_thr_fsync(part_thr_fsync[2]),
    .cfg_thr_bsync(part_thr_bsync[2]),
    .cfg_thr_resync(part_thr_resync[2]),
    .cfg_search(part_search[2]),
    .slot_track(slot_track[2]),
    .slot_index(slot_index[2]),
    .slot_state(slot_state[2]),
    .slot_count(slot_count[2]),
    .slot_length(slot_length[2]),
    .slot_flags(slot_flags[2]),
    .slot_epoch(slot_epoch[2]),
    .slot_trigger(slot_trigger[2]),
    .slot_newest(slot_newest[2]),
    .slot_sync(slot_sync[2]),
    .cmd_valid(cmd_valid[2]),
    .cmd_track(cmd_track[2]),
    .cmd_slot(cmd_slot[2]),
    .cmd_drop(cmd_drop[2]),
    .rd_valid(rd_valid[2]),
    .rd_track(rd_track[2]),
    .rd_slot(rd_slot[2]),
    .rd_word(rd_word[2]),
    .rd_last(rd_last[2]),
    .rd_data(rd_data[2]),
    .cnt_track(part_cnt_track[2]),
    .cnt_sel(part_cnt_sel[2]),
    .cnt_data(cnt_data[2]),
    .bist_en(part_bist_en[2]),
    .bist_men(part_bist_men[2]),
    .bist_wen(part_bist_wen[2]),
    .bist_ren(part_bist_ren[2]),
    .bist_addr(part_bist_addr[2]),
    .bist_data(part_bist_data[2]),
    .bist_check(part_bist_ren[2]),
    .bist_expect(part_bist_expect[2]),
    .bist_clear(part_bist_clear[2]),
    .bist_fail(bist_fail[2]),
    .spare_in('0),
    .spare_out()
  );

  deskew_partition u_partition_3 (
    .clk_track(clk_track),
    .rst_track_n(part_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:18]),
    .scan_out(),
    .trk_data(trk_data[31:24]),
    .trk_valid(trk_valid[31:24]),
    .cfg_run(part_run),
    .cfg_track_en(part_track_en[3]),
    .cfg_thr_fsync(part_thr_fsync[3]),
    .cfg_thr_bsync(part_thr_bsync[3]),
    .cfg_thr_resync(part_thr_resync[3]),
    .cfg_search(part_search[3]),
    .slot_track(slot_track[3]),
    .slot_index(slot_index[3]),
    .slot_state(slot_state[3]),
    .slot_count(slot_count[3]),
    .slot_length(slot_length[3]),
    .slot_flags(slot_flags[3]),
    .slot_epoch(slot_epoch[3]),
    .slot_trigger(slot_trigger[3]),
    .slot_newest(slot_newest[3]),
    .slot_sync(slot_sync[3]),
    .cmd_valid(cmd_valid[3]),
    .cmd_track(cmd_track[3]),
    .cmd_slot(cmd_slot[3]),
    .cmd_drop(cmd_drop[3]),
    .rd_valid(rd_valid[3]),
    .rd_track(rd_track[3]),
    .rd_slot(rd_slot[3]),
    .rd_word(rd_word[3]),
    .rd_last(rd_last[3]),
    .rd_data(rd_data[3]),
    .cnt_track(part_cnt_track[3]),
    .cnt_sel(part_cnt_sel[3]),
    .cnt_data(cnt_data[3]),
    .bist_en(part_bist_en[3]),
    .bist_men(part_bist_men[3]),
    .bist_wen(part_bist_wen[3]),
    .bist_ren(part_bist_ren[3]),
    .bist_addr(part_bist_addr[3]),
    .bist_data(part_bist_data[3]),
    .bist_check(part_bist_ren[3]),
    .bist_expect(part_bist_expect[3]),
    .bist_clear(part_bist_clear[3]),
    .bist_fail(bist_fail[3]),
    .spare_in('0),
    .spare_out()
  );

  // Chains are stitched after placement
  assign scan_out = 32'd0;

endmodule
