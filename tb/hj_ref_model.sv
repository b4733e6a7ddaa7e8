`timescale 1ns/1ps

// Reference model of the hash-join engine and of its March C- failure record
package hj_ref_model_pkg;

  import hj_pkg::*;

  localparam int BUCKETS = 1 << BUCKET_BITS;

  // register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_COL0 = 12'h010;
  localparam logic [11:0] ADDR_RESIDUAL = 12'h020;
  localparam logic [11:0] ADDR_PAYLOAD = 12'h024;
  localparam logic [11:0] ADDR_ROWS = 12'h040;
  localparam logic [11:0] ADDR_BUILDS = 12'h044;
  localparam logic [11:0] ADDR_PROBES = 12'h048;
  localparam logic [11:0] ADDR_MATCHES = 12'h04C;
  localparam logic [11:0] ADDR_RESULTS = 12'h050;
  localparam logic [11:0] ADDR_DROPPED = 12'h054;

  localparam logic [31:0] ID_VALUE = 32'h484A_0001;
  localparam logic [31:0] COLUMN_MASK = 32'h0000_1F07;
  localparam logic [31:0] RESIDUAL_MASK = 32'h0000_0037;
  localparam logic [31:0] PAYLOAD_MASK = 32'h0000_001F;

  // TAP instructions and values
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h0000_A001;

  localparam int MACROS = 40;

  typedef struct {
    logic [ROW_BITS-1:0] data;
    logic last;
  } result_t;

  class hj_ref_model;

    // configuration registers as written
    bit [31:0] column_register [4];
    bit [31:0] residual_register;
    bit [31:0] payload_register;

    // table
    bit valid [PARTITIONS][BUCKETS][SLOTS];
    bit [KEY_BITS-1:0] slot_key [PARTITIONS][BUCKETS][SLOTS];
    bit [TAG_BITS-1:0] slot_tag [PARTITIONS][BUCKETS][SLOTS];
    bit [ROW_ID_BITS-1:0] slot_row_id [PARTITIONS][BUCKETS][SLOTS];
    bit [PAYLOAD_BITS-1:0] slot_payload [PARTITIONS][BUCKETS][SLOTS];
    bit [ROW_ID_BITS-1:0] next_row_id;

    // counters
    bit [31:0] row_count;
    bit [31:0] build_count;
    bit [31:0] probe_count;
    bit [31:0] match_count;
    bit [31:0] result_count;
    bit [31:0] drop_count;

    // result rows owed, oldest first
    result_t expected [$];

    bit [31:0] crc_table [256];

    function new();
      for (int i = 0; i < 256; i++) begin
        bit [31:0] c;
        c = 32'(i);
        for (int k = 0; k < 8; k++) begin
          c = c[0] ? ((c >> 1) ^ 32'h82F6_3B78) : (c >> 1);
        end
        crc_table[i] = c;
      end
      functional_reset();
    endfunction

    // CRC-32C
    function bit [31:0] crc32c_bytes(bit [7:0] bytes [$]);
      bit [31:0] crc;
      crc = 32'hFFFF_FFFF;
      foreach (bytes[i]) begin
        crc = crc_table[(crc[7:0] ^ bytes[i])] ^ (crc >> 8);
      end
      return crc ^ 32'hFFFF_FFFF;
    endfunction

    function bit [31:0] crc32c_key(bit [KEY_BITS-1:0] key);
      bit [7:0] bytes [$];
      for (int i = 0; i < KEY_BITS / 8; i++) begin
        bytes.push_back(key[8*i +: 8]);
      end
      return crc32c_bytes(bytes);
    endfunction

    // configuration fields
    function bit [2:0] residual_op();
      return residual_register[2:0];
    endfunction

    function int residual_column();
      return int'(residual_register[5:4]);
    endfunction

    function bit residual_active();
      return residual_op() inside {OP_LT, OP_LE, OP_GT, OP_GE, OP_NE};
    endfunction

    function bit is_residual(int n);
      return residual_active() && residual_column() == n;
    endfunction

    function bit is_equality(int n);
      return column_register[n][0] && !is_residual(n);
    endfunction

    function int column_width(int n);
      return int'(column_register[n][2:1]) + 1;
    endfunction

    function int column_offset(int n);
      return int'(column_register[n][12:8]);
    endfunction

    function bit [3:0] equality_mask();
      bit [3:0] mask;
      for (int n = 0; n < 4; n++) begin
        mask[n] = is_equality(n);
      end
      return mask;
    endfunction

    // key assembly
    function bit [31:0] column_value(bit [ROW_BITS-1:0] row, int n);
      bit [31:0] value;
      value = '0;
      for (int i = 0; i < column_width(n); i++) begin
        value[8*i +: 8] = row[8 * ((column_offset(n) + i) % 32) +: 8];
      end
      return value;
    endfunction

    function bit [KEY_BITS-1:0] stored_key(bit [ROW_BITS-1:0] row);
      bit [KEY_BITS-1:0] key;
      key = '0;
      for (int n = 0; n < 4; n++) begin
        if (is_equality(n) || is_residual(n)) begin
          key[32*n +: 32] = column_value(row, n);
        end
      end
      return key;
    endfunction

    function bit [KEY_BITS-1:0] hash_key(bit [ROW_BITS-1:0] row);
      bit [KEY_BITS-1:0] key;
      key = '0;
      for (int n = 0; n < 4; n++) begin
        if (is_equality(n)) begin
          key[32*n +: 32] = column_value(row, n);
        end
      end
      return key;
    endfunction

    function bit [31:0] row_hash(bit [ROW_BITS-1:0] row);
      return crc32c_key(hash_key(row));
    endfunction

    // partition and bucket as one 10-bit number
    function int row_bucket(bit [ROW_BITS-1:0] row);
      bit [31:0] hash;
      hash = row_hash(row);
      return int'(hash[9:0]);
    endfunction

    function bit [31:0] row_payload(bit [ROW_BITS-1:0] row);
      bit [31:0] value;
      for (int i = 0; i < 4; i++) begin
        value[8*i +: 8] = row[8 * ((int'(payload_register[4:0]) + i) % 32) +: 8];
      end
      return value;
    endfunction

    static function bit residual_holds(bit [2:0] op, bit [31:0] probe_value, bit [31:0] build_value);
      case (op)
        OP_LT: return probe_value < build_value;
        OP_LE: return probe_value <= build_value;
        OP_GT: return probe_value > build_value;
        OP_GE: return probe_value >= build_value;
        OP_NE: return probe_value != build_value;
        default: return 1'b1;
      endcase
    endfunction

    // register side
    function void write_register(bit [11:0] address, bit [31:0] data);
      case (address)
        ADDR_RESIDUAL: residual_register = data & RESIDUAL_MASK;
        ADDR_PAYLOAD: payload_register = data & PAYLOAD_MASK;
        default: begin
          if (address >= ADDR_COL0 && address < ADDR_COL0 + 16 && address[1:0] == 2'b00) begin
            column_register[(address - ADDR_COL0) / 4] = data & COLUMN_MASK;
          end
        end
      endcase
    endfunction

    // value of a register that does not depend on timing; 0 for status
    function bit [31:0] register_value(bit [11:0] address);
      case (address)
        ADDR_ID: return ID_VALUE;
        ADDR_RESIDUAL: return residual_register;
        ADDR_PAYLOAD: return payload_register;
        ADDR_ROWS: return row_count;
        ADDR_BUILDS: return build_count;
        ADDR_PROBES: return probe_count;
        ADDR_MATCHES: return match_count;
        ADDR_RESULTS: return result_count;
        ADDR_DROPPED: return drop_count;
        ADDR_COL0, ADDR_COL0 + 4, ADDR_COL0 + 8, ADDR_COL0 + 12: return column_register[(address - ADDR_COL0) / 4];
        default: return '0;
      endcase
    endfunction

    static function bit register_exists(bit [11:0] address);
      return address inside {ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_RESIDUAL, ADDR_PAYLOAD,
                             ADDR_ROWS, ADDR_BUILDS, ADDR_PROBES, ADDR_MATCHES, ADDR_RESULTS, ADDR_DROPPED,
                             ADDR_COL0, ADDR_COL0 + 4, ADDR_COL0 + 8, ADDR_COL0 + 12};
    endfunction

    static function bit register_writable(bit [11:0] address);
      return address inside {ADDR_CONTROL, ADDR_RESIDUAL, ADDR_PAYLOAD,
                             ADDR_COL0, ADDR_COL0 + 4, ADDR_COL0 + 8, ADDR_COL0 + 12};
    endfunction

    // actions
    function void clear_table();
      foreach (valid[p, b, s]) begin
        valid[p][b][s] = 1'b0;
      end
      next_row_id = '0;
    endfunction

    function void clear_counters();
      row_count = '0;
      build_count = '0;
      probe_count = '0;
      match_count = '0;
      result_count = '0;
      drop_count = '0;
    endfunction

    function void functional_reset();
      foreach (column_register[n]) begin
        column_register[n] = '0;
      end
      residual_register = '0;
      payload_register = '0;
      clear_table();
      clear_counters();
      expected.delete();
    endfunction

    // BIST empties the tables; owed rows were delivered before it ran
    function void bist_flush();
      clear_table();
    endfunction

    // a row accepted on s_axis
    function void accept(bit [ROW_BITS-1:0] row, bit probe);
      bit [31:0] hash;
      int p;
      int b;
      bit [KEY_BITS-1:0] key;

      hash = row_hash(row);
      p = int'(hash[1:0]);
      b = int'(hash[9:2]);
      key = stored_key(row);
      row_count++;

      if (probe) begin
        int first;
        bit [3:0] mask;
        probe_count++;
        first = expected.size();
        mask = equality_mask();
        for (int s = 0; s < SLOTS; s++) begin
          bit hit;
          hit = valid[p][b][s] && slot_tag[p][b][s] == hash[25:10];
          for (int n = 0; n < 4; n++) begin
            if (mask[n] && slot_key[p][b][s][32*n +: 32] != key[32*n +: 32]) begin
              hit = 1'b0;
            end
          end
          if (residual_active()) begin
            int r;
            r = residual_column();
            if (!residual_holds(residual_op(), key[32*r +: 32], slot_key[p][b][s][32*r +: 32])) begin
              hit = 1'b0;
            end
          end
          if (hit) begin
            result_t result;
            result.data = '0;
            result.data[191:0] = row[191:0];
            result.data[223:192] = slot_payload[p][b][s];
            result.data[239:224] = slot_row_id[p][b][s];
            result.data[241:240] = 2'(s);
            result.data[243:242] = 2'(p);
            result.last = 1'b0;
            expected.push_back(result);
            match_count++;
          end
        end
        if (expected.size() > first) begin
          expected[expected.size() - 1].last = 1'b1;
        end
      end else begin
        int free_slot;
        build_count++;
        free_slot = -1;
        for (int s = SLOTS - 1; s >= 0; s--) begin
          if (!valid[p][b][s]) begin
            free_slot = s;
          end
        end
        if (free_slot < 0) begin
          drop_count++;
        end else begin
          valid[p][b][free_slot] = 1'b1;
          slot_key[p][b][free_slot] = key;
          slot_tag[p][b][free_slot] = hash[25:10];
          slot_row_id[p][b][free_slot] = next_row_id;
          slot_payload[p][b][free_slot] = row_payload(row);
        end
        next_row_id++;
      end
    endfunction

    // a row transferred on m_axis; returns an empty string when it is the row owed
    function string take_result(logic [ROW_BITS-1:0] data, logic last);
      result_t owed;
      result_count++;
      if (expected.size() == 0) begin
        return $sformatf("result row with no row owed: data %h last %b", data, last);
      end
      owed = expected.pop_front();
      if (data !== owed.data || last !== owed.last) begin
        return $sformatf("result row differs: got %h last %b, expected %h last %b", data, last, owed.data, owed.last);
      end
      return "";
    endfunction

    // occupied slots of a bucket, for tests that fill buckets
    function int bucket_fill(int bucket);
      int count;
      count = 0;
      for (int s = 0; s < SLOTS; s++) begin
        count += int'(valid[bucket % 4][bucket / 4][s]);
      end
      return count;
    endfunction

  endclass

  // March C- over all 40 macros with stuck read bits; predicts the failure record
  class hj_march_model;

    typedef struct {
      int macro;
      int address;
      int bit_index;
      bit value;
    } stuck_t;

    typedef struct {
      int time_index;
      int macro;
      int address;
      int bit_index;
    } read_t;

    stuck_t stuck [$];
    read_t failing_reads [$];

    bit fail;
    bit saturated;
    int count;
    int first_macro;
    int first_address;
    int first_bit;
    int first_time;

    static function int macro_depth(int macro);
      if (macro < 32) begin
        return 256;
      end
      if (macro < 36) begin
        return 128;
      end
      return 64;
    endfunction

    static function int macro_width(int macro);
      if (macro < 32 && macro % 8 < 4) begin
        return 128;
      end
      return 64;
    endfunction

    // total cycles of one macro's run at one operation a cycle
    static function int run_length(int macro);
      return 10 * macro_depth(macro);
    endfunction

    function void add_stuck(int macro, int address, int bit_index, bit value);
      stuck_t entry;
      entry.macro = macro;
      entry.address = address;
      entry.bit_index = bit_index;
      entry.value = value;
      stuck.push_back(entry);
    endfunction

    // lowest bit in which a read of this macro and address differs from the background, or -1
    function int failing_bit(int macro, int address, bit background);
      int lowest;
      lowest = -1;
      foreach (stuck[i]) begin
        if (stuck[i].macro == macro && (stuck[i].address < 0 || stuck[i].address == address)
            && stuck[i].bit_index < macro_width(macro) && stuck[i].value != background) begin
          if (lowest < 0 || stuck[i].bit_index < lowest) begin
            lowest = stuck[i].bit_index;
          end
        end
      end
      return lowest;
    endfunction

    // Reads come at D + 2i, 3D + 2i, 5D + 2i, 7D + 2i and 9D + i of a macro of depth D,
    // so every engine reads address i of equal-depth macros in the same cycle.
    static function int read_time(int element, int depth, int i);
      return (element == 5) ? 9 * depth + i : (2 * element - 1) * depth + 2 * i;
    endfunction

    // whether a failing read falls within margin cycles of a time in the run
    function bit fails_near(int time_index, int margin);
      for (int macro = 0; macro < MACROS; macro++) begin
        for (int element = 1; element <= 5; element++) begin
          for (int i = 0; i < macro_depth(macro); i++) begin
            int address;
            int distance;
            address = (element == 3 || element == 4) ? macro_depth(macro) - 1 - i : i;
            distance = read_time(element, macro_depth(macro), i) - time_index;
            if (distance <= margin && distance >= -margin
                && failing_bit(macro, address, element == 2 || element == 4) >= 0) begin
              return 1'b1;
            end
          end
        end
      end
      return 1'b0;
    endfunction

    function void predict();
      predict_from(0);
    endfunction

    // the record after a run whose record was cleared before cycle from_time of the run
    function void predict_from(int from_time);
      failing_reads.delete();
      fail = 1'b0;
      saturated = 1'b0;
      count = 0;
      first_macro = 0;
      first_address = 0;
      first_bit = 0;
      first_time = -1;

      for (int macro = 0; macro < MACROS; macro++) begin
        int depth;
        depth = macro_depth(macro);
        for (int element = 1; element <= 5; element++) begin
          bit background;
          background = (element == 2 || element == 4);
          for (int i = 0; i < depth; i++) begin
            int address;
            int bit_index;
            int time_index;
            address = (element == 3 || element == 4) ? depth - 1 - i : i;
            time_index = read_time(element, depth, i);
            bit_index = failing_bit(macro, address, background);
            if (bit_index >= 0 && time_index >= from_time) begin
              read_t failing;
              failing.time_index = time_index;
              failing.macro = macro;
              failing.address = address;
              failing.bit_index = bit_index;
              failing_reads.push_back(failing);
              if (count < 255) begin
                count++;
              end
              if (first_time < 0 || time_index < first_time) begin
                first_time = time_index;
                first_macro = macro;
                first_address = address;
                first_bit = bit_index;
              end
            end
          end
        end
      end
      fail = first_time >= 0;
      saturated = count == 255;
    endfunction

    // failing reads of one cycle of the last prediction
    function void reads_in_cycle(int time_index, output read_t reads [$]);
      reads.delete();
      foreach (failing_reads[r]) begin
        if (failing_reads[r].time_index == time_index) begin
          reads.push_back(failing_reads[r]);
        end
      end
    endfunction

    // The cycle in which the count reaches 255, with the count before it and the failing reads in it,
    // or -1 when the count stays below 255.
    function int saturation_cycle(output int count_before, output int reads);
      int per_cycle [];
      per_cycle = new[run_length(0)];
      foreach (failing_reads[r]) begin
        per_cycle[failing_reads[r].time_index]++;
      end
      count_before = 0;
      reads = 0;
      foreach (per_cycle[t]) begin
        if (count_before + per_cycle[t] >= 255) begin
          reads = per_cycle[t];
          return t;
        end
        count_before += per_cycle[t];
      end
      return -1;
    endfunction

    // MBIST_STATUS after a finished run
    function bit [32:0] status_word();
      bit [32:0] word;
      word = '0;
      word[0] = 1'b1;
      word[2] = fail;
      word[3] = saturated;
      word[11:4] = 8'(count);
      word[17:12] = 6'(first_macro);
      word[25:18] = 8'(first_address);
      word[32:26] = 7'(first_bit);
      return word;
    endfunction

  endclass

endpackage
