// IEEE 1149.1 test access port with IDCODE, BYPASS and the MBIST data
// register. Capture and shift act on the rising tck edge; the instruction,
// the BIST start flag, tdo and tdo_en change on the falling edge.
// trst_n clears the controller directly, without a synchronizer.
module tap_controller (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        bist_start,
  input  logic        bist_done,
  input  logic [11:0] bist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0]  IDCODE       = 4'b0001;
  localparam logic [3:0]  MBIST        = 4'b1000;
  localparam logic [3:0]  IR_CAPTURE   = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A5C0001;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic        select_idcode;
  logic        select_mbist;
  logic        done_sync;
  logic [14:0] mbist_capture;

  // State register
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  assign select_idcode = instruction == IDCODE;
  assign select_mbist  = instruction == MBIST;

  // BIST result
  // fail is held by the BIST controller while done is high, so the
  // synchronized done qualifies the capture of the fail bits.
  synchronizer #(.WIDTH(1), .STAGES(2)) u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_done),
    .q     (done_sync)
  );

  assign mbist_capture = done_sync ? {bist_fail, |bist_fail, 2'b10} : 15'd0;

  // Data registers
  // IDCODE, MBIST and BYPASS share one shift register; TDI enters at the top
  // bit of the selected length.
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= IDCODE_VALUE;
      end else if (select_mbist) begin
        dr_shift <= {17'd0, mbist_capture};
      end else begin
        dr_shift <= 32'd0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        dr_shift <= {tdi, dr_shift[31:1]};
      end else if (select_mbist) begin
        dr_shift <= {17'd0, tdi, dr_shift[14:1]};
      end else begin
        dr_shift <= {31'd0, tdi};
      end
    end
  end

  // BIST run request
  // Bit 0 of the MBIST register is a run request and BIST starts where it
  // rises, so a host starts again by writing 0 and then 1. Bit 0 captures 0,
  // so an update after a bare capture never starts a run, and trst_n only
  // lowers the request.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start <= 1'b0;
    end else if (state == UPDATE_DR && select_mbist) begin
      bist_start <= dr_shift[0];
    end
  end

  // Test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
      if (state == SHIFT_IR) begin
        tdo <= ir_shift[0];
      end else if (state == SHIFT_DR) begin
        tdo <= dr_shift[0];
      end else begin
        tdo <= 1'b0;
      end
    end
  end

endmodule
