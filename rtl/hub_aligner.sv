// Aligner: next count N, release decision, flush and datapath run control
//
// N is loaded by a pass of the four lanes over all 128 records followed by a
// short compare of the four lane results, and the copy's flags are then
// refreshed by one more pass before any decision. While N is valid the
// aligner decides from a register that holds the reductions of the copy's
// per-track summary, and hands the read and erase lists to the scheduler.
// When the release has sent its last word we free the slots for N that are
// left, which belong to the erased tracks, and advance N by one.
module hub_aligner (
  input  logic clk_track,
  input  logic rst_n,

  input  logic cfg_enable,
  input  logic cfg_flush,
  input  logic [31:0] cfg_track_en,
  input  logic bist_hold,

  output logic part_run,
  output logic hub_idle,
  output logic [31:0] track_enable,
  output logic [31:0] track_live,

  input  logic [31:0] hold,
  input  logic [31:0] has_next,
  input  logic [31:0] waiting,
  input  logic [31:0] complete,
  input  logic [31:0] length_missing,
  input  logic triggered,
  input  logic [31:0][5:0] track_length,

  input  logic [3:0] scan_found,
  input  logic [3:0][15:0] scan_oldest,
  output logic scan_active,
  output logic scan_clear,

  output logic [15:0] next_count,
  output logic advance,
  output logic drop_enable,

  output logic release_start,
  output logic [31:0] release_read,
  output logic [31:0] release_erase,
  output logic [5:0] reference_length,
  output logic releasing,
  input  logic release_done,
  input  logic start_ready,

  output logic erase_active,
  input  logic erase_busy,
  output logic trigger_clear
);

  // Records of a track are trusted this many cycles after it is enabled,
  // because records already on their way may still show slots that the
  // partition has freed.
  localparam logic [3:0] LIVE_DELAY = 4'd8;

  // One pass of the records through the lanes into the copy, and that plus
  // the reduction register, each with a few cycles to spare
  localparam logic [5:0] FRESH_CYCLES = 6'd36;
  localparam logic [5:0] REFRESH_CYCLES = 6'd40;

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    COMBINE,
    REFRESH,
    DECIDE,
    RELEASE,
    FINISH
  } aligner_state_t;

  aligner_state_t state;
  logic run_request;
  logic flush_request;
  logic [31:0] track_request;
  logic part_run_delayed;
  logic next_valid;
  logic flush_active;
  logic [5:0] phase;
  logic [5:0] fresh;
  logic settling;
  logic [31:0] enable_previous;
  logic [3:0] live_count;
  logic [31:0] enable_rising;
  logic erase_busy_q;

  logic best_found;
  logic [15:0] best_count;
  logic [15:0] candidate;
  logic [15:0] candidate_distance;
  logic candidate_older;

  logic any_next_reduced;
  logic all_waited_reduced;
  logic trigger_reduced;
  logic complete_reduced;
  logic length_missing_reduced;
  logic [31:0] read_reduced;
  logic [5:0] reference_reduced;
  logic [5:0] reference_next;

  logic decide;
  logic reload;
  logic flush_done;
  logic start;
  logic finish;

  // Configuration input register
  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      run_request <= 1'b0;
      flush_request <= 1'b0;
      track_request <= '0;
    end else begin
      run_request <= cfg_enable && !bist_hold;
      flush_request <= cfg_flush;
      track_request <= cfg_track_en;
    end
  end

  // Run control
  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      part_run <= 1'b0;
      part_run_delayed <= 1'b0;
      hub_idle <= 1'b0;
    end else begin
      if (!part_run) begin
        part_run <= run_request;
      end else if (!run_request && (state != RELEASE)) begin
        part_run <= 1'b0;
      end
      part_run_delayed <= part_run;
      hub_idle <= !part_run && !part_run_delayed && (state != RELEASE);
    end
  end

  // Enabled and live tracks
  assign track_enable = track_request & {32{part_run}};
  assign enable_rising = track_enable & ~enable_previous;

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      enable_previous <= '0;
      live_count <= '0;
      track_live <= '0;
    end else begin
      enable_previous <= track_enable;
      if (enable_rising != 32'd0) begin
        live_count <= '0;
      end else if (live_count != LIVE_DELAY) begin
        live_count <= live_count + 4'd1;
      end
      track_live <= track_enable
                    & (track_live | ({32{live_count == LIVE_DELAY}} & enable_previous));
    end
  end

  // Reductions of the copy's per-track summary
  always_comb begin
    reference_next = '0;
    for (int t = 31; t >= 0; t--) begin
      if (hold[t]) begin
        reference_next = track_length[t];
      end
    end
  end

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      any_next_reduced <= 1'b0;
      all_waited_reduced <= 1'b0;
      trigger_reduced <= 1'b0;
      complete_reduced <= 1'b0;
      length_missing_reduced <= 1'b0;
      read_reduced <= '0;
      reference_reduced <= '0;
    end else begin
      any_next_reduced <= (has_next != 32'd0);
      all_waited_reduced <= ((waiting & ~hold) == 32'd0);
      trigger_reduced <= triggered;
      complete_reduced <= (complete != 32'd0);
      length_missing_reduced <= (length_missing != 32'd0);
      read_reduced <= hold;
      reference_reduced <= reference_next;
    end
  end

  // Oldest of the four lane results
  assign candidate = scan_oldest[phase[1:0]];
  assign candidate_distance = best_count - candidate;
  assign candidate_older = !candidate_distance[15] && (candidate_distance != 16'd0);

  // Decision
  assign decide = (state == DECIDE) && run_request && !settling && start_ready;
  assign reload = decide && !any_next_reduced;
  assign flush_done = flush_active && !complete_reduced && !settling
                      && (state != RELEASE) && (state != FINISH);
  // A set N whose length has not come in yet would be erased, so even a
  // flush or a trigger waits for it
  assign start = decide && any_next_reduced && !length_missing_reduced
                 && (all_waited_reduced || trigger_reduced || (flush_active && !flush_done));
  // The copy's erase flag is taken through a register for timing, and the
  // first cycle of FINISH sees it as it was at the end of the release.
  assign finish = (state == FINISH) && (fresh == FRESH_CYCLES) && !erase_busy_q;

  assign advance = finish;
  assign erase_active = (state == FINISH);
  assign trigger_clear = start || !part_run;
  assign drop_enable = next_valid && ((state == DECIDE) || (state == RELEASE));

  assign release_start = start;
  assign release_read = read_reduced;
  assign release_erase = track_enable & ~read_reduced;
  assign reference_length = reference_reduced;
  assign releasing = (state == RELEASE) || (state == FINISH);

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      next_valid <= 1'b0;
      next_count <= '0;
      flush_active <= 1'b0;
      phase <= '0;
      fresh <= '0;
      settling <= 1'b0;
      best_found <= 1'b0;
      best_count <= '0;
      erase_busy_q <= 1'b0;
      scan_active <= 1'b0;
      scan_clear <= 1'b0;
    end else if (!part_run) begin
      state <= IDLE;
      next_valid <= 1'b0;
      flush_active <= 1'b0;
      phase <= '0;
      settling <= 1'b0;
      erase_busy_q <= 1'b0;
      scan_active <= 1'b0;
      scan_clear <= 1'b0;
    end else begin
      erase_busy_q <= erase_busy;
      scan_clear <= 1'b0;
      if (fresh != FRESH_CYCLES) begin
        fresh <= fresh + 6'd1;
      end
      settling <= 1'b0;
      if (flush_request) begin
        flush_active <= 1'b1;
      end else if (flush_done) begin
        flush_active <= 1'b0;
      end

      case (state)
        IDLE: begin
          phase <= '0;
          if (run_request) begin
            state <= SCAN;
            scan_active <= 1'b1;
            scan_clear <= 1'b1;
          end
        end

        SCAN: begin
          phase <= phase + 6'd1;
          if (phase == 6'd31) begin
            phase <= '0;
            state <= COMBINE;
            scan_active <= 1'b0;
          end
        end

        COMBINE: begin
          phase <= phase + 6'd1;
          if (phase == 6'd0) begin
            best_found <= scan_found[0];
            best_count <= scan_oldest[0];
          end else if (phase != 6'd4) begin
            if (scan_found[phase[1:0]] && (!best_found || candidate_older)) begin
              best_found <= 1'b1;
              best_count <= candidate;
            end
          end else begin
            phase <= '0;
            if (best_found) begin
              next_valid <= 1'b1;
              next_count <= best_count;
              fresh <= '0;
              state <= REFRESH;
            end else begin
              state <= SCAN;
              scan_active <= 1'b1;
              scan_clear <= 1'b1;
            end
          end
        end

        REFRESH: begin
          phase <= phase + 6'd1;
          if (phase == REFRESH_CYCLES) begin
            phase <= '0;
            state <= DECIDE;
          end
        end

        DECIDE: begin
          if (reload) begin
            next_valid <= 1'b0;
            state <= SCAN;
            scan_active <= 1'b1;
            scan_clear <= 1'b1;
          end else if (start) begin
            state <= RELEASE;
          end
        end

        RELEASE: begin
          if (release_done) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          // The reductions show the copy after the advance one cycle later
          if (finish) begin
            next_count <= next_count + 16'd1;
            fresh <= '0;
            settling <= 1'b1;
            state <= DECIDE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
