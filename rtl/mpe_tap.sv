// IEEE 1149.1 test access port with the BIST control and status registers.
module mpe_tap (
  input  logic        clk,
  input  logic        rst_n,

  // Test port
  input  logic        test_tms,
  input  logic        test_tdi,
  output logic        test_tdo,

  // BIST control and status
  output logic        bist_run,
  input  logic        bist_done,
  input  logic [12:0] bist_fail
);

  // TAP STATES
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  localparam logic [3:0] IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;
  localparam logic [3:0] IR_CAPTURE     = 4'b0001;

  logic        started;
  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [3:0]  ir_shift_next;
  logic [14:0] dr_shift;
  logic [14:0] dr_shift_next;
  logic [14:0] dr_capture;
  logic        done_sync;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = test_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = test_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = test_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = test_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = test_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = test_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = test_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = test_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = test_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = test_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = test_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = test_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = test_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = test_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = test_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = test_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // test_tms is ignored at the first edge after reset, like the ring commands.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      state <= TEST_LOGIC_RESET;
    end else begin
      started <= 1'b1;
      if (started) begin
        state <= state_next;
      end
    end
  end

  // INSTRUCTION REGISTER
  always_comb begin
    ir_shift_next = ir_shift;
    if (state == CAPTURE_IR) begin
      ir_shift_next = IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift_next = {test_tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= 4'd0;
      instruction <= IR_BYPASS;
    end else begin
      ir_shift <= ir_shift_next;
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IR_BYPASS;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
    end
  end

  // DATA REGISTERS
  // The fail bits are held data: they are read only while the synchronized
  // done is high. No reset clears them, and a run clears them only after done
  // has been low for more than three ring cycles, so they do not change then.
  mpe_sync u_done_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_done),
    .q     (done_sync)
  );

  always_comb begin
    if (instruction == IR_BIST_STATUS) begin
      dr_capture = {bist_run, done_sync, done_sync ? bist_fail : 13'd0};
    end else if (instruction == IR_BIST_CTRL) begin
      dr_capture = {14'd0, bist_run};
    end else begin
      dr_capture = 15'd0;
    end
  end

  always_comb begin
    dr_shift_next = dr_shift;
    if (state == CAPTURE_DR) begin
      dr_shift_next = dr_capture;
    end else if (state == SHIFT_DR) begin
      if (instruction == IR_BIST_STATUS) begin
        dr_shift_next = {test_tdi, dr_shift[14:1]};
      end else begin
        dr_shift_next = {dr_shift[14:1], test_tdi};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= 15'd0;
      bist_run <= 1'b0;
    end else begin
      dr_shift <= dr_shift_next;
      if (state == UPDATE_DR && instruction == IR_BIST_CTRL) begin
        bist_run <= dr_shift[0];
      end
    end
  end

  // TEST DATA OUT
  // TDO comes from a rising-edge register, so it takes the bit that the
  // selected register will show after this edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_tdo <= 1'b0;
    end else if (state_next == SHIFT_IR) begin
      test_tdo <= ir_shift_next[0];
    end else if (state_next == SHIFT_DR) begin
      test_tdo <= dr_shift_next[0];
    end else begin
      test_tdo <= 1'b0;
    end
  end

endmodule
