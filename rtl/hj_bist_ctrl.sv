// Memory BIST sequencer and failure record in clk.
// A change of the command toggle from the TAP starts a run: the datapath is flushed, the macros are switched to BIST,
// and all five March engines are started together and awaited. Their per-cycle failure reports are merged into a
// sticky first failure and a saturating count, which only power-on and the TAP reset clear.
module hj_bist_ctrl
  import hj_pkg::*;
#(
  parameter int ENGINES = PARTITIONS + 1
) (
  input  logic                         clk,
  input  logic                         bist_rst_n,

  input  logic                         bist_command,
  input  logic                         tap_reset,
  output logic                         bist_command_taken,
  output logic                         bist_done,
  output logic [30:0]                  bist_record,

  output logic                         flush_req,
  input  logic                         flush_done,
  output logic                         bist_mode,
  output logic                         bist_start,
  output logic                         bist_active,

  input  logic [ENGINES-1:0]           engine_busy,
  input  logic [ENGINES-1:0]           engine_done,
  input  logic [ENGINES-1:0]           engine_fail,
  input  logic [ENGINES*3-1:0]         engine_fail_macro,
  input  logic [ENGINES*8-1:0]         engine_fail_addr,
  input  logic [ENGINES*7-1:0]         engine_fail_bit,
  input  logic [ENGINES*4-1:0]         engine_fail_count
);

  localparam logic [FAIL_COUNT_BITS:0] COUNT_MAX = (FAIL_COUNT_BITS + 1)'((1 << FAIL_COUNT_BITS) - 1);

  typedef enum logic [2:0] {
    IDLE,
    FLUSH,
    ARM,
    RUN,
    FINISH
  } bist_state_t;

  bist_state_t state;
  logic        command_seen;
  logic        command_last;
  logic        command_change;
  logic        tap_reset_seen;

  // input stage
  logic [ENGINES-1:0]   busy_in;
  logic [ENGINES-1:0]   done_in;
  logic [ENGINES-1:0]   fail_in;
  logic [ENGINES*3-1:0] macro_in;
  logic [ENGINES*8-1:0] addr_in;
  logic [ENGINES*7-1:0] bit_in;
  logic [ENGINES*4-1:0] count_in;

  // merged stage
  logic                       all_done;
  logic                       cycle_fail;
  logic [MACRO_ID_BITS-1:0]   cycle_macro;
  logic [7:0]                 cycle_addr;
  logic [6:0]                 cycle_bit;
  logic [5:0]                 cycle_count;
  logic [MACRO_ID_BITS-1:0]   first_macro;
  logic [7:0]                 first_addr;
  logic [6:0]                 first_bit;
  logic [5:0]                 count_sum;

  // record
  logic                       record_fail;
  logic                       record_saturated;
  logic [FAIL_COUNT_BITS-1:0] record_count;
  logic [MACRO_ID_BITS-1:0]   record_macro;
  logic [7:0]                 record_addr;
  logic [6:0]                 record_bit;
  logic [FAIL_COUNT_BITS:0]   count_next;
  logic                       record_enable;

  // Command and TAP reset into clk
  hj_sync u_command_sync (
    .clk(clk),
    .rst_n(bist_rst_n),
    .d(bist_command),
    .q(command_seen)
  );

  hj_sync u_tap_reset_sync (
    .clk(clk),
    .rst_n(bist_rst_n),
    .d(tap_reset),
    .q(tap_reset_seen)
  );

  assign command_change = command_seen != command_last;

  // Run sequence
  // The echo of the toggle is held back for the whole run. The TAP then reads BUSY until the record is final.
  always_ff @(posedge clk) begin
    if (!bist_rst_n) begin
      state <= IDLE;
      command_last <= 1'b0;
      bist_command_taken <= 1'b0;
      bist_done <= 1'b0;
      flush_req <= 1'b0;
      bist_mode <= 1'b0;
      bist_start <= 1'b0;
      bist_active <= 1'b0;
    end else begin
      command_last <= command_seen;
      bist_start <= 1'b0;

      case (state)
        IDLE: begin
          if (command_change) begin
            state <= FLUSH;
            flush_req <= 1'b1;
            bist_active <= 1'b1;
          end else begin
            bist_command_taken <= command_seen;
          end
        end

        FLUSH: begin
          if (flush_done) begin
            state <= ARM;
            bist_mode <= 1'b1;
            bist_start <= 1'b1;
          end
        end

        // A done from the previous run is held until the start reaches that engine.
        ARM: begin
          if (!(|done_in)) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (all_done) begin
            state <= FINISH;
          end
        end

        default: begin
          state <= IDLE;
          bist_command_taken <= command_seen;
          bist_done <= 1'b1;
          flush_req <= 1'b0;
          bist_mode <= 1'b0;
          bist_active <= 1'b0;
        end
      endcase
    end
  end

  // Engine reports
  always_ff @(posedge clk) begin
    if (!bist_rst_n) begin
      busy_in <= '0;
      done_in <= '0;
      fail_in <= '0;
      macro_in <= '0;
      addr_in <= '0;
      bit_in <= '0;
      count_in <= '0;
    end else begin
      busy_in <= engine_busy;
      done_in <= engine_done;
      fail_in <= engine_fail;
      macro_in <= engine_fail_macro;
      addr_in <= engine_fail_addr;
      bit_in <= engine_fail_bit;
      count_in <= engine_fail_count;
    end
  end

  // Lowest failing macro of the cycle
  // Engine e reports local macros 0 to 7, and its global ID is 8e plus the local one.
  always_comb begin
    first_macro = '0;
    first_addr = '0;
    first_bit = '0;
    count_sum = '0;

    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (fail_in[e]) begin
        first_macro = {3'(e), macro_in[e*3+:3]};
        first_addr = addr_in[e*8+:8];
        first_bit = bit_in[e*7+:7];
      end
    end

    for (int e = 0; e < ENGINES; e++) begin
      count_sum = count_sum + 6'(count_in[e*4+:4]);
    end
  end

  always_ff @(posedge clk) begin
    if (!bist_rst_n) begin
      all_done <= 1'b0;
      cycle_fail <= 1'b0;
      cycle_macro <= '0;
      cycle_addr <= '0;
      cycle_bit <= '0;
      cycle_count <= '0;
    end else begin
      all_done <= &done_in && !(|busy_in);
      cycle_fail <= |fail_in;
      cycle_macro <= first_macro;
      cycle_addr <= first_addr;
      cycle_bit <= first_bit;
      cycle_count <= count_sum;
    end
  end

  // Failure record
  assign record_enable = state == ARM || state == RUN || state == FINISH;
  assign count_next = {1'b0, record_count} + (FAIL_COUNT_BITS + 1)'(cycle_count);

  always_ff @(posedge clk) begin
    if (!bist_rst_n || tap_reset_seen) begin
      record_fail <= 1'b0;
      record_saturated <= 1'b0;
      record_count <= '0;
      record_macro <= '0;
      record_addr <= '0;
      record_bit <= '0;
    end else if (record_enable && cycle_fail) begin
      if (!record_fail) begin
        record_fail <= 1'b1;
        record_macro <= cycle_macro;
        record_addr <= cycle_addr;
        record_bit <= cycle_bit;
      end

      if (count_next >= COUNT_MAX) begin
        record_count <= COUNT_MAX[FAIL_COUNT_BITS-1:0];
        record_saturated <= 1'b1;
      end else begin
        record_count <= count_next[FAIL_COUNT_BITS-1:0];
      end
    end
  end

  assign bist_record = {record_bit, record_addr, record_macro, record_count, record_saturated, record_fail};

endmodule
