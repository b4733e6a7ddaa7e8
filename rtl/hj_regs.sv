// Configuration, control and status registers with the event counters.
// An access from the bridge arrives as a one-cycle valid and is answered with reg_done, normally one cycle later.
// A table clear is answered only after the datapath has taken the clear into its row stream.
module hj_regs (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  // Bits that no register field holds are dropped.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  output logic [3:0]  cfg_col_eq,
  output logic [7:0]  cfg_col_width,
  output logic [19:0] cfg_col_offset,
  output logic [2:0]  cfg_res_op,
  output logic [1:0]  cfg_res_col,
  output logic [4:0]  cfg_payload_offset,
  output logic        table_clear_req,
  input  logic        table_clear_taken,

  input  logic        evt_row,
  input  logic        evt_build,
  input  logic        evt_probe,
  input  logic [2:0]  evt_matches,
  input  logic        evt_result,
  input  logic        evt_drop,
  input  logic        dp_busy,
  input  logic        bist_active
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_COL0 = 12'h010;
  localparam logic [11:0] ADDR_COL1 = 12'h014;
  localparam logic [11:0] ADDR_COL2 = 12'h018;
  localparam logic [11:0] ADDR_COL3 = 12'h01C;
  localparam logic [11:0] ADDR_RESIDUAL = 12'h020;
  localparam logic [11:0] ADDR_PAYLOAD = 12'h024;
  localparam logic [11:0] ADDR_ROWS = 12'h040;
  localparam logic [11:0] ADDR_BUILDS = 12'h044;
  localparam logic [11:0] ADDR_PROBES = 12'h048;
  localparam logic [11:0] ADDR_MATCHES = 12'h04C;
  localparam logic [11:0] ADDR_RESULTS = 12'h050;
  localparam logic [11:0] ADDR_DROPPED = 12'h054;

  localparam logic [31:0] ID_VALUE = 32'h484A_0001;

  logic [31:0] rows_count;
  logic [31:0] builds_count;
  logic [31:0] probes_count;
  logic [31:0] matches_count;
  logic [31:0] results_count;
  logic [31:0] dropped_count;

  logic        readable;
  logic        writable;
  logic [31:0] read_value;
  logic        access_error;
  logic        do_write;
  logic        clear_counters;
  logic        clear_counters_q;
  logic        clear_table;

  // Address decode
  always_comb begin
    readable = 1'b1;
    writable = 1'b0;
    read_value = '0;

    case (reg_addr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CONTROL: begin
        writable = 1'b1;
      end
      ADDR_STATUS: begin
        read_value = {30'd0, bist_active, dp_busy};
      end
      ADDR_COL0: begin
        writable = 1'b1;
        read_value = {19'd0, cfg_col_offset[4:0], 5'd0, cfg_col_width[1:0], cfg_col_eq[0]};
      end
      ADDR_COL1: begin
        writable = 1'b1;
        read_value = {19'd0, cfg_col_offset[9:5], 5'd0, cfg_col_width[3:2], cfg_col_eq[1]};
      end
      ADDR_COL2: begin
        writable = 1'b1;
        read_value = {19'd0, cfg_col_offset[14:10], 5'd0, cfg_col_width[5:4], cfg_col_eq[2]};
      end
      ADDR_COL3: begin
        writable = 1'b1;
        read_value = {19'd0, cfg_col_offset[19:15], 5'd0, cfg_col_width[7:6], cfg_col_eq[3]};
      end
      ADDR_RESIDUAL: begin
        writable = 1'b1;
        read_value = {26'd0, cfg_res_col, 1'b0, cfg_res_op};
      end
      ADDR_PAYLOAD: begin
        writable = 1'b1;
        read_value = {27'd0, cfg_payload_offset};
      end
      ADDR_ROWS: begin
        read_value = rows_count;
      end
      ADDR_BUILDS: begin
        read_value = builds_count;
      end
      ADDR_PROBES: begin
        read_value = probes_count;
      end
      ADDR_MATCHES: begin
        read_value = matches_count;
      end
      ADDR_RESULTS: begin
        read_value = results_count;
      end
      ADDR_DROPPED: begin
        read_value = dropped_count;
      end
      default: begin
        readable = 1'b0;
      end
    endcase
  end

  assign access_error = !readable || (reg_write && !writable);
  assign do_write = reg_valid && reg_write && !access_error;
  assign clear_table = do_write && reg_addr == ADDR_CONTROL && reg_wdata[0];
  assign clear_counters = do_write && reg_addr == ADDR_CONTROL && reg_wdata[1];

  // Configuration
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_col_eq <= '0;
      cfg_col_width <= '0;
      cfg_col_offset <= '0;
      cfg_res_op <= '0;
      cfg_res_col <= '0;
      cfg_payload_offset <= '0;
    end else if (do_write) begin
      case (reg_addr)
        ADDR_COL0: begin
          cfg_col_eq[0] <= reg_wdata[0];
          cfg_col_width[1:0] <= reg_wdata[2:1];
          cfg_col_offset[4:0] <= reg_wdata[12:8];
        end
        ADDR_COL1: begin
          cfg_col_eq[1] <= reg_wdata[0];
          cfg_col_width[3:2] <= reg_wdata[2:1];
          cfg_col_offset[9:5] <= reg_wdata[12:8];
        end
        ADDR_COL2: begin
          cfg_col_eq[2] <= reg_wdata[0];
          cfg_col_width[5:4] <= reg_wdata[2:1];
          cfg_col_offset[14:10] <= reg_wdata[12:8];
        end
        ADDR_COL3: begin
          cfg_col_eq[3] <= reg_wdata[0];
          cfg_col_width[7:6] <= reg_wdata[2:1];
          cfg_col_offset[19:15] <= reg_wdata[12:8];
        end
        ADDR_RESIDUAL: begin
          cfg_res_op <= reg_wdata[2:0];
          cfg_res_col <= reg_wdata[5:4];
        end
        ADDR_PAYLOAD: begin
          cfg_payload_offset <= reg_wdata[4:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Access response
  // The request to clear the table stays up through the cycle in which the datapath takes it.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reg_done <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
      table_clear_req <= 1'b0;
    end else begin
      reg_done <= 1'b0;

      if (reg_valid) begin
        reg_done <= !clear_table;
        reg_rdata <= reg_write || access_error ? '0 : read_value;
        reg_error <= access_error;
      end

      if (clear_table) begin
        table_clear_req <= 1'b1;
      end else if (table_clear_req && table_clear_taken) begin
        table_clear_req <= 1'b0;
        reg_done <= 1'b1;
      end
    end
  end

  // Event counters
  // The clear is registered first, so the address decode does not sit in
  // front of the counters' adders. It still acts before reg_done reaches pclk.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clear_counters_q <= 1'b0;
    end else begin
      clear_counters_q <= clear_counters;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || clear_counters_q) begin
      rows_count <= '0;
      builds_count <= '0;
      probes_count <= '0;
      matches_count <= '0;
      results_count <= '0;
      dropped_count <= '0;
    end else begin
      rows_count <= rows_count + 32'(evt_row);
      builds_count <= builds_count + 32'(evt_build);
      probes_count <= probes_count + 32'(evt_probe);
      matches_count <= matches_count + 32'(evt_matches);
      results_count <= results_count + 32'(evt_result);
      dropped_count <= dropped_count + 32'(evt_drop);
    end
  end

endmodule
