// Laurel-HRX shared constants

package laurel_pkg;

  // Frame and period
  localparam int CYCLES_PER_PERIOD = 600;
  localparam int PERIODS_PER_FRAME = 512;
  localparam int ELEMENTS          = 8;
  localparam int CHIPS             = 32;
  localparam int PAGES             = 8;
  localparam int LAST_DELAY        = 447;

  // Unit lags from period 0 of a frame
  localparam int PASS1_LAG    = 32;
  localparam int CANCEL_LAG   = 40;
  localparam int PASS2_LAG    = 80;
  localparam int READOUT_LAG  = 528;

  // Schedule of a period
  localparam int PASS2_FIRST_CYCLE = 256;
  localparam int SLOT_FIRST_CYCLE  = 512;

  // Sample and accumulator widths
  localparam int SAMPLE_BITS  = 12;
  localparam int CHIP_BITS    = 4;
  localparam int ACC_BITS     = 22;
  localparam int STORED_BITS  = 16;
  localparam int MAG_SUM_BITS = 24;
  localparam int AMP_BITS     = 8;
  localparam int RB_BITS      = 16;

endpackage
