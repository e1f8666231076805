// Scan shift through the 32 chains of the gate netlist, entered through the TAP
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam realtime SHIFT_HALF = 25ns;
  localparam logic [31:0] RELEASE_IDCODE = 32'h6DE5_A001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0100;

  logic clk_track = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_track_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic clk_jtag;
  logic rst_jtag_n;
  logic jtag_tms;
  logic jtag_tdi;
  logic jtag_tdo;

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
    .ahb_sel(1'b0),
    .ahb_addr(12'd0),
    .ahb_trans(2'b00),
    .ahb_write(1'b0),
    .ahb_size(3'b010),
    .ahb_wdata(32'd0),
    .ahb_ready(1'b1),
    .ahb_readyout(),
    .ahb_rdata(),
    .ahb_resp(),
    .clk_jtag(clk_jtag),
    .rst_jtag_n(rst_jtag_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  jtag_host u_jtag (
    .tck(clk_jtag),
    .trst_n(rst_jtag_n),
    .tms(jtag_tms),
    .tdi(jtag_tdi),
    .tdo(jtag_tdo)
  );

  int expected[CHAINS];
  int lockups[CHAINS];
  int measured[CHAINS];
  int unknowns[CHAINS];
  int mismatches[CHAINS];
  int longest;
  int failures = 0;

  function automatic void fail(string message);
    $display("FAIL %s", message);
    failures++;
  endfunction

  // Expected lengths, one line a chain: index, length, lockup latches
  task automatic read_expected();
    string path;
    int file;
    int chain;
    int length;
    int latches;
    bit seen[CHAINS];
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "FAIL no +chains= file of expected lengths");
    end
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "FAIL cannot open %s", path);
    while ($fscanf(file, "%d %d %d", chain, length, latches) == 3) begin
      if (chain < 0 || chain >= CHAINS || seen[chain]) $fatal(1, "FAIL bad chain %0d in %s", chain, path);
      seen[chain] = 1'b1;
      expected[chain] = length;
      lockups[chain] = latches;
    end
    $fclose(file);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!seen[c]) $fatal(1, "FAIL chain %0d missing from %s", c, path);
      if (expected[c] > longest) longest = expected[c];
    end
  endtask

  // One shift cycle of clk_track and clk_fabric together, the shift mode
  // waveform. scan_out is taken before the rising edge, so a bit reaches it
  // exactly as many cycles after it was presented as the chain is long.
  task automatic shift(input logic [31:0] data_in, output logic [31:0] data_out);
    scan_in = data_in;
    #(SHIFT_HALF);
    data_out = scan_out;
    clk_track = 1'b1;
    clk_fabric = 1'b1;
    #(SHIFT_HALF);
    clk_track = 1'b0;
    clk_fabric = 1'b0;
  endtask

  task automatic pulses(input int cycles);
    logic [31:0] ignored;
    repeat (cycles) shift(32'd0, ignored);
  endtask

  function automatic logic pattern_bit(int cycle);
    return cycle % 4 >= 2;
  endfunction

  logic [31:0] data_out;
  logic [31:0] id;
  logic [31:0] idcode;
  logic [3:0] captured;

  initial begin
    read_expected();

    // Expected IDCODE, this release's unless +idcode=HEX names another
    if (!$value$plusargs("idcode=%h", idcode)) idcode = RELEASE_IDCODE;

    // Resets, then test mode through the TAP
    fork
      pulses(8);
      u_jtag.reset();
    join
    rst_track_n = 1'b1;
    rst_fabric_n = 1'b1;
    pulses(8);

    u_jtag.read_dr(32, id);
    if (id !== idcode) fail($sformatf("IDCODE reads %h, expected %h", id, idcode));
    u_jtag.write_ir(IR_SCAN_MODE, captured);
    if (captured !== 4'b0001) fail($sformatf("IR captures %b, expected 0001", captured));
    u_jtag.idle(2);
    $display("TAP: IDCODE %h, SCAN_MODE loaded at %0t", id, u_jtag.update_ir_time);

    // Flush with zeros
    scan_en = 1'b1;
    repeat (longest + 8) shift(32'd0, data_out);

    // Walking one: the cycle it comes out is the chain's length
    for (int c = 0; c < CHAINS; c++) measured[c] = -1;
    for (int cycle = 0; cycle < longest + 16; cycle++) begin
      shift(cycle == 0 ? 32'hFFFF_FFFF : 32'd0, data_out);
      for (int c = 0; c < CHAINS; c++) begin
        if ($isunknown(data_out[c])) begin
          unknowns[c]++;
        end else if (data_out[c]) begin
          if (measured[c] < 0) measured[c] = cycle;
          else mismatches[c]++;
        end
      end
    end

    // 0011 repeated, checked against the expected length from the first bit
    for (int cycle = 0; cycle < 2 * longest + 8; cycle++) begin
      shift({CHAINS{pattern_bit(cycle)}}, data_out);
      for (int c = 0; c < CHAINS; c++) begin
        if ($isunknown(data_out[c])) begin
          unknowns[c]++;
        end else if (data_out[c] !== (cycle >= expected[c] ? pattern_bit(cycle - expected[c]) : 1'b0)) begin
          mismatches[c]++;
        end
      end
    end

    // Per chain
    $display("");
    $display("chain  ports                       expected  lockups  measured  X bits  wrong bits  result");
    for (int c = 0; c < CHAINS; c++) begin
      bit good;
      good = measured[c] == expected[c] && unknowns[c] == 0 && mismatches[c] == 0;
      $display("%5d  scan_in[%2d] -> scan_out[%2d]  %8d  %7d  %8s  %6d  %10d  %s", c, c, c, expected[c], lockups[c],
               measured[c] < 0 ? "none" : $sformatf("%0d", measured[c]), unknowns[c], mismatches[c],
               good ? "pass" : "FAIL");
      if (!good) fail($sformatf("chain %0d", c));
    end
    $display("");
    if (failures == 0) begin
      $display("scan_shift PASS: %0d chains, lengths as the stitch reports give them", CHAINS);
    end else begin
      $error("scan_shift FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
