`timescale 1ns/1ps

// Self-checking testbench of hj_engine, one test a run
module hj_engine_tb;

  import hj_pkg::*;
  import hj_ref_model_pkg::*;

`include "bist_sequence.svh"

  typedef struct {
    logic [ROW_BITS-1:0] data;
    logic probe;
  } row_t;

  // clocks
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  // resets
  logic rst_n = 1'b0;
  logic por_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;

  // streams
  logic [ROW_BITS-1:0] s_axis_tdata = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [ROW_BITS-1:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;

  // APB
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  // TAP
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  // scan, held off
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

  // run state
  string test_name = "workload";
  int seed = 1;
  int failures = 0;
  int checks = 0;
  string group_name = "start";
  int group_failures = 0;
  int group_checks = 0;
  hj_ref_model model;
  hj_march_model march;

  // stream state
  longint cycle = 0;
  longint watchdog_cycles = 300000;
  bit checks_on = 1'b0;
  row_t source_queue [$];
  int source_gap_permille = 0;
  int sink_ready_permille = 1000;
  longint sink_stop_after = -1;
  longint rows_accepted = 0;
  longint results_taken = 0;
  longint last_accept_cycle = 0;
  longint last_result_cycle = 0;
  longint tready_low_cycles = 0;

  // throughput, index 0 for builds and 1 for probes
  bit measuring = 1'b0;
  longint measure_first [2];
  longint measure_last [2];
  longint measure_count [2];

  // core reset window
  bit core_in_reset = 1'b0;
  int core_reset_edges = 0;
  int core_release_edges = -1;
  longint core_release_cycle = 0;

  // m_axis stall
  bit result_stalled = 1'b0;
  logic [ROW_BITS-1:0] stalled_data = '0;
  logic stalled_last = 1'b0;

  // BIST admission
  bit bist_requested = 1'b0;
  bit bist_closed = 1'b0;
  bit bist_reopened = 1'b0;
  longint bist_close_cycle = 0;
  longint bist_reopen_cycle = 0;

  // APB and TAP
  int apb_reset_edges = 0;
  longint tap_negedge_cycle = 0;
  logic [ROW_BITS-1:0] found_rows [$];
  logic [ROW_BITS-1:0] traffic_keys [8];
  bit burst_write [$];
  logic [11:0] burst_address [$];
  logic [31:0] burst_data [$];

  // random numbers: one generator for the test program, one for the stream drivers
  int unsigned test_random_state = 1;
  int unsigned stream_random_state = 1;

  function automatic int unsigned test_random();
    test_random_state ^= test_random_state << 13;
    test_random_state ^= test_random_state >> 17;
    test_random_state ^= test_random_state << 5;
    return test_random_state;
  endfunction

  function automatic int unsigned stream_random();
    stream_random_state ^= stream_random_state << 13;
    stream_random_state ^= stream_random_state >> 17;
    stream_random_state ^= stream_random_state << 5;
    return stream_random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(test_random() % int'(limit));
  endfunction

  // reporting
  function automatic void fail(string message);
    failures++;
    $display("FAIL [%s] %0t ns cycle %0d: %s", group_name, $time, cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  function automatic void begin_group(string name);
    group_name = name;
    group_failures = failures;
    group_checks = checks;
  endfunction

  function automatic void end_group();
    if (failures == group_failures) begin
      $display("CHECK %s: ok (%0d checks)", group_name, checks - group_checks);
    end else begin
      $display("CHECK %s: %0d failed", group_name, failures - group_failures);
    end
  endfunction

  function automatic void finish_run();
    $display("%0d checks, %0d failed, %0d rows in, %0d rows out, %0d cycles", checks, failures, rows_accepted, results_taken, cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d checks failed", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // clocks, mutually asynchronous
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    #0.137;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  initial begin
    #7.3;
    forever begin
      #(BIST_TCK_PERIOD_NS / 2.0);
      tck = ~tck;
    end
  end

  // stream drivers and monitors
  always @(posedge clk) begin : stream_edge
    bit reset_low;
    bit forbidden;
    bit exempt;
    bit source_handshake;
    bit result_handshake;
    string message;

    cycle++;
    reset_low = !(rst_n && por_n);
    source_handshake = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    result_handshake = checks_on && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;

    // edge n is the first edge that sees the reset low, edge m the first that sees it high
    if (reset_low) begin
      core_reset_edges = core_in_reset ? core_reset_edges + 1 : 0;
      core_in_reset = 1'b1;
      core_release_edges = -1;
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      core_release_edges = 0;
      core_release_cycle = cycle;
    end else if (core_release_edges >= 0) begin
      core_release_edges = core_release_edges < 3 ? core_release_edges + 1 : -1;
    end
    forbidden = (core_in_reset && core_reset_edges >= 2) || (core_release_edges >= 0 && core_release_edges <= 2);
    exempt = core_in_reset || core_release_edges >= 0;

    // no transfer from edge n+2 to edge m+2
    if (forbidden && source_handshake) begin
      fail($sformatf("s_axis transfer while the core reset is active (%s)", core_in_reset ? "edge n+2 or later" : "before edge m+3"));
    end
    if (forbidden && result_handshake) begin
      fail($sformatf("m_axis transfer while the core reset is active (%s)", core_in_reset ? "edge n+2 or later" : "before edge m+3"));
    end

    // a stalled result row holds until it is taken
    if (checks_on && result_stalled && !exempt) begin
      if (m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid fell before the transfer");
      end else if (m_axis_tdata !== stalled_data || m_axis_tlast !== stalled_last) begin
        fail("m_axis_tdata or m_axis_tlast changed before the transfer");
      end
    end
    result_stalled = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    stalled_data = m_axis_tdata;
    stalled_last = m_axis_tlast;

    // known control outputs
    if (checks_on && !exempt) begin
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) begin
        fail("s_axis_tready or m_axis_tvalid is unknown");
      end
      if (s_axis_tready !== 1'b1) begin
        tready_low_cycles++;
      end
    end

    // BIST closes admission, and the tables are empty when it opens again
    if (bist_requested && !bist_closed && s_axis_tready !== 1'b1) begin
      bist_closed = 1'b1;
      bist_close_cycle = cycle;
    end else if (bist_requested && bist_closed && s_axis_tready === 1'b1) begin
      bist_requested = 1'b0;
      bist_reopened = 1'b1;
      bist_reopen_cycle = cycle;
      if (model.expected.size() != 0) begin
        fail($sformatf("%0d result rows owed before BIST were not delivered before it ran", model.expected.size()));
        model.expected.delete();
      end
      model.bist_flush();
    end

    if (source_handshake) begin
      if (source_queue.size() == 0) begin
        fail("s_axis transfer with no row offered");
      end else begin
        void'(source_queue.pop_front());
      end
      model.accept(s_axis_tdata, s_axis_tuser);
      rows_accepted++;
      last_accept_cycle = cycle;
      if (measuring) begin
        if (measure_count[s_axis_tuser] == 0) begin
          measure_first[s_axis_tuser] = cycle;
        end
        measure_last[s_axis_tuser] = cycle;
        measure_count[s_axis_tuser]++;
      end
    end

    if (result_handshake) begin
      message = model.take_result(m_axis_tdata, m_axis_tlast);
      checks++;
      if (message != "") begin
        fail(message);
      end
      results_taken++;
      last_result_cycle = cycle;
    end

    // rows and results up to edge n+1 are discarded
    if (core_in_reset && core_reset_edges == 1) begin
      model.functional_reset();
    end

    // sink, which takes nothing before power-on has finished
    if (!checks_on || (sink_stop_after >= 0 && results_taken >= sink_stop_after)) begin
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= (stream_random() % 1000) < sink_ready_permille;
    end

    // source
    if (source_handshake || s_axis_tvalid !== 1'b1) begin
      if (source_queue.size() > 0 && (stream_random() % 1000) >= source_gap_permille) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= source_queue[0].data;
        s_axis_tuser <= source_queue[0].probe;
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= {8{stream_random()}};
        s_axis_tuser <= stream_random() % 2 == 1;
      end
    end

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // pready stays low from pclk edge n+2 of the APB reset
  always @(posedge pclk) begin : apb_edge
    if (!(presetn && por_n)) begin
      apb_reset_edges++;
      if (apb_reset_edges >= 3 && pready === 1'b1) begin
        fail("pready high while the APB reset is active");
      end
    end else begin
      apb_reset_edges = 0;
      if (checks_on && $isunknown(pready)) begin
        fail("pready is unknown");
      end
    end
  end

  // rows
  function automatic logic [ROW_BITS-1:0] random_row();
    logic [ROW_BITS-1:0] row;
    for (int i = 0; i < ROW_BITS / 32; i++) begin
      row[32*i +: 32] = test_random();
    end
    return row;
  endfunction

  function automatic logic [ROW_BITS-1:0] with_column(logic [ROW_BITS-1:0] row, int n, logic [31:0] value);
    logic [ROW_BITS-1:0] result;
    result = row;
    for (int i = 0; i < model.column_width(n); i++) begin
      result[8 * ((model.column_offset(n) + i) % 32) +: 8] = value[8*i +: 8];
    end
    return result;
  endfunction

  // copies the key columns, the residual column included
  function automatic logic [ROW_BITS-1:0] copy_key(logic [ROW_BITS-1:0] row, logic [ROW_BITS-1:0] source);
    logic [ROW_BITS-1:0] result;
    result = row;
    for (int n = 0; n < 4; n++) begin
      if (model.is_equality(n) || model.is_residual(n)) begin
        result = with_column(result, n, model.column_value(source, n));
      end
    end
    return result;
  endfunction

  function automatic logic [ROW_BITS-1:0] copy_equality(logic [ROW_BITS-1:0] row, logic [ROW_BITS-1:0] source);
    logic [ROW_BITS-1:0] result;
    result = row;
    for (int n = 0; n < 4; n++) begin
      if (model.is_equality(n)) begin
        result = with_column(result, n, model.column_value(source, n));
      end
    end
    return result;
  endfunction

  function automatic void send(logic [ROW_BITS-1:0] data, logic probe);
    row_t row;
    row.data = data;
    row.probe = probe;
    source_queue.push_back(row);
  endfunction

  // rows with distinct keys that land in one bucket of one partition
  function automatic void same_bucket_rows(int count);
    int target;
    int tries;
    logic [ROW_BITS-1:0] row;
    bit fresh;
    found_rows.delete();
    row = random_row();
    target = model.row_bucket(row);
    found_rows.push_back(row);
    tries = 0;
    while (found_rows.size() < count && tries < 200000) begin
      row = random_row();
      tries++;
      if (model.row_bucket(row) == target) begin
        fresh = 1'b1;
        foreach (found_rows[i]) begin
          if (model.stored_key(found_rows[i]) == model.stored_key(row)) begin
            fresh = 1'b0;
          end
        end
        if (fresh) begin
          found_rows.push_back(row);
        end
      end
    end
    if (found_rows.size() < count) begin
      fail($sformatf("bench: found only %0d keys for bucket %0d", found_rows.size(), target));
    end
  endfunction

  // A column 1 value whose key hashes differently from the all-zero column 1 in exactly the
  // bits of change, found by elimination over GF(2). CRC differences are linear in the key.
  function automatic logic [31:0] column1_for_hash_change(logic [25:0] change);
    logic [25:0] basis [$];
    logic [31:0] combination [$];
    int pivot [$];
    logic [25:0] effect;
    logic [31:0] chosen;
    logic [31:0] zero_hash;
    logic [31:0] bit_hash;
    logic [25:0] target;
    logic [31:0] solution;
    zero_hash = model.crc32c_key('0);
    solution = '0;
    for (int j = 0; j < 32; j++) begin
      bit_hash = model.crc32c_key(128'h1 << (32 + j));
      effect = bit_hash[25:0] ^ zero_hash[25:0];
      chosen = 32'h1 << j;
      foreach (basis[i]) begin
        if (effect[pivot[i]]) begin
          effect ^= basis[i];
          chosen ^= combination[i];
        end
      end
      if (effect == '0) begin
        if (change == '0 && solution == '0) begin
          solution = chosen;
        end
      end else begin
        for (int b = 0; b < 26; b++) begin
          if (effect[b]) begin
            pivot.push_back(b);
            break;
          end
        end
        basis.push_back(effect);
        combination.push_back(chosen);
      end
    end
    if (change == '0) begin
      check(solution != '0, "bench: no column 1 value leaves the hash unchanged");
      return solution;
    end
    target = change;
    foreach (basis[i]) begin
      if (target[pivot[i]]) begin
        target ^= basis[i];
        solution ^= combination[i];
      end
    end
    check(target == '0, $sformatf("bench: no column 1 value changes the hash by %h", change));
    return solution;
  endfunction

  // configuration words
  function automatic logic [31:0] column_word(bit equality, int width, int offset);
    logic [31:0] word;
    word = '0;
    word[0] = equality;
    word[2:1] = 2'(width - 1);
    word[12:8] = 5'(offset);
    return word;
  endfunction

  function automatic logic [31:0] residual_word(int column, logic [2:0] op);
    logic [31:0] word;
    word = '0;
    word[2:0] = op;
    word[5:4] = 2'(column);
    return word;
  endfunction

  // waits on the core clock
  task automatic wait_cycles(int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_ready(int limit, string what);
    int waited;
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(s_axis_tready === 1'b1, $sformatf("s_axis_tready did not rise within %0d cycles %s", limit, what));
  endtask

  // every offered row taken and every owed row delivered, then the pipeline drains
  task automatic wait_idle(longint limit = 3000);
    longint start;
    start = cycle;
    while (source_queue.size() > 0 || s_axis_tvalid === 1'b1 || model.expected.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit && cycle - last_accept_cycle > limit && cycle - last_result_cycle > limit) begin
        fail($sformatf("stream stopped: %0d rows not taken, %0d result rows not delivered", source_queue.size(), model.expected.size()));
        if (model.expected.size() > 0) begin
          $display("  first row owed: %h last %b", model.expected[0].data, model.expected[0].last);
        end
        source_queue.delete();
        model.expected.delete();
        break;
      end
    end
    wait_cycles(40);
  endtask

  task automatic use_stream(int gap_permille, int ready_permille);
    source_gap_permille = gap_permille;
    sink_ready_permille = ready_permille;
  endtask

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output bit completed);
    int waits;
    completed = 1'b0;
    read_data = '0;
    error = 1'b0;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write ? data : test_random();
    @(posedge pclk);
    penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (!(presetn && por_n)) begin
        break;
      end
      if (pready === 1'b1) begin
        completed = 1'b1;
        read_data = prdata;
        error = pslverr;
        break;
      end
      waits++;
      if (waits > 1000) begin
        fail($sformatf("APB access to %03h got no pready", address));
        break;
      end
    end
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // returns 1 ns into the access phase, so the order of processes at the edge does not matter
  task automatic wait_access_phase();
    do begin
      @(posedge pclk);
      #1.0;
    end while (!(psel === 1'b1 && penable === 1'b1));
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] read_data;
    logic error;
    bit completed;
    apb_access(1'b1, address, data, read_data, error, completed);
    check(completed && error === expect_error,
          $sformatf("write of %h to %03h: pslverr %b, expected %b", data, address, error, expect_error));
    if (completed && error === 1'b0) begin
      model.write_register(address, data);
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    logic error;
    bit completed;
    apb_access(1'b0, address, '0, data, error, completed);
    check(completed && error === expect_error,
          $sformatf("read of %03h: pslverr %b, expected %b", address, error, expect_error));
    check(!completed || expect_error || !$isunknown(data), $sformatf("read of %03h returned unknown bits %h", address, data));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    apb_read(address, data);
    check(data === expected, $sformatf("%s (%03h) reads %h, expected %h", name, address, data, expected));
  endtask

  // back-to-back transfers, each setup phase following the previous transfer's last edge
  task automatic apb_burst();
    int waits;
    @(posedge pclk);
    foreach (burst_address[i]) begin
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= burst_write[i];
      paddr <= burst_address[i];
      pwdata <= burst_data[i];
      @(posedge pclk);
      penable <= 1'b1;
      waits = 0;
      do begin
        @(posedge pclk);
        waits++;
      end while (pready !== 1'b1 && waits < 1000);
      check(pready === 1'b1, $sformatf("burst transfer %0d to %03h got no pready", i, burst_address[i]));
      if (burst_write[i]) begin
        check(pslverr === !hj_ref_model::register_writable(burst_address[i]),
              $sformatf("burst write to %03h: pslverr %b", burst_address[i], pslverr));
        if (pslverr === 1'b0) begin
          model.write_register(burst_address[i], burst_data[i]);
        end
      end else begin
        check(pslverr === !hj_ref_model::register_exists(burst_address[i]),
              $sformatf("burst read of %03h: pslverr %b", burst_address[i], pslverr));
        check(pslverr === 1'b1 || prdata === model.register_value(burst_address[i]),
              $sformatf("burst read of %03h returned %h, expected %h", burst_address[i], prdata, model.register_value(burst_address[i])));
      end
    end
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic configure(logic [31:0] column0, logic [31:0] column1, logic [31:0] column2, logic [31:0] column3,
                           logic [31:0] residual, logic [31:0] payload);
    apb_write(ADDR_COL0, column0);
    apb_write(ADDR_COL0 + 4, column1);
    apb_write(ADDR_COL0 + 8, column2);
    apb_write(ADDR_COL0 + 12, column3);
    apb_write(ADDR_RESIDUAL, residual);
    apb_write(ADDR_PAYLOAD, payload);
  endtask

  task automatic standard_config();
    configure(column_word(1'b1, 4, 0), column_word(1'b1, 2, 4), '0, '0, residual_word(0, OP_NONE), 32'd8);
  endtask

  // the clear takes its slot before pready, so rows offered afterwards see the empty table
  task automatic clear_table();
    apb_write(ADDR_CONTROL, 32'h1);
    model.clear_table();
  endtask

  task automatic clear_counters();
    apb_write(ADDR_CONTROL, 32'h2);
    model.clear_counters();
  endtask

  task automatic check_counters(string when);
    apb_expect(ADDR_ROWS, model.row_count, {"ROWS ", when});
    apb_expect(ADDR_BUILDS, model.build_count, {"BUILDS ", when});
    apb_expect(ADDR_PROBES, model.probe_count, {"PROBES ", when});
    apb_expect(ADDR_MATCHES, model.match_count, {"MATCHES ", when});
    apb_expect(ADDR_RESULTS, model.result_count, {"RESULTS ", when});
    apb_expect(ADDR_DROPPED, model.drop_count, {"DROPPED ", when});
  endtask

  task automatic check_config(string when);
    for (int n = 0; n < 4; n++) begin
      apb_expect(12'(ADDR_COL0 + 4 * n), model.column_register[n], $sformatf("COL%0d %s", n, when));
    end
    apb_expect(ADDR_RESIDUAL, model.residual_register, {"RESIDUAL ", when});
    apb_expect(ADDR_PAYLOAD, model.payload_register, {"PAYLOAD ", when});
  endtask

  // TAP driver: TMS and TDI change on the falling edge, TDO is read before the next rising edge
  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tap_negedge_cycle = cycle;
    tms = tms_value;
    tdi = tdi_value;
    #5.0;
    tdo_value = tdo;
  endtask

  task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // a DR scan from Run-Test/Idle back to it, with update_cycle at the falling edge in Update-DR
  task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out,
                              output longint update_cycle);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    update_cycle = tap_negedge_cycle;
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    tap_shift_ir(code, captured);
    check(captured === 4'b0001, $sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  task automatic read_idcode(string when);
    logic [63:0] data;
    longint unused;
    tap_instruction(IR_IDCODE);
    tap_shift_dr(32, '0, data, unused);
    check(data[31:0] === IDCODE_VALUE, $sformatf("IDCODE %s reads %h, expected %h", when, data[31:0], IDCODE_VALUE));
  endtask

  // One phase of the BIST procedure, row by row, with the capture of its last scan and the falling edge in Update-DR
  task automatic apply_bist_phase(input bist_phase_t phase, output logic [32:0] captured, output longint update_cycle);
    bist_step_t step;
    logic [63:0] data;
    logic [3:0] instruction_captured;
    logic unused;
    captured = '0;
    update_cycle = 0;
    foreach (BIST_SEQUENCE[i]) begin
      step = BIST_SEQUENCE[i];
      if (step.phase != phase) begin
        continue;
      end
      case (step.operation)
        TAP_RESET_PINS: begin
          por_n = 1'b0;
          rst_n = 1'b0;
          presetn = 1'b0;
          trst_n = 1'b0;
          #(step.count * BIST_TCK_PERIOD_NS);
          por_n = 1'b1;
          #3.3;
          rst_n = 1'b1;
          #1.7;
          presetn = 1'b1;
          #2.9;
          trst_n = 1'b1;
        end
        TAP_TRST: begin
          #3.0;
          trst_n = 1'b0;
          #(step.count * BIST_TCK_PERIOD_NS);
          trst_n = 1'b1;
        end
        TAP_TMS_RESET: begin
          repeat (step.count) begin
            tap_step(1'b1, 1'b0, unused);
          end
        end
        TAP_IDLE: begin
          repeat (step.count) begin
            tap_step(1'b0, 1'b0, unused);
          end
        end
        TAP_IR: begin
          tap_shift_ir(step.tdi[3:0], instruction_captured);
          captured = 33'(instruction_captured);
        end
        default: begin
          tap_shift_dr(int'(step.count), 64'(step.tdi), data, update_cycle);
          captured = data[32:0];
        end
      endcase
      if (step.check_tdo) begin
        check(captured === step.tdo, $sformatf("%s: %s captured %h, expected %h", phase.name(), step.operation.name(),
                                               captured, step.tdo));
      end
    end
  endtask

  task automatic tap_reset_by_tms();
    logic [32:0] unused_capture;
    longint unused_cycle;
    apply_bist_phase(BIST_CLEAR, unused_capture, unused_cycle);
  endtask

  task automatic read_mbist_status(output logic [32:0] status);
    longint unused;
    apply_bist_phase(BIST_READ, status, unused);
  endtask

  task automatic start_bist(output longint update_cycle);
    logic [32:0] captured;
    longint unused;
    apply_bist_phase(BIST_LOAD_CTRL, captured, unused);
    bist_closed = 1'b0;
    bist_reopened = 1'b0;
    apply_bist_phase(BIST_START, captured, update_cycle);
    bist_requested = 1'b1;
  endtask

  task automatic wait_bist_done(output logic [32:0] status);
    logic [32:0] unused_capture;
    longint unused_cycle;
    int polls;
    polls = 0;
    read_mbist_status(status);
    while (!(status[0] === 1'b1 && status[1] === 1'b0) && polls < BIST_POLLS) begin
      apply_bist_phase(BIST_WAIT, unused_capture, unused_cycle);
      read_mbist_status(status);
      polls++;
    end
    check(status[0] === 1'b1 && status[1] === 1'b0, $sformatf("BIST not done: MBIST_STATUS %h", status));
  endtask

  // stuck-bit plusargs, matched to macro IDs the way the macro models match their own paths
  function automatic string normalized(string text);
    string result;
    byte c;
    result = "";
    for (int i = 0; i < text.len(); i++) begin
      c = text[i];
      if (c >= "A" && c <= "Z") begin
        c = c + 8'd32;
      end
      if ((c >= "a" && c <= "z") || (c >= "0" && c <= "9")) begin
        result = $sformatf("%s%c", result, c);
      end
    end
    return result;
  endfunction

  function automatic bit contains(string text, string part);
    if (part.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string macro_path(int macro);
    if (macro < 32) begin
      return $sformatf("u_part%0d.g_slot[%0d].%s.u_macro", macro / 8, macro % 4, macro % 8 < 4 ? "u_key_ram" : "u_payload_ram");
    end
    if (macro < 36) begin
      return $sformatf("u_staging.g_lane[%0d].u_ram.u_macro", macro - 32);
    end
    return $sformatf("u_queue.g_lane[%0d].u_ram.u_macro", macro - 36);
  endfunction

  function automatic void add_stuck_plusarg(string text);
    int comma [$];
    string path;
    string address_text;
    int address;
    int bit_index;
    int value;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ",") begin
        comma.push_back(i);
      end
    end
    if (comma.size() != 3) begin
      fail($sformatf("bench: stuck plusarg %s is not PATH,ADDR,BIT,VALUE", text));
      return;
    end
    path = text.substr(0, comma[0] - 1);
    address_text = text.substr(comma[0] + 1, comma[1] - 1);
    address = address_text[0] == "-" ? -address_text.substr(1, address_text.len() - 1).atoi() : address_text.atoi();
    bit_index = text.substr(comma[1] + 1, comma[2] - 1).atoi();
    value = text.substr(comma[2] + 1, text.len() - 1).atoi();
    for (int macro = 0; macro < MACROS; macro++) begin
      if (contains(normalized({"hj_engine_tb.dut.", macro_path(macro)}), normalized(path))) begin
        march.add_stuck(macro, address, bit_index, value != 0);
        $display("stuck bit: macro %0d address %0d bit %0d value %0d", macro, address, bit_index, value != 0);
      end
    end
  endfunction

  function automatic void read_stuck_plusargs();
    string text;
    if ($value$plusargs("stuck0=%s", text)) add_stuck_plusarg(text);
    if ($value$plusargs("stuck1=%s", text)) add_stuck_plusarg(text);
    if ($value$plusargs("stuck2=%s", text)) add_stuck_plusarg(text);
    if ($value$plusargs("stuck3=%s", text)) add_stuck_plusarg(text);
    march.predict();
  endfunction

  // power-on: every reset low, then released one after another
  task automatic power_on();
    logic [32:0] unused_capture;
    longint unused_cycle;
    apply_bist_phase(BIST_POWER_ON, unused_capture, unused_cycle);
    wait_ready(200, "after power-on");
    checks_on = 1'b1;
    apply_bist_phase(BIST_TO_IDLE, unused_capture, unused_cycle);
  endtask

  // builds then probes back to back with every row taken at once
  task automatic test_workload();
    logic [ROW_BITS-1:0] built [$];
    logic [ROW_BITS-1:0] row;
    longint rate [2];

    begin_group("workload configuration");
    configure(column_word(1'b1, 4, 0), column_word(1'b1, 2, 6), column_word(1'b0, 3, 12), column_word(1'b0, 4, 20),
              residual_word(3, OP_GE), 32'd28);
    end_group();

    begin_group("workload rates");
    for (int i = 0; i < 1536; i++) begin
      row = random_row();
      built.push_back(row);
      send(row, 1'b0);
    end
    for (int i = 0; i < 2048; i++) begin
      if (random_below(100) < 80) begin
        row = copy_equality(random_row(), built[random_below(built.size())]);
      end else begin
        row = random_row();
      end
      send(row, 1'b1);
    end
    measure_count[0] = 0;
    measure_count[1] = 0;
    measuring = 1'b1;
    wait_idle();
    measuring = 1'b0;
    for (int i = 0; i < 2; i++) begin
      rate[i] = measure_count[i] == 0 ? 0 : 1000 * measure_count[i] / (measure_last[i] - measure_first[i] + 1);
    end
    $display("FIGURE build_rate_permille %0d", rate[0]);
    $display("FIGURE probe_rate_permille %0d", rate[1]);
    check(rate[0] >= 1000, $sformatf("build rate %0d permille, rows %0d in cycles %0d to %0d", rate[0], measure_count[0], measure_first[0], measure_last[0]));
    check(rate[1] >= 1000, $sformatf("probe rate %0d permille, rows %0d in cycles %0d to %0d", rate[1], measure_count[1], measure_first[1], measure_last[1]));
    $display("workload: %0d builds (%0d dropped), %0d probes, %0d result rows", model.build_count, model.drop_count, model.probe_count, model.result_count);
    end_group();

    begin_group("workload counters");
    check_counters("after the workload");
    end_group();
  endtask

  // one probe at a time to each partition with nothing in flight
  task automatic test_latency();
    logic [ROW_BITS-1:0] built [4];
    bit found [4];
    logic [ROW_BITS-1:0] row;
    int partition;
    int remaining;
    longint accepted;
    longint taken;
    longint accept_cycle;
    longint latency;
    longint worst;

    begin_group("latency");
    standard_config();
    remaining = 4;
    found = '{default: 1'b0};
    while (remaining > 0) begin
      row = random_row();
      partition = model.row_bucket(row) % 4;
      if (!found[partition]) begin
        found[partition] = 1'b1;
        built[partition] = row;
        send(row, 1'b0);
        remaining--;
      end
    end
    wait_idle();

    worst = 0;
    for (int p = 0; p < 4; p++) begin
      accepted = rows_accepted;
      taken = results_taken;
      send(copy_key(random_row(), built[p]), 1'b1);
      while (rows_accepted == accepted) begin
        @(posedge clk);
      end
      accept_cycle = last_accept_cycle;
      while (results_taken == taken && cycle - accept_cycle < 100) begin
        @(posedge clk);
      end
      latency = results_taken == taken ? 100 : last_result_cycle - accept_cycle;
      $display("latency to partition %0d: %0d cycles", p, latency);
      check(latency <= 18, $sformatf("probe latency to partition %0d is %0d cycles, limit 18 (specified 17)", p, latency));
      worst = latency > worst ? latency : worst;
      wait_idle();
    end
    $display("FIGURE probe_latency_cycles %0d", worst);
    end_group();
  endtask

  // probes matching several slots back to back
  task automatic test_multimatch();
    logic [ROW_BITS-1:0] keys [10];
    int copies [10];
    int order [$];
    logic [ROW_BITS-1:0] row;

    begin_group("multimatch builds");
    configure(column_word(1'b1, 4, 0), column_word(1'b1, 1, 4), '0, '0, '0, 32'd8);
    copies = '{3, 1, 4, 2, 1, 1, 1, 1, 1, 1};
    foreach (keys[k]) begin
      keys[k] = random_row();
    end
    for (int round = 0; round < 4; round++) begin
      foreach (keys[k]) begin
        if (copies[k] > round) begin
          send(copy_key(random_row(), keys[k]), 1'b0);
        end
      end
    end
    wait_idle();
    end_group();

    // A matches three slots, B one, C four, then single and zero matches
    begin_group("multimatch back to back");
    order = '{0, 1, 2, 4, -1, 5, -1, 2, 0, 1, 3, 3, 2, 2, 0};
    foreach (order[i]) begin
      row = order[i] < 0 ? random_row() : copy_key(random_row(), keys[order[i]]);
      send(row, 1'b1);
    end
    wait_idle();
    end_group();

    begin_group("multimatch with gaps and stalls");
    use_stream(100, 600);
    for (int i = 0; i < 300; i++) begin
      int k;
      k = random_below(12) - 2;
      row = k < 0 ? random_row() : copy_key(random_row(), keys[k]);
      send(row, 1'b1);
      if (random_below(10) == 0) begin
        send(copy_key(random_row(), keys[4 + random_below(6)]), 1'b0);
      end
    end
    wait_idle();
    use_stream(0, 1000);
    check_counters("after multimatch");
    end_group();
  endtask

  // every operator on every column position, values differing only in the residual column
  task automatic test_residual();
    logic [31:0] build_values [4];
    logic [31:0] probe_values [8];
    logic [31:0] largest;
    logic [ROW_BITS-1:0] base;
    logic [2:0] byte_ops [3];
    int steering;

    byte_ops = '{OP_LT, OP_LE, OP_GT};

    for (int column = 0; column < 4; column++) begin
      begin_group($sformatf("residual on column %0d", column));
      wait_idle();
      configure(column_word(1'b1, 1, 0), column_word(1'b1, 2, 8), column_word(1'b1, 3, 16), column_word(1'b1, 4, 24),
                residual_word(column, OP_NONE), 32'd28);
      largest = column == 3 ? 32'hFFFF_FFFF : (32'h1 << (8 * (column + 1))) - 1;
      build_values = '{32'd5, 32'd10, 32'd20, largest};
      probe_values = '{32'd10, 32'd5, 32'd20, largest, 32'd0, 32'd11, 32'd9, largest - 1};
      for (int op = 0; op < 8; op++) begin
        for (int equality = 0; equality < 2; equality++) begin
          wait_idle();
          apb_write(12'(ADDR_COL0 + 4 * column), column_word(equality == 1, column + 1, 8 * column));
          apb_write(ADDR_RESIDUAL, residual_word(column, 3'(op)));
          clear_table();
          base = random_row();
          foreach (build_values[i]) begin
            send(with_column(base, column, build_values[i]), 1'b0);
          end
          foreach (probe_values[i]) begin
            send(with_column(base, column, probe_values[i]), 1'b1);
          end
        end
      end
      wait_idle();
      end_group();
    end

    // Every slot holds the same key of all ones or all zeros but in one steering column, which
    // picks the partition, so each byte compare of each slot sees equal bytes with every bit set
    // and every bit clear, and bytes one bit apart.
    for (int column = 0; column < 4; column++) begin
      begin_group($sformatf("byte compare in every slot, residual on column %0d", column));
      wait_idle();
      configure(column_word(1'b1, 4, 0), column_word(1'b1, 4, 4), column_word(1'b1, 4, 8), column_word(1'b1, 4, 12),
                residual_word(column, byte_ops[0]), 32'd16);
      steering = (column + 1) % 4;
      for (int partition = 0; partition < 4; partition++) begin
        for (int ones = 1; ones >= 0; ones--) begin
          wait_idle();
          clear_table();
          do begin
            base = random_row();
            base[127:0] = ones == 1 ? '1 : '0;
            base[32*steering +: 32] = test_random();
          end while (model.row_bucket(base) % 4 != partition);
          repeat (SLOTS) begin
            send(copy_key(random_row(), base), 1'b0);
          end
          foreach (byte_ops[i]) begin
            wait_idle();
            apb_write(ADDR_RESIDUAL, residual_word(column, byte_ops[i]));
            send(copy_key(random_row(), base), 1'b1);
            for (int j = 0; j < 32; j++) begin
              send(with_column(copy_key(random_row(), base), column, model.column_value(base, column) ^ (32'h1 << j)), 1'b1);
            end
          end
        end
      end
      wait_idle();
      end_group();
    end
  endtask

  // more builds than slots in one bucket, keys of 1 to 4 bytes at wrapping offsets
  task automatic test_full_buckets();
    logic [ROW_BITS-1:0] row;
    logic [31:0] dropped_before;
    logic [31:0] matches_before;
    logic [31:0] value;

    for (int variant = 0; variant < 3; variant++) begin
      begin_group($sformatf("full bucket, layout %0d", variant));
      wait_idle();
      case (variant)
        0: configure(column_word(1'b1, 2, 31), column_word(1'b1, 3, 1), column_word(1'b0, 4, 10), column_word(1'b1, 4, 27),
                     residual_word(0, OP_NONE), 32'd30);
        1: configure(column_word(1'b1, 4, 1), column_word(1'b1, 1, 16), column_word(1'b1, 2, 23), column_word(1'b1, 3, 30),
                     residual_word(1, OP_LE), 32'd13);
        default: configure('0, '0, column_word(1'b1, 1, 7), '0, residual_word(2, 3'd6), 32'd31);
      endcase
      clear_table();
      dropped_before = model.drop_count;
      if (variant < 2) begin
        same_bucket_rows(6);
      end else begin
        row = random_row();
        found_rows.delete();
        repeat (6) begin
          found_rows.push_back(copy_key(random_row(), row));
        end
      end
      foreach (found_rows[i]) begin
        send(found_rows[i], 1'b0);
      end
      send(copy_key(random_row(), found_rows[0]), 1'b0);
      foreach (found_rows[i]) begin
        send(copy_key(random_row(), found_rows[i]), 1'b1);
      end
      wait_idle();
      check(model.drop_count - dropped_before == 3, $sformatf("bench: model dropped %0d builds, expected 3", model.drop_count - dropped_before));
      apb_expect(ADDR_DROPPED, model.drop_count, "DROPPED");
      apb_expect(ADDR_BUILDS, model.build_count, "BUILDS");
      end_group();
    end

    // The key compare alone cannot tell such rows apart, because the probe leaves column 1 out.
    begin_group("tag compare after a configuration change");
    wait_idle();
    configure(column_word(1'b1, 4, 0), column_word(1'b1, 4, 4), '0, '0, residual_word(0, OP_NONE), 32'd8);
    clear_table();
    matches_before = model.match_count;
    found_rows.delete();
    for (int k = 0; k <= 16; k++) begin
      value = column1_for_hash_change(k < 16 ? 26'h1 << (10 + k) : '0);
      row = with_column(with_column(random_row(), 0, test_random()), 1, value);
      found_rows.push_back(row);
      send(row, 1'b0);
    end
    wait_idle();
    apb_write(ADDR_COL0 + 4, column_word(1'b0, 4, 4));
    foreach (found_rows[i]) begin
      send(copy_key(random_row(), found_rows[i]), 1'b1);
    end
    wait_idle();
    check(model.match_count - matches_before == 1, $sformatf("bench: model found %0d matches, expected only the equal tag", model.match_count - matches_before));
    end_group();

    begin_group("build and probe order in one bucket");
    clear_table();
    row = random_row();
    for (int i = 0; i < 5; i++) begin
      send(copy_key(random_row(), row), 1'b1);
      send(copy_key(random_row(), row), 1'b0);
    end
    send(copy_key(random_row(), row), 1'b1);
    wait_idle();
    end_group();
  endtask

  // result stream stalls: random, long and with the queue full
  task automatic test_backpressure();
    logic [ROW_BITS-1:0] full_keys [8];
    logic [ROW_BITS-1:0] single_keys [16];
    logic [ROW_BITS-1:0] row;
    longint accepted;

    begin_group("backpressure builds");
    standard_config();
    foreach (full_keys[k]) begin
      full_keys[k] = random_row();
      repeat (4) begin
        send(copy_key(random_row(), full_keys[k]), 1'b0);
      end
    end
    foreach (single_keys[k]) begin
      single_keys[k] = random_row();
      send(copy_key(random_row(), single_keys[k]), 1'b0);
    end
    wait_idle();
    end_group();

    begin_group("backpressure random");
    use_stream(200, 500);
    for (int i = 0; i < 300; i++) begin
      case (random_below(3))
        0: row = copy_key(random_row(), full_keys[random_below(8)]);
        1: row = copy_key(random_row(), single_keys[random_below(16)]);
        default: row = random_row();
      endcase
      send(row, 1'b1);
    end
    wait_idle();
    end_group();

    // hold m_axis_tready low until the queue is full and nothing moves
    begin_group("backpressure queue full");
    use_stream(0, 0);
    for (int i = 0; i < 60; i++) begin
      send(copy_key(random_row(), full_keys[random_below(8)]), 1'b1);
    end
    wait_cycles(1000);
    accepted = rows_accepted;
    wait_cycles(300);
    check(rows_accepted == accepted, $sformatf("%0d rows accepted while the queue was full and stalled", rows_accepted - accepted));
    check(s_axis_tready === 1'b0, "s_axis_tready high with the result queue full and stalled");
    check(m_axis_tvalid === 1'b1, "m_axis_tvalid low with result rows owed");
    $display("stalled: %0d of 60 probes taken, %0d result rows owed", 60 - source_queue.size(), model.expected.size());
    end_group();

    begin_group("backpressure release");
    for (int burst = 0; burst < 6; burst++) begin
      sink_ready_permille = 1000;
      wait_cycles(1 + random_below(20));
      sink_ready_permille = 0;
      wait_cycles(50 + random_below(200));
    end
    use_stream(50, 300);
    for (int i = 0; i < 40; i++) begin
      send(copy_key(random_row(), full_keys[random_below(8)]), 1'b1);
    end
    wait_idle();
    use_stream(0, 1000);
    check_counters("after backpressure");
    end_group();
  endtask

  // registers, counters and table clears
  task automatic test_apb();
    logic [11:0] unmapped [7];
    logic [11:0] read_only [8];
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic [ROW_BITS-1:0] keys [8];
    logic [ROW_BITS-1:0] more_keys [4];
    logic [ROW_BITS-1:0] late_keys [4];
    logic [ROW_BITS-1:0] row;
    logic [ROW_BITS-1:0] stalled_key;
    logic [ROW_BITS-1:0] fresh_key;
    longint accepted;
    longint low_before;

    begin_group("registers after reset");
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(ADDR_CONTROL, '0, "CONTROL");
    apb_expect(ADDR_STATUS, '0, "STATUS");
    check_config("after reset");
    check_counters("after reset");
    end_group();

    begin_group("register read and write");
    for (int n = 0; n < 4; n++) begin
      apb_write(12'(ADDR_COL0 + 4 * n), 32'hFFFF_FFFF);
      apb_expect(12'(ADDR_COL0 + 4 * n), COLUMN_MASK, $sformatf("COL%0d after all ones", n));
    end
    apb_write(ADDR_RESIDUAL, 32'hFFFF_FFFF);
    apb_expect(ADDR_RESIDUAL, RESIDUAL_MASK, "RESIDUAL after all ones");
    apb_write(ADDR_PAYLOAD, 32'hFFFF_FFFF);
    apb_expect(ADDR_PAYLOAD, PAYLOAD_MASK, "PAYLOAD after all ones");
    for (int i = 0; i < 6; i++) begin
      apb_write(12'(ADDR_COL0 + 4 * random_below(4)), test_random());
      apb_write(ADDR_RESIDUAL, test_random());
      apb_write(ADDR_PAYLOAD, test_random());
      check_config("after random writes");
    end
    apb_expect(ADDR_CONTROL, '0, "CONTROL after writes");
    end_group();

    begin_group("unmapped and read-only addresses");
    unmapped = '{12'h00C, 12'h028, 12'h03C, 12'h058, 12'h100, 12'hFFC, 12'h012};
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_ROWS, ADDR_BUILDS, ADDR_PROBES, ADDR_MATCHES, ADDR_RESULTS, ADDR_DROPPED};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1'b1);
      apb_write(unmapped[i], test_random(), 1'b1);
    end
    foreach (read_only[i]) begin
      apb_write(read_only[i], 32'hFFFF_FFFF, 1'b1);
    end
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    check_config("after writes to unmapped and read-only addresses");
    check_counters("after writes to read-only counters");
    end_group();

    begin_group("back-to-back transfers");
    burst_write = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    burst_address = '{ADDR_COL0, ADDR_COL0, ADDR_COL0 + 4, ADDR_COL0 + 4, ADDR_ID, ADDR_PAYLOAD, ADDR_PAYLOAD, 12'h030,
                      ADDR_RESIDUAL, ADDR_ID, ADDR_COL0, ADDR_RESIDUAL, ADDR_RESIDUAL};
    burst_data.delete();
    foreach (burst_address[i]) begin
      burst_data.push_back(test_random());
    end
    apb_burst();
    check_config("after back-to-back transfers");
    end_group();

    begin_group("counters after traffic");
    wait_idle();
    standard_config();
    foreach (keys[k]) begin
      keys[k] = random_row();
      repeat (1 + random_below(4)) begin
        send(copy_key(random_row(), keys[k]), 1'b0);
      end
    end
    same_bucket_rows(6);
    foreach (found_rows[i]) begin
      send(found_rows[i], 1'b0);
    end
    use_stream(100, 700);
    for (int i = 0; i < 300; i++) begin
      row = random_below(4) == 0 ? random_row() : copy_key(random_row(), keys[random_below(8)]);
      send(row, 1'b1);
    end
    wait_idle();
    use_stream(0, 1000);
    check(model.drop_count >= 2, "bench: no build was dropped");
    check_counters("after traffic");
    end_group();

    // a counter read returns its value at one edge inside the access
    begin_group("counter read while counting");
    for (int i = 0; i < 3000; i++) begin
      row = random_below(2) == 0 ? random_row() : copy_key(random_row(), keys[random_below(8)]);
      send(row, random_below(3) != 0);
    end
    wait_cycles(200);
    for (int i = 0; i < 3; i++) begin
      logic [11:0] address;
      address = i == 0 ? ADDR_ROWS : (i == 1 ? ADDR_PROBES : ADDR_RESULTS);
      low = model.register_value(address);
      wait_cycles(20);
      apb_read(address, data);
      high = model.register_value(address);
      check(data >= low && data <= high, $sformatf("counter %03h read %0d while counting, expected %0d to %0d", address, data, low, high));
      check(high > low, "bench: counter did not move during the read");
    end
    wait_idle();
    check_counters("after counting");
    clear_counters();
    check_counters("after CLEAR_COUNTERS");
    end_group();

    begin_group("STATUS.BUSY");
    use_stream(0, 0);
    send(copy_key(random_row(), keys[0]), 1'b1);
    wait_cycles(60);
    apb_expect(ADDR_STATUS, 32'h1, "STATUS with a result row owed");
    use_stream(0, 1000);
    wait_idle();
    apb_expect(ADDR_STATUS, 32'h0, "STATUS when idle");
    end_group();

    // nothing else closes admission here, so the clear's slot is the only low cycle
    begin_group("CLEAR_TABLE on an idle engine");
    low_before = tready_low_cycles;
    clear_table();
    wait_cycles(20);
    check(tready_low_cycles - low_before <= 1,
          $sformatf("s_axis_tready was low for %0d cycles around one table clear", tready_low_cycles - low_before));
    end_group();

    // rows accepted before the clear use the old table, rows offered after pready the empty one
    begin_group("CLEAR_TABLE with rows in flight");
    foreach (more_keys[k]) begin
      more_keys[k] = random_row();
    end
    foreach (keys[k]) begin
      send(copy_key(random_row(), keys[k]), 1'b1);
    end
    foreach (more_keys[k]) begin
      send(copy_key(random_row(), more_keys[k]), 1'b0);
      send(copy_key(random_row(), more_keys[k]), 1'b1);
    end
    accepted = rows_accepted + longint'(source_queue.size());
    while (rows_accepted < accepted) begin
      @(posedge clk);
    end
    // probes of unknown keys give no row on either side of the clear, so they may pass it
    for (int i = 0; i < 40; i++) begin
      send(random_row(), 1'b1);
    end
    clear_table();
    foreach (late_keys[k]) begin
      late_keys[k] = random_row();
      send(copy_key(random_row(), late_keys[k]), 1'b0);
    end
    foreach (keys[k]) begin
      send(copy_key(random_row(), keys[k]), 1'b1);
    end
    foreach (more_keys[k]) begin
      send(copy_key(random_row(), more_keys[k]), 1'b1);
    end
    foreach (late_keys[k]) begin
      send(copy_key(random_row(), late_keys[k]), 1'b1);
    end
    wait_idle();
    check_counters("after CLEAR_TABLE in flight");
    end_group();

    begin_group("CLEAR_TABLE with admission closed");
    clear_table();
    stalled_key = random_row();
    fresh_key = random_row();
    repeat (4) begin
      send(copy_key(random_row(), stalled_key), 1'b0);
    end
    wait_idle();
    use_stream(0, 0);
    for (int i = 0; i < 48; i++) begin
      send(copy_key(random_row(), stalled_key), 1'b1);
    end
    accepted = rows_accepted;
    wait_cycles(400);
    while (rows_accepted != accepted) begin
      accepted = rows_accepted;
      wait_cycles(100);
    end
    check(s_axis_tready === 1'b0 && s_axis_tvalid === 1'b1, "admission did not close with the consumer stalled");
    $display("admission closed with %0d rows owed, %0d probes waiting", model.expected.size(), source_queue.size());
    clear_table();
    send(copy_key(random_row(), fresh_key), 1'b0);
    send(copy_key(random_row(), fresh_key), 1'b1);
    send(copy_key(random_row(), stalled_key), 1'b1);
    wait_cycles(100);
    use_stream(0, 1000);
    wait_idle();
    check_counters("after CLEAR_TABLE with admission closed");
    end_group();
  endtask

  // one build of each of eight new keys
  task automatic build_keys();
    foreach (traffic_keys[k]) begin
      traffic_keys[k] = random_row();
      send(copy_key(random_row(), traffic_keys[k]), 1'b0);
    end
    wait_idle();
  endtask

  // builds of known keys, probes that match and probes that miss
  function automatic void start_traffic(int count);
    for (int i = 0; i < count; i++) begin
      case (random_below(4))
        0: send(copy_key(random_row(), traffic_keys[random_below(8)]), 1'b0);
        1: send(random_row(), 1'b1);
        default: send(copy_key(random_row(), traffic_keys[random_below(8)]), 1'b1);
      endcase
    end
  endfunction

  // builds of new keys and probes matching one row at most, which never close admission
  function automatic void start_single_traffic(int count);
    for (int i = 0; i < count; i++) begin
      if (random_below(4) == 0) begin
        send(random_row(), 1'b0);
      end else begin
        send(copy_key(random_row(), traffic_keys[random_below(8)]), 1'b1);
      end
    end
  endfunction

  // the row on s_axis is held through the reset and must be taken soon after
  task automatic offer_across_reset(string name);
    longint accepted;
    accepted = rows_accepted;
    wait_cycles(2);
    while (rows_accepted == accepted && cycle - core_release_cycle < 20) begin
      @(posedge clk);
    end
    check(rows_accepted > accepted, $sformatf("no row taken within 20 cycles after %s", name));
    $display("%s: first row after release taken at edge m+%0d", name, last_accept_cycle - core_release_cycle);
  endtask

  task automatic test_resets();
    logic [31:0] read_data;
    logic [63:0] dr_data;
    logic [3:0] captured;
    logic error;
    logic write_error;
    bit completed;
    longint unused;

    // rst_n alone in traffic
    begin_group("rst_n in traffic");
    standard_config();
    build_keys();
    use_stream(100, 700);
    start_traffic(600);
    wait_cycles(150);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    wait_cycles(4);
    while (source_queue.size() > 1) begin
      void'(source_queue.pop_back());
    end
    wait_cycles(20);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    offer_across_reset("rst_n");
    wait_idle();
    check_config("after rst_n");
    check_counters("after rst_n");
    standard_config();
    build_keys();
    start_traffic(200);
    wait_idle();
    end_group();

    // the request is seen while the reset is active: error and no action
    begin_group("APB write during rst_n");
    use_stream(0, 1000);
    wait_idle();
    #(period_ns * 0.3);
    rst_n = 1'b0;
    #5.0;
    apb_access(1'b1, ADDR_COL0, 32'h0000_1F07, read_data, error, completed);
    check(completed && error === 1'b1, $sformatf("write during rst_n: completed %b pslverr %b, expected an error", completed, error));
    #(period_ns * 0.4);
    rst_n = 1'b1;
    apb_access(1'b0, ADDR_COL0, '0, read_data, error, completed);
    check(completed && (error === 1'b1 || read_data === '0), $sformatf("first read after rst_n: pslverr %b data %h", error, read_data));
    apb_expect(ADDR_COL0, '0, "COL0 after a write during rst_n");
    end_group();

    begin_group("APB read during rst_n");
    apb_write(ADDR_COL0 + 4, column_word(1'b1, 3, 9));
    #(period_ns * 0.3);
    rst_n = 1'b0;
    #5.0;
    apb_access(1'b0, ADDR_COL0 + 4, '0, read_data, error, completed);
    check(completed && error === 1'b1 && read_data === '0,
          $sformatf("read during rst_n: completed %b pslverr %b data %h, expected an error with data 0", completed, error, read_data));
    #(period_ns * 0.4);
    rst_n = 1'b1;
    apb_expect(ADDR_COL0 + 4, '0, "COL1 after rst_n");
    end_group();

    // A 15 ns pulse inside an open write. The write may act or fail, but an error must mean no action.
    begin_group("rst_n pulse in an open APB write");
    fork
      apb_access(1'b1, ADDR_COL0 + 8, 32'h0000_0305, read_data, error, completed);
      begin
        wait_access_phase();
        rst_n = 1'b0;
        #15.0;
        rst_n = 1'b1;
      end
    join
    check(completed, "write with an rst_n pulse did not complete");
    write_error = error;
    apb_access(1'b0, ADDR_COL0 + 8, '0, read_data, error, completed);
    check(completed && (error === 1'b1 || read_data === '0 || read_data === 32'h0000_0305),
          $sformatf("first read after the pulse: pslverr %b data %h", error, read_data));
    apb_read(ADDR_COL0 + 8, read_data);
    $display("write with an rst_n pulse completed with pslverr %b, COL2 reads %h afterwards", write_error, read_data);
    check(read_data === '0 || (read_data === 32'h0000_0305 && write_error === 1'b0),
          $sformatf("COL2 reads %h after a write that completed with pslverr %b", read_data, write_error));
    model.write_register(ADDR_COL0 + 8, read_data);
    apb_write(ADDR_COL0 + 8, 32'h0000_0A03);
    apb_expect(ADDR_COL0 + 8, 32'h0000_0A03, "COL2 written after the pulse");
    end_group();

    // A clear that reported an error must not act after the reset, so builds taken at once survive.
    begin_group("rst_n pulse in an open CLEAR_TABLE write");
    use_stream(0, 1000);
    fork
      apb_access(1'b1, ADDR_CONTROL, 32'h1, read_data, error, completed);
      begin
        wait_access_phase();
        rst_n = 1'b0;
        repeat (3) begin
          send(random_row(), 1'b0);
        end
        #15.0;
        rst_n = 1'b1;
      end
    join
    check(completed, "CLEAR_TABLE write with an rst_n pulse did not complete");
    $display("CLEAR_TABLE write with an rst_n pulse completed with pslverr %b", error);
    wait_idle();
    if (error === 1'b1) begin
      send(random_row(), 1'b1);
      wait_idle();
      check(model.result_count > 0, "bench: no build of the all-zero key was expected");
    end else begin
      clear_table();
    end
    end_group();

    // presetn alone, with an access open and rows flowing
    begin_group("presetn in traffic");
    standard_config();
    build_keys();
    use_stream(100, 700);
    start_traffic(400);
    wait_cycles(100);
    fork
      apb_access(1'b0, ADDR_ROWS, '0, read_data, error, completed);
      begin
        wait_access_phase();
        presetn = 1'b0;
      end
    join
    check(!completed, "the access open when presetn fell completed");
    #40.0;
    presetn = 1'b1;
    apb_expect(ADDR_COL0 + 4, column_word(1'b1, 2, 4), "COL1 in the first access after presetn");
    wait_idle();
    check_counters("after presetn");
    end_group();

    // trst_n alone in the middle of an instruction scan
    begin_group("trst_n in traffic");
    start_traffic(400);
    fork
      tap_shift_ir(IR_MBIST_STATUS, captured);
      begin
        repeat (6) begin
          @(negedge tck);
        end
        #3.0;
        trst_n = 1'b0;
      end
    join
    #60.0;
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, dr_data[0]);
    tap_shift_dr(32, '0, dr_data, unused);
    check(dr_data[31:0] === IDCODE_VALUE, $sformatf("IDCODE in the first scan after trst_n reads %h", dr_data[31:0]));
    wait_idle();
    check_counters("after trst_n");
    end_group();

    // por_n resets every domain; a row, an APB access and a TAP scan follow at once
    begin_group("por_n in traffic");
    start_traffic(600);
    wait_cycles(200);
    fork
      apb_access(1'b0, ADDR_ROWS, '0, read_data, error, completed);
      begin
        wait_access_phase();
        por_n = 1'b0;
      end
    join
    wait_cycles(4);
    while (source_queue.size() > 1) begin
      void'(source_queue.pop_back());
    end
    #100.0;
    por_n = 1'b1;
    fork
      offer_across_reset("por_n");
      begin
        apb_access(1'b0, ADDR_ID, '0, read_data, error, completed);
        check(completed && (error === 1'b1 || read_data === ID_VALUE),
              $sformatf("first access after por_n: completed %b pslverr %b data %h", completed, error, read_data));
        $display("first access after por_n completed with pslverr %b", error);
      end
      begin
        tap_step(1'b0, 1'b0, dr_data[0]);
        tap_shift_dr(32, '0, dr_data, unused);
        check(dr_data[31:0] === IDCODE_VALUE, $sformatf("IDCODE in the first scan after por_n reads %h", dr_data[31:0]));
      end
    join
    wait_idle();
    apb_expect(ADDR_ID, ID_VALUE, "ID after por_n");
    check_config("after por_n");
    check_counters("after por_n");
    read_mbist_status(dr_data[32:0]);
    check(dr_data[32:0] === '0, $sformatf("MBIST_STATUS after por_n reads %h, expected 0", dr_data[32:0]));
    standard_config();
    build_keys();
    use_stream(0, 1000);
    start_traffic(200);
    wait_idle();
    check_counters("after traffic following por_n");
    end_group();
  endtask

  task automatic test_bist();
    logic [ROW_BITS-1:0] triple;
    logic [ROW_BITS-1:0] late;
    logic [32:0] status;
    logic [63:0] dr_data;
    longint update_cycle;
    longint second_update;
    longint low_before;
    longint taken;
    longint cycles;

    begin_group("BIST on an idle engine");
    standard_config();
    build_keys();
    start_bist(update_cycle);
    while (!bist_closed && cycle - update_cycle < 200) begin
      @(posedge clk);
    end
    check(bist_closed, "s_axis_tready did not fall after the BIST command");

    // BUSY may show the flush that starts the run, so only the BIST bit is checked here
    apb_read(ADDR_STATUS, status[31:0]);
    check(status[31:1] === 31'h1, $sformatf("STATUS during BIST reads %h, expected BIST set", status[31:0]));
    while (!bist_reopened && cycle - update_cycle < 25000) begin
      @(posedge clk);
    end
    cycles = bist_reopen_cycle - update_cycle;
    check(bist_reopened, "s_axis_tready did not rise within 25000 cycles of the BIST command");
    $display("FIGURE bist_cycles %0d", cycles);
    check(cycles <= 20000, $sformatf("BIST took %0d cycles, limit 20000", cycles));

    // ten operations a word over the partitions' 256 words, plus the flush and the TAP crossing
    check(cycles >= 2560 && cycles <= 2700, $sformatf("BIST on an idle engine took %0d cycles, expected about 2600", cycles));
    read_mbist_status(status);
    check(status === BIST_GOOD_STATUS, $sformatf("MBIST_STATUS after a clean run reads %h, expected DONE alone", status));
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after BIST");
    start_traffic(100);
    wait_idle();
    end_group();

    // builds still in the pipeline when admission closes must not survive the run
    begin_group("BIST with builds streaming");
    use_stream(0, 1000);
    found_rows.delete();
    for (int i = 0; i < 900; i++) begin
      found_rows.push_back(random_row());
      send(found_rows[i], 1'b0);
    end
    wait_cycles(50);
    start_bist(update_cycle);
    while (!bist_closed && cycle - update_cycle < 200) begin
      @(posedge clk);
    end
    check(bist_closed && source_queue.size() > 0, "builds were not streaming when admission closed for BIST");
    while (!bist_reopened && cycle - update_cycle < 25000) begin
      @(posedge clk);
    end
    check(bist_reopened, "s_axis_tready did not rise after BIST");
    wait_idle();
    foreach (found_rows[i]) begin
      send(copy_key(random_row(), found_rows[i]), 1'b1);
    end
    wait_idle();
    read_mbist_status(status);
    check(status === BIST_GOOD_STATUS, $sformatf("MBIST_STATUS reads %h, expected DONE alone", status));
    end_group();

    // Probes are spaced so that the result queue stands empty while later probes are still on their way to it.
    begin_group("BIST with sparse probes streaming");
    build_keys();
    use_stream(800, 1000);
    for (int i = 0; i < 800; i++) begin
      send(copy_key(random_row(), traffic_keys[random_below(8)]), 1'b1);
    end
    wait_cycles(50);
    start_bist(update_cycle);
    while (!bist_closed && cycle - update_cycle < 200) begin
      @(posedge clk);
    end
    check(bist_closed && source_queue.size() > 0, "probes were not streaming when admission closed for BIST");
    while (!bist_reopened && cycle - update_cycle < 25000) begin
      @(posedge clk);
    end
    check(bist_reopened, "s_axis_tready did not rise after BIST");
    use_stream(0, 1000);
    wait_idle();
    read_mbist_status(status);
    check(status === BIST_GOOD_STATUS, $sformatf("MBIST_STATUS reads %h, expected DONE alone", status));
    end_group();

    // a second command during a run starts nothing
    begin_group("BIST command during a run");
    start_bist(update_cycle);
    while (!bist_closed && cycle - update_cycle < 200) begin
      @(posedge clk);
    end
    wait_cycles(300);
    tap_shift_dr(1, 64'h1, dr_data, second_update);
    check(!bist_reopened, "BIST finished before the second command was given");
    while (!bist_reopened && cycle - update_cycle < 25000) begin
      @(posedge clk);
    end
    check(bist_reopened && bist_reopen_cycle - update_cycle < cycles + 200,
          $sformatf("a run with a second command took %0d cycles, a single run %0d", bist_reopen_cycle - update_cycle, cycles));
    low_before = tready_low_cycles;
    wait_cycles(4000);
    check(tready_low_cycles == low_before, "a second run started after the command given during a run");
    read_mbist_status(status);
    check(status === BIST_GOOD_STATUS, $sformatf("MBIST_STATUS reads %h, expected DONE alone", status));
    end_group();

    // rst_n empties the owed rows that BIST waits for, and the run goes on
    begin_group("BIST waiting on a stalled consumer, released by rst_n");
    build_keys();
    use_stream(0, 0);
    for (int k = 0; k < 4; k++) begin
      send(copy_key(random_row(), traffic_keys[k]), 1'b1);
    end
    while (m_axis_tvalid !== 1'b1 && cycle - last_accept_cycle < 200) begin
      @(posedge clk);
    end
    start_bist(update_cycle);
    while (!bist_closed && cycle - update_cycle < 200) begin
      @(posedge clk);
    end
    wait_cycles(3000);
    check(!bist_reopened && m_axis_tvalid === 1'b1, "BIST did not wait for the rows owed to the stalled consumer");
    #(period_ns * 0.3);
    rst_n = 1'b0;
    wait_cycles(20);
    rst_n = 1'b1;
    use_stream(0, 1000);
    while (!bist_reopened && cycle - update_cycle < 30000) begin
      @(posedge clk);
    end
    check(bist_reopened, "BIST did not finish after rst_n emptied the queue");
    check(bist_reopen_cycle - core_release_cycle >= 2560,
          $sformatf("s_axis_tready rose %0d cycles after rst_n, before a BIST run could finish", bist_reopen_cycle - core_release_cycle));
    wait_bist_done(status);
    check(status === BIST_GOOD_STATUS, $sformatf("MBIST_STATUS reads %h, expected DONE alone", status));
    check_config("after rst_n during BIST");
    check_counters("after rst_n during BIST");
    end_group();

    // the second of three rows is on m_axis with tready low when BIST is requested
    begin_group("BIST in traffic with the result stream stalled");
    standard_config();
    build_keys();
    triple = random_row();
    repeat (3) begin
      send(copy_key(random_row(), triple), 1'b0);
    end
    wait_idle();
    taken = results_taken;
    sink_stop_after = taken + 3;
    send(copy_key(random_row(), traffic_keys[0]), 1'b1);
    send(copy_key(random_row(), traffic_keys[1]), 1'b1);
    send(copy_key(random_row(), triple), 1'b1);
    send(copy_key(random_row(), traffic_keys[2]), 1'b1);
    send(copy_key(random_row(), triple), 1'b1);
    while (!(results_taken == taken + 3 && m_axis_tvalid === 1'b1) && cycle - last_accept_cycle < 200) begin
      @(posedge clk);
    end
    check(results_taken == taken + 3 && m_axis_tvalid === 1'b1, "the second row of the three-match probe is not waiting on m_axis");
    start_bist(update_cycle);
    while (!bist_closed && cycle - update_cycle < 200) begin
      @(posedge clk);
    end
    check(bist_closed, "s_axis_tready did not fall after the BIST command");
    late = random_row();
    send(late, 1'b0);
    wait_cycles(300);
    check(m_axis_tvalid === 1'b1, "m_axis_tvalid fell while BIST waited for the stalled rows");
    sink_stop_after = -1;
    while (!bist_reopened && cycle - update_cycle < 25000) begin
      @(posedge clk);
    end
    check(bist_reopened, "s_axis_tready did not rise after BIST");
    check(bist_reopen_cycle - bist_close_cycle >= 2560,
          $sformatf("admission closed for only %0d cycles around a BIST run", bist_reopen_cycle - bist_close_cycle));
    wait_bist_done(status);
    check(status === BIST_GOOD_STATUS, $sformatf("MBIST_STATUS reads %h, expected DONE alone", status));
    wait_idle();
    end_group();

    begin_group("after BIST in traffic");
    check_config("after BIST");
    check_counters("after BIST");
    foreach (traffic_keys[k]) begin
      send(copy_key(random_row(), traffic_keys[k]), 1'b1);
    end
    send(copy_key(random_row(), triple), 1'b1);
    send(copy_key(random_row(), late), 1'b1);
    wait_idle();
    build_keys();
    use_stream(100, 700);
    start_traffic(300);
    wait_idle();
    use_stream(0, 1000);
    check_counters("after traffic following BIST");
    end_group();
  endtask

  task automatic test_bist_fault(bit saturate);
    logic [32:0] status;
    logic [32:0] expected;
    logic [63:0] data;
    longint update_cycle;

    if (saturate) begin
      begin_group("TAP IDCODE and BYPASS");
      tap_step(1'b0, 1'b0, data[0]);
      tap_shift_dr(32, '0, data, update_cycle);
      check(data[31:0] === IDCODE_VALUE, $sformatf("IDCODE after reset reads %h", data[31:0]));
      read_idcode("after loading IDCODE");
      for (int code = 0; code < 16; code += 5) begin
        logic [3:0] instruction;
        instruction = code == 15 ? IR_BYPASS : 4'(code);
        if (instruction inside {IR_IDCODE, IR_MBIST_CTRL, IR_MBIST_STATUS}) begin
          continue;
        end
        tap_instruction(instruction);
        tap_shift_dr(16, 64'hB5A3, data, update_cycle);
        check(data[15:0] === 16'h6B46, $sformatf("bypass with instruction %b shifts out %h, expected 6b46", instruction, data[15:0]));
      end
      end_group();
    end

    begin_group(saturate ? "BIST with a macro failing everywhere" : "BIST with failing macros");
    expected = march.status_word();
    start_bist(update_cycle);
    wait_bist_done(status);
    $display("MBIST_STATUS %h: count %0d macro %0d address %0d bit %0d", status, status[11:4], status[17:12], status[25:18], status[32:26]);
    check(status === expected,
          $sformatf("MBIST_STATUS reads %h, expected %h (fail %b, count %0d, macro %0d, address %0d, bit %0d)",
                    status, expected, expected[2], expected[11:4], expected[17:12], expected[25:18], expected[32:26]));
    check(expected[2] === 1'b1, "bench: no stuck bit matched a macro");
    check(!saturate || expected[3] === 1'b1, $sformatf("bench: the stuck bits give only %0d failing reads, too few to saturate", expected[11:4]));
    end_group();

    begin_group("failure record across resets");
    #(period_ns * 0.3);
    rst_n = 1'b0;
    wait_cycles(10);
    rst_n = 1'b1;
    wait_ready(50, "after rst_n");
    read_mbist_status(status);
    check(status === expected, $sformatf("MBIST_STATUS after rst_n reads %h, expected %h", status, expected));
    if (saturate) begin
      tap_reset_by_tms();
    end else begin
      apply_bist_phase(BIST_CLEAR_TRST, data[32:0], update_cycle);
    end
    read_mbist_status(status);
    check(status === BIST_GOOD_STATUS, $sformatf("MBIST_STATUS after %s reads %h, expected DONE alone", saturate ? "Test-Logic-Reset" : "trst_n", status));
    end_group();
  endtask

  // The first failing cycle must hold a partition macro and a staging or queue macro (with_top), or a higher
  // partition's macro, failing in a lower bit so that a wrong pick also shows in the bit field.
  // Engines of equal depth read the same address in the same cycle, so two partitions can only tie at one address.
  function automatic void check_first_tie(bit with_top);
    hj_march_model::read_t reads [$];
    string listing;
    bit rival;

    begin_group(with_top ? "stuck bits: partition and top macros in one cycle" : "stuck bits: two partitions in one cycle");
    march.reads_in_cycle(march.first_time, reads);
    listing = "";
    rival = 1'b0;
    foreach (reads[r]) begin
      listing = {listing, r == 0 ? " " : ", ", $sformatf("macro %0d address %0d bit %0d", reads[r].macro, reads[r].address, reads[r].bit_index)};
      if ((with_top ? reads[r].macro >= 32 : reads[r].macro < 32 && reads[r].macro / 8 > march.first_macro / 8)
          && reads[r].bit_index < march.first_bit) begin
        rival = 1'b1;
      end
    end
    $display("first failing cycle %0d of the run:%s", march.first_time, listing);
    check(march.fail && march.first_macro < 32 && rival,
          $sformatf("bench: the first failing cycle holds no %s macro failing in a bit below the partition macro's", with_top ? "staging or queue" : "higher partition's"));
    end_group();
  endfunction

  // The saturating add must take more than one failing read in the cycle that reaches 255, and go past it.
  function automatic void check_saturation_cycle();
    int count_before;
    int reads;
    int crossing;

    begin_group("stuck bits: several failing reads at saturation");
    crossing = march.saturation_cycle(count_before, reads);
    $display("count reaches 255 in cycle %0d of the run: %0d before it, %0d failing reads in it", crossing, count_before, reads);
    check(crossing >= 0 && reads > 1 && count_before + reads > 255,
          $sformatf("bench: no cycle takes the count past 255 with more than one failing read (cycle %0d, %0d before, %0d in it)",
                    crossing, count_before, reads));
    end_group();
  endfunction

  // a TAP reset after one BIST command starts nothing, and one during a run clears the record
  task automatic test_tap_toggle();
    logic [63:0] data;
    logic [32:0] status;
    logic [32:0] expected;
    longint update_cycle;
    longint low_before;
    int reset_cycles [2];

    begin_group("one BIST command");
    expected = march.status_word();
    start_bist(update_cycle);
    wait_bist_done(status);
    check(status === expected, $sformatf("MBIST_STATUS reads %h, expected %h (macro %0d, address %0d, bit %0d)",
                                         status, expected, expected[17:12], expected[25:18], expected[32:26]));
    standard_config();
    build_keys();
    end_group();

    begin_group("TAP reset after one BIST command");
    low_before = tready_low_cycles;
    start_single_traffic(3000);
    wait_cycles(50);
    #3.0;
    trst_n = 1'b0;
    #60.0;
    trst_n = 1'b1;
    tap_reset_by_tms();
    for (int i = 0; i < 8; i++) begin
      wait_cycles(200);
      apb_expect(ADDR_STATUS, 32'h1, "STATUS during traffic after the TAP reset");
    end
    wait_idle();
    check(tready_low_cycles == low_before, $sformatf("s_axis_tready was low for %0d cycles after the TAP reset", tready_low_cycles - low_before));
    read_mbist_status(status);
    check(status === BIST_GOOD_STATUS, $sformatf("MBIST_STATUS after the TAP reset reads %h, expected DONE alone", status));
    tap_step(1'b0, 1'b0, data[0]);
    check_counters("after the TAP reset");
    end_group();

    // The run starts a few cycles after admission closes, and no failing read lies within 300
    // cycles of the reset, so the record holds exactly the failures after the reset.
    reset_cycles = '{700, 1380};
    foreach (reset_cycles[r]) begin
      begin_group($sformatf("TAP reset %0d cycles into a BIST run", reset_cycles[r]));
      check(!march.fails_near(reset_cycles[r], 300), "bench: a failing read lies too close to the TAP reset");
      march.predict_from(reset_cycles[r]);
      expected = march.status_word();
      check(expected[2] === 1'b1, "bench: no failing read follows the TAP reset");
      start_bist(update_cycle);
      while (!bist_closed && cycle - update_cycle < 200) begin
        @(posedge clk);
      end
      check(bist_closed, "s_axis_tready did not fall after the BIST command");
      while (cycle - bist_close_cycle < reset_cycles[r]) begin
        @(posedge clk);
      end
      trst_n = 1'b0;
      #60.0;
      trst_n = 1'b1;
      tap_step(1'b0, 1'b0, data[0]);
      wait_bist_done(status);
      check(status === expected, $sformatf("MBIST_STATUS after a TAP reset in the run reads %h, expected %h (count %0d, macro %0d, address %0d, bit %0d)",
                                           status, expected, expected[11:4], expected[17:12], expected[25:18], expected[32:26]));
      end_group();
    end
  endtask

  // run
  initial begin : run
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    test_random_state = 32'(seed) * 32'd2654435761 + 32'd1;
    stream_random_state = 32'(seed) * 32'd40503 + 32'd7;
    model = new();
    march = new();
    measure_count = '{0, 0};
    measure_first = '{0, 0};
    measure_last = '{0, 0};
    read_stuck_plusargs();
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    begin_group("power-on");
    power_on();
    end_group();

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "multimatch": test_multimatch();
      "residual": test_residual();
      "full_buckets": test_full_buckets();
      "backpressure": test_backpressure();
      "apb": test_apb();
      "resets": test_resets();
      "bist": test_bist();
      "bist_fault": test_bist_fault(1'b0);
      // A staging lane failing everywhere would fail at cycle 128, ahead of the tie at 256.
      "bist_saturate": begin
        if ($test$plusargs("tie_top")) check_first_tie(1'b1);
        if ($test$plusargs("tie_partitions")) check_first_tie(1'b0);
        if ($test$plusargs("saturation_cycle")) check_saturation_cycle();
        test_bist_fault(1'b1);
      end
      "tap_toggle": test_tap_toggle();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    begin_group("end of run");
    wait_idle();
    check(model.expected.size() == 0, "result rows still owed at the end");
    end_group();
    finish_run();
  end

endmodule
