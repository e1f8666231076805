// Memory BIST on the gate netlist, started once from the TAP and once from AHB
`timescale 1ns/1ps

module bist_tb;

  localparam realtime TRACK_PERIOD = 8.696ns;
  localparam realtime FABRIC_PERIOD = 10ns;
  localparam int CYCLE_LIMIT = 6000;
  localparam int WAIT_LIMIT = 8000;
  localparam logic [3:0] IR_MBIST_RUN = 4'b0101;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0110;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h014;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h018;
  localparam logic [11:0] ADDR_STATUS = 12'h01C;

  logic clk_track = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_track_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = 2'b00;
  logic ahb_write = 1'b0;
  logic [31:0] ahb_wdata = '0;
  logic ahb_readyout;
  logic ahb_resp;
  logic [31:0] ahb_rdata;
  logic clk_jtag;
  logic rst_jtag_n;
  logic jtag_tms;
  logic jtag_tdi;
  logic jtag_tdo;

  always #(TRACK_PERIOD / 2) clk_track = !clk_track;
  always #(FABRIC_PERIOD / 2) clk_fabric = !clk_fabric;

  deskew_top dut (
    .clk_track(clk_track),
    .rst_track_n(rst_track_n),
    .trk_data(32'd0),
    .trk_valid(32'd0),
    .ecc_valid(),
    .ecc_ready(1'b1),
    .ecc_data(),
    .ecc_track(),
    .ecc_count(),
    .ecc_first(),
    .ecc_last(),
    .ecc_flags(),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(3'b010),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(1'b1),
    .ahb_readyout(ahb_readyout),
    .ahb_rdata(ahb_rdata),
    .ahb_resp(ahb_resp),
    .clk_jtag(clk_jtag),
    .rst_jtag_n(rst_jtag_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .scan_en(1'b0),
    .scan_in(32'd0),
    .scan_out()
  );

  jtag_host u_jtag (
    .tck(clk_jtag),
    .trst_n(rst_jtag_n),
    .tms(jtag_tms),
    .tdi(jtag_tdi),
    .tdo(jtag_tdo)
  );

  int failures = 0;

  function automatic void fail(string message);
    $display("FAIL %s", message);
    failures++;
  endfunction

  function automatic int track_cycles(realtime from, realtime to);
    return int'((to - from) / TRACK_PERIOD + 0.5);
  endfunction

  // Stuck-at-0 fault on bit 0 of one macro's read data (+fault=4p+m)
  int fault = -1;

  initial begin
    if ($value$plusargs("fault=%d", fault)) begin
      $display("BIST: read data bit 0 of macro %0d in partition %0d held at 0", fault % 4, fault / 4);
      case (fault)
        0: force dut.u_partition_0.\g_macro[0].u_sram.u_macro .A_DOUT[0] = 1'b0;
        1: force dut.u_partition_0.\g_macro[1].u_sram.u_macro .A_DOUT[0] = 1'b0;
        2: force dut.u_partition_0.\g_macro[2].u_sram.u_macro .A_DOUT[0] = 1'b0;
        3: force dut.u_partition_0.\g_macro[3].u_sram.u_macro .A_DOUT[0] = 1'b0;
        4: force dut.u_partition_1.\g_macro[0].u_sram.u_macro .A_DOUT[0] = 1'b0;
        5: force dut.u_partition_1.\g_macro[1].u_sram.u_macro .A_DOUT[0] = 1'b0;
        6: force dut.u_partition_1.\g_macro[2].u_sram.u_macro .A_DOUT[0] = 1'b0;
        7: force dut.u_partition_1.\g_macro[3].u_sram.u_macro .A_DOUT[0] = 1'b0;
        8: force dut.u_partition_2.\g_macro[0].u_sram.u_macro .A_DOUT[0] = 1'b0;
        9: force dut.u_partition_2.\g_macro[1].u_sram.u_macro .A_DOUT[0] = 1'b0;
        10: force dut.u_partition_2.\g_macro[2].u_sram.u_macro .A_DOUT[0] = 1'b0;
        11: force dut.u_partition_2.\g_macro[3].u_sram.u_macro .A_DOUT[0] = 1'b0;
        12: force dut.u_partition_3.\g_macro[0].u_sram.u_macro .A_DOUT[0] = 1'b0;
        13: force dut.u_partition_3.\g_macro[1].u_sram.u_macro .A_DOUT[0] = 1'b0;
        14: force dut.u_partition_3.\g_macro[2].u_sram.u_macro .A_DOUT[0] = 1'b0;
        15: force dut.u_partition_3.\g_macro[3].u_sram.u_macro .A_DOUT[0] = 1'b0;
        default: $fatal(1, "FAIL +fault=%0d, expected 0 to 15", fault);
      endcase
    end
  end

  // With +expect_fault=4p+m the run must flag that macro alone, with DONE
  // and without PASS
  int expect_fault = -1;
  string verdict = "bist";

  initial begin
    if ($value$plusargs("expect_fault=%d", expect_fault)) begin
      verdict = "bist_fault";
      if (expect_fault < 0 || expect_fault > 15) $fatal(1, "FAIL +expect_fault=%0d, expected 0 to 15", expect_fault);
    end
  end

  function automatic string macros(logic [15:0] fail_bits);
    string names = "";
    for (int i = 0; i < 16; i++) begin
      if (fail_bits[i] === 1'b1) begin
        names = {names, $sformatf(" u_partition_%0d/g_macro[%0d]", i / 4, i % 4)};
      end else if (fail_bits[i] !== 1'b0) begin
        names = {names, $sformatf(" bit %0d unknown", i)};
      end
    end
    return names == "" ? " none" : names;
  endfunction

  // AHB-Lite master, from one falling edge of clk_fabric to another
  realtime address_phase_end;
  realtime data_phase_end;

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int waits = 0;
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = address;
    ahb_write = write;
    @(negedge clk_fabric);
    address_phase_end = $realtime - FABRIC_PERIOD / 2;

    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_wdata = write ? wdata : '0;
    do begin
      @(negedge clk_fabric);
      waits++;
    end while (ahb_readyout !== 1'b1 && waits < 64);
    data_phase_end = $realtime - FABRIC_PERIOD / 2;
    rdata = ahb_rdata;
    error = ahb_resp;
    if (ahb_readyout !== 1'b1) fail($sformatf("AHB transfer to %03h never ended", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    ahb_transfer(1'b1, address, data, ignored, error);
    if (error !== 1'b0) fail($sformatf("write to %03h answered %b", address, error));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_transfer(1'b0, address, '0, data, error);
    if (error !== 1'b0) fail($sformatf("read of %03h answered %b", address, error));
  endtask

  // Status fields as the two status registers give them, against a clean
  // run or the expected fault
  function automatic bit passed(logic busy, logic done, logic pass, logic refused, logic aborted,
                                logic [15:0] fail_bits);
    if (expect_fault >= 0) begin
      return busy === 1'b0 && done === 1'b1 && pass === 1'b0 && refused === 1'b0 && aborted === 1'b0
          && fail_bits === 16'd1 << expect_fault;
    end
    return busy === 1'b0 && done === 1'b1 && pass === 1'b1 && refused === 1'b0 && aborted === 1'b0
        && fail_bits === 16'd0;
  endfunction

  logic [31:0] status;
  logic [31:0] id;
  logic [31:0] expected_id;
  logic [31:0] tap_status;
  logic [3:0] captured;
  realtime started;
  int tap_cycles = -1;
  int ahb_cycles = -1;
  int polls;

  initial begin
    // Resets of all three domains, then the track domain and the copy settle
    fork
      u_jtag.reset();
      begin
        repeat (16) @(posedge clk_track);
        #1.3ns rst_track_n = 1'b1;
      end
      begin
        repeat (12) @(posedge clk_fabric);
        #1ns rst_fabric_n = 1'b1;
      end
    join
    @(negedge clk_fabric);
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[1:0] !== 2'b00 && polls < 200);
    if (status[1:0] !== 2'b00) fail($sformatf("STATUS reads %h after reset", status));

    // The ID register, only where +id=HEX gives its value
    if ($value$plusargs("id=%h", expected_id)) begin
      reg_read(ADDR_ID, id);
      $display("BIST: ID reads %h, expected %h", id, expected_id);
      if (id !== expected_id) fail($sformatf("ID reads %h, expected %h", id, expected_id));
    end
    u_jtag.idle(8);

    // From the TAP: MBIST_RUN, then MBIST_STATUS until DONE
    u_jtag.write_ir(IR_MBIST_RUN, captured);
    started = u_jtag.update_ir_time;
    u_jtag.write_ir(IR_MBIST_STATUS, captured);
    do begin
      u_jtag.read_dr(21, tap_status);
    end while (tap_status[1] !== 1'b1 && track_cycles(started, $realtime) < WAIT_LIMIT);
    tap_cycles = track_cycles(started, u_jtag.capture_dr_time);
    $display("BIST: TAP run, MBIST_STATUS %06h (fail bits %04h), DONE seen %0d clk_track cycles after Update-IR",
             tap_status[20:0], tap_status[20:5], tap_cycles);
    $display("BIST: TAP run flags%s", macros(tap_status[20:5]));
    if (!passed(tap_status[0], tap_status[1], tap_status[2], tap_status[3], tap_status[4], tap_status[20:5])) begin
      fail($sformatf("TAP run: MBIST_STATUS %06h, fail bits %04h", tap_status[20:0], tap_status[20:5]));
    end
    if (tap_cycles > CYCLE_LIMIT) fail($sformatf("TAP run took %0d cycles, limit %0d", tap_cycles, CYCLE_LIMIT));

    // From AHB: BIST_CTRL START, then BIST_STATUS until DONE
    @(negedge clk_fabric);
    reg_write(ADDR_BIST_CTRL, 32'h1);
    started = data_phase_end;
    do begin
      reg_read(ADDR_BIST_STATUS, status);
    end while (status[1] !== 1'b1 && track_cycles(started, $realtime) < WAIT_LIMIT);
    ahb_cycles = track_cycles(started, address_phase_end);
    $display("BIST: AHB run, BIST_STATUS %08h (fail bits %04h), DONE seen %0d clk_track cycles after the write",
             status, status[31:16], ahb_cycles);
    $display("BIST: AHB run flags%s", macros(status[31:16]));
    if (!passed(status[0], status[1], status[2], status[3], status[4], status[31:16]) || status[15:5] !== '0) begin
      fail($sformatf("AHB run: BIST_STATUS %08h, fail bits %04h", status, status[31:16]));
    end
    if (ahb_cycles > CYCLE_LIMIT) fail($sformatf("AHB run took %0d cycles, limit %0d", ahb_cycles, CYCLE_LIMIT));

    if (failures == 0 && expect_fault >= 0) begin
      $display("bist_fault PASS: u_partition_%0d/g_macro[%0d] alone flagged, %0d and %0d cycles (TAP, AHB), limit %0d",
               expect_fault / 4, expect_fault % 4, tap_cycles, ahb_cycles, CYCLE_LIMIT);
    end else if (failures == 0) begin
      $display("bist PASS: all 16 macros, %0d and %0d cycles (TAP, AHB), limit %0d", tap_cycles, ahb_cycles,
               CYCLE_LIMIT);
    end else begin
      $error("%s FAIL: %0d failures", verdict, failures);
    end
    $finish;
  end

endmodule
