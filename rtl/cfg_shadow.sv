// Track-domain configuration shadow and counter read agent.
// A configuration copy from the fabric is taken into the shadow in one cycle,
// so the datapath never runs on a mixture of two copies, and a copy that
// carries FLUSH becomes a one-cycle flush pulse. A counter read drives the
// select to every partition, waits for the counter to arrive, holds it and
// acknowledges. A RELEASED read takes the released-set count in place of a
// partition's counter. The ready flag tells the other domains that we are out of reset.
module cfg_shadow (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Configuration copy from the fabric
  input  logic             copy_req_async,
  output logic             copy_ack,
  input  logic             copy_enable,
  input  logic             copy_flush,
  input  logic [5:0]       copy_thr_fsync,
  input  logic [5:0]       copy_thr_bsync,
  input  logic [5:0]       copy_thr_resync,
  input  logic [3:0]       copy_search,
  input  logic [31:0]      copy_track_en,

  // Counter read from the fabric
  input  logic             count_req_async,
  output logic             count_ack,
  input  logic [6:0]       count_address,
  input  logic             count_released,
  output logic [15:0]      count_value,

  // Configuration to the hub and the partition pipelines
  output logic             cfg_enable,
  output logic             cfg_flush,
  output logic [5:0]       cfg_thr_fsync,
  output logic [5:0]       cfg_thr_bsync,
  output logic [5:0]       cfg_thr_resync,
  output logic [3:0]       cfg_search,
  output logic [31:0]      cfg_track_en,

  // Counter select and data
  output logic [2:0]       cnt_track,
  output logic [1:0]       cnt_sel,
  input  logic [3:0][15:0] cnt_data,

  // Last word of a released set taken by the output stream
  input  logic             set_sent,

  output logic             track_ready
);

  // Select register, top pipeline stage, two cycles in the partition and the
  // top register that brings the value back
  localparam int COUNT_LATENCY = 5;

  logic copy_request;
  logic shadow_clk;
  logic count_request;
  logic [1:0] count_partition;
  logic [2:0] count_delay;
  logic count_answer;
  logic [4:0] ready_count;
  logic [15:0] released_count;

  // Configuration copy
  handshake_ack u_copy_ack (
    .clk(clk),
    .rst_n(rst_n),
    .req_async(copy_req_async),
    .answer(copy_request),
    .request(copy_request),
    .ack(copy_ack)
  );

  clock_gate u_shadow_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(copy_request),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_thr_fsync <= 6'd3;
      cfg_thr_bsync <= 6'd3;
      cfg_thr_resync <= 6'd3;
      cfg_search <= 4'd4;
      cfg_track_en <= '1;
    end else begin
      cfg_enable <= copy_enable;
      cfg_thr_fsync <= copy_thr_fsync;
      cfg_thr_bsync <= copy_thr_bsync;
      cfg_thr_resync <= copy_thr_resync;
      cfg_search <= copy_search;
      cfg_track_en <= copy_track_en;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_flush <= 1'b0;
    end else begin
      cfg_flush <= copy_request && copy_flush;
    end
  end

  // Counter read
  handshake_ack u_count_ack (
    .clk(clk),
    .rst_n(rst_n),
    .req_async(count_req_async),
    .answer(count_answer),
    .request(count_request),
    .ack(count_ack)
  );

  assign count_answer = count_delay == 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_track <= 3'd0;
      cnt_sel <= 2'd0;
      count_partition <= 2'd0;
      count_delay <= 3'd0;
    end else begin
      if (count_request) begin
        count_partition <= count_address[6:5];
        cnt_track <= count_address[4:2];
        cnt_sel <= count_address[1:0];
        count_delay <= 3'(COUNT_LATENCY);
      end else if (count_delay != 3'd0) begin
        count_delay <= count_delay - 3'd1;
      end
    end
  end

  // The bus side holds count_released, like count_address, until it has
  // taken the acknowledge, so it is read here without a register. The value
  // has no reset, so a track reset that comes after the acknowledge has left
  // still leaves the bus side this value.
  always_ff @(posedge clk) begin
    if (count_answer) begin
      if (count_released) begin
        count_value <= released_count;
      end else begin
        count_value <= cnt_data[count_partition];
      end
    end
  end

  // Released sets, modulo 2^16
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released_count <= 16'd0;
    end else if (set_sent) begin
      released_count <= released_count + 16'd1;
    end
  end

  // Ready flag
  // The flag stays low for 32 cycles after reset, about five TCK periods,
  // so that the TAP's synchronizer sees even the shortest track reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_count <= 5'd0;
      track_ready <= 1'b0;
    end else begin
      if (!track_ready) begin
        ready_count <= ready_count + 5'd1;
      end
      if (ready_count == 5'd31) begin
        track_ready <= 1'b1;
      end
    end
  end

endmodule
