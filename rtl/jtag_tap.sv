// IEEE 1149.1 test access port.
// The instruction register is four bits and captures 4'b0001. SCAN_MODE sets
// test mode from its Update-IR, and MBIST_RUN starts a memory BIST run from its
// Update-IR through our own handshake into the track domain. MBIST_STATUS
// captures the result of the last run started here.
module jtag_tap
  import deskew_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  version,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        test_mode,

  // Memory BIST
  input  logic        track_ready_async,
  output logic        bist_req,
  input  logic        bist_ack_async,
  input  logic [17:0] bist_answer_async
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t state;
  state_t next_state;
  logic [3:0] ir;
  logic [3:0] ir_shift;
  logic [31:0] dr_shift;
  logic track_ready;
  logic bist_start;
  logic bist_start_pending;
  logic bist_half_busy;
  logic bist_done;
  logic bist_withdrawn;
  logic [20:0] bist_status;
  logic status_busy;
  logic status_done;
  logic status_pass;
  logic status_refused;
  logic status_aborted;
  logic [15:0] status_fail;

  // State machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      default: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction register
  // Test mode is a register of its own because it switches the resets of the
  // track domain, and a decode of the instruction could glitch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= 4'b0001;
      ir <= IR_IDCODE;
      test_mode <= 1'b0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: begin
          ir <= IR_IDCODE;
          test_mode <= 1'b0;
        end
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR: ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR: begin
          ir <= ir_shift;
          test_mode <= ir_shift == IR_SCAN_MODE;
        end
        default: ;
      endcase
    end
  end

  // Data registers
  // IDCODE, MBIST_STATUS and BYPASS share one shift register, cut to the
  // length of the selected register.
  assign bist_status = {status_fail, status_aborted, status_refused, status_pass, status_done, status_busy};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE: dr_shift <= {version, IDCODE_VALUE[27:0]};
        IR_MBIST_STATUS: dr_shift <= {11'd0, bist_status};
        default: dr_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift[20:0] <= {tdi, dr_shift[20:1]};
        default: dr_shift[0] <= tdi;
      endcase
    end
  end

  // Test data out, on the falling edge
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // Memory BIST request
  cdc_sync #(
    .RESET_VALUE(1'b1)
  ) u_track_ready_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(track_ready_async),
    .q(track_ready)
  );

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
      if (state == UPDATE_IR && ir_shift == IR_MBIST_RUN && !status_busy) begin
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
