`timescale 1ns/1ps

// Control outputs and port-visible control state of hj_engine stay known after reset
module reset_x_tb;

  import hj_pkg::*;

  localparam int ROWS = 64;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  logic rst_n = 1'b0;
  logic por_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;

  logic [ROW_BITS-1:0] s_axis_tdata = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [ROW_BITS-1:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;

  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  hj_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .por_n(por_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks, mutually asynchronous
  always #0.5 clk = ~clk;

  initial begin
    #3.1;
    forever #5.0 pclk = ~pclk;
  end

  initial begin
    #7.3;
    forever #10.0 tck = ~tck;
  end

  int failures = 0;
  bit clk_checks = 1'b0;
  bit pclk_checks = 1'b0;
  bit tap_shifting = 1'b0;
  int results = 0;
  int accepted = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Port checks on every edge from the release of the resets
  always @(posedge clk) begin
    if (clk_checks && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
      fail($sformatf("unknown clk control output: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b",
                     s_axis_tready, m_axis_tvalid, m_axis_tlast));
    end
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      accepted++;
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      results++;
    end
  end

  always @(posedge pclk) begin
    if (pclk_checks && $isunknown({pready, pslverr})) begin
      fail($sformatf("unknown APB control output: pready %b pslverr %b", pready, pslverr));
    end
  end

  // tdo changes on the falling edge and is read on the rising one
  always @(posedge tck) begin
    if (tap_shifting && $isunknown(tdo)) begin
      fail("unknown tdo while shifting");
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < 1000);
    if (pready !== 1'b1) begin
      fail($sformatf("APB access to %03h got no pready", address));
    end
    read_data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    apb_access(1'b1, address, data, read_data, error);
    if (error !== 1'b0) begin
      fail($sformatf("write to %03h: pslverr %b", address, error));
    end
  endtask

  task automatic apb_read_known(logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0 || $isunknown(data)) begin
      fail($sformatf("read of %03h: pslverr %b, data %h", address, error, data));
    end
  endtask

  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // From Run-Test/Idle through Shift-IR or Shift-DR and back, tdo checked in every shift cycle
  task automatic tap_scan(bit instruction, int length, logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shifting = 1'b1;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_shifting = 1'b0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_read(logic [3:0] code, int length, string name);
    logic [63:0] captured;
    logic [63:0] value;
    tap_scan(1'b1, 4, 64'(code), captured);
    if ($isunknown(captured[3:0])) begin
      fail($sformatf("instruction register captured %b", captured[3:0]));
    end
    tap_scan(1'b0, length, '0, value);
    for (int i = 0; i < length; i++) begin
      if ($isunknown(value[i])) begin
        fail($sformatf("%s read %h, bit %0d unknown", name, value, i));
        break;
      end
    end
    $display("TAP %s: %h", name, value);
  endtask

  task automatic send_row(logic [ROW_BITS-1:0] data, bit probe);
    @(posedge clk);
    s_axis_tdata <= data;
    s_axis_tuser <= probe;
    s_axis_tvalid <= 1'b1;
    do begin
      @(posedge clk);
    end while (s_axis_tready !== 1'b1);
    s_axis_tvalid <= 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    logic [ROW_BITS-1:0] rows [ROWS];
    logic [31:0] seed;
    logic unused;

    // All resets held for five tck cycles, the slowest clock
    #200;
    clk_checks = 1'b1;
    pclk_checks = 1'b1;
    por_n = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    repeat (20) @(posedge clk);

    // Every readable register
    for (int address = 'h000; address <= 'h054; address += 4) begin
      if (address inside {'h00C, ['h028:'h03C]}) begin
        continue;
      end
      apb_read_known(12'(address), value);
    end

    // The TAP from its reset, every data register
    tap_step(1'b0, 1'b0, unused);
    tap_read(4'b0010, 32, "IDCODE");
    tap_read(4'b1001, 33, "MBIST_STATUS");
    tap_read(4'b1000, 1, "MBIST_CTRL");
    tap_read(4'b1111, 1, "BYPASS");

    // Builds, then probes of the same rows and of inverted ones, so that an unknown valid bit or count reaches the ports
    apb_write(12'h010, 32'h0000_0007);
    seed = 32'h1234_5678;
    for (int r = 0; r < ROWS; r++) begin
      for (int w = 0; w < ROW_BITS / 32; w++) begin
        seed = seed ^ (seed << 13);
        seed = seed ^ (seed >> 17);
        seed = seed ^ (seed << 5);
        rows[r][32*w +: 32] = seed;
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      send_row(rows[r], 1'b0);
    end
    for (int r = 0; r < ROWS; r++) begin
      send_row(rows[r] ^ {ROW_BITS{r[0]}}, 1'b1);
    end
    repeat (200) @(posedge clk);

    apb_read_known(12'h040, value);
    if (value !== 32'(2 * ROWS)) begin
      fail($sformatf("ROWS reads %0d after %0d rows", value, 2 * ROWS));
    end
    for (int address = 'h044; address <= 'h054; address += 4) begin
      apb_read_known(12'(address), value);
    end
    if (results == 0) begin
      fail("no result row left the engine, so the result path was not exercised");
    end

    $display("rows accepted %0d, result rows %0d", accepted, results);
    if (failures == 0) begin
      $display("RESET X PASS");
    end else begin
      $error("RESET X FAIL: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
