// Behavioural core of the kit's SRAM and register file models, with stuck read bits for BIST tests
module hj_macro_model #(
  parameter WORDS = 256,
  parameter BITS = 128,
  parameter ADDRESS_BITS = 8,
  parameter SINGLE_PORT = 1
) (
  input read_clock,
  input read_enable,
  input [ADDRESS_BITS-1:0] read_address,
  output reg [BITS-1:0] read_data,
  input write_enable,
  input [BITS-1:0] write_data,
  // The single-port mode takes its clock and address from the read side and has no mask.
  /* verilator lint_off UNUSEDSIGNAL */
  input write_clock,
  input [ADDRESS_BITS-1:0] write_address,
  input [BITS-1:0] write_mask
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam NAME_CHARS = 256;

  reg [BITS-1:0] memory [0:WORDS-1];
  integer j;

  // stuck bits from +stuckN=PATH,ADDR,BIT,VALUE
  reg [8*NAME_CHARS-1:0] stuck_text [0:3];
  reg stuck_here [0:3];
  integer stuck_address [0:3];
  integer stuck_bit [0:3];
  reg stuck_value [0:3];
  reg [8*NAME_CHARS-1:0] macro_path;
  integer n;

  function is_alphanumeric;
    input [7:0] c;
    begin
      is_alphanumeric = (c >= "a" && c <= "z") || (c >= "A" && c <= "Z") || (c >= "0" && c <= "9");
    end
  endfunction

  // keep letters and digits, lower-cased, right-aligned
  function [8*NAME_CHARS-1:0] normalize;
    input [8*NAME_CHARS-1:0] text;
    integer i;
    reg [7:0] c;
    begin
      normalize = 0;
      for (i = NAME_CHARS - 1; i >= 0; i = i - 1) begin
        c = text[8*i +: 8];
        if (is_alphanumeric(c)) begin
          if (c >= "A" && c <= "Z") begin
            c = c + 8'd32;
          end
          normalize = {normalize[8*NAME_CHARS-9:0], c};
        end
      end
    end
  endfunction

  function integer text_length;
    input [8*NAME_CHARS-1:0] text;
    integer i;
    begin
      text_length = 0;
      for (i = 0; i < NAME_CHARS; i = i + 1) begin
        if (text[8*i +: 8] != 8'd0) begin
          text_length = i + 1;
        end
      end
    end
  endfunction

  function contains;
    input [8*NAME_CHARS-1:0] text;
    input [8*NAME_CHARS-1:0] part;
    integer text_chars;
    integer part_chars;
    integer start;
    integer k;
    reg same;
    begin
      text_chars = text_length(text);
      part_chars = text_length(part);
      contains = 1'b0;
      for (start = 0; start + part_chars <= text_chars; start = start + 1) begin
        same = part_chars > 0;
        for (k = 0; k < part_chars; k = k + 1) begin
          if (text[8*(start+k) +: 8] != part[8*k +: 8]) begin
            same = 1'b0;
          end
        end
        if (same) begin
          contains = 1'b1;
        end
      end
    end
  endfunction

  // Stuck bits are matched against the wrapper's path, the one the bench names, so the core drops its
  // own instance name from %m. The initial block stays unnamed, or %m would also carry the block's name.
  function [8*NAME_CHARS-1:0] parent_path;
    input [8*NAME_CHARS-1:0] text;
    integer i;
    integer cut;
    begin
      cut = 0;
      for (i = NAME_CHARS - 1; i >= 0; i = i - 1) begin
        if (text[8*i +: 8] == ".") begin
          cut = i + 1;
        end
      end
      parent_path = text >> (8 * cut);
    end
  endfunction

  // split PATH,ADDR,BIT,VALUE and decide whether PATH names this instance
  // Each level of PATH is matched on its own, because a netlist flattener may prefix or join the levels.
  task parse_stuck;
    input [1:0] entry;
    input [8*NAME_CHARS-1:0] text;
    input [8*NAME_CHARS-1:0] instance_name;
    integer i;
    integer field;
    integer number;
    reg negative;
    reg [7:0] c;
    reg [8*NAME_CHARS-1:0] level;
    reg [8*NAME_CHARS-1:0] name;
    reg every_level;
    begin
      field = 0;
      number = 0;
      negative = 1'b0;
      level = 0;
      name = normalize(instance_name);
      every_level = 1'b1;
      stuck_address[entry] = 0;
      stuck_bit[entry] = 0;
      stuck_value[entry] = 1'b0;
      for (i = NAME_CHARS - 1; i >= -1; i = i - 1) begin
        c = (i >= 0) ? text[8*i +: 8] : ",";
        if (field == 0 && (c == "," || c == ".")) begin
          every_level = every_level && contains(name, normalize(level));
          level = 0;
        end
        if (c == ",") begin
          if (field == 1) begin
            stuck_address[entry] = negative ? -number : number;
          end else if (field == 2) begin
            stuck_bit[entry] = number;
          end else if (field == 3) begin
            stuck_value[entry] = number != 0;
          end
          field = field + 1;
          number = 0;
          negative = 1'b0;
        end else if (c != 8'd0) begin
          if (field == 0) begin
            if (c != ".") begin
              level = {level[8*NAME_CHARS-9:0], c};
            end
          end else if (c == "-") begin
            negative = 1'b1;
          end else if (c >= "0" && c <= "9") begin
            number = 10 * number + ({24'd0, c} - 32'd48);
          end
        end
      end
      stuck_here[entry] = field >= 4 && every_level;
    end
  endtask

  function [BITS-1:0] stuck_read;
    input [BITS-1:0] data;
    input [ADDRESS_BITS-1:0] address;
    integer k;
    begin
      stuck_read = data;
      for (k = 0; k < 4; k = k + 1) begin
        if (stuck_here[k] && (stuck_address[k] < 0 || stuck_address[k] == {{(32 - ADDRESS_BITS){1'b0}}, address}) && stuck_bit[k] < BITS) begin
          stuck_read[stuck_bit[k]] = stuck_value[k];
        end
      end
    end
  endfunction

  // stuck-bit plusargs
  initial begin
    $sformat(macro_path, "%m");
    macro_path = parent_path(macro_path);
    for (n = 0; n < 4; n = n + 1) begin
      stuck_text[n] = 0;
      stuck_here[n] = 1'b0;
    end
    if ($value$plusargs("stuck0=%s", stuck_text[0])) parse_stuck(0, stuck_text[0], macro_path);
    if ($value$plusargs("stuck1=%s", stuck_text[1])) parse_stuck(1, stuck_text[1], macro_path);
    if ($value$plusargs("stuck2=%s", stuck_text[2])) parse_stuck(2, stuck_text[2], macro_path);
    if ($value$plusargs("stuck3=%s", stuck_text[3])) parse_stuck(3, stuck_text[3], macro_path);
  end

  // A single-port macro passes its chip enable as read_enable and its write enable as write_enable.
  generate
    if (SINGLE_PORT) begin : g_single_port
      // An unknown enable or address corrupts the array, as a real macro would.
      wire control_known = (read_enable === 1'b0)
                           || ((read_enable === 1'b1) && (write_enable === 1'b0 || write_enable === 1'b1) && (^read_address === 1'b0 || ^read_address === 1'b1));

      always @(posedge read_clock) begin
        if (!control_known) begin
          if (write_enable !== 1'b0) begin
            for (j = 0; j < WORDS; j = j + 1) begin
              memory[j] <= {BITS{1'bx}};
            end
          end
          read_data <= {BITS{1'bx}};
        end else if (read_enable) begin
          if (write_enable) begin
            memory[read_address] <= write_data;
          end
          read_data <= stuck_read(memory[read_address], read_address);
        end
      end
    end else begin : g_two_port
      // An unknown enable or address corrupts the array or the read, as a real macro would.
      wire write_known = (write_enable === 1'b0) || ((write_enable === 1'b1) && (^write_address === 1'b0 || ^write_address === 1'b1));
      wire read_known = (read_enable === 1'b0) || ((read_enable === 1'b1) && (^read_address === 1'b0 || ^read_address === 1'b1));

      // write mask is active high, one bit per data bit
      always @(posedge write_clock) begin
        if (!write_known) begin
          for (j = 0; j < WORDS; j = j + 1) begin
            memory[j] <= {BITS{1'bx}};
          end
        end else if (write_enable) begin
          memory[write_address] <= (memory[write_address] & ~write_mask) | (write_data & write_mask);
        end
      end

      // read data is registered and held while read_enable is low
      always @(posedge read_clock) begin
        if (!read_known) begin
          read_data <= {BITS{1'bx}};
        end else if (read_enable) begin
          read_data <= stuck_read(memory[read_address], read_address);
        end
      end
    end
  endgenerate

endmodule
