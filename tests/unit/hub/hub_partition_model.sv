// Behavioral partition for the hub unit bench
//
// It keeps the four slots of each of its eight tracks, allocates a slot when
// the bench presents a set header, writes one word every few cycles, sends
// one slot record a cycle in turn, and answers each read with the bench's
// word pattern READ_LATENCY cycles after the request is on its port. Records
// can be sent RECORD_DELAY cycles after the state they show, to stand for a
// partition whose record path is longer. A disabled track loses the slot it
// is writing and keeps its complete slots until a command or the last read
// frees them. Reads of a slot that is not complete and runs of more than 31
// reads of one macro are reported as errors.
module hub_partition_model #(
  parameter int PARTITION = 0,
  parameter int READ_LATENCY = 4,
  parameter int RECORD_DELAY = 1
) (
  input  logic clk_track,
  input  logic rst_n,
  input  logic cfg_run,
  input  logic [7:0] cfg_track_en,

  input  logic header_valid,
  input  logic [2:0] header_track,
  input  logic [15:0] header_count,
  input  logic [5:0] header_length,
  input  logic [1:0] header_flags,
  input  logic [7:0] header_period,
  input  logic [7:0] track_sync,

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

  output int dropped_sets[8],
  output int erase_frees[8],
  output int read_errors,
  output int reads_done,
  output int complete_slots
);

  import deskew_pkg::*;
  import hub_bench_pkg::*;

  // Slots
  logic [1:0] state[8][4];
  int count[8][4];
  int length[8][4];
  logic [1:0] flags[8][4];
  logic epoch[8][4];
  int written[8][4];
  int timer[8][4];
  int period[8][4];
  int newest[8];
  logic newest_valid[8];

  // Input registers
  logic run_q;
  logic [7:0] enable_q;
  logic cmd_valid_q;
  logic [2:0] cmd_track_q;
  logic [1:0] cmd_slot_q;
  logic cmd_drop_q;
  logic rd_valid_q;
  logic [2:0] rd_track_q;
  logic [1:0] rd_slot_q;
  logic [5:0] rd_word_q;
  logic rd_last_q;

  logic [READ_LATENCY-3:0][63:0] data_q;
  int record;

  typedef struct packed {
    logic [2:0] track;
    logic [1:0] index;
    logic [1:0] state;
    logic [15:0] count;
    logic [5:0] length;
    logic [1:0] flags;
    logic epoch;
    logic trigger;
    logic newest;
    logic sync;
  } record_t;

  record_t record_pipe[RECORD_DELAY];
  record_t record_out;

  assign record_out = record_pipe[RECORD_DELAY-1];
  assign slot_track = record_out.track;
  assign slot_index = record_out.index;
  assign slot_state = record_out.state;
  assign slot_count = record_out.count;
  assign slot_length = record_out.length;
  assign slot_flags = record_out.flags;
  assign slot_epoch = record_out.epoch;
  assign slot_trigger = record_out.trigger;
  assign slot_newest = record_out.newest;
  assign slot_sync = record_out.sync;
  int run_macro;
  int run_length;

  always_comb begin
    complete_slots = 0;
    for (int t = 0; t < 8; t++) begin
      for (int s = 0; s < 4; s++) begin
        if (state[t][s] == SLOT_COMPLETE) begin
          complete_slots++;
        end
      end
    end
  end

  function automatic logic trigger_of(int t, int s);
    int allocated;
    int l;
    allocated = 0;
    for (int k = 0; k < 4; k++) begin
      if (state[t][k] != SLOT_FREE) begin
        allocated++;
      end
    end
    l = length[t][s] + 1;
    return (state[t][s] == SLOT_WRITING) && (newest[t] == s) && (allocated == 4)
           && ((written[t][s] >= (3 * l) / 8) || (l < 8));
  endfunction

  always @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 8; t++) begin
        for (int s = 0; s < 4; s++) begin
          state[t][s] = SLOT_FREE;
          count[t][s] = 0;
          length[t][s] = 0;
          flags[t][s] = '0;
          epoch[t][s] = 1'b0;
          written[t][s] = 0;
          timer[t][s] = 0;
          period[t][s] = 1;
        end
        newest[t] = 0;
        newest_valid[t] = 1'b0;
        dropped_sets[t] = 0;
        erase_frees[t] = 0;
      end
      run_q <= 1'b0;
      enable_q <= '0;
      cmd_valid_q <= 1'b0;
      rd_valid_q <= 1'b0;
      cmd_track_q <= '0;
      cmd_slot_q <= '0;
      cmd_drop_q <= 1'b0;
      rd_track_q <= '0;
      rd_slot_q <= '0;
      rd_word_q <= '0;
      rd_last_q <= 1'b0;
      data_q <= '0;
      rd_data <= '0;
      record = 0;
      run_macro = -1;
      run_length = 0;
      read_errors = 0;
      reads_done = 0;
      for (int i = 0; i < RECORD_DELAY; i++) begin
        record_pipe[i] <= '0;
      end
    end else begin
      // Read: macro access and output register
      if (rd_valid_q) begin
        automatic int t = int'(rd_track_q);
        automatic int s = int'(rd_slot_q);
        if (state[t][s] != SLOT_COMPLETE) begin
          $error("partition %0d: read of track %0d slot %0d in state %0d", PARTITION, t, s, state[t][s]);
          read_errors++;
        end
        if (int'(rd_word_q) > length[t][s]) begin
          $error("partition %0d: read past the end of track %0d slot %0d", PARTITION, t, s);
          read_errors++;
        end
        data_q[0] <= word_pattern(8 * PARTITION + t, count[t][s], int'(rd_word_q));
        reads_done++;
        if (rd_last_q) begin
          state[t][s] = SLOT_FREE;
        end
      end
      for (int i = 1; i < READ_LATENCY - 2; i++) begin
        data_q[i] <= data_q[i-1];
      end
      rd_data <= data_q[READ_LATENCY-3];

      // Free cycle of each macro
      if (rd_valid_q) begin
        if (run_macro == int'(rd_track_q[1:0])) begin
          run_length++;
        end else begin
          run_macro = int'(rd_track_q[1:0]);
          run_length = 1;
        end
        if (run_length > 31) begin
          $error("partition %0d: %0d reads in a row to macro %0d", PARTITION, run_length, run_macro);
          read_errors++;
        end
      end else begin
        run_macro = -1;
        run_length = 0;
      end

      // Command
      if (cmd_valid_q) begin
        automatic int t = int'(cmd_track_q);
        automatic int s = int'(cmd_slot_q);
        state[t][s] = SLOT_FREE;
        if (cmd_drop_q) begin
          dropped_sets[t]++;
        end else begin
          erase_frees[t]++;
        end
      end

      // Stopped or disabled tracks
      for (int t = 0; t < 8; t++) begin
        if (!run_q || !enable_q[t]) begin
          for (int s = 0; s < 4; s++) begin
            if (state[t][s] == SLOT_WRITING) begin
              state[t][s] = SLOT_FREE;
            end
          end
        end
      end

      // Writing
      for (int t = 0; t < 8; t++) begin
        for (int s = 0; s < 4; s++) begin
          if (state[t][s] == SLOT_WRITING) begin
            if (timer[t][s] > 1) begin
              timer[t][s]--;
            end else begin
              timer[t][s] = period[t][s];
              if (written[t][s] <= length[t][s]) begin
                written[t][s]++;
              end else begin
                state[t][s] = SLOT_COMPLETE;
              end
            end
          end
        end
      end

      // Header
      if (header_valid && run_q && enable_q[header_track]) begin
        automatic int t = int'(header_track);
        automatic int free_slot = -1;
        for (int s = 3; s >= 0; s--) begin
          if (state[t][s] == SLOT_FREE) begin
            free_slot = s;
          end
        end
        if (free_slot < 0) begin
          dropped_sets[t]++;
        end else begin
          state[t][free_slot] = SLOT_WRITING;
          count[t][free_slot] = int'(header_count);
          length[t][free_slot] = int'(header_length);
          flags[t][free_slot] = header_flags;
          epoch[t][free_slot] = !epoch[t][free_slot];
          written[t][free_slot] = 0;
          period[t][free_slot] = (header_period == 8'd0) ? 1 : int'(header_period);
          timer[t][free_slot] = period[t][free_slot];
          newest[t] = free_slot;
          newest_valid[t] = 1'b1;
        end
      end

      // Record
      begin
        automatic int t = record / 4;
        automatic int s = record % 4;
        record_t next_record;
        next_record.track = 3'(t);
        next_record.index = 2'(s);
        next_record.state = state[t][s];
        next_record.count = 16'(count[t][s]);
        next_record.length = 6'(length[t][s]);
        next_record.flags = flags[t][s];
        next_record.epoch = epoch[t][s];
        next_record.trigger = trigger_of(t, s);
        next_record.newest = newest_valid[t] && (newest[t] == s);
        next_record.sync = track_sync[t] && run_q && enable_q[t];
        record_pipe[0] <= next_record;
        for (int i = 1; i < RECORD_DELAY; i++) begin
          record_pipe[i] <= record_pipe[i-1];
        end
        record = (record + 1) % 32;
      end

      // Input registers
      run_q <= cfg_run;
      enable_q <= cfg_track_en;
      cmd_valid_q <= cmd_valid;
      cmd_track_q <= cmd_track;
      cmd_slot_q <= cmd_slot;
      cmd_drop_q <= cmd_drop;
      rd_valid_q <= rd_valid;
      rd_track_q <= rd_track;
      rd_slot_q <= rd_slot;
      rd_word_q <= rd_word;
      rd_last_q <= rd_last;
    end
  end

endmodule
