// IEEE 1149.1 test access port with IDCODE, BYPASS and the two memory BIST data registers.
// A BIST request flips a command toggle that the clk side follows, and the clk side returns the toggle value it has
// taken once it is idle again, so the toggle and that echo differ exactly while a run is requested or running.
// The status register is captured only while they agree, when the failure record stands still.
module hj_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        por_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        tap_reset,
  output logic        bist_command,
  input  logic        bist_command_taken,
  input  logic        bist_done,
  input  logic [30:0] bist_record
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

  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h0000_A001;

  logic        tap_rst_n;
  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [32:0] dr_shift;
  logic        taken_seen;
  logic        bist_busy;
  logic [32:0] status;

  assign tap_rst_n = trst_n && por_n;

  // State transitions
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
      tap_reset <= 1'b1;
    end else begin
      state <= next_state;
      tap_reset <= next_state == TEST_LOGIC_RESET;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ir_shift <= '0;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default: begin
        end
      endcase
    end
  end

  // BIST status
  hj_sync u_taken_sync (
    .clk(tck),
    .rst_n(1'b1),
    .d(bist_command_taken),
    .q(taken_seen)
  );

  assign bist_busy = bist_command != taken_seen;
  assign status = bist_busy ? 33'b10 : {bist_record, 1'b0, bist_done};

  // Data registers
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      dr_shift <= '0;
    end else begin
      case (state)
        CAPTURE_DR: begin
          case (instruction)
            IR_IDCODE:       dr_shift <= {1'b0, IDCODE_VALUE};
            IR_MBIST_STATUS: dr_shift <= status;
            default:         dr_shift <= '0;
          endcase
        end
        SHIFT_DR: begin
          case (instruction)
            IR_IDCODE:       dr_shift <= {1'b0, tdi, dr_shift[31:1]};
            IR_MBIST_STATUS: dr_shift <= {tdi, dr_shift[32:1]};
            default:         dr_shift <= {32'd0, tdi};
          endcase
        end
        default: begin
        end
      endcase
    end
  end

  // BIST command toggle
  // Only power-on resets the toggle, because its clk-side copy does not see trst_n and a reset toggle would start a run.
  // A request while a run is busy is dropped here so that the echo comparison stays valid.
  always_ff @(posedge tck or negedge por_n) begin
    if (!por_n) begin
      bist_command <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST_CTRL && dr_shift[0] && !bist_busy) begin
      bist_command <= !bist_command;
    end
  end

  // Test data out
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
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
