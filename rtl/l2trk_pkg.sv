// Tracking engine parameters

`ifndef L2TRK_LANES
`define L2TRK_LANES 2
`endif

package l2trk_pkg;

  // sizing
  localparam int LANES = `L2TRK_LANES;
  localparam int BANKS = 4;
  localparam int SLOTS = 3;
  localparam int BANK_CHANNELS = SLOTS * LANES;
  localparam int CHANNELS = BANKS * BANK_CHANNELS;
  localparam int SQUARE_PORTS = (LANES + 1) / 2;

  // channel index widths
  localparam int CHAN_W = 6;
  localparam int LANE_W = 3;

  // context and sum widths
  localparam int SUM_W = 15;
  localparam int RATE_W = 32;
  localparam int PHASE_W = 32;
  localparam int CYCLE_W = 16;
  localparam int WINDOW_W = 6;
  localparam int MIN_WINDOW_CHIPS = 8;

  // squarer and integrator widths
  localparam int SAT_W = 8;
  localparam int PRODUCT_W = 17;
  localparam int INTEG_W = 24;

  // bank pipeline latency from the port register to the last slot's dump
  localparam int DUMP_LATENCY = 6;
  localparam int CLOSE_BOUND = 10;

  // memory test stop
  // A level's collars take bist_en 32 cycles after its units stop and are
  // ready two cycles later. The controller's wait of 40 cycles also covers
  // the tap and port stages in front of a bank.
  localparam int BIST_DRAIN_CYCLES = 32;
  localparam int BIST_SETTLE_CYCLES = 40;
  localparam int PAUSE_W = 16;

endpackage
