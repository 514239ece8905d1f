// Ports of caracal_frm alone, which give the floorplan check's cases their pin plan
module caracal_frm(rx_clk, cl_clk, reg_clk, rx_rst_n, cl_rst_n, reg_rst_n, line_valid, line_slot,
    line_data, client_valid, client_port, client_data, csr_req, csr_we, csr_addr, csr_wdata,
    csr_ack, csr_rdata, csr_irq, scan_clk, scan_mode, scan_en, scan_in, scan_out);
  input rx_clk;
  input cl_clk;
  input reg_clk;
  input rx_rst_n;
  input cl_rst_n;
  input reg_rst_n;
  input line_valid;
  input [3:0] line_slot;
  input [127:0] line_data;
  output client_valid;
  output [3:0] client_port;
  output [127:0] client_data;
  input csr_req;
  input csr_we;
  input [11:0] csr_addr;
  input [31:0] csr_wdata;
  output csr_ack;
  output [31:0] csr_rdata;
  output csr_irq;
  input scan_clk;
  input scan_mode;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
endmodule
