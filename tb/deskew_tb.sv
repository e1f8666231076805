// Self-checking top-level testbench of deskew_top
module deskew_tb;

  import tape_pkg::*;
  import receiver_pkg::*;
  import scoreboard_pkg::*;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_THRESH = 12'h008;
  localparam logic [11:0] ADDR_SEARCH = 12'h00C;
  localparam logic [11:0] ADDR_TRACK_EN = 12'h010;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h014;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h018;
  localparam logic [11:0] ADDR_STATUS = 12'h01C;
  localparam logic [11:0] ADDR_COUNT = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h4453_4B01;
  localparam logic [31:0] IDCODE_VALUE = 32'h1DE5_A001;
  localparam logic [31:0] THRESH_RESET = {10'h0, 6'(THRESHOLD_RESET), 2'b00, 6'(THRESHOLD_RESET), 2'b00, 6'(THRESHOLD_RESET)};

  localparam int COUNT_SYNC_LOSS = 0;
  localparam int COUNT_RESYNC = 1;
  localparam int COUNT_BAD = 2;
  localparam int COUNT_DROPPED = 3;

  // BIST status, the same low bits in BIST_STATUS and MBIST_STATUS
  localparam int BIST_BUSY = 0;
  localparam int BIST_DONE = 1;
  localparam logic [31:0] BIST_DONE_PASS = 32'h0000_0006;
  localparam logic [31:0] BIST_DONE_REFUSED = 32'h0000_000A;
  localparam logic [31:0] BIST_DONE_ABORTED = 32'h0000_0012;
  localparam int BIST_RUN_LIMIT = 6000;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0100;
  localparam logic [3:0] IR_MBIST_RUN = 4'b0101;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0110;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam int AHB_WAIT_LIMIT = 400;

  // Ports
  logic clk_track = 1'b0;
  logic rst_track_n = 1'b1;
  logic [31:0] trk_data = '0;
  logic [31:0] trk_valid = '0;
  logic ecc_valid;
  logic ecc_ready = 1'b0;
  logic [63:0] ecc_data;
  logic [4:0] ecc_track;
  logic [15:0] ecc_count;
  logic ecc_first;
  logic ecc_last;
  logic [2:0] ecc_flags;
  logic clk_fabric = 1'b0;
  logic rst_fabric_n = 1'b1;
  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = 2'b00;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = 3'b010;
  logic [31:0] ahb_wdata = '0;
  logic ahb_ready;
  logic ahb_readyout;
  logic [31:0] ahb_rdata;
  logic ahb_resp;
  logic clk_jtag = 1'b0;
  logic rst_jtag_n = 1'b1;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  // Another slave can hold the bus
  logic bus_hold = 1'b0;
  assign ahb_ready = ahb_readyout && !bus_hold;

  deskew_top dut (
    .clk_track(clk_track),
    .rst_track_n(rst_track_n),
    .trk_data(trk_data),
    .trk_valid(trk_valid),
    .ecc_valid(ecc_valid),
    .ecc_ready(ecc_ready),
    .ecc_data(ecc_data),
    .ecc_track(ecc_track),
    .ecc_count(ecc_count),
    .ecc_first(ecc_first),
    .ecc_last(ecc_last),
    .ecc_flags(ecc_flags),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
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
    .clk_jtag(clk_jtag),
    .rst_jtag_n(rst_jtag_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks, each with its own phase
  real track_period_ns = 8.696;
  realtime fabric_fall = 0;
  realtime jtag_fall = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", track_period_ns));
    #(1.1ns);
    forever begin
      #(track_period_ns * 0.5ns);
      clk_track = !clk_track;
    end
  end

  // The falling edges are noted here, before any task waiting on them resumes
  initial begin
    #(3.7ns);
    forever begin
      #(5ns);
      if (clk_fabric) fabric_fall = $realtime;
      clk_fabric = !clk_fabric;
    end
  end

  initial begin
    #(11.3ns);
    forever begin
      #(25ns);
      if (clk_jtag) jtag_fall = $realtime;
      clk_jtag = !clk_jtag;
    end
  end

  // Model and run state
  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  longint watchdog_cycles = 100000;
  bit monitor_on = 1'b0;
  bit model_run = 1'b0;
  bit [31:0] model_tracks = '1;
  bit test_mode_data = 1'b0;

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_ALTERNATE, READY_BURSTS} ready_mode_t;
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int burst_left = 0;
  bit burst_level = 1'b1;
  logic [31:0] gap_noise = 32'h1D87_2B41;

  track_tape tapes[32];
  track_receiver receivers[32];
  receiver_config settings;
  stream_scoreboard board;

  // Stream monitor: outputs sampled mid-cycle, ready set for the coming edge
  logic held_valid = 1'b0;
  logic held_ready = 1'b1;
  logic [63:0] held_data = '0;
  logic [4:0] held_track = '0;
  logic [15:0] held_count = '0;
  logic held_first = 1'b0;
  logic held_last = 1'b0;
  logic [2:0] held_flags = '0;
  logic valid_at_edge = 1'b0;
  int reset_low_cycles = 0;

  always @(negedge clk_track) begin
    byte unsigned symbol;
    bit ready_now;
    received_set done;

    cycle = cycle + 1;

    // outputs must be held while offered and not taken
    if (monitor_on && rst_track_n && held_valid && !held_ready) begin
      if (!ecc_valid || ecc_data != held_data || ecc_track != held_track || ecc_count != held_count
          || ecc_first != held_first || ecc_last != held_last || ecc_flags != held_flags) begin
        bench_log::fail("hold_while_stalled", $sformatf("cycle %0d: word of track %0d count %04h changed while ecc_ready was 0",
                        cycle, held_track, held_count));
      end
    end

    // a track reset holds the stream off
    reset_low_cycles = rst_track_n ? 0 : reset_low_cycles + 1;
    if (reset_low_cycles >= 2 && ecc_valid !== 1'b0) begin
      bench_log::fail("reset_holds_output", $sformatf("cycle %0d: ecc_valid %b during a track reset", cycle, ecc_valid));
    end

    ready_now = next_ready();
    valid_at_edge = ecc_valid;
    ecc_ready = ready_now;
    if (monitor_on && rst_track_n) begin
      board.observe(cycle, ecc_valid, ready_now, ecc_track, ecc_count, ecc_first, ecc_last, ecc_flags, ecc_data);
    end
    held_valid = ecc_valid;
    held_ready = ready_now;
    held_data = ecc_data;
    held_track = ecc_track;
    held_count = ecc_count;
    held_first = ecc_first;
    held_last = ecc_last;
    held_flags = ecc_flags;

    // track inputs; data is noise while valid is low
    gap_noise = {gap_noise[30:0], gap_noise[31] ^ gap_noise[21] ^ gap_noise[1] ^ gap_noise[0]};
    for (int t = 0; t < 32; t++) begin
      symbol = tapes[t].next();
      trk_valid[t] = symbol[1];
      trk_data[t] = symbol[1] ? symbol[0] : gap_noise[t];
      if (symbol[1] && model_run && model_tracks[t] && rst_track_n) begin
        receivers[t].take_bit(symbol[0], cycle);
      end
      while (receivers[t].completed.size() > 0) begin
        done = receivers[t].completed.pop_front();

        // in test mode a macro reads back the last word written to it
        if (test_mode_data) begin
          foreach (done.words[k]) done.words[k] = done.words[done.length - 1];
        end
        board.add_set(done);
      end
    end

    if (cycle > watchdog_cycles) begin
      bench_log::fail("watchdog", $sformatf("test %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
  end

  // ecc_valid must not follow ecc_ready within the cycle
  always @(negedge clk_track) begin
    #(0.5ns);
    if (monitor_on && rst_track_n && ecc_valid !== valid_at_edge) begin
      bench_log::fail("valid_independent_of_ready", $sformatf("cycle %0d: ecc_valid moved after ecc_ready changed", cycle));
    end
  end

  function automatic bit next_ready();
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return $urandom_range(0, 99) < ready_percent;
      READY_ALTERNATE: return cycle[0];
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_level = !burst_level;
          burst_left = burst_level ? $urandom_range(1, 60) : $urandom_range(1, 24);
        end
        burst_left--;
        return burst_level;
      end
      default: return 1'b1;
    endcase
  endfunction

  // TAP state, followed from TMS for the TDO checks
  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TAP_RESET;
  tap_state_t state_at_fall = TAP_RESET;
  bit tdo_checks = 1'b0;
  realtime jtag_reset_edge = 0;

  function automatic tap_state_t tap_next(tap_state_t state, bit tms);
    case (state)
      TAP_RESET: return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  always @(posedge clk_jtag or negedge rst_jtag_n) begin
    if (!rst_jtag_n) begin
      tap_state <= TAP_RESET;
    end else begin
      if (tdo_checks && state_at_fall != TAP_SHIFT_DR && state_at_fall != TAP_SHIFT_IR && jtag_tdo !== 1'b0) begin
        bench_log::fail("tdo_idle_zero", $sformatf("TDO %b outside Shift-IR and Shift-DR", jtag_tdo));
      end
      tap_state <= tap_next(tap_state, jtag_tms);
    end
  end

  always @(negedge clk_jtag) state_at_fall = tap_state;

  always @(rst_jtag_n) jtag_reset_edge = $realtime;

  always @(jtag_tdo) begin
    if (tdo_checks && rst_jtag_n && $realtime != jtag_fall && $realtime != jtag_reset_edge) begin
      bench_log::fail("tdo_falling_edge", $sformatf("TDO changed at %0t, not on a falling TCK edge", $realtime));
    end
  end

  // Run control

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("summary: test %s, %0d track cycles, %0d releases, %0d parts, %0d erased, %0d words, %0d failed checks",
             test_name, cycle, board.releases, board.parts, board.erased_parts, board.words, bench_log::failures);
    if (bench_log::failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", bench_log::failures);
    end
    $finish;
  endfunction

  task automatic track_cycles(int cycles);
    repeat (cycles) @(negedge clk_track);
  endtask

  task automatic fabric_cycles(int cycles);
    repeat (cycles) @(negedge clk_fabric);
  endtask

  task automatic wait_tapes_done(longint limit);
    longint start;
    bit busy;
    start = cycle;
    do begin
      @(negedge clk_track);
      busy = 1'b0;
      foreach (tapes[t]) begin
        if (!tapes[t].empty()) busy = 1'b1;
      end
    end while (busy && cycle - start < limit);
    if (busy) bench_log::fail("tape_runs_out", $sformatf("tapes still running after %0d cycles", limit));
  endtask

  // Wait until the stream has been idle for the given number of cycles
  task automatic wait_stream_idle(int quiet, longint limit);
    longint start;
    int idle;
    start = cycle;
    idle = 0;
    while (idle < quiet && cycle - start < limit) begin
      @(negedge clk_track);
      idle = (ecc_valid === 1'b0) ? idle + 1 : 0;
    end
    if (idle < quiet) bench_log::fail("stream_goes_idle", $sformatf("stream still busy after %0d cycles", limit));
  endtask

  function automatic void clear_tapes();
    foreach (tapes[t]) tapes[t].clear();
  endfunction

  function automatic void restart_receivers();
    foreach (receivers[t]) receivers[t].restart();
  endfunction

  // AHB-Lite master. Every task starts and ends at a falling edge of clk_fabric.

  realtime write_end = -1;

  task automatic fabric_sync();
    if (clk_fabric !== 1'b0 || $realtime != fabric_fall) @(negedge clk_fabric);
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error,
                              output int waits);
    bit resp_before;
    fabric_sync();
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = address;
    ahb_write = write;
    ahb_size = size;
    @(negedge clk_fabric);

    // data phase
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_wdata = write ? wdata : 32'hDEAD_BEEF;
    waits = 0;
    resp_before = 1'b0;
    while (ahb_readyout !== 1'b1 && waits < AHB_WAIT_LIMIT) begin
      resp_before = ahb_resp;
      waits++;
      @(negedge clk_fabric);
    end
    rdata = ahb_rdata;
    error = ahb_resp;
    if (write) write_end = $realtime;
    if (waits >= AHB_WAIT_LIMIT) begin
      bench_log::fail("bus_never_hangs", $sformatf("transfer to %03h waited %0d cycles", address, waits));
    end else if (error && !resp_before) begin
      bench_log::fail("error_two_cycle", $sformatf("ERROR at %03h without a first cycle of readyout 0 and resp 1", address));
    end else if (!error && resp_before) begin
      bench_log::fail("error_two_cycle", $sformatf("resp 1 in a wait state of an OKAY transfer at %03h", address));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    int waits;
    ahb_transfer(1'b1, address, data, 3'b010, rdata, error, waits);
    if (error) bench_log::fail("register_write", $sformatf("write of %08h to %03h got ERROR", data, address));
    if (waits != 0) bench_log::fail("zero_wait_state", $sformatf("write to %03h took %0d wait states", address, waits));
  endtask

  // A read right behind a write has one wait state, every other register access none
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    int expected_waits;
    fabric_sync();
    expected_waits = ($realtime == write_end) ? 1 : 0;
    ahb_transfer(1'b0, address, 32'h0, 3'b010, data, error, waits);
    if (error) bench_log::fail("register_read", $sformatf("read of %03h got ERROR", address));
    if (waits != expected_waits) begin
      bench_log::fail("zero_wait_state", $sformatf("read of %03h took %0d wait states, expected %0d", address, waits, expected_waits));
    end
  endtask

  task automatic expect_read(string check, logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      bench_log::fail(check, $sformatf("register %03h reads %08h, expected %08h", address, data, expected));
    end
  endtask

  task automatic count_read(input int track, input int counter, output logic [31:0] data, output bit error);
    int waits;
    ahb_transfer(1'b0, ADDR_COUNT + 12'(16 * track + 4 * counter), 32'h0, 3'b010, data, error, waits);
  endtask

  // A write and a read in back-to-back transfers
  task automatic write_then_read(input logic [11:0] write_address, input logic [31:0] data,
                                 input logic [11:0] read_address, output logic [31:0] rdata, output int waits);
    fabric_sync();
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = write_address;
    ahb_write = 1'b1;
    ahb_size = 3'b010;
    @(negedge clk_fabric);

    ahb_wdata = data;
    ahb_addr = read_address;
    ahb_write = 1'b0;
    if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) begin
      bench_log::fail("zero_wait_state", $sformatf("write to %03h before a read was not OKAY at once", write_address));
    end
    @(negedge clk_fabric);

    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    waits = 0;
    while (ahb_readyout !== 1'b1 && waits < AHB_WAIT_LIMIT) begin
      waits++;
      @(negedge clk_fabric);
    end
    rdata = ahb_rdata;
    write_end = -1;
    if (ahb_resp !== 1'b0) bench_log::fail("read_after_write", $sformatf("read of %03h after a write got ERROR", read_address));
  endtask

  // The track domain runs with the configuration of the last write
  task automatic wait_copy_done();
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      reg_read(ADDR_STATUS, status);
      if (status[1:0] == 2'b00) return;
    end
    bench_log::fail("config_copy_completes", $sformatf("STATUS still %08h", status));
  endtask

  task automatic set_thresholds(int fsync, int bsync, int resync, int search);
    reg_write(ADDR_THRESH, {10'h0, 6'(resync), 2'b00, 6'(bsync), 2'b00, 6'(fsync)});
    reg_write(ADDR_SEARCH, 32'(search));
    wait_copy_done();
    settings.fsync_threshold = fsync;
    settings.bsync_threshold = bsync;
    settings.resync_threshold = resync;
    settings.search = search;
  endtask

  // Start the datapath on the given tracks from empty buffers
  task automatic enable_datapath(bit [31:0] tracks);
    reg_write(ADDR_TRACK_EN, tracks);
    reg_write(ADDR_CTRL, 32'h1);
    wait_copy_done();
    restart_receivers();
    model_tracks = tracks;
    board.enabled = tracks;
    board.restart();
    model_run = 1'b1;
  endtask

  // Stop the datapath: a release already decided may still finish
  task automatic disable_datapath();
    reg_write(ADDR_CTRL, 32'h0);
    model_run = 1'b0;
    restart_receivers();
    board.stop(cycle + 64);
  endtask

  task automatic flush_held(string check);
    logic [31:0] value;
    int waits;
    write_then_read(ADDR_CTRL, 32'h3, ADDR_CTRL, value, waits);
    if (value[1] !== 1'b1) bench_log::fail(check, $sformatf("FLUSH reads %b right after the write", value[1]));
    for (int i = 0; i < 200; i++) begin
      reg_read(ADDR_CTRL, value);
      if (value[1] == 1'b0) break;
    end
    if (value[1] !== 1'b0) bench_log::fail(check, "FLUSH never taken by the track domain");
  endtask

  // The four counters of every listed track against the model
  task automatic check_counters(string check, bit [31:0] tracks, int dropped[32]);
    logic [31:0] value;
    bit error;
    int expected[4];
    int totals[4];
    int mismatches;
    mismatches = 0;
    totals = '{0, 0, 0, 0};
    for (int t = 0; t < 32; t++) begin
      if (!tracks[t]) continue;
      expected[COUNT_SYNC_LOSS] = receivers[t].sync_losses;
      expected[COUNT_RESYNC] = receivers[t].resyncs;
      expected[COUNT_BAD] = receivers[t].bad_codewords;
      expected[COUNT_DROPPED] = dropped[t];
      for (int c = 0; c < 4; c++) begin
        count_read(t, c, value, error);
        totals[c] += expected[c];
        if (error || value !== 32'(expected[c])) begin
          mismatches++;
          bench_log::fail(check, $sformatf("track %0d counter %0d reads %0d%s, expected %0d",
                          t, c, value, error ? " with ERROR" : "", expected[c]));
        end
      end
    end
    if (mismatches == 0) begin
      bench_log::pass(check, $sformatf("tracks %08h, totals %0d sync losses, %0d resyncs, %0d bad codewords, %0d dropped",
                      tracks, totals[COUNT_SYNC_LOSS], totals[COUNT_RESYNC], totals[COUNT_BAD], totals[COUNT_DROPPED]));
    end
  endtask

  // TAP master. Every task starts and ends at a falling edge of clk_jtag.

  task automatic tck(input bit tms, input bit tdi, output bit tdo);
    if (clk_jtag !== 1'b0 || $realtime != jtag_fall) @(negedge clk_jtag);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge clk_jtag);
    tdo = jtag_tdo;
    @(negedge clk_jtag);
  endtask

  task automatic tap_ir(input logic [3:0] instruction, output logic [3:0] captured);
    bit tdo;
    tck(1'b1, 1'b0, tdo);
    tck(1'b1, 1'b0, tdo);
    tck(1'b0, 1'b0, tdo);
    tck(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tck(i == 3, instruction[i], tdo);
      captured[i] = tdo;
    end
    tck(1'b1, 1'b0, tdo);
    tck(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_dr(input int bits, input logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;
    data_out = '0;
    tck(1'b1, 1'b0, tdo);
    tck(1'b0, 1'b0, tdo);
    tck(1'b0, 1'b0, tdo);
    for (int i = 0; i < bits; i++) begin
      tck(i == bits - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tck(1'b1, 1'b0, tdo);
    tck(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_instruction(logic [3:0] instruction);
    logic [3:0] captured;
    tap_ir(instruction, captured);
    if (captured !== 4'b0001) begin
      bench_log::fail("ir_capture", $sformatf("IR captured %04b, expected 0001", captured));
    end
  endtask

  task automatic tap_bist_status(output logic [20:0] status);
    logic [63:0] data_out;
    tap_dr(21, 64'h0, data_out);
    status = data_out[20:0];
  endtask

  // Resets

  // TRST rises just after a TCK edge with TMS high, and the very next edge moves to Run-Test/Idle
  task automatic release_jtag_reset();
    bit tdo;
    @(posedge clk_jtag);
    jtag_tms = 1'b1;
    #(2ns);
    rst_jtag_n = 1'b1;
    tck(1'b0, 1'b0, tdo);
  endtask

  task automatic initial_reset();
    #(1ns);
    rst_track_n = 1'b0;
    rst_fabric_n = 1'b0;
    rst_jtag_n = 1'b0;
    repeat (6) @(negedge clk_jtag);

    // fabric and TAP in step with their clocks, the track reset at any time
    @(posedge clk_fabric);
    #(2ns);
    rst_fabric_n = 1'b1;
    release_jtag_reset();
    tdo_checks = 1'b1;
    #(3.3ns);
    rst_track_n = 1'b1;
    track_cycles(4);
    monitor_on = 1'b1;
    @(negedge clk_fabric);
    wait_copy_done();
  endtask

  // Tape plans

  function automatic int set_period(int length, int filler);
    return set_bits(length) + filler;
  endfunction

  // The same run of counts on every listed track, each after its own offset of filler
  function automatic void plan_sets(bit [31:0] tracks, logic [15:0] first_count, int sets, int length,
                                    int offset[32], int filler);
    tape_set set;
    for (int t = 0; t < 32; t++) begin
      if (!tracks[t]) continue;
      tapes[t].add_filler(offset[t]);
      for (int s = 0; s < sets; s++) begin
        set = new(first_count + 16'(s), length);
        tapes[t].add_set(set);
        tapes[t].add_filler(filler + $urandom_range(0, 8));
      end
    end
  endfunction

  function automatic void random_offsets(ref int offset[32], input int minimum, input int maximum);
    foreach (offset[t]) offset[t] = $urandom_range(minimum, maximum);
  endfunction

  // Tests

  // All 32 tracks streaming full sets with skew: throughput and activity
  task automatic test_workload();
    int offset[32];
    int figure;
    int dropped[32];
    watchdog_cycles = 60000;
    enable_datapath('1);
    random_offsets(offset, 40, 1500);
    plan_sets('1, 16'h0100, 5, 64, offset, 24);
    $display("FIGURE stream_start_ns %0d", int'($realtime / 1ns));
    wait_tapes_done(50000);
    $display("FIGURE stream_end_ns %0d", int'($realtime / 1ns));
    wait_stream_idle(200, 6000);
    board.check_all_released("workload_all_released");

    figure = board.drain_per_kcycle();
    $display("FIGURE drain_words_per_kcycle %0d", figure);
    if (figure < 950) begin
      bench_log::fail("drain_rate", $sformatf("%0d words per 1000 cycles over %0d sets, goal 950", figure, board.drain_sets));
    end else begin
      bench_log::pass("drain_rate", $sformatf("%0d words per 1000 cycles over %0d sets", figure, board.drain_sets));
    end
    report_latency();
    foreach (dropped[t]) dropped[t] = 0;
    check_counters("counters_clean_tape", 32'h8000_2001, dropped);
  endtask

  function automatic void report_latency();
    if (board.latency_checks == 0) begin
      bench_log::fail("release_latency", "no release was measured");
    end else begin
      bench_log::pass("release_latency", $sformatf("%0d releases, longest %0d cycles from the last track completing, limit %0d",
                      board.latency_checks, board.latency_max, stream_scoreboard::LATENCY_LIMIT));
    end
  endfunction

  // Faults on one set of one track for the dropout run
  function automatic set_faults dropout_faults(int track, int index, int length, logic [15:0] count);
    set_faults faults;
    int kind;
    faults = new();
    kind = (track + index) % 8;
    case (kind)
      // valid low in the middle of codewords and across a resync
      0: begin
        faults.gap(data_position(3, 7), 5 + track);
        faults.gap(resync_position(1, 10), 60);
        faults.gap(data_position(40, 32), 17);
      end
      // noise over two codewords and into a resync that is still found
      1: begin
        faults.noise(data_position(14, 10), 56);
        for (int i = 0; i < 3; i++) faults.flip(resync_position(1, 4 + 9 * i));
      end
      // an inserted bit inside a dropout
      2: begin
        faults.noise(data_position(29, 0), 70);
        faults.slip(data_position(30, 11), 1'b1);
      end
      // a deleted bit inside a dropout with valid low around it
      3: begin
        faults.noise(data_position(45, 3), 50);
        faults.slip(data_position(46, 2), 1'b0);
        faults.gap(data_position(45, 20), 40);
      end
      // an untrusted header: the set is lost on this track
      4: begin
        faults.flip(header_position(5 + index));
        board.allow_erase(track, count);
      end
      // single bit errors in data and in the CRC codeword
      5: begin
        faults.flip(data_position(5 + index, 1 + track % 32));
        faults.flip(crc_position(length, 20));
      end
      // BSYNC lost, the set is still complete
      6: begin
        for (int i = 0; i < WINDOW; i += 4) faults.flip(bsync_position(length, i));
      end
      // two slips inside a long noise burst, at the edge of the window
      default: begin
        faults.noise(data_position(8, 0), 200);
        faults.slip(data_position(9, 3), 1'b1);
        faults.slip(data_position(11, 3), 1'b1);
        faults.gap(data_position(10, 0), 120);
      end
    endcase
    return faults;
  endfunction

  // Dropouts, slips and bit errors: data, flags and all four counters
  task automatic test_dropout();
    int offset[32];
    int dropped[32];
    tape_set set;
    int length;
    watchdog_cycles = 60000;
    length = 32;
    enable_datapath('1);
    random_offsets(offset, 40, 300);
    for (int t = 0; t < 32; t++) begin
      tapes[t].add_filler(offset[t]);
      for (int s = 0; s < 6; s++) begin
        set = new(16'h0A00 + 16'(s), length);
        tapes[t].add_set(set, (s == 0 || s == 5) ? null : dropout_faults(t, s, length, set.count));
        tapes[t].add_filler(30);
      end
    end
    wait_tapes_done(40000);
    wait_stream_idle(200, 6000);
    board.check_all_released("dropout_all_released");
    foreach (dropped[t]) dropped[t] = 0;
    check_counters("dropout_counters", '1, dropped);

    // thresholds and window from the registers
    set_thresholds(2, 3, 1, 2);
    board.expect_jump();
    for (int t = 0; t < 32; t++) begin
      tapes[t].add_filler(40 + t);
      for (int s = 0; s < 3; s++) begin
        set_faults faults;
        set = new(16'h0B00 + 16'(s), 16);
        faults = new();
        if (s == 1) begin
          case (t % 4)
            // three bits of slip: outside a window of two, the set is garbled and BSYNC missed
            0: begin
              faults.noise(data_position(12, 0), 40);
              for (int i = 0; i < 3; i++) faults.slip(data_position(12, 5 + 3 * i), 1'b1);
            end
            // two errors in the resync: over its threshold, framing carries on
            1: begin
              faults.flip(resync_position(1, 3));
              faults.flip(resync_position(1, 20));
            end
            // three errors in FSYNC: over its threshold, the set is not seen
            2: begin
              for (int i = 0; i < 3; i++) faults.flip(2 + 11 * i);
              board.allow_erase(t, set.count);
            end
            // three errors in BSYNC: at its threshold
            default: begin
              for (int i = 0; i < 3; i++) faults.flip(bsync_position(16, 1 + 10 * i));
            end
          endcase
        end
        tapes[t].add_set(set, faults);
        tapes[t].add_filler(30);
      end
    end
    wait_tapes_done(20000);
    wait_stream_idle(200, 4000);
    board.check_all_released("threshold_settings_released");
    check_counters("threshold_settings_counters", 32'h0000_00FF, dropped);
  endtask

  // Skew near the buffer limit, a late track at the start and a dead track
  task automatic test_skew();
    int offset[32];
    int dropped[32];
    int period;
    int length;
    int dead;
    tape_set set;
    logic [15:0] first;
    watchdog_cycles = 50000;
    length = 24;
    period = set_period(length, 30);
    first = 16'h3000;
    dead = 5;
    enable_datapath('1);

    // track 0 starts first, track 31 two sets late, the rest in between
    foreach (offset[t]) offset[t] = 40 + $urandom_range(0, 2 * period);
    offset[0] = 40;
    offset[31] = 40 + 2 * period;
    for (int t = 0; t < 32; t++) begin
      tapes[t].add_filler(offset[t]);
      for (int s = 0; s < 8; s++) begin
        set = new(first + 16'(s), length);
        if (t == dead && s == 3) begin
          tapes[t].add_set_cut(set, data_position(20, 0));
          break;
        end
        tapes[t].add_set(set);
        tapes[t].add_filler(30);
      end
    end
    for (int s = 3; s < 8; s++) board.allow_erase(dead, first + 16'(s));

    wait_tapes_done(40000);
    track_cycles(400);
    if (!board.have_previous || board.previous_count != first + 16'd4) begin
      bench_log::fail("trigger_erases_dead_track", $sformatf("last release %04h before the flush, expected %04h",
                      board.previous_count, first + 16'd4));
    end else begin
      bench_log::pass("trigger_erases_dead_track", "releases went on past the dead track");
    end
    if (board.erased_parts != 2) begin
      bench_log::fail("late_track_waited_for", $sformatf("%0d erased parts before the flush, expected 2 of the dead track",
                      board.erased_parts));
    end else begin
      bench_log::pass("late_track_waited_for", "a track two sets late at the start was not erased");
    end
    flush_held("flush_after_dead_track");
    wait_stream_idle(200, 8000);
    board.check_all_released("skew_all_released");
    foreach (dropped[t]) dropped[t] = 0;
    check_counters("no_drop_near_limit", 32'h8000_0021, dropped);
  endtask

  // Counts through 0xFFFF to 0, with one set far outside the window
  task automatic test_wrap();
    int offset[32];
    int dropped[32];
    tape_set set;
    logic [15:0] first;
    int odd_track;
    watchdog_cycles = 40000;
    first = 16'hFFFC;
    odd_track = 9;
    enable_datapath(32'hFFFE_7FFE);
    random_offsets(offset, 40, 600);
    for (int t = 0; t < 32; t++) begin
      tapes[t].add_filler(offset[t]);
      for (int s = 0; s < 9; s++) begin
        set = new(first + 16'(s), 16);
        if (t == odd_track && s == 3) set.count = first + 16'(s) + 16'd40;
        tapes[t].add_set(set);
        tapes[t].add_filler(30);
      end
    end
    board.allow_erase(odd_track, first + 16'd3);
    board.expect_drop(odd_track, first + 16'd43);

    wait_tapes_done(30000);
    wait_stream_idle(200, 6000);
    board.check_all_released("wrap_all_released");
    if (board.previous_count != first + 16'd8) begin
      bench_log::fail("count_wrap", $sformatf("last release %04h, expected %04h", board.previous_count, first + 16'd8));
    end else begin
      bench_log::pass("count_wrap", "counts FFFC to 0004 released in order");
    end
    foreach (dropped[t]) dropped[t] = 0;
    dropped[odd_track] = 1;
    check_counters("dropped_outside_window", 32'h0000_0700, dropped);
  endtask

  // Random and patterned ecc_ready
  task automatic test_backpressure();
    int offset[32];
    watchdog_cycles = 50000;
    enable_datapath('1);
    random_offsets(offset, 40, 1200);
    plan_sets('1, 16'h5000, 6, 32, offset, 30);
    for (int phase = 0; phase < 40 && !tapes_empty(); phase++) begin
      case (phase % 4)
        0: begin
          ready_mode = READY_RANDOM;
          ready_percent = 60;
        end
        1: ready_mode = READY_ALTERNATE;
        2: ready_mode = READY_BURSTS;
        default: begin
          ready_mode = READY_RANDOM;
          ready_percent = 85;
        end
      endcase
      track_cycles(700);
    end
    wait_tapes_done(40000);
    ready_mode = READY_BURSTS;
    wait_stream_idle(300, 10000);
    ready_mode = READY_ALWAYS;
    board.check_all_released("ready_not_registered");
    if (board.stalls < 1000) begin
      bench_log::fail("backpressure_applied", $sformatf("only %0d cycles with a word offered and not taken", board.stalls));
    end else begin
      bench_log::pass("backpressure_applied", $sformatf("%0d cycles with a word offered and not taken", board.stalls));
    end
  endtask

  function automatic bit tapes_empty();
    foreach (tapes[t]) begin
      if (!tapes[t].empty()) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Each domain's reset alone in mid-traffic, with an access right after
  task automatic test_resets();
    int offset[32];
    int dropped[32];
    logic [31:0] value;
    logic [63:0] data_out;
    bit error;
    int waits;
    int period;
    tape_set set;
    set_faults faults;
    logic [31:0] bist_before;
    int releases_before;
    watchdog_cycles = 60000;
    foreach (dropped[t]) dropped[t] = 0;

    // JTAG reset alone, TAP moved on the first edge after it
    enable_datapath('1);
    random_offsets(offset, 40, 200);
    plan_sets('1, 16'h1000, 4, 16, offset, 30);
    @(negedge clk_jtag);
    tap_instruction(IR_BYPASS);
    track_cycles(2500);
    rst_jtag_n = 1'b0;
    repeat (3) @(negedge clk_jtag);
    release_jtag_reset();
    tap_dr(32, 64'h0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) begin
      bench_log::fail("tap_first_edge_after_reset", $sformatf("IDCODE %08h after the JTAG reset", data_out[31:0]));
    end else begin
      bench_log::pass("tap_first_edge_after_reset", "IDCODE selected and the first TCK moved the TAP");
    end
    wait_tapes_done(20000);
    wait_stream_idle(200, 4000);
    board.check_all_released("jtag_reset_leaves_datapath");

    // test mode ends with a JTAG reset
    board.expect_jump();
    tap_instruction(IR_SCAN_MODE);
    rst_jtag_n = 1'b0;
    repeat (2) @(negedge clk_jtag);
    release_jtag_reset();
    plan_sets('1, 16'h1100, 2, 2, offset, 30);
    wait_tapes_done(4000);
    wait_stream_idle(100, 2000);
    board.check_all_released("jtag_reset_ends_test_mode");

    // fabric reset alone, while every track is inside a set
    foreach (offset[t]) offset[t] = 40 + $urandom_range(0, 20);
    period = set_period(16, 30);
    board.expect_jump();
    plan_sets('1, 16'h2000, 5, 16, offset, 30);
    track_cycles(60 + period + period / 2);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b0;
    model_run = 1'b0;
    restart_receivers();
    board.stop(cycle + 120);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = ADDR_THRESH;
    ahb_write = 1'b1;
    ahb_wdata = 32'h0;
    for (int i = 0; i < 4; i++) begin
      @(negedge clk_fabric);
      ahb_wdata = 32'h0;
      if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) begin
        bench_log::fail("fabric_reset_bus_idle", $sformatf("readyout %b resp %b during the fabric reset", ahb_readyout, ahb_resp));
      end
    end
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;

    // the first transfer after the release is taken
    rst_fabric_n = 1'b1;
    ahb_transfer(1'b1, ADDR_SEARCH, 32'h7, 3'b010, value, error, waits);
    if (error || waits != 0) begin
      bench_log::fail("ahb_first_cycle_after_reset", $sformatf("first write: error %b, %0d wait states", error, waits));
    end
    expect_read("ahb_first_cycle_after_reset", ADDR_SEARCH, 32'h7);
    expect_read("fabric_reset_values", ADDR_THRESH, THRESH_RESET);
    expect_read("fabric_reset_values", ADDR_CTRL, 32'h0);
    expect_read("fabric_reset_values", ADDR_TRACK_EN, 32'hFFFF_FFFF);
    expect_read("fabric_reset_values", ADDR_BIST_STATUS, 32'h0);
    reg_write(ADDR_SEARCH, 32'(SEARCH_RESET));
    wait_copy_done();
    track_cycles(1000);
    if (ecc_valid !== 1'b0) bench_log::fail("fabric_reset_stops_datapath", "stream still running");
    wait_tapes_done(20000);
    clear_tapes();

    // a BIST result to keep across the track reset
    run_bist_ahb("bist_before_track_reset", value);
    bist_before = value;

    // the datapath runs again at a far count, with a bit error to count
    enable_datapath('1);
    foreach (offset[t]) offset[t] = 40 + $urandom_range(0, 20);
    for (int t = 0; t < 32; t++) begin
      tapes[t].add_filler(offset[t]);
      for (int s = 0; s < 5; s++) begin
        set = new(16'h3000 + 16'(s), 16);
        faults = new();
        if (t == 2 && s == 0) faults.noise(data_position(4, 0), 33);
        tapes[t].add_set(set, faults);
        tapes[t].add_filler(30);
      end
    end

    // track reset alone while the third set streams out
    releases_before = board.releases;
    for (int i = 0; i < 20000 && !(board.releases >= releases_before + 3 && ecc_valid === 1'b1); i++) begin
      @(negedge clk_track);
    end
    if (board.releases < releases_before + 3) begin
      bench_log::fail("restart_after_fabric_reset", "sets not released after the fabric reset");
    end else begin
      bench_log::pass("restart_after_fabric_reset", "datapath stopped by the fabric reset and started again");
    end
    #(1.7ns);
    rst_track_n = 1'b0;
    model_run = 1'b0;
    board.abort_stream();
    foreach (receivers[t]) begin
      receivers[t].restart();
      receivers[t].clear_counters();
    end
    clear_tapes();
    fabric_cycles(4);
    reg_read(ADDR_STATUS, value);
    if (value[0] !== 1'b1) bench_log::fail("status_track_reset", $sformatf("STATUS %08h during the track reset", value));
    track_cycles(20);
    #(2.9ns);
    rst_track_n = 1'b1;

    // registers kept and copied again; a bit goes in as soon as STATUS is clear
    wait_copy_done();
    model_run = 1'b1;
    board.restart();
    for (int t = 0; t < 32; t++) begin
      for (int s = 0; s < 3; s++) begin
        set = new(16'h4000 + 16'(s), 16);
        tapes[t].add_set(set);
        tapes[t].add_filler(30);
      end
    end
    expect_read("registers_kept_over_track_reset", ADDR_CTRL, 32'h1);
    expect_read("registers_kept_over_track_reset", ADDR_TRACK_EN, 32'hFFFF_FFFF);
    expect_read("no_bist_after_track_reset", ADDR_BIST_STATUS, bist_before);
    check_counters("counters_cleared_by_track_reset", 32'h0000_0004, dropped);
    wait_tapes_done(20000);
    wait_stream_idle(200, 4000);
    board.check_all_released("track_bit_after_reset");
    report_latency();
    expect_read("no_bist_after_track_reset", ADDR_BIST_STATUS, bist_before);
  endtask

  // Every register, sizes, unmapped addresses and counter reads
  task automatic test_ahb();
    logic [31:0] value;
    bit error;
    int waits;
    logic [11:0] unmapped[6];
    watchdog_cycles = 30000;

    // reset values
    expect_read("reset_values", ADDR_ID, ID_VALUE);
    expect_read("reset_values", ADDR_CTRL, 32'h0);
    expect_read("reset_values", ADDR_THRESH, THRESH_RESET);
    expect_read("reset_values", ADDR_SEARCH, 32'(SEARCH_RESET));
    expect_read("reset_values", ADDR_TRACK_EN, 32'hFFFF_FFFF);
    expect_read("reset_values", ADDR_BIST_CTRL, 32'h0);
    expect_read("reset_values", ADDR_BIST_STATUS, 32'h0);
    expect_read("reset_values", ADDR_STATUS, 32'h0);
    for (int t = 0; t < 32; t += 31) begin
      for (int c = 0; c < 4; c++) begin
        count_read(t, c, value, error);
        if (error || value !== 32'h0) begin
          bench_log::fail("counter_reset_value", $sformatf("track %0d counter %0d reads %08h error %b", t, c, value, error));
        end
      end
    end

    // writable fields and unused bits
    check_field(ADDR_THRESH, 32'hFFFF_FFFF, 32'h003F_3F3F);
    check_field(ADDR_THRESH, 32'h0012_3456, 32'h0012_3416);
    check_field(ADDR_SEARCH, 32'hFFFF_FFFF, 32'h0000_000F);
    check_field(ADDR_SEARCH, 32'h0000_0009, 32'h0000_0009);
    check_field(ADDR_TRACK_EN, 32'hA5A5_5A5A, 32'hA5A5_5A5A);
    check_field(ADDR_TRACK_EN, 32'h0000_0000, 32'h0000_0000);
    check_field(ADDR_CTRL, 32'hFFFF_FFFC, 32'h0000_0000);
    check_field(ADDR_CTRL, 32'h0000_0001, 32'h0000_0001);
    check_field(ADDR_CTRL, 32'h0000_0000, 32'h0000_0000);
    check_field(ADDR_BIST_CTRL, 32'hFFFF_FFFE, 32'h0000_0000);

    // a write is seen by the read right behind it, with one wait state
    check_read_after_write(ADDR_THRESH, 32'h0001_0203, ADDR_THRESH, 32'h0001_0203);
    check_read_after_write(ADDR_SEARCH, 32'h0000_0003, ADDR_SEARCH, 32'h0000_0003);
    check_read_after_write(ADDR_TRACK_EN, 32'h1234_5678, ADDR_TRACK_EN, 32'h1234_5678);
    check_read_after_write(ADDR_CTRL, 32'h0000_0000, ADDR_CTRL, 32'h0000_0000);
    write_then_read(ADDR_THRESH, 32'h0002_0202, ADDR_STATUS, value, waits);
    if (value[1] !== 1'b1) begin
      bench_log::fail("read_after_write", $sformatf("STATUS %08h right after a THRESH write shows no copy", value));
    end
    wait_copy_done();

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ahb_transfer(1'b1, ADDR_COUNT + 12'h024, 32'hFFFF, 3'b010, value, error, waits);
    if (error) bench_log::fail("read_only_write_okay", "write to a COUNT register got ERROR");
    expect_read("read_only_write_okay", ADDR_ID, ID_VALUE);
    expect_read("read_only_write_okay", ADDR_BIST_STATUS, 32'h0);
    count_read(2, 1, value, error);
    if (error || value !== 32'h0) bench_log::fail("read_only_write_okay", $sformatf("COUNT reads %08h after a write", value));

    // sizes other than 32 bits
    reg_write(ADDR_SEARCH, 32'h5);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      expect_error(1'b1, ADDR_SEARCH, 32'hA, 3'(size), "wrong_size_error");
      expect_error(1'b0, ADDR_ID, 32'h0, 3'(size), "wrong_size_error");
    end
    expect_read("wrong_size_changes_nothing", ADDR_SEARCH, 32'h5);

    // addresses outside the map
    unmapped = '{12'h020, 12'h100, 12'h3FC, 12'h600, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF, 3'b010, "unmapped_error");
      expect_error(1'b0, unmapped[i], 32'h0, 3'b010, "unmapped_error");
    end
    expect_read("unmapped_changes_nothing", ADDR_SEARCH, 32'h5);

    // a transfer while another slave holds HREADY low is not taken
    @(negedge clk_fabric);
    bus_hold = 1'b1;
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = ADDR_SEARCH;
    ahb_write = 1'b1;
    @(negedge clk_fabric);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = 32'hC;
    bus_hold = 1'b0;
    @(negedge clk_fabric);
    expect_read("not_taken_without_ready", ADDR_SEARCH, 32'h5);

    // counter reads during a track reset end in ERROR
    rst_track_n = 1'b0;
    track_cycles(3);
    count_read(0, 0, value, error);
    if (!error) bench_log::fail("count_read_in_reset", "COUNT read during a track reset was OKAY");
    else bench_log::pass("count_read_in_reset", "ERROR while the track domain is in reset");
    rst_track_n = 1'b1;
    wait_copy_done();
    fork
      count_read(1, 2, value, error);
      begin
        @(negedge clk_fabric);
        #(1.3ns);
        rst_track_n = 1'b0;
      end
    join
    if (!error) bench_log::fail("count_read_cut_by_reset", "COUNT read cut by a track reset was OKAY");
    else bench_log::pass("count_read_cut_by_reset", "ERROR when the track reset comes during the wait");
    track_cycles(5);
    rst_track_n = 1'b1;
    wait_copy_done();
    count_read(1, 2, value, error);
    if (error || value !== 32'h0) bench_log::fail("count_read_after_reset", $sformatf("reads %08h error %b", value, error));

    // FLUSH is a request that clears itself
    flush_held("flush_bit_clears");
    expect_read("flush_bit_clears", ADDR_CTRL, 32'h1);
    reg_write(ADDR_CTRL, 32'h0);
    wait_copy_done();
    bench_log::pass("register_map", "all registers checked");
  endtask

  task automatic check_field(logic [11:0] address, logic [31:0] data, logic [31:0] expected);
    reg_write(address, data);
    expect_read("register_fields", address, expected);
    wait_copy_done();
  endtask

  task automatic check_read_after_write(logic [11:0] write_address, logic [31:0] data, logic [11:0] read_address,
                                        logic [31:0] expected);
    logic [31:0] value;
    int waits;
    write_then_read(write_address, data, read_address, value, waits);
    if (value !== expected || waits != 1) begin
      bench_log::fail("read_after_write", $sformatf("%03h read %08h with %0d wait states right after writing %08h",
                      read_address, value, waits, data));
    end
    wait_copy_done();
  endtask

  task automatic expect_error(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size, string check);
    logic [31:0] value;
    bit error;
    int waits;
    fabric_sync();
    if ($realtime == write_end) @(negedge clk_fabric);
    ahb_transfer(write, address, data, size, value, error, waits);
    if (!error || waits != 1) begin
      bench_log::fail(check, $sformatf("%s of %03h size %0d: error %b after %0d wait states",
                      write ? "write" : "read", address, size, error, waits));
    end
  endtask

  // One BIST run from AHB, timed from the start to DONE
  task automatic run_bist_ahb(string check, output logic [31:0] status);
    int waits;
    realtime start;
    int track_cycles_taken;
    start = $realtime;
    write_then_read(ADDR_BIST_CTRL, 32'h1, ADDR_BIST_STATUS, status, waits);
    if (status[BIST_BUSY] !== 1'b1 || status[BIST_DONE] !== 1'b0) begin
      bench_log::fail("status_busy_after_start", $sformatf("BIST_STATUS %08h right after the start", status));
    end
    poll_bist_ahb(status);
    track_cycles_taken = int'(($realtime - start) / (track_period_ns * 1ns));
    if (track_cycles_taken >= BIST_RUN_LIMIT) begin
      bench_log::fail("bist_run_length", $sformatf("%0d track cycles from start to DONE", track_cycles_taken));
    end else begin
      bench_log::pass("bist_run_length", $sformatf("%0d track cycles from start to DONE", track_cycles_taken));
    end
    if (status !== BIST_DONE_PASS) begin
      bench_log::fail(check, $sformatf("BIST_STATUS %08h, expected DONE and PASS", status));
    end else begin
      bench_log::pass(check, "DONE and PASS with no fail bit");
    end
  endtask

  task automatic poll_bist_ahb(output logic [31:0] status);
    for (int i = 0; i < 2000; i++) begin
      reg_read(ADDR_BIST_STATUS, status);
      if (status[BIST_BUSY] == 1'b0) return;
      fabric_cycles(8);
    end
    bench_log::fail("bist_finishes", $sformatf("BIST_STATUS %08h", status));
  endtask

  task automatic poll_bist_tap(output logic [20:0] status);
    for (int i = 0; i < 300; i++) begin
      tap_bist_status(status);
      if (status[BIST_BUSY] == 1'b0) return;
    end
    bench_log::fail("bist_finishes", $sformatf("MBIST_STATUS %06h", status));
  endtask

  // Memory BIST from both ports, refused, aborted
  task automatic test_bist();
    logic [31:0] status;
    logic [20:0] tap_status;
    int offset[32];
    int waits;
    watchdog_cycles = 60000;
    @(negedge clk_jtag);

    // from AHB first, the TAP while it runs is refused
    fork
      run_bist_ahb("bist_pass_from_ahb", status);
      begin
        track_cycles(200);
        tap_instruction(IR_MBIST_RUN);
        tap_instruction(IR_MBIST_STATUS);
        poll_bist_tap(tap_status);
      end
    join
    if (status !== BIST_DONE_PASS || tap_status !== 21'(BIST_DONE_REFUSED)) begin
      bench_log::fail("bist_second_start_refused", $sformatf("AHB %08h, TAP %06h: expected PASS and REFUSED", status, tap_status));
    end else begin
      bench_log::pass("bist_second_start_refused", "AHB run passed, TAP start refused");
    end

    // from the TAP first, AHB while it runs is refused
    tap_instruction(IR_MBIST_RUN);
    track_cycles(200);
    reg_write(ADDR_BIST_CTRL, 32'h1);
    tap_instruction(IR_MBIST_STATUS);
    poll_bist_tap(tap_status);
    poll_bist_ahb(status);
    if (tap_status !== 21'(BIST_DONE_PASS) || status !== BIST_DONE_REFUSED) begin
      bench_log::fail("bist_pass_from_tap", $sformatf("TAP %06h, AHB %08h: expected PASS and REFUSED", tap_status, status));
    end else begin
      bench_log::pass("bist_pass_from_tap", "TAP run passed, AHB start refused");
    end

    // both at once: one runs and the other is refused
    fork
      tap_instruction(IR_MBIST_RUN);
      begin
        fabric_cycles(38);
        reg_write(ADDR_BIST_CTRL, 32'h1);
      end
    join
    tap_instruction(IR_MBIST_STATUS);
    poll_bist_tap(tap_status);
    poll_bist_ahb(status);
    if (!((status === BIST_DONE_PASS && tap_status === 21'(BIST_DONE_REFUSED))
          || (status === BIST_DONE_REFUSED && tap_status === 21'(BIST_DONE_PASS)))) begin
      bench_log::fail("bist_both_at_once", $sformatf("AHB %08h, TAP %06h: expected one PASS and one REFUSED", status, tap_status));
    end else begin
      bench_log::pass("bist_both_at_once", $sformatf("AHB %08h, TAP %06h", status, tap_status));
    end

    // refused while the datapath streams, and no old PASS shown
    enable_datapath('1);
    random_offsets(offset, 40, 200);
    plan_sets('1, 16'h7000, 3, 16, offset, 30);
    track_cycles(1500);
    reg_write(ADDR_BIST_CTRL, 32'h1);
    tap_instruction(IR_MBIST_RUN);
    tap_instruction(IR_MBIST_STATUS);
    poll_bist_ahb(status);
    poll_bist_tap(tap_status);
    if (status !== BIST_DONE_REFUSED || tap_status !== 21'(BIST_DONE_REFUSED)) begin
      bench_log::fail("bist_refused_while_streaming", $sformatf("AHB %08h, TAP %06h: expected DONE and REFUSED", status, tap_status));
    end else begin
      bench_log::pass("bist_refused_while_streaming", "both starts refused, PASS cleared");
    end
    wait_tapes_done(10000);
    wait_stream_idle(200, 4000);
    board.check_all_released("bist_refusal_leaves_datapath");
    disable_datapath();
    wait_copy_done();

    // a track reset during a run aborts it, and one during a waiting request too
    reg_write(ADDR_BIST_CTRL, 32'h1);
    track_cycles(1500);
    rst_track_n = 1'b0;
    track_cycles(10);
    rst_track_n = 1'b1;
    poll_bist_ahb(status);
    if (status !== BIST_DONE_ABORTED) begin
      bench_log::fail("bist_aborted_by_track_reset", $sformatf("BIST_STATUS %08h, expected DONE and ABORTED", status));
    end else begin
      bench_log::pass("bist_aborted_by_track_reset", "DONE and ABORTED");
    end
    wait_copy_done();
    rst_track_n = 1'b0;
    track_cycles(4);
    reg_write(ADDR_BIST_CTRL, 32'h1);
    poll_bist_ahb(status);
    rst_track_n = 1'b1;
    if (status !== BIST_DONE_ABORTED) begin
      bench_log::fail("bist_request_in_track_reset", $sformatf("BIST_STATUS %08h, expected DONE and ABORTED", status));
    end else begin
      bench_log::pass("bist_request_in_track_reset", "DONE and ABORTED");
    end
    wait_copy_done();

    // the datapath stays off through a run whatever CTRL says
    write_then_read(ADDR_BIST_CTRL, 32'h1, ADDR_BIST_STATUS, status, waits);
    reg_write(ADDR_CTRL, 32'h1);
    random_offsets(offset, 40, 100);
    plan_sets('1, 16'h7100, 2, 8, offset, 30);
    poll_bist_ahb(status);
    if (status !== BIST_DONE_PASS) begin
      bench_log::fail("bist_pass_after_abort", $sformatf("BIST_STATUS %08h, expected DONE and PASS", status));
    end else begin
      bench_log::pass("bist_pass_after_abort", "DONE and PASS with ENABLE set during the run");
    end
    wait_tapes_done(4000);
    restart_receivers();
    board.enabled = '1;
    board.restart();
    model_run = 1'b1;
    plan_sets('1, 16'h7200, 2, 8, offset, 30);
    wait_tapes_done(4000);
    wait_stream_idle(200, 2000);
    board.check_all_released("datapath_held_during_bist");
  endtask

  // IDCODE, BYPASS, unknown codes and test mode
  task automatic test_tap();
    logic [63:0] data_out;
    logic [3:0] unknown[5];
    int offset[32];
    watchdog_cycles = 30000;
    @(negedge clk_jtag);

    // IDCODE after reset, and selected again
    tap_dr(32, 64'h0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) bench_log::fail("idcode", $sformatf("%08h after reset", data_out[31:0]));
    tap_instruction(IR_IDCODE);
    tap_dr(40, 64'hAB, data_out);
    if (data_out[39:0] !== {8'hAB, IDCODE_VALUE}) begin
      bench_log::fail("idcode", $sformatf("%010h with 8 bits shifted through", data_out[39:0]));
    end else begin
      bench_log::pass("idcode", "32'h1DE5A001, 32 bits long");
    end

    // BYPASS and every code without a register of its own
    unknown = '{IR_BYPASS, 4'b0000, 4'b0011, 4'b1000, 4'b1110};
    foreach (unknown[i]) begin
      tap_instruction(unknown[i]);
      tap_dr(16, 64'h0000_0000_0000_C3A5, data_out);
      if (data_out[15:0] !== 16'h874A) begin
        bench_log::fail("bypass", $sformatf("code %04b shifted %04h for C3A5", unknown[i], data_out[15:0]));
      end
    end
    bench_log::pass("bypass", "one-bit register capturing 0 for BYPASS and unknown codes");

    // MBIST_STATUS is 21 bits
    tap_instruction(IR_MBIST_STATUS);
    tap_dr(24, 64'h0000_0000_00A0_0000, data_out);
    if (data_out[23:21] !== 3'b000 || data_out[20:0] !== 21'h0) begin
      bench_log::fail("mbist_status_length", $sformatf("%06h", data_out[23:0]));
    end
    tap_dr(26, 64'h0000_0000_0000_001D, data_out);
    if (data_out[25:21] !== 5'h1D) begin
      bench_log::fail("mbist_status_length", $sformatf("TDI came out after %06h", data_out[25:0]));
    end

    // test mode replaces memory read data with the last word written
    enable_datapath(32'h0000_0008);
    tap_instruction(IR_SCAN_MODE);
    test_mode_data = 1'b1;
    foreach (offset[t]) offset[t] = 40;
    plan_sets(32'h0000_0008, 16'h6000, 2, 2, offset, 40);
    wait_tapes_done(3000);
    wait_stream_idle(100, 2000);
    test_mode_data = 1'b0;
    board.check_all_released("scan_mode_entry");

    // and is left with the next instruction; the disabled tracks stream too and are ignored
    tap_instruction(IR_IDCODE);
    board.expect_jump();
    plan_sets('1, 16'h6010, 2, 2, offset, 40);
    wait_tapes_done(3000);
    wait_stream_idle(100, 2000);
    board.check_all_released("scan_mode_exit");
    tap_dr(32, 64'h0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) bench_log::fail("idcode", $sformatf("%08h after test mode", data_out[31:0]));
    bench_log::pass("tdo_checks", "TDO on falling edges and 0 outside shift states throughout");
  endtask

  // Short sets: the trigger ends a wait for a dead track, and sets of 1 to 7 words
  task automatic test_short_sets();
    int offset[32];
    tape_set set;
    logic [15:0] first;
    int dropped[32];
    watchdog_cycles = 50000;

    // 20-word sets, track 0 dead inside the third, track 1 one word shorter
    first = 16'h8000;
    enable_datapath('1);
    random_offsets(offset, 40, 200);
    for (int t = 0; t < 32; t++) begin
      tapes[t].add_filler(offset[t]);
      for (int s = 0; s < 8; s++) begin
        set = new(first + 16'(s), (t == 1) ? 18 : 20);
        if (t == 0 && s == 2) begin
          tapes[t].add_set_cut(set, data_position(10, 5));
          break;
        end
        tapes[t].add_set(set);
        tapes[t].add_filler(30);
      end
    end
    for (int s = 2; s < 8; s++) board.allow_erase(0, first + 16'(s));
    wait_tapes_done(20000);
    track_cycles(300);
    if (!board.have_previous || board.previous_count != first + 16'd4) begin
      bench_log::fail("trigger_ends_wait", $sformatf("last release %04h, expected %04h", board.previous_count, first + 16'd4));
    end else begin
      bench_log::pass("trigger_ends_wait", "a track dead while writing N was erased by the fourth-slot trigger");
    end
    flush_held("flush_short_sets");
    wait_stream_idle(200, 4000);
    board.check_all_released("dead_track_erased");

    // sets of 1 to 7 words on every track
    disable_datapath();
    wait_copy_done();
    clear_tapes();
    enable_datapath('1);
    random_offsets(offset, 40, 60);
    for (int t = 0; t < 32; t++) begin
      tapes[t].add_filler(offset[t]);
      for (int s = 0; s < 14; s++) begin
        set = new(16'h8100 + 16'(s), 1 + s % 7);
        tapes[t].add_set(set);
        tapes[t].add_filler(30);
      end
    end
    wait_tapes_done(10000);
    wait_stream_idle(200, 2000);
    board.check_all_released("short_sets_released");

    // a dead track with sets under eight words: the trigger acts on the fourth slot at once
    disable_datapath();
    wait_copy_done();
    clear_tapes();
    enable_datapath('1);
    for (int t = 0; t < 32; t++) begin
      tapes[t].add_filler(40 + $urandom_range(0, 30));
      for (int s = 0; s < 10; s++) begin
        set = new(16'h8200 + 16'(s), 3);
        if (t == 31 && s == 3) begin
          tapes[t].add_set_cut(set, data_position(2, 0));
          break;
        end
        tapes[t].add_set(set);
        tapes[t].add_filler(30);
      end
    end
    for (int s = 3; s < 10; s++) board.allow_erase(31, 16'h8200 + 16'(s));
    wait_tapes_done(10000);
    track_cycles(300);
    if (!board.have_previous || board.previous_count != 16'h8206) begin
      bench_log::fail("trigger_short_set", $sformatf("last release %04h, expected 8206", board.previous_count));
    end else begin
      bench_log::pass("trigger_short_set", "releases went on with a dead track and sets of 3 words");
    end
    flush_held("flush_short_sets");
    wait_stream_idle(200, 2000);
    board.check_all_released("short_dead_track_erased");
    foreach (dropped[t]) dropped[t] = 0;
    check_counters("short_sets_counters", 32'hC000_0003, dropped);
  endtask

  // Disable while every track writes, restart at a far count, and flush
  task automatic test_restart();
    int offset[32];
    int period;
    tape_set set;
    watchdog_cycles = 40000;

    enable_datapath('1);
    foreach (offset[t]) offset[t] = 40 + $urandom_range(0, 30);
    period = set_period(16, 30);
    plan_sets('1, 16'h0500, 4, 16, offset, 30);
    track_cycles(70 + 2 * period + period / 3);
    disable_datapath();
    wait_copy_done();
    track_cycles(1500);
    if (board.releases != 2) begin
      bench_log::fail("disable_stops_release", $sformatf("%0d releases before the disable took effect, expected 2", board.releases));
    end
    clear_tapes();

    // the old slots are gone: a far count is released
    enable_datapath('1);
    plan_sets('1, 16'h0500 + 16'd1000, 3, 16, offset, 30);
    wait_tapes_done(10000);
    wait_stream_idle(200, 3000);
    board.check_all_released("restart_after_disable");

    // held sets behind a dead track come out with a flush
    board.expect_jump();
    for (int t = 0; t < 32; t++) begin
      tapes[t].add_filler(40 + $urandom_range(0, 30));
      for (int s = 0; s < 4; s++) begin
        set = new(16'h0A00 + 16'(s), 16);
        if (t == 12 && s == 1) begin
          tapes[t].add_set_cut(set, data_position(9, 0));
          break;
        end
        tapes[t].add_set(set);
        tapes[t].add_filler(30);
      end
    end
    for (int s = 1; s < 4; s++) board.allow_erase(12, 16'h0A00 + 16'(s));
    wait_tapes_done(10000);
    track_cycles(1000);
    if (board.previous_count != 16'h0A00) begin
      bench_log::fail("held_until_flush", $sformatf("last release %04h before the flush, expected 0A00", board.previous_count));
    end else begin
      bench_log::pass("held_until_flush", "sets behind a track still writing are held");
    end
    flush_held("flush_releases_held");
    wait_stream_idle(200, 3000);
    board.check_all_released("flush_releases_held");
  endtask

  // Main sequence

  initial begin
    settings = new();
    board = new();
    foreach (tapes[t]) begin
      tapes[t] = new();
      receivers[t] = new(t, settings);
    end
    void'($value$plusargs("test=%s", test_name));
    board.trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("test %s, seed %0d, clk_track %0.3f ns", test_name, seed, track_period_ns);

    initial_reset();
    case (test_name)
      "workload": test_workload();
      "dropout": test_dropout();
      "skew": test_skew();
      "wrap": test_wrap();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "ahb": test_ahb();
      "bist": test_bist();
      "tap": test_tap();
      "short_sets": test_short_sets();
      "restart": test_restart();
      default: bench_log::fail("test_name", $sformatf("no test called %s", test_name));
    endcase
    track_cycles(20);
    finish_run();
  end

endmodule
