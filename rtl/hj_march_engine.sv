// March C- engine for a group of macros that run in lockstep, one operation
// per cycle with a solid background. Read data is compared in the cycle after
// the read, when the macros return it, and each macro's lowest failing bit is
// registered. The next stage picks the lowest failing macro and counts the
// failing macros, so a read is reported a fixed three cycles after it issues.
module hj_march_engine #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 128,
  parameter int MACROS = 8,
  localparam int MACRO_BITS = (MACROS > 1) ? $clog2(MACROS) : 1,
  localparam int BIT_BITS = (DATA_BITS > 1) ? $clog2(DATA_BITS) : 1,
  localparam int COUNT_BITS = $clog2(MACROS + 1)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         start,
  output logic                         busy,
  output logic                         done,
  output logic                         mem_ce,
  output logic                         mem_we,
  output logic                         mem_re,
  output logic [ADDR_BITS-1:0]         mem_addr,
  output logic                         mem_wbit,
  input  logic [MACROS*DATA_BITS-1:0]  mem_rdata,
  output logic                         fail,
  output logic [MACRO_BITS-1:0]        fail_macro,
  output logic [ADDR_BITS-1:0]         fail_addr,
  output logic [BIT_BITS-1:0]          fail_bit,
  output logic [COUNT_BITS-1:0]        fail_count
);

  localparam int PADDED_BITS = 1 << BIT_BITS;

  // March C- elements
  localparam logic [2:0] UP_W0 = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0 = 3'd5;

  logic                 running;
  logic [2:0]           element;
  logic                 second;
  logic                 running_next;
  logic [2:0]           element_next;
  logic                 second_next;
  logic [ADDR_BITS-1:0] address_next;
  logic                 write_next;
  logic                 bit_next;
  logic                 two_operations;
  logic                 descending;
  logic                 last_address;
  logic                 last_operation;

  logic                 check_read;
  logic                 check_bit;
  logic                 check_last;
  logic [ADDR_BITS-1:0] check_addr;

  logic [MACROS-1:0]    macro_fail;
  logic [BIT_BITS-1:0]  macro_bit [MACROS];
  logic [MACROS-1:0]    found_fail;
  logic [BIT_BITS-1:0]  found_bit [MACROS];
  logic [ADDR_BITS-1:0] found_addr;
  logic                 found_last;

  logic [MACRO_BITS-1:0] lowest_macro;
  logic [COUNT_BITS-1:0] failing_macros;

  // operation on the mem_ outputs
  assign two_operations = element != UP_W0 && element != UP_R0;
  assign descending = element == DOWN_R0_W1 || element == DOWN_R1_W0;
  assign last_address = descending ? mem_addr == '0 : mem_addr == '1;
  assign last_operation = running && element == UP_R0 && last_address;

  always_comb begin
    running_next = running;
    element_next = element;
    second_next = 1'b0;
    address_next = mem_addr;

    if (!running) begin
      if (start && !busy) begin
        running_next = 1'b1;
        element_next = UP_W0;
        address_next = '0;
      end
    end else if (two_operations && !second) begin
      second_next = 1'b1;
    end else if (!last_address) begin
      address_next = descending ? mem_addr - 1'b1 : mem_addr + 1'b1;
    end else if (element == UP_R0) begin
      running_next = 1'b0;
    end else begin
      element_next = element + 1'b1;
      address_next = (element_next == DOWN_R0_W1 || element_next == DOWN_R1_W0) ? '1 : '0;
    end

    // next operation
    write_next = element_next == UP_W0 || second_next;
    if (second_next) begin
      bit_next = element_next == UP_R0_W1 || element_next == DOWN_R0_W1;
    end else begin
      bit_next = element_next == UP_R1_W0 || element_next == DOWN_R1_W0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= UP_W0;
      second <= 1'b0;
      mem_addr <= '0;
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      mem_re <= 1'b0;
      mem_wbit <= 1'b0;
    end else begin
      running <= running_next;
      element <= element_next;
      second <= second_next;
      mem_addr <= address_next;
      mem_ce <= running_next;
      mem_we <= running_next && write_next;
      mem_re <= running_next && !write_next;
      mem_wbit <= bit_next;
    end
  end

  // expected data of a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_read <= 1'b0;
      check_last <= 1'b0;
    end else begin
      check_read <= mem_re;
      check_last <= last_operation;
    end
  end

  always_ff @(posedge clk) begin
    check_bit <= mem_wbit;
    check_addr <= mem_addr;
  end

  // failing bits per macro
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic [PADDED_BITS-1:0] mismatch;
    logic [PADDED_BITS-1:0] level_found [BIT_BITS+1];
    logic [BIT_BITS-1:0]    level_index [BIT_BITS+1][PADDED_BITS];

    assign mismatch = PADDED_BITS'(mem_rdata[m*DATA_BITS +: DATA_BITS] ^ {DATA_BITS{check_bit}});

    // Binary tree over the bits, so the search is log2(DATA_BITS) levels deep rather than a chain.
    always_comb begin
      for (int l = 0; l <= BIT_BITS; l++) begin
        level_found[l] = '0;
        for (int i = 0; i < PADDED_BITS; i++) begin
          level_index[l][i] = '0;
        end
      end

      level_found[0] = mismatch;
      for (int l = 1; l <= BIT_BITS; l++) begin
        for (int i = 0; i < (PADDED_BITS >> l); i++) begin
          level_found[l][i] = level_found[l-1][2*i] || level_found[l-1][2*i+1];
          if (level_found[l-1][2*i]) begin
            level_index[l][i] = level_index[l-1][2*i];
          end else begin
            level_index[l][i] = level_index[l-1][2*i+1] | BIT_BITS'(1 << (l - 1));
          end
        end
      end
    end

    assign macro_fail[m] = check_read && level_found[BIT_BITS][0];
    assign macro_bit[m] = level_index[BIT_BITS][0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_fail <= '0;
      found_last <= 1'b0;
    end else begin
      found_fail <= macro_fail;
      found_last <= check_last;
    end
  end

  always_ff @(posedge clk) begin
    found_bit <= macro_bit;
    found_addr <= check_addr;
  end

  // lowest failing macro and count
  always_comb begin
    lowest_macro = '0;
    failing_macros = '0;
    for (int m = MACROS - 1; m >= 0; m--) begin
      if (found_fail[m]) begin
        lowest_macro = MACRO_BITS'(m);
      end
    end
    for (int m = 0; m < MACROS; m++) begin
      failing_macros = failing_macros + COUNT_BITS'(found_fail[m]);
    end
  end

  // The location fields load only on a failure, so they read as the last failure between failures.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
      fail_count <= '0;
      fail_macro <= '0;
      fail_addr <= '0;
      fail_bit <= '0;
    end else begin
      fail <= |found_fail;
      fail_count <= failing_macros;
      if (|found_fail) begin
        fail_macro <= lowest_macro;
        fail_addr <= found_addr;
        fail_bit <= found_bit[lowest_macro];
      end
    end
  end

  // run status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (found_last) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

endmodule
