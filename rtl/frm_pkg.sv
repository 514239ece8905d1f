// Shared constants of Caracal-FRM
package frm_pkg;

  localparam int PORTS = 12;
  localparam int PORT_BITS = 4;
  localparam int WORD_BITS = 128;

  // Frame geometry in 128-bit words
  localparam int ROW_WORDS = 255;
  localparam int FRAME_WORDS = 1020;
  localparam int STUFF_WORD = 119;
  localparam int FEC_FIRST_WORD = 239;

  // OA1 OA2 frame alignment signal
  localparam logic [47:0] FAS = 48'hF6F6F6_282828;

  // Rate FIFO
  localparam int FIFO_DEPTH = 21;
  localparam int FIFO_PTR_MOD = 42;
  localparam int FIFO_GRAY_OFFSET = 11;
  localparam int FIFO_PORTS_PER_BANK = 6;

  // Length of a port clear after an enable change
  localparam int CLEAR_CYCLES = 16;

  // Register reset values
  localparam logic [31:0] ID_VALUE = 32'h4652_4D03;
  localparam logic [31:0] LOF_CONFIG_RESET = 32'h0000_FFFF;
  localparam logic [31:0] LOOP_CONFIG_RESET = 32'h0009_0E06;
  localparam logic [31:0] NCO_NOMINAL_RESET = 32'h00F7_873C;

  // Configuration bus from the register domain to rx_clk and cl_clk
  localparam int CFG_PORT_ENABLE_LSB = 0;
  localparam int CFG_LOF_SET_LSB = 12;
  localparam int CFG_LOF_CLEAR_LSB = 20;
  localparam int CFG_LOOP_TARGET_LSB = 28;
  localparam int CFG_KP_SHIFT_LSB = 33;
  localparam int CFG_KI_SHIFT_LSB = 38;
  localparam int CFG_NCO_NOMINAL_LSB = 43;
  localparam int CFG_BITS = 67;
  localparam logic [CFG_BITS-1:0] CFG_RESET = {
    NCO_NOMINAL_RESET[23:0],
    LOOP_CONFIG_RESET[20:16],
    LOOP_CONFIG_RESET[12:8],
    LOOP_CONFIG_RESET[4:0],
    LOF_CONFIG_RESET[15:8],
    LOF_CONFIG_RESET[7:0],
    12'h000
  };

endpackage
