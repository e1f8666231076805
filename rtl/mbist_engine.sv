// March C- memory BIST engine for the sixteen macros.
// Starts come from the fabric and from the TAP through their own handshakes.
// A start is refused while the datapath is enabled or the hub is busy;
// otherwise we hold the datapath off, raise BIST enable, run the six March
// elements over all 512 addresses of every macro at once, read back the sticky
// fail bits and answer with {refused, pass, fail[15:0]}.
module mbist_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Requests and answers
  input  logic        fabric_req_async,
  output logic        fabric_ack,
  output logic [17:0] fabric_answer,
  input  logic        jtag_req_async,
  output logic        jtag_ack,
  output logic [17:0] jtag_answer,

  // Datapath
  input  logic        cfg_enable,
  input  logic        hub_idle,
  output logic        bist_hold,

  // Command to every partition, whose every read is checked
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_expect,
  output logic        bist_clear,
  input  logic [15:0] bist_fail
);

  // Waits, counted in engine states. The command registers, one top pipeline
  // stage and the partition's input register lie between a state and the
  // macros, so EXIT keeps the hold until two cycles after A_BIST_EN falls.
  // A fail bit reaches us six cycles after its command leaves the engine,
  // through the partition and the top register beside it, well within DRAIN.
  localparam logic [3:0] SETTLE_CYCLES = 4'd4;
  localparam logic [3:0] ENTER_CYCLES = 4'd2;
  localparam logic [3:0] DRAIN_CYCLES = 4'd12;
  localparam logic [3:0] EXIT_CYCLES = 4'd5;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [17:0] REFUSED = 18'h2_0000;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    ENTER,
    RUN,
    DRAIN,
    EXIT
  } state_t;

  state_t state;
  logic fabric_request;
  logic jtag_request;
  logic fabric_pending;
  logic jtag_pending;
  logic fabric_answer_now;
  logic jtag_answer_now;
  logic jtag_owner;
  logic run_complete;
  logic [15:0] run_fail;
  logic [3:0] wait_count;
  logic sequence_clk;
  logic [2:0] element;
  logic [8:0] address;
  logic second_op;
  logic read_op;
  logic write_op;
  logic word_done;
  logic datapath_busy;

  // Handshakes
  handshake_ack u_fabric_ack (
    .clk(clk),
    .rst_n(rst_n),
    .req_async(fabric_req_async),
    .answer(fabric_answer_now),
    .request(fabric_request),
    .ack(fabric_ack)
  );

  handshake_ack u_jtag_ack (
    .clk(clk),
    .rst_n(rst_n),
    .req_async(jtag_req_async),
    .answer(jtag_answer_now),
    .request(jtag_request),
    .ack(jtag_ack)
  );

  assign datapath_busy = cfg_enable || !hub_idle;

  // Start arbitration
  // The fabric goes first when both wait. A request from the other side while
  // a run is going is refused at once.
  assign run_complete = state == EXIT && wait_count == 4'd0;

  always_comb begin
    fabric_answer_now = 1'b0;
    jtag_answer_now = 1'b0;
    if (run_complete) begin
      fabric_answer_now = !jtag_owner;
      jtag_answer_now = jtag_owner;
    end else if (state != IDLE) begin
      fabric_answer_now = fabric_pending && jtag_owner;
      jtag_answer_now = jtag_pending && !jtag_owner;
    end else if (fabric_pending) begin
      fabric_answer_now = datapath_busy;
    end else begin
      jtag_answer_now = jtag_pending && datapath_busy;
    end
  end

  // Run control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      fabric_pending <= 1'b0;
      jtag_pending <= 1'b0;
      jtag_owner <= 1'b0;
      wait_count <= 4'd0;
      bist_hold <= 1'b0;
      run_fail <= 16'd0;
    end else begin
      if (fabric_request) begin
        fabric_pending <= 1'b1;
      end else if (fabric_answer_now) begin
        fabric_pending <= 1'b0;
      end
      if (jtag_request) begin
        jtag_pending <= 1'b1;
      end else if (jtag_answer_now) begin
        jtag_pending <= 1'b0;
      end

      if (wait_count != 4'd0) begin
        wait_count <= wait_count - 4'd1;
      end

      case (state)
        IDLE: begin
          if ((fabric_pending || jtag_pending) && !datapath_busy) begin
            jtag_owner <= !fabric_pending;
            bist_hold <= 1'b1;
            wait_count <= SETTLE_CYCLES - 4'd1;
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (wait_count == 4'd0) begin
            wait_count <= ENTER_CYCLES - 4'd1;
            state <= ENTER;
          end
        end
        ENTER: begin
          if (wait_count == 4'd0) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (word_done && element == LAST_ELEMENT && address == 9'd511) begin
            wait_count <= DRAIN_CYCLES - 4'd1;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (wait_count == 4'd0) begin
            run_fail <= bist_fail;
            wait_count <= EXIT_CYCLES - 4'd1;
            state <= EXIT;
          end
        end
        default: begin
          if (wait_count == 4'd0) begin
            bist_hold <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Answers, held while the acknowledge is high. They have no reset, so a
  // track reset that comes after the acknowledge has left still leaves the
  // requester this answer.
  always_ff @(posedge clk) begin
    if (fabric_answer_now) begin
      fabric_answer <= run_complete ? {1'b0, run_fail == 16'd0, run_fail} : REFUSED;
    end
    if (jtag_answer_now) begin
      jtag_answer <= run_complete ? {1'b0, run_fail == 16'd0, run_fail} : REFUSED;
    end
  end

  // March C- sequence
  // Elements: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0.
  // Element e writes e[0] and expects the complement of e[0].
  assign read_op = element != 3'd0 && !second_op;
  assign write_op = !read_op;
  assign word_done = element == 3'd0 || element == LAST_ELEMENT || second_op;

  clock_gate u_sequence_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(state != IDLE),
    .test_enable(scan_en),
    .gated_clk(sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= 3'd0;
      address <= 9'd0;
      second_op <= 1'b0;
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 9'd0;
      bist_data <= 1'b0;
      bist_expect <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en <= state == ENTER || state == RUN || state == DRAIN;
      bist_clear <= state == ENTER && wait_count == ENTER_CYCLES - 4'd1;
      bist_men <= state == RUN;
      bist_wen <= state == RUN && write_op;
      bist_ren <= state == RUN && read_op;
      bist_addr <= (element == 3'd3 || element == 3'd4) ? ~address : address;
      bist_data <= element[0];
      bist_expect <= !element[0];

      if (state != RUN) begin
        element <= 3'd0;
        address <= 9'd0;
        second_op <= 1'b0;
      end else if (!word_done) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        address <= address + 9'd1;
        if (address == 9'd511) begin
          element <= element + 3'd1;
        end
      end
    end
  end

endmodule
