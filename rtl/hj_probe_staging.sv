// Probe rows held by sequence number until their results are assembled
module hj_probe_staging
  import hj_pkg::*;
(
  input  logic                clk,
  input  logic                scan_mode,
  input  logic                bist_mode,
  input  logic                bist_we,
  input  logic                bist_re,
  input  logic [SEQ_BITS-1:0] bist_addr,
  input  logic                bist_wbit,
  input  logic                write_enable,
  input  logic [SEQ_BITS-1:0] write_address,
  input  logic [ROW_BITS-1:0] write_data,
  input  logic                read_enable,
  input  logic [SEQ_BITS-1:0] read_address,
  output logic [ROW_BITS-1:0] read_data
);

  for (genvar k = 0; k < 4; k++) begin : g_lane
    hj_regfile_128x64 u_ram (
      .clk           (clk),
      .scan_mode     (scan_mode),
      .bist_mode     (bist_mode),
      .bist_write    (bist_we),
      .bist_read     (bist_re),
      .bist_address  (bist_addr),
      .bist_bit      (bist_wbit),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64*k +: 64]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*k +: 64])
    );
  end

endmodule
