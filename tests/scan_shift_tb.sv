`timescale 1ns/1ps

// Shift through every scan chain of the stitched netlist
module scan_shift_tb;

  localparam int CHAINS = 40;
  localparam int PERIOD_NS = 10;
  localparam int MAX_LENGTH = 4096;

  // Cycles checked on each chain once its first bit has come out
  int check_cycles = 200;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  logic rst_n = 1'b1;
  logic por_n = 1'b1;
  logic presetn = 1'b1;
  logic trst_n = 1'b0;

  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;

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

  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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

  // Chains as the definition file gives them, and their patterns
  int length [CHAINS];
  bit inverting [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + 1024];
  int errors [CHAINS];
  int checked [CHAINS];
  int total_cycles;
  int longest;

  function automatic bit draw(ref logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[0];
  endfunction

  // Only the chain lines are read here: port, length and whether scan_out carries the complement.
  task automatic read_definitions();
    string path;
    string line;
    string in_port;
    string out_port;
    int file;
    int number;
    int chain_length;
    int lockups;
    int chain_inverting;
    int found;
    bit seen [CHAINS];
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL: no +chains definition file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: cannot open %s", path);
    end
    found = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() < 6 || line.substr(0, 5) != "chain ") begin
        continue;
      end
      if ($sscanf(line, "chain %d %s %s length %d lockups %d inverting %d", number, in_port, out_port, chain_length,
                  lockups, chain_inverting) != 6 || number < 0 || number >= CHAINS || seen[number]) begin
        $fatal(1, "SCAN FAIL: unreadable chain line in %s: %s", path, line);
      end
      if (in_port != $sformatf("scan_in[%0d]", number) || out_port != $sformatf("scan_out[%0d]", number)) begin
        $fatal(1, "SCAN FAIL: chain %0d has ports %s and %s, not its own numbers", number, in_port, out_port);
      end
      if (chain_length < 1 || chain_length > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL: chain %0d has length %0d", number, chain_length);
      end
      seen[number] = 1'b1;
      length[number] = chain_length;
      inverting[number] = chain_inverting != 0;
      found++;
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "SCAN FAIL: %0d chains in %s, expected %0d", found, path, CHAINS);
    end
  endtask

  initial begin
    logic [31:0] state;
    int failed;
    longest = 0;
    void'($value$plusargs("check_cycles=%d", check_cycles));
    read_definitions();
    for (int k = 0; k < CHAINS; k++) begin
      longest = length[k] > longest ? length[k] : longest;
      state = 32'h9e37_79b9 ^ (32'(k + 1) * 32'h0101_0101);
      for (int t = 0; t < MAX_LENGTH + 1024; t++) begin
        pattern[k][t] = draw(state);
      end
    end
    total_cycles = longest + check_cycles;

    // Both clocks start low, so that the clock gates' latches open before the first edge.
    for (int k = 0; k < CHAINS; k++) begin
      scan_in[k] = pattern[k][0];
    end
    #(PERIOD_NS - 1);
    for (int edge_index = 0; edge_index < total_cycles; edge_index++) begin

      // The bit driven before edge t leaves the chain after edge t + length - 1.
      for (int k = 0; k < CHAINS; k++) begin
        int source;
        bit expected;
        source = edge_index - length[k];
        if (source >= 0) begin
          expected = pattern[k][source] ^ inverting[k];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            if (errors[k] < 4) begin
              $display("MISMATCH chain %0d edge %0d: scan_out %b, expected %b", k, edge_index, scan_out[k], expected);
            end
            errors[k]++;
          end
        end
      end

      #1;
      clk = 1'b1;
      pclk = 1'b1;
      #1;
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern[k][edge_index + 1];
      end
      #(PERIOD_NS / 2 - 1);
      clk = 1'b0;
      pclk = 1'b0;
      #(PERIOD_NS / 2 - 1);
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("CHAIN %0d length %0d inverting %0d checked %0d errors %0d", k, length[k], inverting[k], checked[k], errors[k]);
      if (errors[k] != 0 || checked[k] < check_cycles) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains shift at %0d ns", CHAINS, PERIOD_NS);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
