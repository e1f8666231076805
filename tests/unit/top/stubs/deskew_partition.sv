// Stand-in for a partition in the top's unit bench: input registers, a
// counter read port with the real latency, and four one-bit-wide memories
// behind the BIST port with sticky compare, so a March run can pass or fail
module deskew_partition (
  input  logic        clk_track,
  input  logic        rst_track_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out,
  input  logic [7:0]  trk_data,
  input  logic [7:0]  trk_valid,
  input  logic        cfg_run,
  input  logic [7:0]  cfg_track_en,
  input  logic [5:0]  cfg_thr_fsync,
  input  logic [5:0]  cfg_thr_bsync,
  input  logic [5:0]  cfg_thr_resync,
  input  logic [3:0]  cfg_search,
  output logic [2:0]  slot_track,
  output logic [1:0]  slot_index,
  output logic [1:0]  slot_state,
  output logic [15:0] slot_count,
  output logic [5:0]  slot_length,
  output logic [1:0]  slot_flags,
  output logic        slot_epoch,
  output logic        slot_trigger,
  output logic        slot_newest,
  output logic        slot_sync,
  input  logic        cmd_valid,
  input  logic [2:0]  cmd_track,
  input  logic [1:0]  cmd_slot,
  input  logic        cmd_drop,
  input  logic        rd_valid,
  input  logic [2:0]  rd_track,
  input  logic [1:0]  rd_slot,
  input  logic [5:0]  rd_word,
  input  logic        rd_last,
  output logic [63:0] rd_data,
  input  logic [2:0]  cnt_track,
  input  logic [1:0]  cnt_sel,
  output logic [15:0] cnt_data,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail,
  input  logic [3:0]  spare_in,
  output logic [3:0]  spare_out
);

  assign spare_out = '0;

  // Input registers
  logic        cfg_run_q;
  logic [7:0]  cfg_track_en_q;
  logic [5:0]  cfg_thr_fsync_q;
  logic [5:0]  cfg_thr_bsync_q;
  logic [5:0]  cfg_thr_resync_q;
  logic [3:0]  cfg_search_q;
  logic [7:0]  trk_data_q;
  logic [2:0]  cnt_track_q;
  logic [1:0]  cnt_sel_q;
  logic        a_bist_en;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [8:0]  bist_addr_q;
  logic        bist_data_q;
  logic        bist_check_q;
  logic        bist_expect_q;
  logic        bist_clear_q;

  // Memory model and fault injection, set by the bench
  logic        memory [4][512];
  int          fault_macro = -1;
  int          fault_address = 0;
  logic        fault_value = 1'b0;
  logic [3:0]  read_data;
  logic        read_check;
  logic        read_expect;
  logic [3:0]  fail;
  int          reads;
  int          writes;
  int          enable_age;
  logic [1:0]  command_history;

  always_ff @(posedge clk_track or negedge rst_track_n) begin
    if (!rst_track_n) begin
      cfg_run_q <= 1'b0;
      cfg_track_en_q <= '0;
      cfg_thr_fsync_q <= '0;
      cfg_thr_bsync_q <= '0;
      cfg_thr_resync_q <= '0;
      cfg_search_q <= '0;
      trk_data_q <= '0;
      cnt_track_q <= '0;
      cnt_sel_q <= '0;
      cnt_data <= '0;
      a_bist_en <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
      bist_check_q <= 1'b0;
      bist_expect_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      cfg_run_q <= cfg_run;
      cfg_track_en_q <= cfg_track_en;
      cfg_thr_fsync_q <= cfg_thr_fsync;
      cfg_thr_bsync_q <= cfg_thr_bsync;
      cfg_thr_resync_q <= cfg_thr_resync;
      cfg_search_q <= cfg_search;
      trk_data_q <= trk_data;
      cnt_track_q <= cnt_track;
      cnt_sel_q <= cnt_sel;
      cnt_data <= {trk_data_q, 1'b1, cnt_track_q, 2'b00, cnt_sel_q};
      a_bist_en <= bist_en;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
      bist_check_q <= bist_check;
      bist_expect_q <= bist_expect;
      bist_clear_q <= bist_clear;
    end
  end

  // Macro access and compare
  always_ff @(posedge clk_track) begin
    read_check <= 1'b0;
    if (a_bist_en && bist_men_q) begin
      for (int m = 0; m < 4; m++) begin
        if (bist_wen_q) begin
          memory[m][bist_addr_q] <= (m == fault_macro && int'(bist_addr_q) == fault_address) ? fault_value : bist_data_q;
        end
        if (bist_ren_q) begin
          read_data[m] <= memory[m][bist_addr_q];
        end
      end
      read_check <= bist_check_q;
      read_expect <= bist_expect_q;
    end
  end

  always_ff @(posedge clk_track or negedge rst_track_n) begin
    if (!rst_track_n) begin
      fail <= '0;
      bist_fail <= '0;
    end else begin
      if (bist_clear_q) begin
        fail <= '0;
      end else if (read_check) begin
        for (int m = 0; m < 4; m++) begin
          if (read_data[m] !== read_expect) begin
            fail[m] <= 1'b1;
          end
        end
      end
      bist_fail <= fail;
    end
  end

  // Protocol checks at the macro pins
  always_ff @(posedge clk_track or negedge rst_track_n) begin
    if (!rst_track_n) begin
      reads <= 0;
      writes <= 0;
      enable_age <= 0;
      command_history <= '0;
    end else begin
      enable_age <= a_bist_en ? enable_age + 1 : 0;
      command_history <= {command_history[0], a_bist_en && bist_men_q};
      if (bist_clear_q) begin
        reads <= 0;
        writes <= 0;
      end
      if (a_bist_en && bist_men_q && bist_ren_q) begin
        reads <= reads + 1;
      end
      if (a_bist_en && bist_men_q && bist_wen_q) begin
        writes <= writes + 1;
      end
      if (bist_men_q && !a_bist_en) begin
        $error("partition stub: BIST command while A_BIST_EN is low");
      end
      if (bist_men_q && a_bist_en && enable_age < 2) begin
        $error("partition stub: BIST command within two cycles of A_BIST_EN rising");
      end
      if (!a_bist_en && enable_age != 0 && command_history != 2'b00) begin
        $error("partition stub: A_BIST_EN fell within two cycles of a command");
      end
      if (a_bist_en && cfg_run_q) begin
        $error("partition stub: datapath running during BIST");
      end
    end
  end

  assign scan_out = '0;
  assign slot_track = '0;
  assign slot_index = '0;
  assign slot_state = '0;
  assign slot_count = '0;
  assign slot_length = '0;
  assign slot_flags = '0;
  assign slot_epoch = 1'b0;
  assign slot_trigger = 1'b0;
  assign slot_newest = 1'b0;
  assign slot_sync = 1'b0;
  assign rd_data = '0;

endmodule
