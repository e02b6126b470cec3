// Memory BIST controller. A start from the TAP stops frame acceptance, waits
// for the datapath to drain, switches every macro to its BIST pins with one
// quiet cycle on each side of the BIST_EN edge, and runs March C- on all
// twelve macros at once, one operation per cycle. It leaves through the same
// quiet cycles, then latches the wrappers' fail flags and raises done.
module memory_bist (
  input  logic        clk,
  input  logic        rst_n_raw,
  input  logic        test_mode,
  input  logic        start_request,
  output logic        bist_request,
  input  logic        datapath_idle,
  output logic        bist_active,
  output logic        bist_en,
  output logic        bist_read,
  output logic        bist_write,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_compare,
  output logic        bist_clear_fail,
  input  logic [11:0] bist_fail,
  output logic        done,
  output logic [11:0] fail
);

  typedef enum logic [3:0] {
    IDLE,
    REQUEST,
    ENTER_QUIET,
    ENTER_ENABLE,
    RUN,
    LEAVE_ENABLE,
    LEAVE_QUIET,
    DRAIN,
    RESULT,
    ABORT_ENABLE,
    ABORT_QUIET
  } bist_state_t;

  localparam logic [2:0] FINISHED = 3'd6;

  bist_state_t state;
  bist_state_t next_state;
  logic        run_allowed;
  logic        start_level;
  logic        start_seen;
  logic        start;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second;
  logic        issue;
  logic        pair;
  logic        op_read;
  logic        op_write;
  logic        op_data;
  logic        op_descending;

  // Reset and start
  // Both edges of rst_n pass the synchronizer, so a reset during a run is seen
  // at a clock edge and BIST_EN falls only after a quiet cycle.
  reset_synchronizer #(.SYNC_ASSERT(1'b1)) u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_raw),
    .test_mode (test_mode),
    .rst_n_out (run_allowed)
  );

  synchronizer #(.WIDTH(1), .STAGES(2)) u_start_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (start_request),
    .q     (start_level)
  );

  always_ff @(posedge clk) begin
    start_seen <= start_level;
  end

  // A run starts where the request rises. The synchronizer has no reset, so
  // a request still high after rst_n does not start another run.
  assign start = start_level && !start_seen;

  // Sequence
  always_comb begin
    next_state = IDLE;
    case (state)
      IDLE: begin
        if (start && run_allowed) begin
          next_state = REQUEST;
        end
      end
      REQUEST: begin
        if (!run_allowed) begin
          next_state = IDLE;
        end else if (datapath_idle) begin
          next_state = ENTER_QUIET;
        end else begin
          next_state = REQUEST;
        end
      end
      ENTER_QUIET:  next_state = run_allowed ? ENTER_ENABLE : IDLE;
      ENTER_ENABLE: next_state = run_allowed ? RUN : ABORT_QUIET;
      RUN: begin
        if (!run_allowed) begin
          next_state = ABORT_ENABLE;
        end else if (element == FINISHED) begin
          next_state = LEAVE_ENABLE;
        end else begin
          next_state = RUN;
        end
      end
      LEAVE_ENABLE: next_state = run_allowed ? LEAVE_QUIET : ABORT_QUIET;
      LEAVE_QUIET:  next_state = run_allowed ? DRAIN : IDLE;
      DRAIN:        next_state = run_allowed ? RESULT : IDLE;
      RESULT:       next_state = IDLE;
      ABORT_ENABLE: next_state = ABORT_QUIET;
      ABORT_QUIET:  next_state = IDLE;
      default:      next_state = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    state <= next_state;
  end

  // March position
  // Elements 0 to 5 are w0, r0w1, r1w0, r0w1 (down), r1w0 (down) and r0.
  assign issue         = next_state == RUN;
  assign pair          = element != 3'd0 && element != 3'd5;
  assign op_read       = element != 3'd0 && !second;
  assign op_write      = element == 3'd0 || second;
  assign op_data       = pair && (second ? element[0] : !element[0]);
  assign op_descending = element == 3'd3 || element == 3'd4;

  always_ff @(posedge clk) begin
    if (!issue) begin
      element <= 3'd0;
      address <= 8'd0;
      second  <= 1'b0;
    end else if (pair && !second) begin
      second <= 1'b1;
    end else begin
      second  <= 1'b0;
      address <= address + 8'd1;
      if (address == 8'd255) begin
        element <= element + 3'd1;
      end
    end
  end

  // Memory controls
  always_ff @(posedge clk) begin
    bist_request    <= next_state inside {REQUEST, ENTER_QUIET, ENTER_ENABLE, RUN};
    bist_active     <= next_state != IDLE;
    bist_en         <= next_state inside {ENTER_ENABLE, RUN, LEAVE_ENABLE, ABORT_ENABLE};
    bist_clear_fail <= next_state == REQUEST;
    bist_read       <= issue && op_read;
    bist_write      <= issue && op_write;
    bist_addr       <= op_descending ? ~address : address;
    bist_data       <= issue && op_data;
  end

  // Every March read is checked against the expected value
  assign bist_compare = bist_read;

  // Result
  // The wrappers' fail flags trail the last read by four cycles, which DRAIN
  // and RESULT cover. fail is held until the next result so that it is stable
  // whenever the TAP can see done high.
  always_ff @(posedge clk) begin
    if (!run_allowed || state == REQUEST) begin
      done <= 1'b0;
    end else if (state == RESULT) begin
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == RESULT && run_allowed) begin
      fail <= bist_fail;
    end
  end

endmodule
