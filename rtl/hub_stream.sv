// Tag pipeline, crossbar register, output queue and the ecc_* stream register
//
// Every word sent, read or erased, puts its tag into a pipeline as long as
// the partitions' read latency, so the tag meets its read data and the words
// stay in order. The crossbar register takes the data of the tag's
// partition, or zero for an erased word. A word goes straight to the output
// register when the queue is empty and the register is free, and into the
// queue otherwise. ecc_ready loads the output register and pops the queue in
// the same cycle. Tags carry a release parity in place of the count, and the
// counts of the last two releases are held here, so a release may only start
// when no word of the release before the last one is still on its way. A
// release's last word is the one that leaves its parity with no word
// outstanding once the scheduler has sent the whole release.
module hub_stream #(
  parameter int READ_LATENCY = 4,
  parameter int QUEUE_DEPTH = 8
) (
  input  logic clk_track,
  input  logic rst_n,

  input  logic release_start,
  input  logic [15:0] next_count,
  output logic release_parity,
  output logic start_ready,
  input  logic release_done,
  output logic set_sent,

  input  logic tag_valid,
  input  logic tag_erased,
  input  logic [4:0] tag_track,
  input  logic tag_first,
  input  logic tag_last,
  input  logic [1:0] tag_flags,
  input  logic tag_parity,

  input  logic [3:0][63:0] rd_data,

  output logic credit_return,

  output logic ecc_valid,
  output logic [63:0] ecc_data,
  output logic [4:0] ecc_track,
  output logic [15:0] ecc_count,
  output logic ecc_first,
  output logic ecc_last,
  output logic [2:0] ecc_flags,
  input  logic ecc_ready
);

  // Tag: {erased, track, first, last, flags, parity}, and a word adds the data
  localparam int TAG_BITS = 11;
  localparam int WORD_BITS = TAG_BITS + 64;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int OUTSTANDING_BITS = $clog2(QUEUE_DEPTH + 2);
  localparam int LATENCY_LIMIT = 8;

  logic [TAG_BITS-1:0] tag_in;
  logic [READ_LATENCY-1:0] pipe_valid;
  logic [READ_LATENCY-1:0][TAG_BITS-1:0] pipe_tag;
  logic [TAG_BITS-1:0] arrival_tag;
  logic [1:0] arrival_partition;

  logic crossbar_valid;
  logic [WORD_BITS-1:0] crossbar_word;

  logic [QUEUE_DEPTH-1:0][WORD_BITS-1:0] queue_word;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0] queue_count;
  logic queue_empty;
  logic load_output;
  logic take_queue;
  logic push;
  logic [WORD_BITS-1:0] output_word;
  logic [WORD_BITS-1:0] queue_head;
  logic [1:0][15:0] release_count;
  logic [1:0][OUTSTANDING_BITS-1:0] outstanding;
  logic [WORD_BITS-1:0] next_word;
  logic [1:0] issue_done;
  logic set_end;

  // Tag pipeline
  assign tag_in = {tag_erased, tag_track, tag_first, tag_last, tag_flags, tag_parity};

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_tag <= '0;
    end else begin
      pipe_valid[0] <= tag_valid;
      pipe_tag[0] <= tag_in;
      for (int i = 1; i < READ_LATENCY; i++) begin
        pipe_valid[i] <= pipe_valid[i-1];
        pipe_tag[i] <= pipe_tag[i-1];
      end
    end
  end

  // Crossbar register
  assign arrival_tag = pipe_tag[READ_LATENCY-1];
  assign arrival_partition = arrival_tag[TAG_BITS-2:TAG_BITS-3];

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      crossbar_valid <= 1'b0;
      crossbar_word <= '0;
    end else begin
      crossbar_valid <= pipe_valid[READ_LATENCY-1];
      crossbar_word[WORD_BITS-1:64] <= arrival_tag;
      if (arrival_tag[TAG_BITS-1]) begin
        crossbar_word[63:0] <= 64'd0;
      end else begin
        crossbar_word[63:0] <= rd_data[arrival_partition];
      end
    end
  end

  // Queue and output register
  assign queue_empty = (queue_count == '0);
  assign load_output = !ecc_valid || ecc_ready;
  assign take_queue = load_output && !queue_empty;
  assign push = crossbar_valid && !(load_output && queue_empty);
  assign credit_return = ecc_valid && ecc_ready;

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      queue_word <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      queue_count <= '0;
    end else begin
      // A word at the crossbar always finds its entry free, because the
      // credits leave room for it, so the entry is written whether or not it
      // goes past the queue. ecc_ready then only moves the pointers.
      if (crossbar_valid) begin
        queue_word[write_pointer] <= crossbar_word;
      end
      if (push) begin
        if (write_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) begin
          write_pointer <= '0;
        end else begin
          write_pointer <= write_pointer + 1'b1;
        end
      end
      if (take_queue) begin
        if (read_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) begin
          read_pointer <= '0;
        end else begin
          read_pointer <= read_pointer + 1'b1;
        end
      end
      queue_count <= queue_count + COUNT_BITS'(push) - COUNT_BITS'(take_queue);
    end
  end

  always_comb begin
    queue_head = queue_word[0];
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        queue_head = queue_word[i];
      end
    end
  end

  assign next_word = queue_empty ? crossbar_word : queue_head;

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      ecc_valid <= 1'b0;
      output_word <= '0;
      ecc_count <= '0;
    end else if (load_output) begin
      ecc_valid <= !queue_empty || crossbar_valid;
      output_word <= next_word;
      ecc_count <= release_count[next_word[64]];
    end
  end

  assign ecc_data = output_word[63:0];
  assign ecc_flags = {output_word[74], output_word[66:65]};
  assign ecc_last = output_word[67];
  assign ecc_first = output_word[68];
  assign ecc_track = output_word[73:69];

  // Counts of the last two releases
  assign start_ready = (outstanding[!release_parity] == '0);

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      release_parity <= 1'b0;
      release_count <= '0;
      outstanding <= '0;
    end else begin
      if (release_start) begin
        release_parity <= !release_parity;
        release_count[!release_parity] <= next_count;
      end
      for (int q = 0; q < 2; q++) begin
        outstanding[q] <= outstanding[q]
                          + OUTSTANDING_BITS'(tag_valid && (tag_parity == 1'(q)))
                          - OUTSTANDING_BITS'(credit_return && (output_word[64] == 1'(q)));
      end
    end
  end

  // Last word of each release
  assign set_end = credit_return && issue_done[output_word[64]] && (outstanding[output_word[64]] == OUTSTANDING_BITS'(1));

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      issue_done <= '0;
      set_sent <= 1'b0;
    end else begin
      set_sent <= set_end;
      for (int q = 0; q < 2; q++) begin
        if (release_start && (release_parity != 1'(q))) begin
          issue_done[q] <= 1'b0;
        end else if (release_done && (release_parity == 1'(q))) begin
          issue_done[q] <= 1'b1;
        end else if (set_end && (output_word[64] == 1'(q))) begin
          issue_done[q] <= 1'b0;
        end
      end
    end
  end

  // Latency check
  //
  // Words leave in the order they were sent, so every word that was in the
  // request register LATENCY_LIMIT - 1 cycles ago or earlier has reached
  // ecc_data once as many words have arrived as had been sent by then. The
  // quiet count is cleared by reset, so the check waits for a full window.
  logic [4:0] sent_total;
  logic [4:0] arrived_total;
  logic [LATENCY_LIMIT-2:0][4:0] sent_history;
  logic [3:0] quiet_cycles;
  logic signed [4:0] latency_margin;
  logic quiet;

  assign quiet = queue_empty && ecc_ready;
  assign latency_margin = signed'(arrived_total - sent_history[LATENCY_LIMIT-2]);

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      sent_total <= '0;
      arrived_total <= '0;
      sent_history <= '0;
      quiet_cycles <= '0;
    end else begin
      sent_total <= sent_total + 5'(tag_valid);
      arrived_total <= arrived_total + 5'(load_output && (!queue_empty || crossbar_valid));
      sent_history[0] <= sent_total + 5'(tag_valid);
      for (int i = 1; i < LATENCY_LIMIT - 1; i++) begin
        sent_history[i] <= sent_history[i-1];
      end
      if (!quiet) begin
        quiet_cycles <= '0;
      end else if (quiet_cycles != 4'(LATENCY_LIMIT)) begin
        quiet_cycles <= quiet_cycles + 4'd1;
      end
    end
  end

  latency_bound : assert property (@(posedge clk_track)
    (quiet && (quiet_cycles >= 4'(LATENCY_LIMIT - 1))) |-> (latency_margin >= 5'sd0))
    else $error("word took more than 8 cycles from request to ecc_data");

endmodule
