// -----------------------------------------------------------------------------
// fbc_tb_pkg.sv : register map and limits of the testbench
// -----------------------------------------------------------------------------

package fbc_tb_pkg;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_FRAME_SIZE = 12'h008;
  localparam logic [11:0] ADDR_KR_LO      = 12'h020;
  localparam logic [11:0] ADDR_COMMIT     = 12'h040;
  localparam logic [11:0] ADDR_STATUS     = 12'h044;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h048;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h04C;

  localparam logic [31:0] ID_VALUE     = 32'h4642_4301;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0002;

  // Staged set in settings-line order
  localparam int SET_SIZE = 12;

  localparam logic [11:0] SET_ADDRESS [SET_SIZE] = '{
    12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018,
    12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034
  };

  localparam logic [31:0] SET_RESET [SET_SIZE] = '{
    32'h0000_0003, 32'h0708_0B40, 32'h0000_0168, 32'h0000_0000,
    32'h000A_0000, 32'h0005_0000, 32'h0001_0000, 32'h0000_0000,
    32'h0001_0000, 32'h0000_0000, 32'h0001_0000, 32'h0000_0000
  };

  // Bits kept by each register
  localparam logic [31:0] SET_MASK [SET_SIZE] = '{
    32'h0000_0003, 32'h07FF_0FFF, 32'h00FF_FFFF, 32'h00FF_FFFF,
    32'h00FF_FFFF, 32'h0F0F_FFFF, 32'hFFFF_FFFF, 32'h0000_000F,
    32'hFFFF_FFFF, 32'h0000_000F, 32'hFFFF_FFFF, 32'h0000_000F
  };

  localparam int REG_CTRL       = 0;
  localparam int REG_FRAME_SIZE = 1;
  localparam int REG_LINE_PITCH = 2;
  localparam int REG_BASE0      = 3;
  localparam int REG_BASE1      = 4;
  localparam int REG_KR_LO      = 6;

  // IRQ_STATUS bits
  localparam logic [31:0] IRQ_FRAME_DONE  = 32'h1;
  localparam logic [31:0] IRQ_SOF_MISSING = 32'h2;
  localparam logic [31:0] IRQ_SOF_EARLY   = 32'h4;
  localparam logic [31:0] IRQ_EOL_ERROR   = 32'h8;
  localparam logic [31:0] IRQ_ALL         = 32'hF;

  // ---------------------------------------------------------------------------
  // Case files and queues
  // ---------------------------------------------------------------------------

  localparam int MAX_ENGINES = 4;
  localparam int MAX_BEATS   = 8192;
  localparam int MAX_FRAMES  = 64;
  localparam int MAX_WRITES  = 4096;
  localparam int MAX_ENTRIES = 128;
  localparam int QUEUE_DEPTH = 8192;
  localparam int MAX_STORE   = 4096;

  // Frame-memory grant patterns
  localparam int GRANT_FULL    = 0;
  localparam int GRANT_STARVED = 1;
  localparam int GRANT_BURSTY  = 2;

  // Registers of a settings line, CTRL leftmost
  function automatic logic [31:0] set_word(input logic [383:0] line, input int index);
    return line[383 - 32 * index -: 32];
  endfunction

  function automatic logic [383:0] set_with(input logic [383:0] line, input int index,
                                            input logic [31:0] value);
    logic [383:0] result;
    result = line;
    result[383 - 32 * index -: 32] = value;
    return result;
  endfunction

endpackage
