// Read scheduler: one word a cycle in track order against output credits
//
// A release hands over its read and erase lists at the decision. We take them
// into the remaining list and load the first track in the next cycle, so the
// decision and the track select never share a cycle. We walk the tracks in
// ascending order and send each track's words, a read to its partition or a
// zero word for an erased track, while a credit is left. After 31 reads in a
// row to one macro the next read to it waits a cycle, so the macro gets a
// cycle for its pending writes.
module hub_scheduler #(
  parameter int CREDITS = 8
) (
  input  logic clk_track,
  input  logic rst_n,

  input  logic release_start,
  input  logic [31:0] release_read,
  input  logic [31:0] release_erase,
  input  logic [5:0] reference_length,
  output logic release_done,

  input  logic release_parity,
  input  logic [31:0][5:0] track_length,
  input  logic [31:0][1:0] track_flags,
  input  logic [31:0][1:0] hold_slot,
  output logic [31:0] remaining,

  input  logic credit_return,

  output logic [3:0] rd_valid,
  output logic [3:0][2:0] rd_track,
  output logic [3:0][1:0] rd_slot,
  output logic [3:0][5:0] rd_word,
  output logic [3:0] rd_last,

  output logic free_valid,
  output logic [4:0] free_track,
  output logic [1:0] free_slot,

  output logic tag_valid,
  output logic tag_erased,
  output logic [4:0] tag_track,
  output logic tag_first,
  output logic tag_last,
  output logic [1:0] tag_flags,
  output logic tag_parity
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic active;
  logic [31:0] read_list;
  logic [5:0] reference_held;

  logic current_valid;
  logic [4:0] current_track;
  logic current_erased;
  logic [5:0] current_length;
  logic [1:0] current_flags;
  logic [1:0] current_slot;
  logic [5:0] word;

  logic [CREDIT_BITS-1:0] credits;
  logic run_active;
  logic [3:0] run_macro;
  logic [4:0] run_count;

  logic pending;
  logic [31:0] covered;
  logic [31:0] first;
  logic first_valid;
  logic [4:0] first_track;
  logic first_erased;
  logic [5:0] first_length;
  logic [1:0] first_flags;
  logic [1:0] first_slot;

  logic [3:0] macro;
  logic blocked;
  logic send;
  logic last_word;
  logic load_next;

  // Next track in order
  // The lowest remaining track comes from a prefix OR in five steps, and its
  // fields are picked with the one-hot result rather than a priority chain.
  always_comb begin
    covered = remaining;
    for (int step = 1; step < 32; step = step * 2) begin
      covered = covered | (covered << step);
    end
  end

  assign first = remaining & ~(covered << 1);
  assign first_valid = covered[31];

  always_comb begin
    first_track = '0;
    first_length = '0;
    first_flags = '0;
    first_slot = '0;
    for (int t = 0; t < 32; t++) begin
      first_track = first_track | ({5{first[t]}} & 5'(t));
      first_length = first_length | ({6{first[t]}} & track_length[t]);
      first_flags = first_flags | ({2{first[t]}} & track_flags[t]);
      first_slot = first_slot | ({2{first[t]}} & hold_slot[t]);
    end
  end

  assign first_erased = (first & read_list) == 32'd0;

  // Send
  assign macro = {current_track[4:3], current_track[1:0]};
  assign blocked = !current_erased && run_active && (run_macro == macro) && (run_count == 5'd31);
  assign send = active && current_valid && (credits != '0) && !blocked;
  assign last_word = (word == current_length);
  assign load_next = pending || (send && last_word);

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pending <= 1'b0;
      remaining <= '0;
      read_list <= '0;
      reference_held <= '0;
      current_valid <= 1'b0;
      current_track <= '0;
      current_erased <= 1'b0;
      current_length <= '0;
      current_flags <= '0;
      current_slot <= '0;
      word <= '0;
      release_done <= 1'b0;
    end else begin
      pending <= release_start;
      release_done <= load_next && !first_valid;
      if (release_start) begin
        active <= 1'b1;
        read_list <= release_read;
        reference_held <= reference_length;
        remaining <= release_read | release_erase;
      end else if (load_next) begin
        if (!first_valid) begin
          active <= 1'b0;
        end
        remaining <= remaining & ~first;
      end

      if (load_next) begin
        current_valid <= first_valid;
        current_track <= first_track;
        current_erased <= first_erased;
        current_length <= first_erased ? reference_held : first_length;
        current_flags <= first_erased ? 2'b00 : first_flags;
        current_slot <= first_slot;
        word <= '0;
      end else if (send) begin
        word <= word + 6'd1;
      end
    end
  end

  // Credits and the free cycle of each macro
  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(CREDITS);
      run_active <= 1'b0;
      run_macro <= '0;
      run_count <= '0;
    end else begin
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_return);
      if (send && !current_erased) begin
        run_active <= 1'b1;
        run_macro <= macro;
        if (run_active && (run_macro == macro)) begin
          run_count <= run_count + 5'd1;
        end else begin
          run_count <= 5'd1;
        end
      end else begin
        run_active <= 1'b0;
      end
    end
  end

  // Slot free on the last read
  assign free_valid = send && !current_erased && last_word;
  assign free_track = current_track;
  assign free_slot = current_slot;

  // Request register and tag
  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= '0;
      rd_track <= '0;
      rd_slot <= '0;
      rd_word <= '0;
      rd_last <= '0;
      tag_valid <= 1'b0;
      tag_erased <= 1'b0;
      tag_track <= '0;
      tag_first <= 1'b0;
      tag_last <= 1'b0;
      tag_flags <= '0;
      tag_parity <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        rd_valid[p] <= send && !current_erased && (current_track[4:3] == 2'(p));
        rd_track[p] <= current_track[2:0];
        rd_slot[p] <= current_slot;
        rd_word[p] <= word;
        rd_last[p] <= last_word;
      end
      tag_valid <= send;
      tag_erased <= current_erased;
      tag_track <= current_track;
      tag_first <= (word == 6'd0);
      tag_last <= last_word;
      tag_flags <= current_flags;
      tag_parity <= release_parity;
    end
  end

endmodule
