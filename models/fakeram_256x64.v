// Simulation model of the kit's 256x64 single-port SRAM, with stuck read bits for BIST tests
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  localparam BITS = 64;
  localparam WORDS = 256;
  localparam ADDRESS_BITS = 8;
  localparam NAME_CHARS = 256;

  output reg [BITS-1:0] rd_out;
  input [ADDRESS_BITS-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  reg [BITS-1:0] memory [0:WORDS-1];
  integer j;

  // stuck bits from +stuckN=PATH,ADDR,BIT,VALUE
  reg [8*NAME_CHARS-1:0] stuck_text [0:3];
  reg stuck_here [0:3];
  integer stuck_address [0:3];
  integer stuck_bit [0:3];
  reg stuck_value [0:3];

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

  // split PATH,ADDR,BIT,VALUE and decide whether PATH names this instance
  task parse_stuck;
    input [1:0] entry;
    input [8*NAME_CHARS-1:0] text;
    input [8*NAME_CHARS-1:0] instance_name;
    integer i;
    integer field;
    integer number;
    reg negative;
    reg [7:0] c;
    reg [8*NAME_CHARS-1:0] path;
    begin
      field = 0;
      number = 0;
      negative = 1'b0;
      path = 0;
      stuck_address[entry] = 0;
      stuck_bit[entry] = 0;
      stuck_value[entry] = 1'b0;
      for (i = NAME_CHARS - 1; i >= -1; i = i - 1) begin
        c = (i >= 0) ? text[8*i +: 8] : ",";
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
            path = {path[8*NAME_CHARS-9:0], c};
          end else if (c == "-") begin
            negative = 1'b1;
          end else if (c >= "0" && c <= "9") begin
            number = 10 * number + ({24'd0, c} - 32'd48);
          end
        end
      end
      stuck_here[entry] = field >= 4 && contains(normalize(instance_name), normalize(path));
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

  initial begin : read_stuck_plusargs
    reg [8*NAME_CHARS-1:0] instance_name;
    integer k;
    $sformat(instance_name, "%m");
    for (k = 0; k < 4; k = k + 1) begin
      stuck_text[k] = 0;
      stuck_here[k] = 1'b0;
    end
    if ($value$plusargs("stuck0=%s", stuck_text[0])) parse_stuck(0, stuck_text[0], instance_name);
    if ($value$plusargs("stuck1=%s", stuck_text[1])) parse_stuck(1, stuck_text[1], instance_name);
    if ($value$plusargs("stuck2=%s", stuck_text[2])) parse_stuck(2, stuck_text[2], instance_name);
    if ($value$plusargs("stuck3=%s", stuck_text[3])) parse_stuck(3, stuck_text[3], instance_name);
  end

  // An unknown enable or address corrupts the array, as a real macro would.
  wire control_known = (ce_in === 1'b0)
                       || ((ce_in === 1'b1) && (we_in === 1'b0 || we_in === 1'b1) && (^addr_in === 1'b0 || ^addr_in === 1'b1));

  always @(posedge clk) begin
    if (!control_known) begin
      if (we_in !== 1'b0) begin
        for (j = 0; j < WORDS; j = j + 1) begin
          memory[j] <= {BITS{1'bx}};
        end
      end
      rd_out <= {BITS{1'bx}};
    end else if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= stuck_read(memory[addr_in], addr_in);
    end
  end

endmodule
