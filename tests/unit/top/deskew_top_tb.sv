// Unit bench of the top's control and test logic, with stand-ins for the
// partitions and the hub

module deskew_top_tb;

  import deskew_pkg::*;

  localparam realtime TRACK_HALF = 4.348;
  localparam realtime FABRIC_HALF = 5.0;
  localparam realtime JTAG_HALF = 25.0;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_THRESH = 12'h008;
  localparam logic [11:0] ADDR_SEARCH = 12'h00C;
  localparam logic [11:0] ADDR_TRACK_EN = 12'h010;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h014;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h018;
  localparam logic [11:0] ADDR_STATUS = 12'h01C;

  logic        clk_track = 1'b0;
  logic        rst_track_n = 1'b0;
  logic [31:0] trk_data;
  logic [31:0] trk_valid = '0;
  logic        ecc_valid;
  logic        ecc_ready = 1'b1;
  logic [63:0] ecc_data;
  logic [4:0]  ecc_track;
  logic [15:0] ecc_count;
  logic        ecc_first;
  logic        ecc_last;
  logic [2:0]  ecc_flags;
  logic        clk_fabric = 1'b0;
  logic        rst_fabric_n = 1'b0;
  logic        ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0]  ahb_trans = '0;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size = 3'b010;
  logic [31:0] ahb_wdata = '0;
  logic        ahb_ready;
  logic        ahb_readyout;
  logic [31:0] ahb_rdata;
  logic        ahb_resp;
  logic        clk_jtag = 1'b0;
  logic        rst_jtag_n = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_tdo;
  logic        scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  int errors = 0;
  int checks = 0;

  always #(TRACK_HALF) clk_track = !clk_track;
  always #(FABRIC_HALF) clk_fabric = !clk_fabric;
  always #(JTAG_HALF) clk_jtag = !clk_jtag;

  // Single slave on the bus
  assign ahb_ready = ahb_readyout;

  // Partition p carries its number in its track data, which the stand-in
  // returns in every counter value
  assign trk_data = {8'hA3, 8'hA2, 8'hA1, 8'hA0};

  deskew_top dut (.*);

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $realtime, message);
    end
  endtask

  // Watchdog
  initial begin
    #5ms;
    $display("FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  // AHB master
  // Transfers run back to back: the address phase of one overlaps the data
  // phase of the one before. Inputs change and outputs are read at the
  // falling edge, where HREADY for the next rising edge is known.
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          resp;
    int          waits;
    bit          error_shape;
  } transfer_t;

  transfer_t bus[$];

  task automatic ahb_run();
    int next = 0;
    int data = -1;
    int cycles = 0;
    bit first_error_cycle;
    while (next < bus.size() || data >= 0) begin
      @(negedge clk_fabric);
      cycles++;
      if (cycles > 2000) begin
        $fatal(1, "AHB transfer hangs");
      end
      if (data >= 0 && bus[data].write) begin
        ahb_wdata = bus[data].wdata;
      end
      if (next < bus.size()) begin
        ahb_sel = 1'b1;
        ahb_trans = 2'b10;
        ahb_write = bus[next].write;
        ahb_addr = bus[next].addr;
        ahb_size = bus[next].size;
      end else begin
        ahb_sel = 1'b0;
        ahb_trans = 2'b00;
        ahb_write = 1'b0;
      end
      if (ahb_readyout) begin
        if (data >= 0) begin
          bus[data].rdata = ahb_rdata;
          bus[data].resp = ahb_resp;
          if (ahb_resp && !first_error_cycle) begin
            bus[data].error_shape = 1'b0;
          end
        end
        if (next < bus.size()) begin
          data = next;
          next++;
          bus[data].waits = 0;
          bus[data].error_shape = 1'b1;
          first_error_cycle = 1'b0;
        end else begin
          data = -1;
        end
      end else if (data >= 0) begin
        bus[data].waits++;
        first_error_cycle = ahb_resp;
      end
    end
    @(negedge clk_fabric);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
  endtask

  function automatic transfer_t make(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size = 3'b010);
    transfer_t t;
    t.write = write;
    t.addr = addr;
    t.size = size;
    t.wdata = wdata;
    t.rdata = '0;
    t.resp = 1'b0;
    t.waits = 0;
    t.error_shape = 1'b0;
    return t;
  endfunction

  task automatic bus_write(input logic [11:0] addr, input logic [31:0] value);
    bus.delete();
    bus.push_back(make(1'b1, addr, value));
    ahb_run();
    check(!bus[0].resp && bus[0].waits == 0, $sformatf("write %03h takes no wait state and answers OKAY", addr));
  endtask

  task automatic bus_read(input logic [11:0] addr, output logic [31:0] value, output bit resp, output int waits);
    bus.delete();
    bus.push_back(make(1'b0, addr, '0));
    ahb_run();
    value = bus[0].rdata;
    resp = bus[0].resp;
    waits = bus[0].waits;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    bit resp;
    int waits;
    bus_read(addr, value, resp, waits);
    check(!resp && value == expected, $sformatf("read %03h gives %08h, expected %08h", addr, value, expected));
    check(waits == 0, $sformatf("read %03h took %0d wait states", addr, waits));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size);
    bus.delete();
    bus.push_back(make(write, addr, 32'hFFFF_FFFF, size));
    ahb_run();
    check(bus[0].resp && bus[0].waits == 1 && bus[0].error_shape,
          $sformatf("%s %03h size %0d gets the two-cycle ERROR (resp %0d, waits %0d)", write ? "write" : "read", addr, size, bus[0].resp, bus[0].waits));
  endtask

  task automatic count_read(input int track, input int counter, output logic [31:0] value, output bit resp, output int waits);
    bus_read(12'h400 + 12'(16 * track + 4 * counter), value, resp, waits);
  endtask

  function automatic logic [31:0] count_expected(input int track, input int counter);
    return {16'd0, 8'hA0 + 8'(track / 8), 1'b1, 3'(track % 8), 2'b00, 2'(counter)};
  endfunction

  // Track-domain waits
  task automatic track_cycles(input int n);
    repeat (n) @(posedge clk_track);
  endtask

  task automatic wait_copy_idle();
    logic [31:0] value;
    bit resp;
    int waits;
    int polls = 0;
    // Let a track reset that has just been pulsed reach STATUS first
    repeat (4) @(posedge clk_fabric);
    do begin
      bus_read(ADDR_STATUS, value, resp, waits);
      polls++;
    end while (value[1:0] != 2'b00 && polls < 200);
    check(value[1:0] == 2'b00, "track domain is up and the configuration copy finishes");
  endtask

  // Configuration as seen at the partitions' and hub's ports
  task automatic expect_datapath_config(input logic enable, input logic [31:0] thresh, input logic [3:0] search, input logic [31:0] track_en);
    track_cycles(4);
    check(dut.cfg_enable == enable, $sformatf("hub sees enable %0d (thr %0d search %0d track_en %08h)", enable,
          dut.u_partition_0.cfg_thr_fsync_q, dut.u_partition_0.cfg_search_q, dut.u_hub.track_en_seen));
    check(dut.u_hub.track_en_seen == track_en, "hub sees the track enables");
    check(dut.u_partition_0.cfg_thr_fsync_q == thresh[5:0] && dut.u_partition_3.cfg_thr_fsync_q == thresh[5:0], "partitions see the FSYNC threshold");
    check(dut.u_partition_1.cfg_thr_bsync_q == thresh[13:8] && dut.u_partition_2.cfg_thr_resync_q == thresh[21:16], "partitions see the BSYNC and RESYNC thresholds");
    check(dut.u_partition_2.cfg_search_q == search, "partitions see the search window");
    check(dut.u_partition_0.cfg_track_en_q == track_en[7:0] && dut.u_partition_1.cfg_track_en_q == track_en[15:8]
          && dut.u_partition_2.cfg_track_en_q == track_en[23:16] && dut.u_partition_3.cfg_track_en_q == track_en[31:24],
          "each partition sees its own track enables");
  endtask

  // JTAG
  task automatic jtag_clock(input bit tms, input bit tdi, output bit tdo);
    @(negedge clk_jtag);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge clk_jtag);
    tdo = jtag_tdo;
  endtask

  task automatic jtag_idle(input int n);
    bit tdo;
    repeat (n) jtag_clock(1'b0, 1'b0, tdo);
  endtask

  task automatic jtag_reset_by_tms();
    bit tdo;
    repeat (5) jtag_clock(1'b1, 1'b0, tdo);
    jtag_clock(1'b0, 1'b0, tdo);
  endtask

  task automatic jtag_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    bit tdo;
    jtag_clock(1'b1, 1'b0, tdo);
    jtag_clock(1'b1, 1'b0, tdo);
    jtag_clock(1'b0, 1'b0, tdo);
    jtag_clock(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      jtag_clock(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    jtag_clock(1'b1, 1'b0, tdo);
    jtag_clock(1'b0, 1'b0, tdo);
  endtask

  task automatic jtag_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;
    data_out = '0;
    jtag_clock(1'b1, 1'b0, tdo);
    jtag_clock(1'b0, 1'b0, tdo);
    jtag_clock(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      jtag_clock(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    jtag_clock(1'b1, 1'b0, tdo);
    jtag_clock(1'b0, 1'b0, tdo);
  endtask

  // TDO is low outside the shift states
  always @(negedge clk_jtag) begin
    #1ns;
    if (rst_jtag_n && !(dut.u_jtag_tap.state inside {4, 11}) && jtag_tdo !== 1'b0) begin
      $error("TDO is %b outside Shift-DR and Shift-IR", jtag_tdo);
    end
  end

  // The BIST hold covers A_BIST_EN and the two cycles after it falls
  logic [2:0] enable_history;
  always @(posedge clk_track) begin
    enable_history <= {enable_history[1:0], dut.u_partition_0.a_bist_en};
    if (dut.track_rst_n && !dut.bist_hold && (dut.u_partition_0.a_bist_en || enable_history[1:0] != 2'b00)) begin
      $error("bist_hold fell within two cycles of A_BIST_EN");
    end
    if (dut.u_partition_0.a_bist_en !== dut.u_partition_3.a_bist_en || dut.u_partition_1.bist_addr_q !== dut.u_partition_2.bist_addr_q) begin
      $error("BIST commands differ between partitions");
    end
  end

  // BIST run length, from acceptance to answer
  int bist_start_cycle;
  int bist_run_cycles;
  int track_cycle = 0;
  always @(posedge clk_track) begin
    track_cycle <= track_cycle + 1;
  end
  always @(posedge dut.bist_hold) bist_start_cycle = track_cycle;
  always @(negedge dut.bist_hold) bist_run_cycles = track_cycle - bist_start_cycle;

  task automatic wait_fabric_bist(output logic [31:0] status);
    bit resp;
    int waits;
    int polls = 0;
    do begin
      bus_read(ADDR_BIST_STATUS, status, resp, waits);
      polls++;
    end while (status[0] && polls < 2000);
    check(!status[0], "fabric BIST run ends");
  endtask

  task automatic wait_jtag_bist(output logic [20:0] status);
    logic [3:0] captured;
    logic [63:0] out;
    int polls = 0;
    jtag_shift_ir(IR_MBIST_STATUS, captured);
    do begin
      jtag_shift_dr(21, '0, out);
      polls++;
    end while (out[0] && polls < 400);
    status = out[20:0];
    check(!status[0], "TAP BIST run ends");
  endtask

  // Tests
  initial begin
    logic [31:0] value;
    logic [31:0] status;
    logic [20:0] jtag_status;
    logic [63:0] out;
    logic [3:0] captured;
    bit resp;
    int waits;
    int flushes;

    // Resets
    #100ns;
    check(ahb_readyout === 1'b1 && ahb_resp === 1'b0, "in fabric reset HREADYOUT is 1 and HRESP 0");
    @(negedge clk_jtag);
    rst_jtag_n = 1'b1;
    @(posedge clk_fabric);
    #1ns;
    rst_track_n = 1'b1;
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;

    // First transfer right after the fabric reset
    expect_read(ADDR_ID, ID_VALUE);
    check(dut.test_mode === 1'b0, "test mode is off after reset");

    // Reset values
    track_cycles(60);
    expect_read(ADDR_CTRL, 32'h0);
    expect_read(ADDR_THRESH, 32'h0003_0303);
    expect_read(ADDR_SEARCH, 32'h4);
    expect_read(ADDR_TRACK_EN, 32'hFFFF_FFFF);
    expect_read(ADDR_BIST_CTRL, 32'h0);
    expect_read(ADDR_BIST_STATUS, 32'h0);
    wait_copy_idle();
    expect_read(ADDR_STATUS, 32'h0);

    // Register writes and reads, unused bits read 0
    bus_write(ADDR_THRESH, 32'hFFFF_FFFF);
    expect_read(ADDR_THRESH, 32'h003F_3F3F);
    bus_write(ADDR_SEARCH, 32'hFFFF_FFF9);
    expect_read(ADDR_SEARCH, 32'h9);
    bus_write(ADDR_TRACK_EN, 32'h1234_5678);
    expect_read(ADDR_TRACK_EN, 32'h1234_5678);
    bus_write(ADDR_CTRL, 32'hFFFF_FFFD);
    expect_read(ADDR_CTRL, 32'h1);
    bus_write(ADDR_THRESH, 32'h0011_2233);
    expect_read(ADDR_THRESH, 32'h0011_2233);

    // Writes to read-only registers change nothing
    bus_write(ADDR_ID, 32'h0);
    bus_write(ADDR_STATUS, 32'hFFFF_FFFF);
    bus_write(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
    bus_write(12'h404, 32'hFFFF_FFFF);
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_BIST_STATUS, 32'h0);
    wait_copy_idle();
    expect_datapath_config(1'b1, 32'h0011_2233, 4'h9, 32'h1234_5678);

    // Write then read back to back: one wait state, value after the write
    bus.delete();
    bus.push_back(make(1'b1, ADDR_SEARCH, 32'h0000_0007));
    bus.push_back(make(1'b0, ADDR_SEARCH, '0));
    ahb_run();
    check(bus[0].waits == 0 && bus[1].waits == 1, $sformatf("read after write waits once (waits %0d %0d)", bus[0].waits, bus[1].waits));
    check(bus[1].rdata == 32'h7, "read after write returns the new value");
    bus.delete();
    bus.push_back(make(1'b1, ADDR_CTRL, 32'h0000_0000));
    bus.push_back(make(1'b0, ADDR_STATUS, '0));
    bus.push_back(make(1'b0, ADDR_CTRL, '0));
    ahb_run();
    check(bus[1].waits == 1 && bus[1].rdata[1] == 1'b1, "STATUS read right after a CTRL write shows the copy in progress");
    check(bus[2].waits == 0 && bus[2].rdata == 32'h0, "the next read takes no wait state");
    wait_copy_idle();
    expect_datapath_config(1'b0, 32'h0011_2233, 4'h7, 32'h1234_5678);

    // A write during a copy goes into the next copy
    bus.delete();
    bus.push_back(make(1'b1, ADDR_TRACK_EN, 32'hAAAA_0000));
    bus.push_back(make(1'b1, ADDR_TRACK_EN, 32'h0000_5555));
    bus.push_back(make(1'b1, ADDR_SEARCH, 32'h3));
    ahb_run();
    wait_copy_idle();
    expect_datapath_config(1'b0, 32'h0011_2233, 4'h3, 32'h0000_5555);

    // Wrong size, unmapped and misaligned addresses
    expect_error(1'b0, ADDR_ID, 3'b001);
    expect_error(1'b1, ADDR_SEARCH, 3'b000);
    expect_error(1'b0, ADDR_SEARCH, 3'b011);
    expect_error(1'b0, 12'h020, 3'b010);
    expect_error(1'b1, 12'h200, 3'b010);
    expect_error(1'b0, 12'h600, 3'b010);
    expect_error(1'b0, 12'h802, 3'b010);
    expect_error(1'b1, 12'h006, 3'b010);
    expect_read(ADDR_SEARCH, 32'h3);
    bus.delete();
    bus.push_back(make(1'b0, 12'hFFC, '0));
    bus.push_back(make(1'b0, ADDR_SEARCH, '0));
    ahb_run();
    check(bus[0].resp && bus[0].error_shape && !bus[1].resp && bus[1].rdata == 32'h3 && bus[1].waits == 0, "a read right after an ERROR is taken normally");

    // FLUSH reads 1 until the copy is taken, and reaches the hub once
    flushes = dut.u_hub.flush_count;
    bus.delete();
    bus.push_back(make(1'b1, ADDR_CTRL, 32'h2));
    bus.push_back(make(1'b0, ADDR_CTRL, '0));
    ahb_run();
    check(bus[1].rdata == 32'h2, "FLUSH reads 1 right after it is written");
    wait_copy_idle();
    expect_read(ADDR_CTRL, 32'h0);
    check(dut.u_hub.flush_count == flushes + 1, "one flush pulse reaches the hub");

    // Track reset while a copy with FLUSH is in flight: the flush is kept
    // for the copy after the reset
    flushes = dut.u_hub.flush_count;
    bus_write(ADDR_CTRL, 32'h2);
    wait (dut.copy_req == 1'b1);
    rst_track_n = 1'b0;
    track_cycles(2);
    bus_read(ADDR_CTRL, value, resp, waits);
    check(value == 32'h2, "FLUSH still reads 1 while the track domain is in reset");
    rst_track_n = 1'b1;
    wait_copy_idle();
    expect_read(ADDR_CTRL, 32'h0);
    check(dut.u_hub.flush_count == 1, $sformatf("the flush reaches the hub after the track reset (%0d)", dut.u_hub.flush_count));

    // Fabric reset while the track side acknowledges a copy: the stale
    // acknowledge is not taken for the copy after the reset
    bus_write(ADDR_CTRL, 32'h1);
    wait_copy_idle();
    bus_write(ADDR_TRACK_EN, 32'h0000_00FF);
    wait (dut.copy_ack == 1'b1);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b0;
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    wait_copy_idle();
    expect_datapath_config(1'b0, 32'h0003_0303, 4'h4, 32'hFFFF_FFFF);
    bus_write(ADDR_THRESH, 32'h0011_2233);
    bus_write(ADDR_SEARCH, 32'h3);
    bus_write(ADDR_TRACK_EN, 32'h0000_5555);
    wait_copy_idle();

    // Counter reads of every track and counter
    for (int t = 0; t < 32; t++) begin
      for (int c = 0; c < 4; c++) begin
        count_read(t, c, value, resp, waits);
        check(!resp && value == count_expected(t, c), $sformatf("COUNT %0d.%0d reads %08h, expected %08h", t, c, value, count_expected(t, c)));
        check(waits > 0, "COUNT read waits");
      end
    end
    $display("COUNT read took %0d wait states", waits);

    // Fabric reset just as the track side acknowledges a COUNT read: the
    // first read after the reset gets its own value, not the stale one
    bus.delete();
    bus.push_back(make(1'b0, 12'h400 + 12'(16 * 12 + 4 * 1), '0));
    bus.push_back(make(1'b0, 12'h400 + 12'(16 * 20 + 4 * 2), '0));
    fork
      ahb_run();
      begin
        wait (dut.count_ack == 1'b1);
        @(posedge clk_fabric);
        #1ns;
        rst_fabric_n = 1'b0;
        #3ns;
        rst_fabric_n = 1'b1;
      end
    join
    check(!bus[1].resp && bus[1].rdata == count_expected(20, 2), $sformatf("COUNT read after a fabric reset mid-read gives %08h", bus[1].rdata));
    bus_write(ADDR_THRESH, 32'h0011_2233);
    bus_write(ADDR_SEARCH, 32'h3);
    bus_write(ADDR_TRACK_EN, 32'h0000_5555);
    wait_copy_idle();

    // Counter read while the track domain is in reset
    rst_track_n = 1'b0;
    track_cycles(3);
    count_read(5, 1, value, resp, waits);
    check(resp == 1'b1, "COUNT read during a track reset gets ERROR");
    expect_read(ADDR_STATUS, 32'h1);
    rst_track_n = 1'b1;
    wait_copy_idle();
    count_read(5, 1, value, resp, waits);
    check(!resp && value == count_expected(5, 1), "COUNT read after the track reset");

    // Track reset while a counter read waits
    fork
      count_read(9, 2, value, resp, waits);
      begin
        track_cycles(3);
        rst_track_n = 1'b0;
        track_cycles(2);
        rst_track_n = 1'b1;
      end
    join
    check(resp == 1'b1, "track reset during a COUNT read gives ERROR");
    wait_copy_idle();

    // Configuration after a track reset alone: registers kept and copied again
    bus_write(ADDR_THRESH, 32'h0005_0607);
    bus_write(ADDR_CTRL, 32'h1);
    wait_copy_idle();
    expect_datapath_config(1'b1, 32'h0005_0607, 4'h3, 32'h0000_5555);
    @(negedge clk_track);
    rst_track_n = 1'b0;
    track_cycles(1);
    check(dut.cfg_enable == 1'b0 && dut.u_cfg_shadow.cfg_thr_fsync == 6'd3, "track reset clears the shadow");
    rst_track_n = 1'b1;
    track_cycles(2);
    check(dut.track_rst_n == 1'b0, "track reset is released through the synchronizer");
    wait_copy_idle();
    expect_read(ADDR_THRESH, 32'h0005_0607);
    expect_datapath_config(1'b1, 32'h0005_0607, 4'h3, 32'h0000_5555);

    // Configuration after a fabric reset alone: reset values copied
    @(negedge clk_fabric);
    rst_fabric_n = 1'b0;
    @(negedge clk_fabric);
    check(ahb_readyout === 1'b1 && ahb_resp === 1'b0, "fabric reset holds HREADYOUT 1 and HRESP 0");
    rst_fabric_n = 1'b1;
    count_read(3, 3, value, resp, waits);
    check(!resp && value == count_expected(3, 3), "COUNT read in the first cycle after a fabric reset");
    expect_read(ADDR_THRESH, 32'h0003_0303);
    wait_copy_idle();
    expect_datapath_config(1'b0, 32'h0003_0303, 4'h4, 32'hFFFF_FFFF);

    // BIST from the fabric
    bus.delete();
    bus.push_back(make(1'b1, ADDR_BIST_CTRL, 32'h1));
    bus.push_back(make(1'b0, ADDR_BIST_STATUS, '0));
    ahb_run();
    check(bus[1].waits == 1 && bus[1].rdata == 32'h1, "BUSY reads 1 right after the start");
    bus_write(ADDR_BIST_CTRL, 32'h1);
    wait_fabric_bist(status);
    check(status == 32'h0000_0006, $sformatf("fabric BIST passes (status %08h)", status));
    check(bist_run_cycles < 6000, $sformatf("BIST run takes %0d cycles", bist_run_cycles));
    $display("BIST run took %0d track cycles from acceptance to answer", bist_run_cycles);
    check(dut.u_partition_1.reads == 2560 && dut.u_partition_1.writes == 2560, "March C- makes 2560 reads and 2560 writes");

    // A failing macro
    dut.u_partition_2.fault_macro = 3;
    dut.u_partition_2.fault_address = 300;
    dut.u_partition_2.fault_value = 1'b1;
    bus_write(ADDR_BIST_CTRL, 32'h1);
    wait_fabric_bist(status);
    check(status == 32'h0800_0002, $sformatf("stuck macro 3 of partition 2 is reported (status %08h)", status));
    dut.u_partition_2.fault_macro = -1;

    // Refused while the datapath is enabled
    bus_write(ADDR_CTRL, 32'h1);
    wait_copy_idle();
    bus_write(ADDR_BIST_CTRL, 32'h1);
    wait_fabric_bist(status);
    check(status == 32'h0000_000A, $sformatf("BIST refused while enabled (status %08h)", status));
    bus_write(ADDR_CTRL, 32'h0);
    wait_copy_idle();

    // Track reset during a run
    bus_write(ADDR_BIST_CTRL, 32'h1);
    track_cycles(1000);
    rst_track_n = 1'b0;
    track_cycles(2);
    rst_track_n = 1'b1;
    wait_fabric_bist(status);
    check(status == 32'h0000_0012, $sformatf("track reset aborts the run (status %08h)", status));

    // Track reset while the start waits
    rst_track_n = 1'b0;
    bus_write(ADDR_BIST_CTRL, 32'h1);
    wait_fabric_bist(status);
    check(status == 32'h0000_0012, $sformatf("start during a track reset is aborted (status %08h)", status));
    rst_track_n = 1'b1;
    wait_copy_idle();

    // Start while the track domain has just left reset but the fabric does
    // not see it yet: aborted, and the engine never runs
    rst_track_n = 1'b0;
    track_cycles(2);
    rst_track_n = 1'b1;
    track_cycles(4);
    bus_write(ADDR_BIST_CTRL, 32'h1);
    wait_fabric_bist(status);
    check(status == 32'h0000_0012, $sformatf("start before the fabric sees the track domain up is aborted (status %08h)", status));
    check(dut.bist_hold == 1'b0 && dut.u_mbist_engine.fabric_pending == 1'b0, "the engine did not take the aborted start");
    wait_copy_idle();

    // Refused while the hub is still busy
    dut.u_hub.hold_busy = 1'b1;
    track_cycles(4);
    bus_write(ADDR_BIST_CTRL, 32'h1);
    wait_fabric_bist(status);
    check(status == 32'h0000_000A, $sformatf("BIST refused while the hub is busy (status %08h)", status));
    dut.u_hub.hold_busy = 1'b0;

    // TAP: capture of IR and IDCODE after reset
    jtag_idle(2);
    jtag_shift_dr(32, '0, out);
    check(out[31:0] == IDCODE_VALUE, $sformatf("IDCODE after reset is %08h", out[31:0]));
    jtag_shift_ir(IR_BYPASS, captured);
    check(captured == 4'b0001, "IR captures 0001");
    jtag_shift_dr(9, 64'h1A5, out);
    check(out[8:0] == {8'hA5, 1'b0}, $sformatf("BYPASS delays by one bit (%03h)", out[8:0]));
    jtag_shift_ir(4'b1010, captured);
    jtag_shift_dr(4, 64'h5, out);
    check(out[3:0] == 4'hA, "an unused code selects BYPASS");
    jtag_shift_ir(IR_IDCODE, captured);
    jtag_shift_dr(33, 64'h1_0000_0001, out);
    check(out[31:0] == IDCODE_VALUE && out[32] == 1'b1, "IDCODE selected again, 32 bits long");
    jtag_shift_ir(IR_MBIST_STATUS, captured);
    jtag_shift_dr(23, 64'h1, out);
    check(out[22:21] == 2'b01, "MBIST_STATUS is 21 bits long");

    // SCAN_MODE sets test mode until another instruction or a TAP reset
    jtag_shift_ir(IR_SCAN_MODE, captured);
    #1ns;
    check(dut.test_mode == 1'b1, "SCAN_MODE sets test mode");
    rst_track_n = 1'b0;
    #1ns;
    check(dut.track_rst_n == 1'b0, "in test mode the pin resets the track domain at once");
    rst_track_n = 1'b1;
    #1ns;
    check(dut.track_rst_n == 1'b1, "in test mode the pin releases the track domain at once");
    jtag_shift_dr(3, 64'h3, out);
    check(out[2:0] == 3'b110, "SCAN_MODE has a bypass data register");
    jtag_shift_ir(IR_BYPASS, captured);
    #1ns;
    check(dut.test_mode == 1'b0, "another instruction clears test mode");
    jtag_shift_ir(IR_SCAN_MODE, captured);
    jtag_reset_by_tms();
    #1ns;
    check(dut.test_mode == 1'b0, "Test-Logic-Reset clears test mode");
    jtag_shift_dr(32, '0, out);
    check(out[31:0] == IDCODE_VALUE, "Test-Logic-Reset selects IDCODE");
    jtag_shift_ir(IR_SCAN_MODE, captured);
    @(negedge clk_jtag);
    rst_jtag_n = 1'b0;
    #1ns;
    check(dut.test_mode == 1'b0, "TRST clears test mode");
    @(negedge clk_jtag);
    rst_jtag_n = 1'b1;
    jtag_idle(1);
    track_cycles(8);
    wait_copy_idle();

    // BIST from the TAP
    jtag_shift_ir(IR_MBIST_RUN, captured);
    wait_jtag_bist(jtag_status);
    check(jtag_status == 21'h6, $sformatf("TAP BIST passes (status %06h)", jtag_status));

    // BIST from the fabric and the TAP at once: the fabric's runs
    fork
      bus_write(ADDR_BIST_CTRL, 32'h1);
      jtag_shift_ir(IR_MBIST_RUN, captured);
    join
    wait_fabric_bist(status);
    wait_jtag_bist(jtag_status);
    check(status == 32'h0000_0006, $sformatf("fabric start runs and passes (status %08h)", status));
    check(jtag_status == 21'h0A, $sformatf("TAP start is refused (status %06h)", jtag_status));

    // TAP first, then the fabric while the TAP's run goes on
    jtag_shift_ir(IR_MBIST_RUN, captured);
    wait (dut.bist_hold == 1'b1);
    track_cycles(100);
    bus_write(ADDR_BIST_CTRL, 32'h1);
    wait_fabric_bist(status);
    check(status == 32'h0000_000A, $sformatf("fabric start during the TAP's run is refused (status %08h)", status));
    wait_jtag_bist(jtag_status);
    check(jtag_status == 21'h6, $sformatf("the TAP's run passes (status %06h)", jtag_status));

    // TAP start refused while enabled, and aborted by a track reset
    bus_write(ADDR_CTRL, 32'h1);
    wait_copy_idle();
    jtag_shift_ir(IR_MBIST_RUN, captured);
    wait_jtag_bist(jtag_status);
    check(jtag_status == 21'h0A, $sformatf("TAP start refused while enabled (status %06h)", jtag_status));
    bus_write(ADDR_CTRL, 32'h0);
    wait_copy_idle();
    jtag_shift_ir(IR_MBIST_RUN, captured);
    track_cycles(500);
    rst_track_n = 1'b0;
    #3ns;
    rst_track_n = 1'b1;
    wait_jtag_bist(jtag_status);
    check(jtag_status == 21'h12, $sformatf("short track reset aborts the TAP's run (status %06h)", jtag_status));
    wait_copy_idle();
    jtag_shift_ir(IR_MBIST_RUN, captured);
    wait_jtag_bist(jtag_status);
    check(jtag_status == 21'h6, $sformatf("TAP BIST passes after the abort (status %06h)", jtag_status));

    if (errors == 0) begin
      $display("UNIT PASS (%0d checks)", checks);
    end else begin
      $display("UNIT FAIL (%0d of %0d checks failed)", errors, checks);
      $fatal(1, "unit bench failed");
    end
    $finish;
  end

endmodule
