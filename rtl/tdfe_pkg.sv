// ============================================================================
// tdfe_pkg.sv  Design-wide sizes and register addresses
// ============================================================================

package tdfe_pkg;

  // Sizes
  localparam int EQ_TAPS     = 8;
  localparam int EQ_MULTS    = (EQ_TAPS + 2) / 3;
  localparam int SYM_LEN     = 4096;
  localparam int PERIOD_LEN  = 4416;
  localparam int RESAMP_TAPS = 8;
  localparam int FIFO_DEPTH  = 16;

  // Register addresses
  localparam logic [6:0] REG_ID                = 7'h00;
  localparam logic [6:0] REG_CTRL              = 7'h01;
  localparam logic [6:0] REG_STATUS            = 7'h02;
  localparam logic [6:0] REG_TX_LCP0           = 7'h03;
  localparam logic [6:0] REG_TX_LCS0           = 7'h04;
  localparam logic [6:0] REG_TX_BETA0          = 7'h05;
  localparam logic [6:0] REG_TX_LCP1           = 7'h06;
  localparam logic [6:0] REG_TX_LCS1           = 7'h07;
  localparam logic [6:0] REG_TX_BETA1          = 7'h08;
  localparam logic [6:0] REG_RX_START0         = 7'h09;
  localparam logic [6:0] REG_RX_START1         = 7'h0A;
  localparam logic [6:0] REG_COEF_INDEX        = 7'h0B;
  localparam logic [6:0] REG_COEF_DATA         = 7'h0C;
  localparam logic [6:0] REG_TRAIN_CTRL        = 7'h10;
  localparam logic [6:0] REG_TRAIN_K           = 7'h11;
  localparam logic [6:0] REG_TRAIN_MU          = 7'h12;
  localparam logic [6:0] REG_TRAIN_AVG_SYMBOLS = 7'h13;
  localparam logic [6:0] REG_TRAIN_PASSES      = 7'h14;
  localparam logic [6:0] REG_TRAIN_THRESH      = 7'h15;
  localparam logic [6:0] REG_TRAIN_ERROR_LO    = 7'h16;
  localparam logic [6:0] REG_TRAIN_ERROR_HI    = 7'h17;
  localparam logic [6:0] REG_TRAIN_PASS_COUNT  = 7'h18;
  localparam logic [6:0] REG_TAP_INDEX         = 7'h19;
  localparam logic [6:0] REG_TAP_DATA          = 7'h1A;
  localparam logic [6:0] REG_TAP_CMD           = 7'h1B;
  localparam logic [6:0] REG_REF_CTRL          = 7'h1C;
  localparam logic [6:0] REG_MBIST_CTRL        = 7'h20;
  localparam logic [6:0] REG_MBIST_FAIL        = 7'h21;
  localparam logic [6:0] REG_MBIST_DIAG        = 7'h22;
  localparam logic [6:0] REG_REVISION          = 7'h23;

  localparam logic [15:0] CHIP_ID = 16'h7DFE;

  // Release 3, metal revision 0
  localparam logic [15:0] REVISION = 16'h0300;

endpackage
