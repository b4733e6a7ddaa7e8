// BIST procedure through the TAP, from power-on to a cleared failure record.
// The testbench applies these rows, and scripts/bist_steps.py writes the step table of the test document from them.

typedef enum logic [2:0] {
  BIST_POWER_ON,
  BIST_TO_IDLE,
  BIST_LOAD_CTRL,
  BIST_START,
  BIST_WAIT,
  BIST_READ,
  BIST_CLEAR,
  BIST_CLEAR_TRST
} bist_phase_t;

typedef enum logic [2:0] {
  TAP_RESET_PINS,
  TAP_TRST,
  TAP_TMS_RESET,
  TAP_IDLE,
  TAP_IR,
  TAP_DR
} tap_operation_t;

// count is in TCK cycles for the resets and idle, in bits for a scan
typedef struct packed {
  bist_phase_t phase;
  tap_operation_t operation;
  logic [7:0] count;
  logic [32:0] tdi;
  logic [32:0] tdo;
  logic check_tdo;
} bist_step_t;

localparam real BIST_TCK_PERIOD_NS = 20.0;

localparam int BIST_STEPS = 11;
localparam bist_step_t BIST_SEQUENCE [BIST_STEPS] = '{
  '{BIST_POWER_ON,   TAP_RESET_PINS, 8'd5,  33'h0,  33'h0,  1'b0},
  '{BIST_TO_IDLE,    TAP_IDLE,       8'd1,  33'h0,  33'h0,  1'b0},
  '{BIST_LOAD_CTRL,  TAP_IR,         8'd4,  33'h8,  33'h1,  1'b1},
  '{BIST_START,      TAP_DR,         8'd1,  33'h1,  33'h0,  1'b1},
  '{BIST_READ,       TAP_IR,         8'd4,  33'h9,  33'h1,  1'b1},
  '{BIST_READ,       TAP_DR,         8'd33, 33'h0,  33'h0,  1'b0},
  '{BIST_WAIT,       TAP_IDLE,       8'd25, 33'h0,  33'h0,  1'b0},
  '{BIST_CLEAR,      TAP_TMS_RESET,  8'd5,  33'h0,  33'h0,  1'b0},
  '{BIST_CLEAR,      TAP_IDLE,       8'd1,  33'h0,  33'h0,  1'b0},
  '{BIST_CLEAR_TRST, TAP_TRST,       8'd3,  33'h0,  33'h0,  1'b0},
  '{BIST_CLEAR_TRST, TAP_IDLE,       8'd1,  33'h0,  33'h0,  1'b0}
};

// The status is read once after the start and then after each wait, until DONE is set and BUSY clear.
localparam int BIST_POLLS = 40;

// MBIST_STATUS of a good part after a run, and of any part once the record is cleared: DONE alone
localparam logic [32:0] BIST_GOOD_STATUS = 33'h1;
