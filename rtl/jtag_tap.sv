// JTAG test access port
module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        mbist_enable,
  output logic        start_toggle,
  output logic [31:0] pause_cycles,
  input  logic        done,
  input  logic        fail,
  input  logic        busy,
  input  logic [31:0] fail_map
);

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b0100;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE    = 32'h1055_B001;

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

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [34:0] dr_shift;
  logic [33:0] ctrl;
  logic [34:0] status;

  // Controller state
  always_comb begin
    if (tms) begin
      case (state)
        TEST_LOGIC_RESET: state_next = TEST_LOGIC_RESET;
        RUN_TEST_IDLE:    state_next = SELECT_DR_SCAN;
        SELECT_DR_SCAN:   state_next = SELECT_IR_SCAN;
        CAPTURE_DR:       state_next = EXIT1_DR;
        SHIFT_DR:         state_next = EXIT1_DR;
        EXIT1_DR:         state_next = UPDATE_DR;
        PAUSE_DR:         state_next = EXIT2_DR;
        EXIT2_DR:         state_next = UPDATE_DR;
        UPDATE_DR:        state_next = SELECT_DR_SCAN;
        SELECT_IR_SCAN:   state_next = TEST_LOGIC_RESET;
        CAPTURE_IR:       state_next = EXIT1_IR;
        SHIFT_IR:         state_next = EXIT1_IR;
        EXIT1_IR:         state_next = UPDATE_IR;
        PAUSE_IR:         state_next = EXIT2_IR;
        EXIT2_IR:         state_next = UPDATE_IR;
        default:          state_next = SELECT_DR_SCAN;
      endcase
    end else begin
      case (state)
        TEST_LOGIC_RESET: state_next = RUN_TEST_IDLE;
        RUN_TEST_IDLE:    state_next = RUN_TEST_IDLE;
        SELECT_DR_SCAN:   state_next = CAPTURE_DR;
        CAPTURE_DR:       state_next = SHIFT_DR;
        SHIFT_DR:         state_next = SHIFT_DR;
        EXIT1_DR:         state_next = PAUSE_DR;
        PAUSE_DR:         state_next = PAUSE_DR;
        EXIT2_DR:         state_next = SHIFT_DR;
        UPDATE_DR:        state_next = RUN_TEST_IDLE;
        SELECT_IR_SCAN:   state_next = CAPTURE_IR;
        CAPTURE_IR:       state_next = SHIFT_IR;
        SHIFT_IR:         state_next = SHIFT_IR;
        EXIT1_IR:         state_next = PAUSE_IR;
        PAUSE_IR:         state_next = PAUSE_IR;
        EXIT2_IR:         state_next = SHIFT_IR;
        default:          state_next = RUN_TEST_IDLE;
      endcase
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_IDCODE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // Synchronize the BIST status into TCK
  // The stages need no reset because Capture-DR is at least three TCK edges
  // after a TAP reset.
  sync_2ff #(
    .WIDTH (35)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     ({fail_map, busy, fail, done}),
    .q     (status)
  );

  // Data registers share one shift path, with TDI entering at the
  // selected register's length
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= {3'd0, IDCODE_VALUE};
        IR_MBIST_CTRL:   dr_shift <= {1'b0, ctrl};
        IR_MBIST_STATUS: dr_shift <= status;
        default:         dr_shift <= 35'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= {3'd0, tdi, dr_shift[31:1]};
        IR_MBIST_CTRL:   dr_shift <= {1'b0, tdi, dr_shift[33:1]};
        IR_MBIST_STATUS: dr_shift <= {tdi, dr_shift[34:1]};
        default:         dr_shift <= {34'd0, tdi};
      endcase
    end
  end

  // MBIST control register and start toggle
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ctrl         <= 34'd0;
      start_toggle <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      ctrl <= 34'd0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST_CTRL) begin
      ctrl <= dr_shift[33:0];
      if (dr_shift[1] && dr_shift[0]) begin
        start_toggle <= ~start_toggle;
      end
    end
  end

  assign mbist_enable = ctrl[0];
  assign pause_cycles = ctrl[33:2];

  // Drive TDO on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
