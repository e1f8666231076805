// Unit bench of the released-set count (RELEASED, 0x020) in cfg_shadow: every
// bit seen rising and falling, the wrap from 0xFFFF to 0, a read during
// counting, a partition counter read beside it, and the track reset

module released_count_tb;

  localparam realtime HALF_PERIOD = 4.348;
  localparam int ACK_LIMIT = 64;
  localparam longint CYCLE_LIMIT = 400000;

  // Every partition answers with this value, so a counter read is told from a RELEASED read
  localparam logic [15:0] PARTITION_VALUE = 16'h5A3C;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic count_req_async = 1'b0;
  logic count_ack;
  logic [6:0] count_address = 7'h2B;
  logic count_released = 1'b1;
  logic [15:0] count_value;
  logic set_sent = 1'b0;
  logic track_ready;

  logic copy_ack;
  logic cfg_enable;
  logic cfg_flush;
  logic [5:0] cfg_thr_fsync;
  logic [5:0] cfg_thr_bsync;
  logic [5:0] cfg_thr_resync;
  logic [3:0] cfg_search;
  logic [31:0] cfg_track_en;
  logic [2:0] cnt_track;
  logic [1:0] cnt_sel;
  logic [3:0][15:0] cnt_data;

  assign cnt_data = {4{PARTITION_VALUE}};

  cfg_shadow dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .copy_req_async(1'b0),
    .copy_ack(copy_ack),
    .copy_enable(1'b0),
    .copy_flush(1'b0),
    .copy_thr_fsync(6'd0),
    .copy_thr_bsync(6'd0),
    .copy_thr_resync(6'd0),
    .copy_search(4'd0),
    .copy_track_en(32'h0),
    .count_req_async(count_req_async),
    .count_ack(count_ack),
    .count_address(count_address),
    .count_released(count_released),
    .count_value(count_value),
    .cfg_enable(cfg_enable),
    .cfg_flush(cfg_flush),
    .cfg_thr_fsync(cfg_thr_fsync),
    .cfg_thr_bsync(cfg_thr_bsync),
    .cfg_thr_resync(cfg_thr_resync),
    .cfg_search(cfg_search),
    .cfg_track_en(cfg_track_en),
    .cnt_track(cnt_track),
    .cnt_sel(cnt_sel),
    .cnt_data(cnt_data),
    .set_sent(set_sent),
    .track_ready(track_ready)
  );

  always #(HALF_PERIOD * 1ns) clk = !clk;

  int failures = 0;
  longint cycle = 0;
  longint sent = 0;
  logic [15:0] bits_rose = '0;
  logic [15:0] bits_fell = '0;
  logic [15:0] last_read = '0;

  always @(negedge clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      $display("FAIL watchdog after %0d cycles", cycle);
      $fatal(1, "watchdog");
    end
  end

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) $display("FAIL %s", message);
  endfunction

  // One pulse a set, with an idle cycle after each
  task automatic send_sets(longint sets);
    repeat (sets) begin
      @(negedge clk);
      set_sent = 1'b1;
      @(negedge clk);
      set_sent = 1'b0;
      sent++;
    end
  endtask

  // Four-phase read: request, acknowledge, value taken, request and acknowledge low
  task automatic read_count(input bit released, output logic [15:0] value, output bit answered);
    int waits;
    @(negedge clk);
    count_released = released;
    count_req_async = 1'b1;
    waits = 0;
    while (count_ack !== 1'b1 && waits < ACK_LIMIT) begin
      @(negedge clk);
      waits++;
    end
    answered = (count_ack === 1'b1);
    value = count_value;
    count_req_async = 1'b0;
    waits = 0;
    while (count_ack !== 1'b0 && waits < ACK_LIMIT) begin
      @(negedge clk);
      waits++;
    end
    if (count_ack !== 1'b0) answered = 1'b0;
    count_released = 1'b1;
  endtask

  // RELEASED at the model's count, and the bits that moved since the last read
  task automatic expect_released(string point);
    logic [15:0] value;
    bit answered;
    read_count(1'b1, value, answered);
    if (!answered) begin
      fail($sformatf("%s: no four-phase answer to a RELEASED read", point));
    end else if (value !== 16'(sent)) begin
      fail($sformatf("%s: RELEASED reads %04h after %0d sets, expected %04h", point, value, sent, 16'(sent)));
    end
    bits_rose |= value & ~last_read;
    bits_fell |= ~value & last_read;
    last_read = value;
  endtask

  // Pulses up to the given total since reset
  task automatic send_up_to(longint total);
    if (total > sent) send_sets(total - sent);
  endtask

  task automatic track_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    sent = 0;
    for (int i = 0; i < 200 && track_ready !== 1'b1; i++) @(negedge clk);
    if (track_ready !== 1'b1) fail("track_ready never rose after the reset");
  endtask

  initial begin
    logic [15:0] value;
    logic [15:0] start_count;
    bit answered;

    track_reset();
    expect_released("after reset");

    // each bit rises at 2^k and falls at 2^(k+1), bit 15 at the wrap
    for (int k = 0; k <= 16; k++) begin
      send_up_to((longint'(1) << k) - 1);
      expect_released($sformatf("2^%0d - 1", k));
      send_up_to(longint'(1) << k);
      expect_released($sformatf("2^%0d", k));
    end
    send_up_to(65600);
    expect_released("past the wrap");
    $display("%0d sets sent, bits seen rising %04h and falling %04h", sent, bits_rose, bits_fell);
    if (bits_rose !== 16'hFFFF || bits_fell !== 16'hFFFF) begin
      fail($sformatf("bits not seen to rise %04h, not seen to fall %04h", ~bits_rose, ~bits_fell));
    end

    // a counter read takes the partition's value, and RELEASED is still there after it
    read_count(1'b0, value, answered);
    if (!answered || value !== PARTITION_VALUE) begin
      fail($sformatf("counter read gives %04h (answered %b), expected %04h", value, answered, PARTITION_VALUE));
    end
    expect_released("after a counter read");

    // sets sent during the read: the value lies between the counts at its start and end
    start_count = 16'(sent);
    fork
      send_sets(30);
      begin
        repeat (5) @(negedge clk);
        read_count(1'b1, value, answered);
      end
    join
    if (!answered || 16'(value - start_count) > 16'd30) begin
      fail($sformatf("RELEASED read during pulses gives %04h, expected %04h to %04h", value, start_count, 16'(sent)));
    end
    expect_released("after the pulses");

    // pulses during a reset are not counted, and the reset clears the count
    @(negedge clk);
    rst_n = 1'b0;
    send_sets(3);
    @(negedge clk);
    rst_n = 1'b1;
    sent = 0;
    for (int i = 0; i < 200 && track_ready !== 1'b1; i++) @(negedge clk);
    expect_released("after a second reset");
    send_sets(5);
    expect_released("five sets after the reset");

    if (failures == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL %0d checks", failures);
      $fatal(1, "released count bench failed");
    end
  end

endmodule
