// AHB-Lite slave and register block on the fabric clock.
// The address phase is decoded straight into the registered HREADYOUT, HRESP
// and HRDATA, so register accesses take no wait state. A read in the data
// phase of a write waits one cycle to return the value after the write, and a
// COUNT or RELEASED read waits for the track domain. We also hold the fabric halves of the
// configuration copy, counter read and memory BIST handshakes.
module ahb_regs
  import deskew_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  version,

  // AHB-Lite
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

  // Track domain state
  input  logic        track_ready_async,

  // Configuration copy
  output logic        copy_req,
  input  logic        copy_ack_async,
  output logic        copy_enable,
  output logic        copy_flush,
  output logic [5:0]  copy_thr_fsync,
  output logic [5:0]  copy_thr_bsync,
  output logic [5:0]  copy_thr_resync,
  output logic [3:0]  copy_search,
  output logic [31:0] copy_track_en,

  // Counter read
  output logic        count_req,
  input  logic        count_ack_async,
  output logic [6:0]  count_address,
  output logic        count_released,
  input  logic [15:0] count_value_async,

  // Memory BIST
  output logic        bist_req,
  input  logic        bist_ack_async,
  input  logic [17:0] bist_answer_async
);

  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_CTRL = 3'd1;
  localparam logic [2:0] INDEX_THRESH = 3'd2;
  localparam logic [2:0] INDEX_SEARCH = 3'd3;
  localparam logic [2:0] INDEX_TRACK_EN = 3'd4;
  localparam logic [2:0] INDEX_BIST_CTRL = 3'd5;
  localparam logic [2:0] INDEX_BIST_STATUS = 3'd6;

  // Registers
  logic ctrl_enable;
  logic flush_pending;
  logic flush_sent;
  logic [5:0] thr_fsync;
  logic [5:0] thr_bsync;
  logic [5:0] thr_resync;
  logic [3:0] search;
  logic [31:0] track_en;
  logic status_busy;
  logic status_done;
  logic status_pass;
  logic status_refused;
  logic status_aborted;
  logic [15:0] status_fail;

  // Bus state
  logic address_phase;
  logic register_hit;
  logic count_hit;
  logic released_hit;
  logic legal;
  logic write_phase;
  logic write_register;
  logic [2:0] write_index;
  logic read_wait;
  logic [2:0] read_index;
  logic count_wait;
  logic error_wait;
  logic [2:0] read_select;
  logic [31:0] read_value;
  logic register_write;
  logic config_write;

  // Crossings
  logic track_ready;
  logic track_ready_seen;
  logic copy_pending;
  logic copy_start;
  logic copy_busy;
  logic copy_done;
  logic copy_withdrawn;
  logic copy_clk;
  logic count_start_pending;
  logic count_start;
  logic count_busy;
  logic count_done;
  logic count_withdrawn;
  logic bist_start_pending;
  logic bist_start;
  logic bist_half_busy;
  logic bist_done;
  logic bist_withdrawn;

  // Address decode
  assign address_phase = ahb_sel && ahb_trans[1] && ahb_ready;
  assign register_hit = ahb_addr[11:5] == 7'd0;
  assign count_hit = ahb_addr[11:9] == 3'b010;
  assign released_hit = ahb_addr[11:2] == 10'h008;
  assign legal = ahb_size == 3'b010 && ahb_addr[1:0] == 2'b00 && (register_hit || count_hit || released_hit);

  // Read data
  assign read_select = read_wait ? read_index : ahb_addr[4:2];

  always_comb begin
    case (read_select)
      INDEX_ID: read_value = {ID_VALUE[31:4], version};
      INDEX_CTRL: read_value = {30'd0, flush_pending || flush_sent, ctrl_enable};
      INDEX_THRESH: read_value = {10'd0, thr_resync, 2'd0, thr_bsync, 2'd0, thr_fsync};
      INDEX_SEARCH: read_value = {28'd0, search};
      INDEX_TRACK_EN: read_value = track_en;
      INDEX_BIST_CTRL: read_value = 32'd0;
      INDEX_BIST_STATUS: read_value = {status_fail, 11'd0, status_aborted, status_refused, status_pass, status_done, status_busy};
      default: read_value = {30'd0, copy_pending || copy_busy, !track_ready_seen};
    endcase
  end

  // Bus response
  // HREADY is low in every cycle that we hold in a wait state, so no address
  // phase is taken while read_wait, count_wait or error_wait is set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
      ahb_rdata <= 32'd0;
      write_phase <= 1'b0;
      write_register <= 1'b0;
      write_index <= 3'd0;
      read_wait <= 1'b0;
      read_index <= 3'd0;
      count_wait <= 1'b0;
      count_start_pending <= 1'b0;
      count_address <= 7'd0;
      count_released <= 1'b0;
      error_wait <= 1'b0;
    end else begin
      write_phase <= address_phase && legal && ahb_write;
      write_register <= register_hit;
      write_index <= ahb_addr[4:2];
      read_wait <= 1'b0;
      error_wait <= 1'b0;

      if (count_start) begin
        count_start_pending <= 1'b0;
      end

      if (error_wait) begin
        ahb_readyout <= 1'b1;
      end else if (read_wait) begin
        ahb_readyout <= 1'b1;
        ahb_rdata <= read_value;
      end else if (count_wait) begin
        if (count_done) begin
          count_wait <= 1'b0;
          ahb_readyout <= 1'b1;
          ahb_rdata <= {16'd0, count_value_async};
        end else if (count_withdrawn) begin
          count_wait <= 1'b0;
          error_wait <= 1'b1;
          ahb_resp <= 1'b1;
        end
      end else if (!address_phase) begin
        ahb_readyout <= 1'b1;
        ahb_resp <= 1'b0;
      end else if (!legal) begin
        error_wait <= 1'b1;
        ahb_readyout <= 1'b0;
        ahb_resp <= 1'b1;
      end else if (ahb_write) begin
        ahb_readyout <= 1'b1;
        ahb_resp <= 1'b0;
      end else if (count_hit || released_hit) begin
        count_wait <= 1'b1;
        count_start_pending <= 1'b1;
        count_address <= ahb_addr[8:2];
        count_released <= released_hit;
        ahb_readyout <= 1'b0;
        ahb_resp <= 1'b0;
      end else if (write_phase) begin
        read_wait <= 1'b1;
        read_index <= ahb_addr[4:2];
        ahb_readyout <= 1'b0;
        ahb_resp <= 1'b0;
      end else begin
        ahb_readyout <= 1'b1;
        ahb_resp <= 1'b0;
        ahb_rdata <= read_value;
      end
    end
  end

  // Register writes
  assign register_write = write_phase && write_register;
  assign config_write = register_write && write_index >= INDEX_CTRL && write_index <= INDEX_TRACK_EN;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      thr_fsync <= 6'd3;
      thr_bsync <= 6'd3;
      thr_resync <= 6'd3;
      search <= 4'd4;
      track_en <= '1;
    end else if (register_write) begin
      case (write_index)
        INDEX_CTRL: ctrl_enable <= ahb_wdata[0];
        INDEX_THRESH: begin
          thr_fsync <= ahb_wdata[5:0];
          thr_bsync <= ahb_wdata[13:8];
          thr_resync <= ahb_wdata[21:16];
        end
        INDEX_SEARCH: search <= ahb_wdata[3:0];
        INDEX_TRACK_EN: track_en <= ahb_wdata;
        default: ;
      endcase
    end
  end

  // Track domain state
  // The synchronizer resets to 1 so that a COUNT read in the first cycles
  // after our reset is not refused by a stale view of the track domain. If
  // it is really in reset the read is withdrawn a few cycles later.
  cdc_sync #(
    .RESET_VALUE(1'b1)
  ) u_track_ready_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(track_ready_async),
    .q(track_ready)
  );

  // Configuration copy
  // A copy is due after our reset, after every configuration write and when
  // the track domain comes out of reset. FLUSH rides on the next copy and
  // reads 1 until that copy is acknowledged.
  assign copy_start = copy_pending && !copy_busy && track_ready;

  handshake_req u_copy_req (
    .clk(clk),
    .rst_n(rst_n),
    .start(copy_start),
    .peer_in_reset(!track_ready),
    .ack_async(copy_ack_async),
    .req(copy_req),
    .busy(copy_busy),
    .done(copy_done),
    .withdrawn(copy_withdrawn)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_ready_seen <= 1'b1;
      copy_pending <= 1'b1;
      flush_pending <= 1'b0;
      flush_sent <= 1'b0;
    end else begin
      track_ready_seen <= track_ready;

      if (config_write) begin
        copy_pending <= 1'b1;
      end else if (track_ready && !track_ready_seen) begin
        copy_pending <= 1'b1;
      end else if (copy_withdrawn) begin
        copy_pending <= 1'b1;
      end else if (copy_start) begin
        copy_pending <= 1'b0;
      end

      if (register_write && write_index == INDEX_CTRL && ahb_wdata[1]) begin
        flush_pending <= 1'b1;
      end else if (copy_withdrawn) begin
        flush_pending <= flush_pending || flush_sent;
      end else if (copy_start) begin
        flush_pending <= 1'b0;
      end

      if (copy_start) begin
        flush_sent <= flush_pending;
      end else if (copy_done || copy_withdrawn) begin
        flush_sent <= 1'b0;
      end
    end
  end

  // Held copy, loaded only when a copy starts
  clock_gate u_copy_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(copy_start),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_enable <= 1'b0;
      copy_flush <= 1'b0;
      copy_thr_fsync <= 6'd3;
      copy_thr_bsync <= 6'd3;
      copy_thr_resync <= 6'd3;
      copy_search <= 4'd4;
      copy_track_en <= '1;
    end else begin
      copy_enable <= ctrl_enable;
      copy_flush <= flush_pending;
      copy_thr_fsync <= thr_fsync;
      copy_thr_bsync <= thr_bsync;
      copy_thr_resync <= thr_resync;
      copy_search <= search;
      copy_track_en <= track_en;
    end
  end

  // Counter read
  assign count_start = count_start_pending && !count_busy;

  handshake_req u_count_req (
    .clk(clk),
    .rst_n(rst_n),
    .start(count_start),
    .peer_in_reset(!track_ready),
    .ack_async(count_ack_async),
    .req(count_req),
    .busy(count_busy),
    .done(count_done),
    .withdrawn(count_withdrawn)
  );

  // Memory BIST
  assign bist_start = bist_start_pending && !bist_half_busy;

  handshake_req u_bist_req (
    .clk(clk),
    .rst_n(rst_n),
    .start(bist_start),
    .peer_in_reset(!track_ready),
    .ack_async(bist_ack_async),
    .req(bist_req),
    .busy(bist_half_busy),
    .done(bist_done),
    .withdrawn(bist_withdrawn)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start_pending <= 1'b0;
      status_busy <= 1'b0;
      status_done <= 1'b0;
      status_pass <= 1'b0;
      status_refused <= 1'b0;
      status_aborted <= 1'b0;
      status_fail <= 16'd0;
    end else begin
      if (register_write && write_index == INDEX_BIST_CTRL && ahb_wdata[0] && !status_busy) begin
        bist_start_pending <= 1'b1;
        status_busy <= 1'b1;
        status_done <= 1'b0;
        status_pass <= 1'b0;
        status_refused <= 1'b0;
        status_aborted <= 1'b0;
        status_fail <= 16'd0;
      end else if (bist_start) begin
        bist_start_pending <= 1'b0;
      end else if (bist_done) begin
        status_busy <= 1'b0;
        status_done <= 1'b1;
        status_refused <= bist_answer_async[17];
        status_pass <= bist_answer_async[16];
        status_fail <= bist_answer_async[15:0];
      end else if (bist_withdrawn) begin
        status_busy <= 1'b0;
        status_done <= 1'b1;
        status_aborted <= 1'b1;
      end
    end
  end

endmodule
