// APB slave in pclk that forwards each access to the register file in clk.
// The pclk side holds address, data and direction in its own flops and raises a level request, which the clk side
// acknowledges after the register file has acted, and both levels return to 0 before the next access.
// The clk side resets on power-on only and, while the core is in reset, answers every request itself with an error.
module hj_apb_bridge (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        clk,
  input  logic        bist_rst_n,
  input  logic        core_rst_n,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  // pclk side
  logic        request;
  logic        ack_seen;
  logic        complete;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_error;
  logic        start;

  // clk side
  typedef enum logic [1:0] {
    IDLE,
    WAIT_DONE,
    ACKNOWLEDGE
  } bridge_state_t;

  bridge_state_t state;
  logic          request_seen;
  logic          acknowledge;
  logic          abandoned;
  logic          finish;
  logic [31:0]   read_data;
  logic          read_error;

  // Acknowledge into pclk
  // This chain must not reset with presetn, or a stale acknowledge would look low and let a new request through.
  hj_sync u_ack_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(acknowledge),
    .q(ack_seen)
  );

  assign start = psel && !request && !complete && !ack_seen;

  // Access registers
  always_ff @(posedge pclk) begin
    if (start) begin
      access_write <= pwrite;
      access_addr <= paddr;
      access_wdata <= pwdata;
    end
  end

  // Request and completion
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      complete <= 1'b0;
      access_rdata <= '0;
      access_error <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (request && ack_seen) begin
        request <= 1'b0;
      end

      if (request && ack_seen) begin
        complete <= 1'b1;
        access_rdata <= read_data;
        access_error <= read_error;
      end else if (!psel || penable) begin
        complete <= 1'b0;
      end
    end
  end

  assign pready = complete && apb_rst_n;
  assign prdata = access_rdata;
  assign pslverr = access_error;

  // Request into clk
  hj_sync u_request_sync (
    .clk(clk),
    .rst_n(bist_rst_n),
    .d(request),
    .q(request_seen)
  );

  assign finish = state == WAIT_DONE && (!core_rst_n || reg_done);

  // Handshake
  // A request that falls before its access is done was abandoned by presetn, so it gets no acknowledge.
  always_ff @(posedge clk) begin
    if (!bist_rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      abandoned <= 1'b0;
      reg_valid <= 1'b0;
      read_data <= '0;
      read_error <= 1'b0;
    end else begin
      reg_valid <= 1'b0;

      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (request_seen && !core_rst_n) begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
            read_data <= '0;
            read_error <= 1'b1;
          end else if (request_seen) begin
            state <= WAIT_DONE;
            reg_valid <= 1'b1;
          end
        end

        WAIT_DONE: begin
          if (!request_seen) begin
            abandoned <= 1'b1;
          end
          if (finish && (abandoned || !request_seen)) begin
            state <= IDLE;
          end else if (finish) begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
            read_data <= core_rst_n ? reg_rdata : '0;
            read_error <= !core_rst_n || reg_error;
          end
        end

        default: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  assign reg_write = access_write;
  assign reg_addr = access_addr;
  assign reg_wdata = access_wdata;

endmodule
