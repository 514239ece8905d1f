// Caracal-FRM in the square outline: the block's cell under the name of
// its outline, with caracal_frm unchanged inside.
module caracal_frm_square
  import frm_pkg::*;
(
  input  logic                 rx_clk,
  input  logic                 cl_clk,
  input  logic                 reg_clk,
  input  logic                 rx_rst_n,
  input  logic                 cl_rst_n,
  input  logic                 reg_rst_n,
  input  logic                 line_valid,
  input  logic [PORT_BITS-1:0] line_slot,
  input  logic [WORD_BITS-1:0] line_data,
  output logic                 client_valid,
  output logic [PORT_BITS-1:0] client_port,
  output logic [WORD_BITS-1:0] client_data,
  input  logic                 csr_req,
  input  logic                 csr_we,
  input  logic [11:0]          csr_addr,
  input  logic [31:0]          csr_wdata,
  output logic                 csr_ack,
  output logic [31:0]          csr_rdata,
  output logic                 csr_irq,
  input  logic                 scan_clk,
  input  logic                 scan_mode,
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);
  caracal_frm u_frm (.*);
endmodule
