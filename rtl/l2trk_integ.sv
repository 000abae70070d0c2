// Epoch integrators

module l2trk_integ
  import l2trk_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // products from the squarer
  input  logic [SQUARE_PORTS-1:0]                 prod_valid,
  input  logic [SQUARE_PORTS-1:0][3:0]            prod_chan,
  input  logic [SQUARE_PORTS-1:0]                 prod_period,
  input  logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  prod_cd,
  input  logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  prod_sd,
  input  logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  prod_el,
  input  logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  prod_pp,

  // closed set, read by the loop unit, registered one cycle after the request
  input  logic                                    read_valid,
  input  logic [3:0]                              read_chan,
  input  logic                                    read_period,
  output logic [INTEG_W-1:0]                      read_ic,
  output logic [INTEG_W-1:0]                      read_is,
  output logic [INTEG_W-1:0]                      read_ie,
  output logic [INTEG_W-1:0]                      read_ip,

  // clear one channel's accumulators of one set
  input  logic                                    clear,
  input  logic [3:0]                              clear_chan,
  input  logic                                    clear_period
);

endmodule
