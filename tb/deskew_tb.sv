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
  localparam logic [11:0] ADDR_RELEASED = 12'h020;
  localparam logic [11:0] ADDR_COUNT = 12'h400;

  // Release 1.6: version 5 in ID[3:0] and IDCODE[31:28], from the revision tie cells
  localparam logic [3:0] VERSION = 4'd6;
  localparam logic [31:0] ID_VALUE = 32'h4453_4B06;
  localparam logic [31:0] IDCODE_VALUE = 32'h6DE5_A001;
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
    if (!rst_track_n) board.clear_sent();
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

  // RELEASED read with the model's count at its start and at its end
  task automatic released_read(output logic [31:0] data, output bit error, output longint low, output longint high);
    int waits;
    fabric_sync();
    low = board.sent_sets;
    ahb_transfer(1'b0, ADDR_RELEASED, 32'h0, 3'b010, data, error, waits);
    high = board.sent_sets;
  endtask

  function automatic string error_note(bit error);
    if (error) return " with ERROR";
    return "";
  endfunction

  // The value lies in the bracket, modulo 2^16
  function automatic bit released_in_bracket(logic [31:0] data, longint low, longint high);
    logic [15:0] offset;
    offset = data[15:0] - 16'(low);
    return data[31:16] == 16'h0 && longint'(offset) <= high - low;
  endfunction

  task automatic check_released(string check, output logic [31:0] data);
    bit error;
    longint low;
    longint high;
    released_read(data, error, low, high);
    if (error || !released_in_bracket(data, low, high)) begin
      bench_log::fail(check, $sformatf("RELEASED reads %08h%s, model %0d to %0d", data, error_note(error),
                      16'(low), 16'(high)));
    end else begin
      bench_log::pass(check, $sformatf("RELEASED %0d, model %0d to %0d", data, 16'(low), 16'(high)));
    end
  endtask

  // An exact value, which the model must agree with
  task automatic expect_released(string check, logic [15:0] expected);
    logic [31:0] data;
    bit error;
    longint low;
    longint high;
    released_read(data, error, low, high);
    if (error || data !== 32'(expected) || 16'(low) != expected || 16'(high) != expected) begin
      bench_log::fail(check, $sformatf("RELEASED reads %08h%s, expected %0d, model %0d to %0d", data,
                      error_note(error), expected, 16'(low), 16'(high)));
    end else begin
      bench_log::pass(check, $sformatf("RELEASED %0d", expected));
    end
  endtask

  task automatic released_error(string check);
    logic [31:0] data;
    bit error;
    longint low;
    longint high;
    released_read(data, error, low, high);
    if (!error) bench_log::fail(check, $sformatf("RELEASED read was OKAY with %08h", data));
    else bench_log::pass(check, "ERROR");
  endtask

  // RELEASED read over and over while the stream runs, until polling is cleared
  bit released_polling = 1'b0;

  task automatic poll_released(string check, int gap);
    logic [31:0] data;
    logic [15:0] previous;
    bit error;
    longint low;
    longint high;
    int reads;
    int changes;
    int misses;
    reads = 0;
    changes = 0;
    misses = 0;
    previous = '0;
    while (released_polling) begin
      released_read(data, error, low, high);
      reads++;
      if (error || !released_in_bracket(data, low, high)) begin
        misses++;
        bench_log::fail(check, $sformatf("read %0d: RELEASED %08h%s, model %0d to %0d", reads, data,
                        error_note(error), 16'(low), 16'(high)));
      end
      if (data[15:0] != previous) changes++;
      previous = data[15:0];
      fabric_cycles(gap);
    end
    if (changes < 2) begin
      bench_log::fail(check, $sformatf("%0d reads saw only %0d changes of RELEASED", reads, changes));
    end else if (misses == 0) begin
      bench_log::pass(check, $sformatf("%0d reads in traffic, %0d changes seen, last %0d", reads, changes, previous));
    end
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

  // Start the datapath on the given tracks from empty buffers. Enabled again
  // while the release in progress at the disable is still held, the sets then
  // held complete stay held.
  task automatic enable_datapath(bit [31:0] tracks);
    reg_write(ADDR_TRACK_EN, tracks);
    reg_write(ADDR_CTRL, 32'h1);
    wait_copy_done();
    restart_receivers();
    model_tracks = tracks;
    board.enabled = tracks;
    if (board.stopped && board.release_busy()) begin
      board.resume();
    end else begin
      board.restart();
    end
    model_run = 1'b1;
  endtask

  // TRACK_EN while the datapath runs. A disabled track hunts afresh once it
  // is enabled again.
  task automatic set_track_enable(bit [31:0] tracks);
    bit [31:0] previous;
    previous = board.enabled;
    reg_write(ADDR_TRACK_EN, tracks);
    wait_copy_done();
    for (int t = 0; t < 32; t++) begin
      if (previous[t] && !tracks[t]) begin
        receivers[t].restart();
        board.disable_track(t);
      end else if (!previous[t] && tracks[t]) begin
        board.enable_track(t);
      end
    end
    model_tracks = tracks;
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
                          t, c, value, error_note(error), expected[c]));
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

  // Pad the listed tapes to the longest of them. Tapes cleared together then
  // start their next sets in the same cycle.
  function automatic void align_tapes(bit [31:0] tracks);
    int longest;
    longest = 0;
    foreach (tapes[t]) begin
      if (tracks[t] && tapes[t].length() > longest) longest = tapes[t].length();
    end
    foreach (tapes[t]) begin
      if (tracks[t]) tapes[t].pad_to(longest);
    end
  endfunction

  // Errors on a sync pattern of a set, spread from the given offset
  function automatic void pattern_errors(set_faults faults, int first_position, int errors, int offset);
    for (int i = 0; i < errors; i++) begin
      faults.flip(first_position + (offset + 11 * i) % WINDOW);
    end
  endfunction

  // Start again from empty buffers with every track enabled and the tapes cleared
  task automatic fresh_start();
    disable_datapath();
    wait_copy_done();
    clear_tapes();
    enable_datapath('1);
  endtask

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
    released_polling = 1'b1;
    fork
      begin
        wait_tapes_done(50000);
        $display("FIGURE stream_end_ns %0d", int'($realtime / 1ns));
        wait_stream_idle(200, 6000);
        released_polling = 1'b0;
      end
      poll_released("released_in_traffic", 40);
    join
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

    // the five sets counted, and writes to RELEASED change nothing
    if (board.sent_sets != 5) bench_log::fail("released_model", $sformatf("model counted %0d sets of 5", board.sent_sets));
    expect_released("released_after_workload", 16'd5);
    reg_write(ADDR_RELEASED, 32'h0);
    expect_released("released_write_ignored", 16'd5);
    reg_write(ADDR_RELEASED, 32'hFFFF_FFFF);
    expect_released("released_write_ignored", 16'd5);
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

    code_violations(dropped);
    threshold_edges(dropped);
  endtask

  // Codewords sent with the wrong flag decode to the right word, so the CRC
  // passes and only the code check can mark the set bad
  task automatic code_violations(int dropped[32]);
    tape_set set;
    set_faults faults;
    set_thresholds(THRESHOLD_RESET, THRESHOLD_RESET, THRESHOLD_RESET, SEARCH_RESET);
    board.expect_jump();
    for (int t = 0; t < 32; t++) begin
      tapes[t].add_filler(40 + t);
      for (int s = 0; s < 3; s++) begin
        set = new(16'h0C00 + 16'(s), 4);
        faults = new();
        case (s)
          0: faults.miscode(t % 8);
          1: begin
            if (t % 2 == 0) begin
              faults.miscode(8);
            end else begin
              faults.miscode(-1);
              board.allow_erase(t, set.count);
            end
          end
          default: begin
            faults.miscode((t + 3) % 8);
            faults.miscode((t + 6) % 8);
          end
        endcase
        tapes[t].add_set(set, faults);
        tapes[t].add_filler(30);
      end
    end
    wait_tapes_done(6000);
    wait_stream_idle(200, 3000);
    board.check_all_released("code_violations_flagged");
    check_counters("code_violations_counted", '1, dropped);
  endtask

  // Each pattern at its threshold is found and one error over it is not, at
  // thresholds of 0 and above the reset value
  task automatic threshold_edges(int dropped[32]);
    tape_set set;
    set_faults faults;
    int length;
    length = 9;

    // threshold 0, one error too many
    set_thresholds(0, 0, 0, SEARCH_RESET);
    board.expect_jump();
    for (int t = 0; t < 32; t++) begin
      tapes[t].add_filler(40 + t);
      for (int s = 0; s < 3; s++) begin
        set = new(16'h0D00 + 16'(s), length);
        faults = new();
        if (s == 1) begin
          if (t % 4 == 0) begin
            faults.flip(3 * (t / 4));
            board.allow_erase(t, set.count);
          end else begin
            faults.flip(bsync_position(length, t % WINDOW));
            faults.flip(resync_position(1, (t + 9) % WINDOW));
          end
        end
        if (s == 2 && t % 2 == 1) begin
          faults.slip(resync_position(1, 0) - 5, t % 4 == 1);
        end
        tapes[t].add_set(set, faults);
        tapes[t].add_filler(30);
      end
    end
    wait_tapes_done(8000);
    wait_stream_idle(200, 3000);
    board.check_all_released("threshold_zero_released");
    check_counters("threshold_zero_counters", '1, dropped);

    // thresholds 4, 5 and 2, at and over
    set_thresholds(4, 5, 2, SEARCH_RESET);
    board.expect_jump();
    for (int t = 0; t < 32; t++) begin
      tapes[t].add_filler(40 + t);
      for (int s = 0; s < 3; s++) begin
        set = new(16'h0E00 + 16'(s), length);
        faults = new();
        case (s)
          0: begin
            pattern_errors(faults, 0, 4, t);
            pattern_errors(faults, bsync_position(length, 0), 5, t + 3);
            pattern_errors(faults, resync_position(1, 0), 2, t + 7);
          end
          1: begin
            if (t % 2 == 0) begin
              pattern_errors(faults, 0, 5, t);
              board.allow_erase(t, set.count);
            end else begin
              pattern_errors(faults, bsync_position(length, 0), 6, t);
              pattern_errors(faults, resync_position(1, 0), 3, t + 5);
            end
          end
          default: begin
            pattern_errors(faults, bsync_position(length, 0), 5, t + 1);
          end
        endcase
        tapes[t].add_set(set, faults);
        tapes[t].add_filler(30);
      end
    end
    wait_tapes_done(8000);
    wait_stream_idle(200, 3000);
    board.check_all_released("threshold_edges_released");
    check_counters("threshold_edges_counters", '1, dropped);
    set_thresholds(THRESHOLD_RESET, THRESHOLD_RESET, THRESHOLD_RESET, SEARCH_RESET);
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

    wait_rules();
  endtask

  // Which tracks the aligner waits for: one that skipped N and is ahead is
  // not waited for, one in sync and behind is, one out of sync and behind is not
  task automatic wait_rules();
    tape_set set;
    set_faults broken;
    int length[32];
    int dropped[32];
    int late;
    logic [15:0] count;
    bit [31:0] lost;
    fresh_start();
    foreach (length[t]) length[t] = 2 + t % 3;
    broken = new();
    pattern_errors(broken, bsync_position(2, 0), 7, 0);

    // Even tracks skip 4001 and odd ones 4003, with lengths 2 to 4. Nothing
    // follows, so no trigger can end a wrong wait.
    for (int s = 0; s < 5; s++) begin
      for (int t = 0; t < 32; t++) begin
        if (s == 0) tapes[t].add_filler(40);
        if ((s == 1 && t % 2 == 0) || (s == 3 && t % 2 == 1)) begin
          board.allow_erase(t, 16'h4000 + 16'(s));
          continue;
        end
        set = new(16'h4000 + 16'(s), length[t]);
        tapes[t].add_set(set);
        tapes[t].add_filler(30);
      end
      align_tapes('1);
    end
    wait_tapes_done(6000);
    wait_stream_idle(200, 2000);
    board.check_all_released("skipped_count_not_waited_for");

    // A track one set behind whose newest set sits in slot 1 is still waited
    // for. Ready is held low so that its older set keeps slot 0 until the newer
    // one has arrived, and the others are a set ahead when ready returns.
    for (int round = 0; round < 2; round++) begin
      int behind;
      int others_done;
      behind = (round == 0) ? 30 : 13;
      count = 16'h4100 + 16'(4 * round);
      clear_tapes();
      board.expect_jump();
      ready_mode = READY_RANDOM;
      ready_percent = 0;
      for (int s = 0; s < 4; s++) begin
        for (int t = 0; t < 32; t++) begin
          if (s == 0) tapes[t].add_filler(40);
          if ((s == 2 && t == behind) || (s == 3 && t != behind)) continue;
          if (s == 3) tapes[t].add_filler(300);
          set = new(count + 16'(s < 3 ? s : 2), 2);
          tapes[t].add_set(set);
          tapes[t].add_filler(30);
        end
        align_tapes('1);
        if (s == 2) others_done = tapes[0].length();
      end
      track_cycles(others_done + 60);
      ready_mode = READY_ALWAYS;
      wait_tapes_done(3000);
      wait_stream_idle(200, 2000);
      board.check_all_released($sformatf("behind_in_slot_1_waited_for_%0d", behind));
    end

    // One track comes late while the other tracks of its partition lose sync at
    // BSYNC, so that only its own sync state keeps the aligner waiting. Each
    // round takes another partition and local track.
    clear_tapes();
    board.expect_jump();
    for (int k = 0; k < 8; k++) begin
      late = 8 * ((k + 1) % 4) + k;
      count = 16'h4200 + 16'(k);
      for (int t = 0; t < 32; t++) begin
        set = new(count, 2);
        if (t == late) begin
          tapes[t].add_filler(320);
          tapes[t].add_set(set);
        end else if (t / 8 == late / 8) begin
          tapes[t].add_set(set, broken);
        end else begin
          tapes[t].add_set(set);
        end
        tapes[t].add_filler(30);
      end
      align_tapes('1);
    end

    // local track 3 of each partition loses sync at BSYNC and goes silent
    lost = 32'h0808_0808;
    for (int s = 0; s < 3; s++) begin
      count = 16'h4208 + 16'(s);
      for (int t = 0; t < 32; t++) begin
        set = new(count, 2);
        if (!lost[t]) begin
          tapes[t].add_set(set);
        end else if (s == 0) begin
          tapes[t].add_set(set, broken);
        end else begin
          board.allow_erase(t, count);
        end
        tapes[t].add_filler(30);
      end
      align_tapes('1);
    end

    wait_tapes_done(10000);
    wait_stream_idle(200, 3000);
    board.check_all_released("wait_rules_released");
    if (board.previous_count != 16'h420A) begin
      bench_log::fail("silent_track_not_waited_for", $sformatf("last release %04h, expected 420A", board.previous_count));
    end else begin
      bench_log::pass("silent_track_not_waited_for", "sets after a track went silent out of sync came out without a flush");
    end
    foreach (dropped[t]) dropped[t] = 0;
    check_counters("wait_rules_counters", '1, dropped);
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

    // N reloaded from the oldest held count: one lane alone holds it, near bit 8 and across the wrap
    reload_oldest(16'h00FD, 2, dropped);
    reload_oldest(16'hFFFC, 1, dropped);
  endtask

  // After the release of first, no track holds first + 1, so N is loaded again.
  // The tracks of one lane then hold first + 2 and the others start at first + 3.
  task automatic reload_oldest(logic [15:0] first, int lane, int dropped[32]);
    tape_set set;
    bit [31:0] lane_tracks;
    int erased_before;
    int length;
    string check;
    length = 6;
    check = $sformatf("reload_oldest_%04h", first + 16'd2);
    lane_tracks = 32'hFF << (8 * lane);
    fresh_start();
    board.strict_sequence = 1'b0;
    erased_before = board.erased_parts;

    for (int t = 0; t < 32; t++) begin
      tapes[t].add_filler(40);
      set = new(first, length);
      tapes[t].add_set(set);
      tapes[t].add_filler(20);
    end
    align_tapes('1);
    for (int t = 0; t < 32; t++) begin
      set = new(lane_tracks[t] ? first + 16'd2 : first + 16'd3, length);
      tapes[t].add_set(set);
      tapes[t].add_filler(20);
      if (!lane_tracks[t]) board.allow_erase(t, first + 16'd2);
    end
    align_tapes('1);
    for (int t = 0; t < 32; t++) begin
      if (lane_tracks[t]) begin
        set = new(first + 16'd3, length);
        tapes[t].add_set(set);
        tapes[t].add_filler(20);
      end
    end
    align_tapes('1);
    for (int t = 0; t < 32; t++) begin
      set = new(first + 16'd4, length);
      tapes[t].add_set(set);
      tapes[t].add_filler(20);
    end

    wait_tapes_done(6000);
    wait_stream_idle(200, 3000);
    board.check_all_released(check);
    if (board.previous_count != first + 16'd4 || board.erased_parts - erased_before != 24) begin
      bench_log::fail(check, $sformatf("last release %04h with %0d erased parts, expected %04h with 24",
                      board.previous_count, board.erased_parts - erased_before, first + 16'd4));
    end
    check_counters(check, '1, dropped);
    board.strict_sequence = 1'b1;
  endtask

  // Random and patterned ecc_ready
  task automatic test_backpressure();
    int offset[32];
    watchdog_cycles = 50000;
    enable_datapath('1);
    random_offsets(offset, 40, 1200);
    plan_sets('1, 16'h5000, 6, 32, offset, 30);
    released_polling = 1'b1;
    fork
      begin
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
        released_polling = 1'b0;
      end
      poll_released("released_under_backpressure", 23);
    join
    board.check_all_released("ready_not_registered");
    if (board.stalls < 1000) begin
      bench_log::fail("backpressure_applied", $sformatf("only %0d cycles with a word offered and not taken", board.stalls));
    end else begin
      bench_log::pass("backpressure_applied", $sformatf("%0d cycles with a word offered and not taken", board.stalls));
    end
    expect_released("released_after_backpressure", 16'd6);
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
    realtime track_release;
    watchdog_cycles = 60000;
    foreach (dropped[t]) dropped[t] = 0;

    // JTAG reset alone, TAP moved on the first edge after it
    enable_datapath('1);
    random_offsets(offset, 40, 200);
    plan_sets('1, 16'h1000, 4, 16, offset, 30);
    @(negedge clk_jtag);
    tap_instruction(IR_BYPASS);

    // RELEASED before, during and right after a JTAG reset
    fork
      track_cycles(2500);
      begin
        track_cycles(2300);
        check_released("released_before_jtag_reset", value);
        if (value == 32'h0) bench_log::fail("released_before_jtag_reset", "no set sent before the JTAG reset");
      end
    join
    rst_jtag_n = 1'b0;
    fork
      repeat (3) @(negedge clk_jtag);
      check_released("released_in_jtag_reset", value);
    join
    fork
      release_jtag_reset();
      begin
        @(posedge rst_jtag_n);
        check_released("released_first_cycle_after_jtag_reset", value);
      end
    join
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
    fork
      track_cycles(60 + period + period / 2);
      begin
        track_cycles(60 + period);
        check_released("released_before_fabric_reset", value);
      end
    join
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
    check_released("released_kept_over_fabric_reset", value);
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
    check_released("released_before_track_reset", value);
    // a BSYNC threshold written just before the reset must be in force after it
    reg_write(ADDR_THRESH, {10'h0, 6'(THRESHOLD_RESET), 2'b00, 6'd5, 2'b00, 6'(THRESHOLD_RESET)});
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
    released_error("released_read_in_track_reset");
    track_cycles(20);
    #(2.9ns);
    rst_track_n = 1'b1;

    // ERROR right after the release and past the reset pipeline, both inside the 32-cycle window
    track_release = $realtime;
    released_error("released_read_first_cycle_after_track_reset");
    while ($realtime - track_release < 14 * track_period_ns * 1ns) @(negedge clk_fabric);
    released_error("released_read_in_window");
    if ($realtime - track_release > 32 * track_period_ns * 1ns) begin
      bench_log::fail("released_read_in_window", "the read ended after the window");
    end

    // registers kept and copied again; a bit goes in as soon as STATUS is clear
    wait_copy_done();
    model_run = 1'b1;
    settings.bsync_threshold = 5;
    board.restart();
    for (int t = 0; t < 32; t++) begin
      for (int s = 0; s < 3; s++) begin
        set = new(16'h4000 + 16'(s), 16);
        faults = new();
        if (s == 1) pattern_errors(faults, bsync_position(16, 0), (t % 2 == 0) ? 5 : 6, t);
        tapes[t].add_set(set, faults);
        tapes[t].add_filler(30);
      end
    end
    expect_released("released_cleared_by_track_reset", 16'd0);
    expect_read("registers_kept_over_track_reset", ADDR_CTRL, 32'h1);
    expect_read("registers_kept_over_track_reset", ADDR_TRACK_EN, 32'hFFFF_FFFF);
    expect_read("registers_kept_over_track_reset", ADDR_THRESH, 32'h0003_0503);
    expect_read("no_bist_after_track_reset", ADDR_BIST_STATUS, bist_before);
    check_counters("counters_cleared_by_track_reset", 32'h0000_0004, dropped);
    wait_tapes_done(20000);
    wait_stream_idle(200, 4000);
    board.check_all_released("track_bit_after_reset");
    report_latency();
    expect_read("no_bist_after_track_reset", ADDR_BIST_STATUS, bist_before);
    check_counters("threshold_copied_after_reset", '1, dropped);
    expect_released("released_after_track_reset", 16'd3);

    // a fabric reset keeps the count, read in the first cycle after it
    @(negedge clk_fabric);
    rst_fabric_n = 1'b0;
    fabric_cycles(3);
    rst_fabric_n = 1'b1;
    expect_released("released_first_cycle_after_fabric_reset", 16'd3);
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

    // the version field of ID, from the four revision tie pairs
    reg_read(ADDR_ID, value);
    if (value[3:0] !== VERSION) begin
      bench_log::fail("revision_bits_ahb", $sformatf("ID[3:0] reads %0d (ID %08h), expected %0d", value[3:0], value, VERSION));
    end else begin
      bench_log::pass("revision_bits_ahb", $sformatf("ID[3:0] reads %0d", value[3:0]));
    end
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
    expect_released("reset_values", 16'd0);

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
    reg_write(ADDR_RELEASED, 32'hFFFF_FFFF);
    expect_released("read_only_write_okay", 16'd0);
    expect_read("released_write_changes_nothing", ADDR_CTRL, 32'h0);
    expect_read("released_write_changes_nothing", ADDR_THRESH, 32'h0002_0202);
    expect_read("released_write_changes_nothing", ADDR_SEARCH, 32'h3);
    expect_read("released_write_changes_nothing", ADDR_TRACK_EN, 32'h1234_5678);

    // sizes other than 32 bits
    reg_write(ADDR_SEARCH, 32'h5);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      expect_error(1'b1, ADDR_SEARCH, 32'hA, 3'(size), "wrong_size_error");
      expect_error(1'b0, ADDR_ID, 32'h0, 3'(size), "wrong_size_error");
      expect_error(1'b0, ADDR_RELEASED, 32'h0, 3'(size), "wrong_size_error");
    end
    expect_read("wrong_size_changes_nothing", ADDR_SEARCH, 32'h5);

    // addresses outside the map
    unmapped = '{12'h024, 12'h100, 12'h3FC, 12'h600, 12'h800, 12'hFFC};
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

    // counter reads and STATUS during a track reset with no copy due
    wait_copy_done();
    rst_track_n = 1'b0;
    track_cycles(3);
    count_read(0, 0, value, error);
    if (!error) bench_log::fail("count_read_in_reset", "COUNT read during a track reset was OKAY");
    else bench_log::pass("count_read_in_reset", "ERROR while the track domain is in reset");
    released_error("released_read_in_reset");
    fabric_cycles(10);
    expect_read("status_in_track_reset", ADDR_STATUS, 32'h1);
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
    fork
      released_error("released_read_cut_by_reset");
      begin
        @(negedge clk_fabric);
        #(1.3ns);
        rst_track_n = 1'b0;
      end
    join
    track_cycles(5);
    rst_track_n = 1'b1;
    wait_copy_done();
    expect_released("released_read_after_reset", 16'd0);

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
    logic [31:0] id_value;
    logic [3:0] unknown[5];
    int offset[32];
    watchdog_cycles = 30000;
    @(negedge clk_jtag);

    // IDCODE after reset, and selected again
    tap_dr(32, 64'h0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) bench_log::fail("idcode", $sformatf("%08h after reset", data_out[31:0]));

    // the version field of IDCODE, from the same revision tie pairs as ID[3:0]
    reg_read(ADDR_ID, id_value);
    if (data_out[31:28] !== VERSION || id_value[3:0] !== VERSION) begin
      bench_log::fail("revision_bits_tap", $sformatf("IDCODE[31:28] reads %0d (IDCODE %08h) and ID[3:0] %0d, expected %0d",
                      data_out[31:28], data_out[31:0], id_value[3:0], VERSION));
    end else begin
      bench_log::pass("revision_bits_tap", $sformatf("IDCODE[31:28] and ID[3:0] both read %0d", VERSION));
    end
    tap_instruction(IR_IDCODE);
    tap_dr(40, 64'hAB, data_out);
    if (data_out[39:0] !== {8'hAB, IDCODE_VALUE}) begin
      bench_log::fail("idcode", $sformatf("%010h with 8 bits shifted through", data_out[39:0]));
    end else begin
      bench_log::pass("idcode", $sformatf("32'h%08h, 32 bits long", IDCODE_VALUE));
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

    first_release_latency();
    late_window_disable();
  endtask

  // One-word sets right after an enable: N comes from the first successful
  // scan, and the release latency limit holds for it too. The start moves by
  // 12 cycles a trial, so the header meets the scan in every phase, and the
  // counts have their high bits set, so a lane that reports a wrong oldest
  // count makes N older than every set.
  task automatic first_release_latency();
    tape_set set;
    int checks_before;
    int longest;
    string measured;
    checks_before = board.latency_checks;
    longest = 0;
    measured = "";
    for (int i = 0; i < 8; i++) begin
      fresh_start();
      for (int t = 0; t < 32; t++) begin
        tapes[t].add_filler(40 + 12 * i);
        set = new(16'hFFF7 - 16'(i), 1);
        tapes[t].add_set(set);
        tapes[t].add_filler(30);
      end
      wait_tapes_done(2000);
      wait_stream_idle(50, 1000);
      board.check_all_released($sformatf("first_release_after_enable_%0d", i));
      if (board.latency_last > longest) longest = board.latency_last;
      measured = {measured, $sformatf(" %0d", board.latency_last)};
    end
    if (board.latency_checks - checks_before != 8) begin
      bench_log::fail("first_release_latency", $sformatf("%0d of 8 first releases measured", board.latency_checks - checks_before));
    end else begin
      bench_log::pass("first_release_latency", $sformatf("cycles%s, limit %0d", measured, stream_scoreboard::LATENCY_LIMIT));
    end
  endtask

  // A set whose header and first data bits read as RESYNC within the threshold.
  // A resync window still open from before a disable would re-frame it at once.
  function automatic tape_set resync_bait(logic [15:0] count_from, int search);
    tape_set set;
    logic [32:0] codeword;
    logic [31:0] word;
    int last;
    int distance;
    last = search - 1;
    for (int c = 0; c < 65536; c++) begin
      codeword = rll_encode(header_word(count_from + 16'(c), 2));
      distance = 0;
      for (int b = 0; b <= 26 - last; b++) distance += int'(codeword[b] ^ RESYNC[b + last + 1]);
      if (distance > THRESHOLD_RESET) continue;
      set = new(count_from + 16'(c), 2);

      // data bits 0 to last of codeword 0 complete the pattern
      word = 32'h5555_5555;
      for (int b = 0; b < last; b++) word[31 - b] = RESYNC[last - 1 - b];
      if (RESYNC[last]) begin
        for (int b = 0; b < last; b++) word[31 - b] = word[31 - b] ^ RLL_MASK[31 - b];
        for (int b = 0; b < 32 - last; b++) word[b] = 1'b0;
      end
      set.words[0][63:32] = word;
      return set;
    end
    return null;
  endfunction

  // Disable the datapath while every track waits in the late part of a resync
  // window, then start on a set that reads as RESYNC right after its header
  task automatic late_window_disable();
    tape_set set;
    tape_set bait;
    set_faults faults;
    int search;
    search = 15;
    set_thresholds(THRESHOLD_RESET, THRESHOLD_RESET, THRESHOLD_RESET, search);
    fresh_start();
    faults = new();
    for (int i = 0; i < WINDOW; i += 3) faults.flip(resync_position(1, i));
    for (int t = 0; t < 32; t++) begin
      tapes[t].add_filler(40 + t);
      set = new(16'h0E00, 9);
      tapes[t].add_set_cut(set, resync_position(1, WINDOW), faults);
    end
    wait_tapes_done(3000);
    track_cycles(20);
    fresh_start();
    board.expect_jump();
    bait = resync_bait(16'h0E10, search);
    if (bait == null) begin
      bench_log::fail("late_window_cleared", "no header found that reads as RESYNC");
      return;
    end
    for (int t = 0; t < 32; t++) begin
      tapes[t].add_filler(40);
      tapes[t].add_set(bait);
      tapes[t].add_filler(30);
      for (int s = 1; s < 3; s++) begin
        set = new(bait.count + 16'(s), 2);
        tapes[t].add_set(set);
        tapes[t].add_filler(30);
      end
    end
    wait_tapes_done(4000);
    wait_stream_idle(200, 2000);
    board.check_all_released("late_window_cleared");
    set_thresholds(THRESHOLD_RESET, THRESHOLD_RESET, THRESHOLD_RESET, SEARCH_RESET);
  endtask

  // Repairs run: short cases, each from a track reset

  bit repairs_started = 1'b0;

  // Track reset delays after the address-phase edge, in ns. The requester
  // takes the cleared answer when the reset comes in the three fabric cycles
  // from the first fabric edge after the acknowledge. That edge lies 100 or
  // 110 ns after the address phase of a COUNT read and 50 or 60 ns after that
  // of a refused BIST start, as the clock phases fall, so four of the five
  // delays of each sweep lie in the window wherever it is.
  localparam int COUNT_DELAY_FIRST = 105;
  localparam int BIST_DELAY_FIRST = 55;
  localparam int DELAY_STEP = 7;
  localparam int DELAY_STEPS = 5;

  // Verdict of one part of a case with more than one input
  int part_mark;
  string case_first;

  function automatic void close_part(string part);
    if (bench_log::failures == part_mark) begin
      $display("  %s: PASS", part);
    end else begin
      $display("  %s: FAIL, first %s", part, bench_log::first_failure);
      if (case_first == "") case_first = bench_log::first_failure;
    end
    bench_log::first_failure = "";
    part_mark = bench_log::failures;
  endfunction

  // Empty buffers, counters and model, with the registers kept
  task automatic reset_track_domain();
    rst_track_n = 1'b0;
    model_run = 1'b0;
    board.abort_stream();
    board.restart();
    board.clear_dropped();
    board.strict_sequence = 1'b1;
    board.latency_with_erasures = 1'b0;
    foreach (receivers[t]) begin
      receivers[t].restart();
      receivers[t].clear_counters();
    end
    clear_tapes();
    ready_mode = READY_ALWAYS;
    track_cycles(3);
    rst_track_n = 1'b1;
    wait_copy_done();
    board.enabled = '1;
    model_tracks = '1;
    model_run = 1'b1;
  endtask

  task automatic start_case();
    if (repairs_started) begin
      reset_track_domain();
    end else begin
      repairs_started = 1'b1;
      enable_datapath('1);
    end
  endtask

  function automatic void send_set(int track, logic [15:0] count, int length, int filler, set_faults faults = null);
    tape_set set;
    set = new(count, length);
    tapes[track].add_set(set, faults);
    tapes[track].add_filler(filler);
  endfunction

  task automatic finish_case_stream(string check);
    wait_tapes_done(8000);
    wait_stream_idle(100, 3000);
    board.check_all_released(check);
  endtask

  task automatic check_counter(string check, int track, int counter, int expected);
    logic [31:0] value;
    bit error;
    count_read(track, counter, value, error);
    if (error || value !== 32'(expected)) begin
      bench_log::fail(check, $sformatf("track %0d counter %0d reads %0d%s, expected %0d", track, counter, value,
                      error_note(error), expected));
    end
  endtask

  task automatic wait_for_offer(string check, int limit);
    for (int i = 0; i < limit && ecc_valid !== 1'b1; i++) @(negedge clk_track);
    if (ecc_valid !== 1'b1) bench_log::fail(check, $sformatf("no word offered within %0d cycles", limit));
  endtask

  // An FSYNC that ends one or two bits after an untrusted header is found
  task automatic case_hunt_after_header();
    logic [15:0] first;
    logic [32:0] false_header;
    logic [31:0] word;
    bit invalid;
    int shift;
    first = 16'h1100;

    // a false FSYNC on tracks 1 and 2 mod 4, its header ending one or two bits before the real FSYNC
    for (shift = 1; shift <= 2; shift++) begin
      false_header = 33'(FSYNC) >> shift;
      word = rll_decode(false_header, invalid);
      if (!invalid && word[9:8] == HEADER_FORMAT && word[7:0] == header_check(word[31:8])) begin
        bench_log::fail("false_header_untrusted", $sformatf("false header %09h is trusted", false_header));
      end
    end
    for (int t = 0; t < 32; t++) begin
      shift = (t % 4 == 1) ? 1 : ((t % 4 == 2) ? 2 : 0);
      tapes[t].add_filler(40);
      send_set(t, first, 1, 20);
      if (shift == 0) begin
        tapes[t].add_filler(WINDOW + 7);
      end else begin
        tapes[t].add_filler(2 - shift);
        tapes[t].add_pattern(FSYNC);
        tapes[t].add_filler(5 + shift);
      end
      send_set(t, first + 16'd1, 1, 30);
    end
    finish_case_stream("fsync_after_untrusted_header");
    check_counter("fsync_after_untrusted_header", 1, COUNT_SYNC_LOSS, receivers[1].sync_losses);
    check_counter("fsync_after_untrusted_header", 2, COUNT_SYNC_LOSS, receivers[2].sync_losses);
  endtask

  // The newest set of a track counts whether it was kept or dropped, and is
  // judged against N as N moves
  task automatic case_newest_set();
    logic [15:0] first;
    logic [15:0] jump;
    int late;
    int mark;
    int checks_before;
    late = 9;

    // Counts jump by 5000. The late track's J comes while N is still the old
    // count, so it is dropped, and its J+1 comes well after the others' J+1.
    first = 16'h2200;
    jump = first + 16'd5000;
    board.strict_sequence = 1'b0;
    board.expect_drop(late, jump);
    board.allow_erase(late, jump);
    for (int t = 0; t < 32; t++) begin
      if (t == late) begin
        tapes[t].add_filler(40);
        send_set(t, first, 2, 20);
        send_set(t, jump, 2, 0);
      end else begin
        tapes[t].add_filler(160);
        send_set(t, first, 2, 30);
        send_set(t, jump, 2, 30);
        send_set(t, jump + 16'd1, 2, 30);
      end
    end
    tapes[late].pad_to(tapes[0].length() + 60);
    send_set(late, jump + 16'd1, 2, 30);
    finish_case_stream("jump_waits_for_dropped_newest");
    close_part("count jump");

    // A dropped set 32768 ahead of N is not older than N, so N+1 goes at once
    reset_track_domain();
    first = 16'h2300;
    board.expect_drop(late, first + 16'd32769);
    board.allow_erase(late, first + 16'd1);
    board.latency_with_erasures = 1'b1;
    checks_before = board.latency_checks;
    for (int t = 0; t < 32; t++) begin
      if (t == late) begin
        tapes[t].add_filler(40);
        send_set(t, first, 2, 20);
        send_set(t, first + 16'd32769, 2, 0);
      end else begin
        tapes[t].add_filler(160);
        send_set(t, first, 2, 30);
        send_set(t, first + 16'd1, 2, 0);
        mark = tapes[t].length();
        tapes[t].add_filler(30);
        send_set(t, first + 16'd2, 2, 30);
      end
    end
    tapes[late].pad_to(mark + 40);
    send_set(late, first + 16'd2, 2, 30);
    finish_case_stream("half_range_newest_not_waited_for");
    if (board.latency_checks - checks_before != 3) begin
      bench_log::fail("half_range_newest_not_waited_for", $sformatf("%0d of 3 releases timed",
                      board.latency_checks - checks_before));
    end
    close_part("half range");
  endtask

  // A track that holds two sets of N sends one of them whole
  task automatic case_twin_sets();
    logic [15:0] first;
    int twin;
    first = 16'h3300;
    twin = 20;
    board.allow_erase(twin, first + 16'd1);
    for (int t = 0; t < 32; t++) begin
      tapes[t].add_filler(40);
      send_set(t, first, 2, 30);
      send_set(t, (t == twin) ? first + 16'd2 : first + 16'd1, 2, 30);
      send_set(t, first + 16'd2, 4, 30);
    end
    finish_case_stream("twin_sets_one_whole");
  endtask

  // One track's count, older or newer than the others', does not load N over
  // the sets that the other tracks hold
  task automatic case_reload_keeps_sets();
    logic [15:0] first;
    set_faults spoiled;
    int odd;
    odd = 5;

    // The odd track's middle set is 5 counts older than N, and its next FSYNC is spoiled
    first = 16'h4400;
    spoiled = new();
    pattern_errors(spoiled, 0, THRESHOLD_RESET + 1, 0);
    board.expect_drop(odd, first - 16'd4);
    board.allow_erase(odd, first + 16'd1);
    board.allow_erase(odd, first + 16'd2);
    for (int t = 0; t < 32; t++) begin
      tapes[t].add_filler(40);
      send_set(t, first, 2, 120);
      send_set(t, (t == odd) ? first - 16'd4 : first + 16'd1, 2, 30);
      send_set(t, first + 16'd2, 2, 30, (t == odd) ? spoiled : null);
    end
    wait_tapes_done(4000);
    track_cycles(80);
    flush_held("older_count_dropped");
    wait_stream_idle(100, 3000);
    board.check_all_released("older_count_dropped");
    check_counter("older_count_dropped", odd, COUNT_DROPPED, board.dropped_sets[odd]);
    close_part("older count");

    // The odd track lost N and N+1 and sends N+2 before the others send N
    reset_track_domain();
    first = 16'h4500;
    for (int t = 0; t < 32; t++) begin
      tapes[t].add_filler(40);
      if (t == odd) begin
        send_set(t, first, 2, 120);
        send_set(t, first + 16'd3, 2, 30);
        board.allow_erase(t, first + 16'd1);
        board.allow_erase(t, first + 16'd2);
      end else begin
        send_set(t, first, 2, 220);
        send_set(t, first + 16'd1, 2, 30);
        send_set(t, first + 16'd2, 2, 30);
        board.allow_erase(t, first + 16'd3);
      end
    end
    wait_tapes_done(4000);
    track_cycles(80);
    flush_held("newer_count_waits_its_turn");
    wait_stream_idle(100, 3000);
    board.check_all_released("newer_count_waits_its_turn");
    close_part("newer count");
  endtask

  // A flush that decides a count no track holds complete skips it without output
  task automatic case_skip_without_output();
    logic [15:0] first;
    int ahead;
    first = 16'h5500;
    ahead = 12;
    board.allow_skip(first + 16'd1);
    for (int t = 0; t < 32; t++) begin
      tapes[t].add_filler(40);
      send_set(t, first, 2, 30);
      if (t == ahead) begin
        send_set(t, first + 16'd2, 2, 30);
      end else begin
        send_set(t, first + 16'd1, 8, 30);
        board.expect_drop(t, first + 16'd1);
        board.allow_erase(t, first + 16'd2);
      end
    end

    // flush half way through the others' N+1
    track_cycles(40 + set_bits(2) + 30 + set_bits(8) / 2);
    flush_held("skip_without_output");
    finish_case_stream("skip_without_output");
    expect_released("skipped_count_not_counted", 16'd2);
    check_counter("skipped_sets_dropped", 0, COUNT_DROPPED, board.dropped_sets[0]);
    check_counter("skipped_sets_dropped", ahead, COUNT_DROPPED, board.dropped_sets[ahead]);
    check_counter("skipped_sets_dropped", 31, COUNT_DROPPED, board.dropped_sets[31]);
  endtask

  // A datapath disable while a release is held stops the receivers at once,
  // and an enable before the release completes keeps only the complete sets
  task automatic case_datapath_disable();
    logic [15:0] first;
    tape_set set;
    first = 16'h6600;
    ready_mode = READY_RANDOM;
    ready_percent = 0;
    for (int t = 0; t < 32; t++) begin
      tapes[t].add_filler(40);
      send_set(t, first, 2, 30);
    end
    wait_for_offer("release_held_over_disable", 600);
    disable_datapath();
    wait_copy_done();

    // Header and first words of a set while disabled. Its count is out of
    // range, so a receiver that still runs counts it as dropped.
    for (int t = 0; t < 32; t++) begin
      set = new(first + 16'd100, 2);
      tapes[t].add_set_cut(set, data_position(1, 10));
      tapes[t].add_filler(30);
    end
    wait_tapes_done(1000);
    check_counters("disabled_inputs_ignored", 32'h8000_4001, board.dropped_sets);

    enable_datapath('1);
    board.allow_skip(first + 16'd1);
    ready_mode = READY_ALWAYS;
    for (int t = 0; t < 32; t++) begin
      tapes[t].add_filler(40);
      send_set(t, first + 16'd2, 2, 30);
      send_set(t, first + 16'd3, 2, 30);
    end
    finish_case_stream("release_held_over_disable");
  endtask

  // A track disabled and enabled again is not waited for until its next header
  task automatic case_track_enable_again();
    logic [15:0] first;
    int quiet;
    int releases_before;
    first = 16'h7700;
    quiet = 17;
    releases_before = board.releases;
    for (int t = 0; t < 32; t++) begin
      tapes[t].add_filler(40);
      send_set(t, first, 2, 30);
    end
    for (int i = 0; i < 1000 && board.releases == releases_before; i++) @(negedge clk_track);
    wait_stream_idle(60, 1000);

    set_track_enable(~(32'h1 << quiet));
    set_track_enable('1);
    board.latency_with_erasures = 1'b1;
    board.allow_erase(quiet, first + 16'd1);
    board.allow_erase(quiet, first + 16'd2);
    for (int t = 0; t < 32; t++) begin
      if (t == quiet) continue;
      tapes[t].add_filler(40);
      send_set(t, first + 16'd1, 2, 30);
      send_set(t, first + 16'd2, 2, 30);
    end
    finish_case_stream("enabled_track_not_waited_for");
  endtask

  // A track disabled and enabled again while a release is held still sends
  // its own part, and its next set takes another slot
  task automatic case_track_toggle_in_release();
    logic [15:0] first;
    int toggled;
    first = 16'h8800;
    toggled = 31;
    ready_mode = READY_RANDOM;
    ready_percent = 0;
    for (int t = 0; t < 32; t++) begin
      tapes[t].add_filler(40);
      send_set(t, first, 8, 30);
      send_set(t, first + 16'd1, 2, 30);
    end
    wait_tapes_done(3000);
    wait_for_offer("toggled_track_keeps_its_part", 100);

    set_track_enable(~(32'h1 << toggled));
    set_track_enable('1);
    ready_mode = READY_ALWAYS;
    for (int t = 0; t < 32; t++) send_set(t, first + 16'd2, 4, 30);
    finish_case_stream("toggled_track_keeps_its_part");
  endtask

  // A track reset just after the acknowledge of a COUNT read or a BIST answer
  // must never hand the requester the cleared answer. Each read is cut at
  // another delay after its address-phase edge.
  task automatic case_reset_after_acknowledge();
    logic [31:0] held;
    logic [31:0] value;
    bit error;
    int errors;
    int okays;
    int aborted;
    int refused;
    int delay;
    set_thresholds(63, THRESHOLD_RESET, THRESHOLD_RESET, SEARCH_RESET);
    model_run = 1'b0;

    // sync losses counted every few dozen bits from a tape of zeros
    errors = 0;
    okays = 0;
    for (int step = 0; step < DELAY_STEPS; step++) begin
      delay = COUNT_DELAY_FIRST + step * DELAY_STEP;
      clear_tapes();
      foreach (tapes[t]) tapes[t].add_filler(2000);
      held = 0;
      for (int i = 0; i < 40 && held[15:0] == 16'h0; i++) count_read(0, COUNT_SYNC_LOSS, held, error);
      if (held[15:0] == 16'h0) bench_log::fail("count_read_met_by_reset", "sync losses not counted on a tape of zeros");
      fabric_sync();
      fork
        count_read(0, COUNT_SYNC_LOSS, value, error);
        begin
          #(5ns + delay * 1ns);
          rst_track_n = 1'b0;
        end
      join
      if (error) begin
        errors++;
      end else if (value < held || value > 32'hFFFF) begin
        bench_log::fail("count_read_met_by_reset", $sformatf("%0d ns after the address phase: OKAY with %0d, counter held %0d",
                        delay, value, held));
      end else begin
        okays++;
      end
      track_cycles(3);
      rst_track_n = 1'b1;
      wait_copy_done();
    end
    $display("count reads cut by a track reset: %0d ERROR, %0d OKAY", errors, okays);

    // refused BIST starts, answered at once while the datapath is enabled
    aborted = 0;
    refused = 0;
    for (int step = 0; step < DELAY_STEPS; step++) begin
      logic [31:0] status;
      delay = BIST_DELAY_FIRST + step * DELAY_STEP;
      fabric_sync();
      fork
        reg_write(ADDR_BIST_CTRL, 32'h1);
        begin
          #(5ns + delay * 1ns);
          rst_track_n = 1'b0;
        end
      join
      track_cycles(3);
      rst_track_n = 1'b1;
      poll_bist_ahb(status);
      if (status === BIST_DONE_ABORTED) begin
        aborted++;
      end else if (status === BIST_DONE_REFUSED) begin
        refused++;
      end else begin
        bench_log::fail("bist_answer_met_by_reset", $sformatf("%0d ns after the address phase: BIST_STATUS %08h", delay, status));
      end
      wait_copy_done();
    end
    $display("BIST starts cut by a track reset: %0d ABORTED, %0d REFUSED", aborted, refused);
    set_thresholds(THRESHOLD_RESET, THRESHOLD_RESET, THRESHOLD_RESET, SEARCH_RESET);
  endtask

  // Tracks of the owed-count case. An enabled set of a given size holds the
  // owing track, the far-count track and the next tracks above the owing one.
  localparam int OWING_TRACK = 8;
  localparam int FAR_TRACK = 16;

  function automatic bit [31:0] owed_tracks(int size);
    bit [31:0] tracks;
    tracks = (32'h1 << OWING_TRACK) | (32'h1 << FAR_TRACK);
    for (int i = 1; i < 32 && $countones(tracks) < size; i++) tracks[(OWING_TRACK + i) % 32] = 1'b1;
    return tracks;
  endfunction

  // A track in sync whose newest set is N-1 holds N, so a far count kept on
  // another track must not load N. The hub lane shifts the owing flag when N
  // advances in the cycle it registers that track's newest record. The
  // advance comes a fixed time after the last read of a release, and the
  // releases are 32 down to 2 words long (a word from each enabled track) and
  // then 33 words (11 tracks of three), so the advances meet each of the 32
  // record phases once.
  //
  // The far set must not reach the hub before the release has freed the
  // owing track's slot, or it is dropped at once. Its FSYNC and header up to
  // the last bit are sent ahead, so the header completes a few cycles after
  // the first word comes out. The owing track's next header follows about 90
  // cycles later, because a reload scan that finds both sets loads the older
  // count.
  task automatic case_owed_count_kept();
    localparam int HEAD_BITS = WINDOW + CODEWORD_BITS - 1;
    logic [15:0] first;
    logic [15:0] count;
    tape_set far;
    set_faults lost;
    int sizes[34];
    int lengths[34];
    int releases_before;
    int failures_before;
    string failed_steps;
    first = 16'hB000;

    // Step r releases first + r with lengths[r] words on each of sizes[r] tracks
    sizes[0] = 32;
    lengths[0] = 1;
    for (int r = 1; r < 32; r++) begin
      sizes[r] = 33 - r;
      lengths[r] = 1;
    end
    sizes[32] = 11;
    lengths[32] = 3;
    sizes[33] = 11;
    lengths[33] = 1;

    // Every track but the owing one misses its BSYNC, so none is waited for
    lost = new();
    for (int i = 0; i < WINDOW; i += 4) lost.flip(bsync_position(1, i));
    for (int t = 0; t < 32; t++) begin
      tapes[t].add_filler(40);
      send_set(t, first, 1, 10, (t == OWING_TRACK) ? null : lost);
      if (t == OWING_TRACK) continue;
      for (int r = 1; r < 34; r++) board.allow_erase(t, first + 16'(r));
    end
    far = new(first + 16'd100, 1);
    tapes[FAR_TRACK].add_set_cut(far, HEAD_BITS);

    // A failure is put down to the advance after the release before it
    failed_steps = "";
    failures_before = bench_log::failures;
    for (int r = 0; r < 34; r++) begin
      count = first + 16'(r);
      releases_before = board.releases;
      for (int i = 0; i < 800 && board.releases == releases_before; i++) @(negedge clk_track);
      if (board.releases == releases_before) begin
        bench_log::fail("owed_count_kept", $sformatf("no release of %04h", count));
      end else if (board.release_count != count) begin
        bench_log::fail("owed_count_kept", $sformatf("count %04h released in place of %04h", board.release_count, count));
      end
      if (r > 0 && bench_log::failures != failures_before) begin
        failed_steps = {failed_steps, $sformatf(" %0d (%0d words)", r - 1, sizes[r - 1] * lengths[r - 1])};
      end
      if (board.releases == releases_before || r == 33) break;

      // Far set, then the owing track's next set
      board.expect_drop(FAR_TRACK, far.count);
      tapes[FAR_TRACK].add_gap(6);
      tapes[FAR_TRACK].add_set_rest(far, HEAD_BITS);
      if (r < 32) begin
        far = new(count + 16'd101, 1);
        tapes[FAR_TRACK].add_set_cut(far, HEAD_BITS);
      end
      tapes[OWING_TRACK].add_filler(36);
      send_set(OWING_TRACK, count + 16'd1, lengths[r + 1], 0);

      failures_before = bench_log::failures;
      for (int i = 0; i < 200 && board.release_open; i++) @(negedge clk_track);
      if (sizes[r + 1] != sizes[r]) set_track_enable(owed_tracks(sizes[r + 1]));
    end

    finish_case_stream("owed_count_kept");
    check_counter("owed_count_kept", FAR_TRACK, COUNT_DROPPED, board.dropped_sets[FAR_TRACK]);
    if (failed_steps != "") $display("  owed count: failed after the release of step%s", failed_steps);
  endtask

  // The track reset keeps the registers, and an earlier case can leave
  // some tracks disabled
  task automatic every_track_default_thresholds();
    reg_write(ADDR_TRACK_EN, 32'hFFFF_FFFF);
    set_thresholds(THRESHOLD_RESET, THRESHOLD_RESET, THRESHOLD_RESET, SEARCH_RESET);
  endtask

  // Model side of a datapath stop and of the enable after it
  task automatic model_stop();
    model_run = 1'b0;
    restart_receivers();
    board.stop(cycle + 64);
  endtask

  function automatic void model_start();
    restart_receivers();
    model_tracks = '1;
    board.enabled = '1;
    board.restart();
    model_run = 1'b1;
  endfunction

  // The filler still to go is cut, so the set goes out after the given delay
  function automatic void set_on_every_track(logic [15:0] count, int delay);
    foreach (tapes[t]) begin
      tapes[t].drop_unsent();
      tapes[t].add_filler(delay);
      send_set(t, count, 2, 1000);
    end
  endfunction

  // The next release must come and end, and leave nothing held
  task automatic expect_release(string check, int releases_before, int limit);
    int waited;
    waited = 0;
    while (waited < limit && (board.releases == releases_before || board.release_busy())) begin
      @(negedge clk_track);
      waited++;
    end
    if (board.releases == releases_before) bench_log::fail(check, $sformatf("no release within %0d cycles", limit));
    board.check_all_released(check);
  endtask

  // ENABLE cleared and set again with no release in progress. The receivers
  // must take a set that starts as soon as STATUS shows the copy done, and
  // the sets held complete at the disable are freed all the same. The inputs
  // carry filler with trk_valid high in every cycle.
  task automatic case_enable_again_quickly();
    logic [15:0] first;
    int silent;
    int releases_before;
    first = 16'hC100;
    silent = 23;
    foreach (tapes[t]) tapes[t].add_filler(1000);
    every_track_default_thresholds();
    track_cycles(40);

    // Clear and set in back-to-back transfers
    model_stop();
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_CTRL, 32'h1);
    wait_copy_done();
    model_start();
    releases_before = board.releases;
    set_on_every_track(first, 0);
    expect_release("set_after_quick_enable", releases_before, 700);
    close_part("enable in the next transfer");

    // 20 cycles between the writes
    model_stop();
    reg_write(ADDR_CTRL, 32'h0);
    track_cycles(20);
    reg_write(ADDR_CTRL, 32'h1);
    wait_copy_done();
    model_start();
    releases_before = board.releases;
    set_on_every_track(first + 16'h10, 0);
    expect_release("set_after_quick_enable", releases_before, 700);
    close_part("enable 20 cycles later");

    // Fabric reset, whose copy clears ENABLE. THRESH, SEARCH and TRACK_EN
    // come back at the values this case runs with, so only CTRL is written.
    // Its address phase is taken at the third edge after the release,
    // because a write one or two edges earlier joins the reset's own copy
    // and the datapath never sees ENABLE cleared.
    model_stop();
    @(negedge clk_fabric);
    rst_fabric_n = 1'b0;
    fabric_cycles(3);
    @(posedge clk_fabric);
    #(2ns);
    rst_fabric_n = 1'b1;
    fabric_cycles(3);
    reg_write(ADDR_CTRL, 32'h1);
    wait_copy_done();
    model_start();
    releases_before = board.releases;
    set_on_every_track(first + 16'h30, 0);
    expect_release("set_after_fabric_reset", releases_before, 700);
    close_part("enable after a fabric reset");

    // Three sets held complete on every track but the silent one, which is
    // in sync with N-1 as its newest set and so is waited for. Freeing 24
    // slots a partition takes longer than ENABLE stays low in the track
    // domain, so the frees cannot all fall in that window.
    foreach (tapes[t]) begin
      tapes[t].drop_unsent();
      if (t != silent) begin
        for (int s = 1; s <= 3; s++) send_set(t, first + 16'h30 + 16'(s), 2, 10);
      end
      tapes[t].add_filler(1000);
    end
    releases_before = board.releases;
    track_cycles(3 * (set_bits(2) + 10) + 80);
    if (board.releases != releases_before) bench_log::fail("held_sets_freed", "a release came without the silent track");

    // The held sets are freed by the disable and must never come out
    model_stop();
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_CTRL, 32'h1);
    wait_copy_done();
    model_start();
    releases_before = board.releases;
    set_on_every_track(first + 16'h34, 0);
    expect_release("held_sets_freed", releases_before, 700);
    close_part("held sets freed");

    check_counters("quick_enable_counters", (32'h1 << 0) | (32'h1 << silent) | (32'h1 << 31), board.dropped_sets);
  endtask

  // Wait until the release of the count has ended
  task automatic wait_released(string check, logic [15:0] count, int limit);
    int waited;
    waited = 0;
    while (waited < limit && !(board.have_previous && board.previous_count == count && !board.release_busy())) begin
      @(negedge clk_track);
      waited++;
    end
    if (waited >= limit) bench_log::fail(check, $sformatf("count %04h not released within %0d cycles", count, limit));
  endtask

  // One track's stale count must not load N over the set the others hold.
  // Count C goes out on every track and C+1 is lost, so every track stays
  // in sync with C as its newest set and the next headers reload N. The
  // others then send C+2 and the odd track a count 6 to 300 older, its
  // header ahead of theirs, in the same cycle or behind. C+2 must go out
  // with the odd track erased and its stale set dropped, and C+3 whole.
  // C-2, C-1 and C come first while the ECC block takes nothing, so that
  // each takes a slot of its own on most tracks. Freed, their slots still
  // show those counts, and C-1 lies in the range of the first stale count
  // C-4 when it is voted on, while only slots held or being written may
  // back a candidate.
  task automatic case_one_track_older();
    localparam int GAP = 30;
    localparam int LATER = 900;
    logic [15:0] base;
    logic [15:0] stale;
    int odd_tracks[3];
    int older_by[3];
    int shifts[3];
    int odd;
    int start;
    base = 16'hD100;
    odd_tracks = '{5, 18, 30};
    older_by = '{6, 300, 150};
    shifts = '{-250, 0, 300};
    every_track_default_thresholds();
    ready_mode = READY_RANDOM;
    ready_percent = 0;
    foreach (tapes[t]) begin
      tapes[t].add_filler(40);
      send_set(t, base - 16'd2, 2, GAP);
      send_set(t, base - 16'd1, 2, GAP);
      send_set(t, base, 2, 400);
    end
    wait_tapes_done(1500);
    ready_mode = READY_ALWAYS;
    wait_released("older_track_keeps_set", base, 800);

    // Tapes stay in step, so track 0 gives the position of all
    foreach (odd_tracks[k]) begin
      odd = odd_tracks[k];
      stale = base + 16'd2 - 16'(older_by[k]);
      board.allow_skip(base + 16'd1);
      board.allow_erase(odd, base + 16'd2);
      board.expect_drop(odd, stale);
      foreach (tapes[t]) tapes[t].drop_unsent();
      start = tapes[0].length() + GAP + set_bits(2) + GAP;
      for (int t = 0; t < 32; t++) begin
        tapes[t].pad_to(start + ((t == odd) ? shifts[k] : 0));
        send_set(t, (t == odd) ? stale : base + 16'd2, 2, 0);
      end
      for (int t = 0; t < 32; t++) begin
        tapes[t].pad_to(start + LATER);
        send_set(t, base + 16'd3, 2, 400);
      end
      wait_released("older_track_keeps_set", base + 16'd3, LATER + 1000);
      board.check_all_released("older_track_keeps_set");
      if (shifts[k] == 0) begin
        close_part($sformatf("track %0d older by %0d, header in the same cycle", odd, older_by[k]));
      end else if (shifts[k] < 0) begin
        close_part($sformatf("track %0d older by %0d, header %0d bits ahead", odd, older_by[k], -shifts[k]));
      end else begin
        close_part($sformatf("track %0d older by %0d, header %0d bits behind", odd, older_by[k], shifts[k]));
      end
      base = base + 16'd3;
    end

    // The others jump back while the odd track moves on
    odd = 11;
    board.expect_jump();
    board.allow_erase(odd, base - 16'd100);
    board.expect_drop(odd, base + 16'd2);
    foreach (tapes[t]) begin
      tapes[t].drop_unsent();
      tapes[t].add_filler(GAP);
      send_set(t, (t == odd) ? base + 16'd2 : base - 16'd100, 2, 60);
    end
    wait_released("others_jump_back", base - 16'd100, 800);
    board.check_all_released("others_jump_back");
    close_part("others jump back");

    // Fifteen tracks, three or four in each partition, send a stale count
    // and the other seventeen C+2. The stale count has fifteen tracks of
    // thirty-two and gives way, even though every partition's other tracks
    // still show C-1 in freed slots within its range.
    base = base + 16'h40;
    board.expect_jump();
    ready_mode = READY_RANDOM;
    ready_percent = 0;
    foreach (tapes[t]) begin
      tapes[t].drop_unsent();
      tapes[t].add_filler(GAP);
      send_set(t, base - 16'd2, 2, GAP);
      send_set(t, base - 16'd1, 2, GAP);
      send_set(t, base, 2, 400);
    end
    wait_tapes_done(1500);
    ready_mode = READY_ALWAYS;
    wait_released("older_minority_gives_way", base, 800);
    stale = base - 16'd4;
    board.allow_skip(base + 16'd1);
    foreach (tapes[t]) tapes[t].drop_unsent();
    start = tapes[0].length() + GAP + set_bits(2) + GAP;
    for (int t = 0; t < 32; t++) begin
      if (t % 8 < 4 && t != 27) begin
        board.allow_erase(t, base + 16'd2);
        board.expect_drop(t, stale);
      end
      tapes[t].pad_to(start);
      send_set(t, (t % 8 < 4 && t != 27) ? stale : base + 16'd2, 2, 0);
    end
    for (int t = 0; t < 32; t++) begin
      tapes[t].pad_to(start + LATER);
      send_set(t, base + 16'd3, 2, 400);
    end
    wait_released("older_minority_gives_way", base + 16'd3, LATER + 1000);
    board.check_all_released("older_minority_gives_way");
    close_part("fifteen tracks older");

    foreach (odd_tracks[k]) check_counter("stale_set_dropped", odd_tracks[k], COUNT_DROPPED, board.dropped_sets[odd_tracks[k]]);
    check_counter("stale_set_dropped", odd, COUNT_DROPPED, board.dropped_sets[odd]);
    check_counter("stale_set_dropped", 24, COUNT_DROPPED, board.dropped_sets[24]);
    check_counter("others_keep_their_sets", 31, COUNT_DROPPED, board.dropped_sets[31]);
  endtask

  // Dropped-set counters of the listed tracks against the model. The model
  // then takes the values read, so that each part is judged on its own
  // drops. Without judging we only take the values.
  task automatic check_part_drops(string check, bit [31:0] tracks, bit judge = 1'b1);
    logic [31:0] value;
    bit error;
    for (int t = 0; t < 32; t++) begin
      if (!tracks[t]) continue;
      count_read(t, COUNT_DROPPED, value, error);
      if (error || (judge && value !== 32'(board.dropped_sets[t]))) begin
        bench_log::fail(check, $sformatf("track %0d counter %0d reads %0d%s, expected %0d", t, COUNT_DROPPED, value,
                        error_note(error), board.dropped_sets[t]));
      end
      if (!error) board.dropped_sets[t] = int'(value);
    end
  endtask

  // One track's first header, alone and with a stale count, must not load N
  // over the set that the other 31 tracks write next. Each part starts from
  // a fresh enable with every slot free. In the parts after a lost header,
  // C-1 goes out on every track and C follows with a header that fails its
  // check, so no track is in sync or holds anything when the lone header
  // comes. The lone track then sends a count d older or ahead of C+1, L bits
  // before the others send C+1, and 900 bits later every track sends C+2.
  // C+1 must go out with the lone track erased and C+2 whole, and no other
  // track may drop a set. The lone set is dropped, except that after a lost
  // header and with L of 230 or more it may complete and go out on its own
  // before the other headers come.
  task automatic case_first_header_alone();
    localparam int PARTS = 5;
    localparam int LEAD = 60;
    localparam int GAP = 30;
    localparam int LATER = 900;
    localparam int ALONE_AFTER = 230;
    logic [15:0] base;
    logic [15:0] stale;
    set_faults spoiled;
    bit after_loss[PARTS];
    int lone_tracks[PARTS];
    int offsets[PARTS];
    int head_starts[PARTS];
    bit [31:0] counted;
    bit [31:0] sampled;
    int lone;
    int start;
    string history;
    string direction;
    after_loss = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b1};
    lone_tracks = '{0, 13, 22, 31, 6};
    offsets = '{-6, 150, -300, 6, -40};
    head_starts = '{100, 400, 150, 120, 250};
    spoiled = new();
    spoiled.flip(header_position(CODEWORD_BITS - 1));
    every_track_default_thresholds();
    foreach (tapes[t]) tapes[t].add_filler(1000);
    counted = '0;

    foreach (lone_tracks[k]) begin
      lone = lone_tracks[k];
      counted[lone] = 1'b1;
      base = 16'hE100 + 16'(k) * 16'h0100;
      stale = base + 16'd1 + 16'(offsets[k]);
      sampled = 32'h1 << lone;
      for (int p = 0; p < 4; p++) sampled[8 * p + (lone + 1 + 2 * p) % 8] = 1'b1;
      check_part_drops("lone_header_drop_counts", sampled, 1'b0);

      // Fresh enable with every slot free
      model_stop();
      reg_write(ADDR_CTRL, 32'h0);
      wait_copy_done();
      track_cycles(40);
      reg_write(ADDR_CTRL, 32'h1);
      wait_copy_done();
      model_start();

      board.allow_erase(lone, base + 16'd1);
      if (after_loss[k] && head_starts[k] >= ALONE_AFTER) begin
        board.allow_alone(lone, stale);
      end else begin
        board.expect_drop(lone, stale);
      end

      // C-1 out, then C lost on every track
      if (after_loss[k]) begin
        set_on_every_track(base - 16'd1, GAP);
        wait_released("lone_header_gives_way", base - 16'd1, 800);
        board.allow_skip(base);
        foreach (tapes[t]) begin
          tapes[t].drop_unsent();
          tapes[t].add_filler(GAP);
          send_set(t, base, 2, 0, spoiled);
        end
      end else begin
        foreach (tapes[t]) tapes[t].drop_unsent();
      end

      // Lone header first, C+2 on every track in the same cycle
      start = tapes[0].length() + LEAD;
      for (int t = 0; t < 32; t++) begin
        tapes[t].pad_to(start + ((t == lone) ? 0 : head_starts[k]));
        send_set(t, (t == lone) ? stale : base + 16'd1, 2, 0);
      end
      for (int t = 0; t < 32; t++) begin
        tapes[t].pad_to(start + head_starts[k] + LATER);
        send_set(t, base + 16'd2, 2, 2000);
      end

      // A flush drains what a wrong N leaves held
      wait_released("lone_header_gives_way", base + 16'd2, head_starts[k] + LATER + 1000);
      flush_held("lone_header_gives_way");
      wait_stream_idle(60, 1000);
      board.check_all_released("lone_header_gives_way");
      check_part_drops("lone_header_drop_counts", sampled);

      history = after_loss[k] ? "after a lost header" : "after an enable";
      direction = (offsets[k] < 0) ? "older" : "ahead";
      close_part($sformatf("%s, track %0d %s by %0d, header %0d bits ahead", history, lone, direction,
                 (offsets[k] < 0) ? -offsets[k] : offsets[k], head_starts[k]));
    end

    // Every track once, the lone ones with all four counters
    check_part_drops("lone_header_drop_counts", ~counted);
    check_counters("lone_header_counters", counted, board.dropped_sets);
    close_part("counters of every track");
  endtask

  // Common start of a part after a lost header: a fresh enable, C-1 out
  // whole on every track, then C with a count bit flipped in its header on
  // every track. Returns the tape position of the bit after C's header.
  task automatic lose_header_on_every_track(logic [15:0] base, output int bit_zero);
    localparam int GAP = 30;
    set_faults spoiled;
    spoiled = new();
    spoiled.flip(header_position(16));

    // Fresh enable, every slot free
    model_stop();
    reg_write(ADDR_CTRL, 32'h0);
    wait_copy_done();
    track_cycles(40);
    reg_write(ADDR_CTRL, 32'h1);
    wait_copy_done();
    model_start();

    set_on_every_track(base - 16'd1, GAP);
    wait_released("lone_set_out_alone", base - 16'd1, 800);

    board.allow_skip(base);
    foreach (tapes[t]) begin
      tapes[t].drop_unsent();
      tapes[t].add_filler(GAP);
    end
    bit_zero = tapes[0].length() + header_position(CODEWORD_BITS);
    foreach (tapes[t]) send_set(t, base, 2, 0, spoiled);
  endtask

  // Close a part once C+2, starting at the given tape position, has passed.
  // The drop counters of the sampled tracks are judged, the lone track's
  // only taken.
  task automatic finish_lone_part(int lone, logic [15:0] base, int later, bit [31:0] sampled);
    int key;

    // When the lone count is C+2, the lone set has gone out alone or counts
    // as dropped by the time C+2 starts. Its key and the erasures of its
    // release are withdrawn then, or the model would take the whole C+2 for
    // a lone release and ignore the other tracks' sets of C+2 as late writes
    // into erased slots.
    track_cycles(later - (tapes[0].length() - tapes[0].remaining()));
    key = set_key(lone, base + 16'd2);
    if (board.alone_keys.exists(key)) board.alone_keys.delete(key);
    for (int t = 0; t < 32; t++) begin
      key = set_key(t, base + 16'd2);
      if (board.erased_keys.exists(key)) board.erased_keys.delete(key);
    end

    // Release of C+2, then a flush
    track_cycles(set_bits(2));
    wait_stream_idle(60, 1000);
    flush_held("lone_set_out_alone");
    wait_stream_idle(60, 1000);
    board.check_all_released("lone_set_out_alone");

    check_part_drops("lone_set_drop_counts", sampled & ~(32'h1 << lone));
    check_part_drops("lone_set_drop_counts", 32'h1 << lone, 1'b0);
  endtask

  // A lone set that comes first after every track has lost sync, and goes
  // out alone, must not drop the sets the other tracks send next. Each part
  // starts with C-1 out whole and C lost on every track, so no track is in
  // sync or holds anything. Bit 0 is the bit after C's header.
  //
  // Lone count ahead: track x sends C+1+d (d of 1 to 3) at bit 600 and the
  // other 31 tracks C+1 at bit 600+L. 900 bits after C+1 ends every track
  // sends C+2 in the same cycle, and a flush follows. C+1 must go out with
  // x erased and C+2 whole. With d = 1 C+2 may go out twice, first from x
  // alone.
  //
  // Tie with the track that writes N: x sends C+1-d (d of 6 to 300) at bit
  // 600 and C+2-d 300 bits after it, y sends C+1 40 bits after that, so that
  // y's header comes while x writes C+2-d, and the other 30 tracks send C+1
  // 100 bits behind y. C+2 follows as above. C+1 must go out with only x
  // erased, y included, and C+2 whole. x is in sync with C+2-d as its
  // newest set, so C+1 waits for x until the headers of C+2 come.
  //
  // No track but x may count a dropped set. Whether x's sets go out alone
  // with the others erased or are dropped is free. Each part reads the drop
  // counters of every x and y of the case and of one more track in each
  // partition, so that the lone track's own read, which is not judged,
  // never hides a drop from an earlier part.
  task automatic case_lone_set_out_alone();
    localparam int LONE_AT = 600;
    localparam int LATER = 900;
    localparam int SECOND_AFTER = 300;
    localparam int TIE_AFTER = 40;
    localparam int OTHERS_AFTER = 100;
    localparam int TAIL = 2000;
    int ahead_tracks[3];
    int ahead_by[3];
    int others_after[3];
    int writer_tracks[2];
    int tie_tracks[2];
    int tie_older_by[2];
    bit [31:0] watched;
    bit [31:0] sampled;
    logic [15:0] base;
    logic [15:0] lone_count;
    int lone;
    int tie;
    int bit_zero;
    int second;
    int later;
    ahead_tracks = '{3, 12, 29};
    ahead_by = '{1, 2, 3};
    others_after = '{651, 500, 800};
    writer_tracks = '{20, 7};
    tie_tracks = '{9, 26};
    tie_older_by = '{6, 300};
    every_track_default_thresholds();
    ready_mode = READY_ALWAYS;
    foreach (tapes[t]) tapes[t].add_filler(1000);
    watched = '0;
    foreach (ahead_tracks[k]) watched[ahead_tracks[k]] = 1'b1;
    foreach (writer_tracks[k]) watched[writer_tracks[k]] = 1'b1;
    foreach (tie_tracks[k]) watched[tie_tracks[k]] = 1'b1;

    // Lone count one to three ahead
    foreach (ahead_tracks[k]) begin
      lone = ahead_tracks[k];
      base = 16'h4100 + 16'(k) * 16'h0800;
      lone_count = base + 16'd1 + 16'(ahead_by[k]);
      sampled = watched;
      for (int p = 0; p < 4; p++) sampled[8 * p + (lone + 1 + 2 * p) % 8] = 1'b1;

      lose_header_on_every_track(base, bit_zero);
      board.allow_erase(lone, base + 16'd1);
      board.allow_alone(lone, lone_count);

      for (int t = 0; t < 32; t++) begin
        tapes[t].pad_to(bit_zero + LONE_AT + ((t == lone) ? 0 : others_after[k]));
        send_set(t, (t == lone) ? lone_count : base + 16'd1, 2, 0);
      end
      later = bit_zero + LONE_AT + others_after[k] + set_bits(2) + LATER;
      for (int t = 0; t < 32; t++) begin
        tapes[t].pad_to(later);
        send_set(t, base + 16'd2, 2, TAIL);
      end

      finish_lone_part(lone, base, later, sampled);
      close_part($sformatf("track %0d ahead by %0d, others %0d bits behind", lone, ahead_by[k], others_after[k]));
    end

    // Tie with the track writing N
    foreach (writer_tracks[k]) begin
      lone = writer_tracks[k];
      tie = tie_tracks[k];
      base = 16'h5900 + 16'(k) * 16'h0800;
      sampled = watched;
      for (int p = 0; p < 4; p++) sampled[8 * p + (lone + 1 + 2 * p) % 8] = 1'b1;

      lose_header_on_every_track(base, bit_zero);
      board.allow_erase(lone, base + 16'd1);
      board.allow_alone(lone, base + 16'd1 - 16'(tie_older_by[k]));
      board.allow_alone(lone, base + 16'd2 - 16'(tie_older_by[k]));

      tapes[lone].pad_to(bit_zero + LONE_AT);
      send_set(lone, base + 16'd1 - 16'(tie_older_by[k]), 2, SECOND_AFTER);
      second = tapes[lone].length();
      send_set(lone, base + 16'd2 - 16'(tie_older_by[k]), 2, 0);
      tapes[tie].pad_to(second + TIE_AFTER);
      send_set(tie, base + 16'd1, 2, 0);
      for (int t = 0; t < 32; t++) begin
        if (t == lone || t == tie) continue;
        tapes[t].pad_to(second + TIE_AFTER + OTHERS_AFTER);
        send_set(t, base + 16'd1, 2, 0);
      end
      later = second + TIE_AFTER + OTHERS_AFTER + set_bits(2) + LATER;
      for (int t = 0; t < 32; t++) begin
        tapes[t].pad_to(later);
        send_set(t, base + 16'd2, 2, TAIL);
      end

      finish_lone_part(lone, base, later, sampled);
      close_part($sformatf("track %0d older by %0d, tie with track %0d", lone, tie_older_by[k], tie));
    end

    // Other drop counters, sync losses
    check_part_drops("lone_set_drop_counts", ~watched);
    for (int t = 0; t < 32; t++) begin
      if (watched[t]) check_counter("lone_set_sync_losses", t, COUNT_SYNC_LOSS, receivers[t].sync_losses);
    end
    close_part("counters of every track");
  endtask

  task automatic test_repairs();
    string names[14];
    string only;
    longint start;
    int failures_before;
    watchdog_cycles = 75000;
    names = '{"hunt_after_header", "newest_set", "twin_sets", "reload_keeps_sets", "skip_without_output",
              "datapath_disable", "track_enable_again", "track_toggle_in_release", "reset_after_acknowledge",
              "owed_count_kept", "enable_again_quickly", "one_track_older", "first_header_alone", "lone_set_out_alone"};
    only = "";
    void'($value$plusargs("case=%s", only));
    foreach (names[i]) begin
      if (only != "" && only != names[i]) continue;
      start = cycle;
      failures_before = bench_log::failures;
      part_mark = bench_log::failures;
      case_first = "";
      bench_log::first_failure = "";
      start_case();
      case (i)
        0: case_hunt_after_header();
        1: case_newest_set();
        2: case_twin_sets();
        3: case_reload_keeps_sets();
        4: case_skip_without_output();
        5: case_datapath_disable();
        6: case_track_enable_again();
        7: case_track_toggle_in_release();
        8: case_reset_after_acknowledge();
        9: case_owed_count_kept();
        10: case_enable_again_quickly();
        11: case_one_track_older();
        12: case_first_header_alone();
        default: case_lone_set_out_alone();
      endcase
      if (bench_log::failures == failures_before) begin
        $display("case %s PASS, %0d cycles", names[i], cycle - start);
      end else begin
        $display("case %s FAIL, %0d cycles, %0d failed checks, first %s", names[i], cycle - start,
                 bench_log::failures - failures_before, (case_first != "") ? case_first : bench_log::first_failure);
      end
    end
  endtask

  // Main sequence

  initial begin
    logic [31:0] released_last;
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
      "repairs": test_repairs();
      default: bench_log::fail("test_name", $sformatf("no test called %s", test_name));
    endcase
    check_released("released_at_end", released_last);
    track_cycles(20);
    finish_run();
  end

endmodule
