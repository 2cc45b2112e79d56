// Ajloun-HDR top level

module ajloun_hdr #(
  parameter int LANES = 32
) (
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  // weight stream
  input  logic [63:0] wgt_tdata,
  input  logic        wgt_tlast,
  input  logic        wgt_tvalid,
  output logic        wgt_tready,

  // raw input stream
  input  logic [47:0] raw_tdata,
  input  logic        raw_tlast,
  input  logic        raw_tuser,
  input  logic        raw_tvalid,
  output logic        raw_tready,

  // HDR output stream
  output logic [79:0] hdr_tdata,
  output logic        hdr_tlast,
  output logic        hdr_tuser,
  output logic        hdr_tvalid,
  input  logic        hdr_tready,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

endmodule
