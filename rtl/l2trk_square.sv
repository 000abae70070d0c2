// Weighting and squaring

module l2trk_square
  import l2trk_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // dumps from the lanes, channel j = 3*lane + slot
  input  logic [LANES-1:0]                        dump_valid,
  input  logic [LANES-1:0][1:0]                   dump_slot,
  input  logic [LANES-1:0]                        dump_period,
  input  logic [LANES-1:0][SUM_W-1:0]             dump_ei,
  input  logic [LANES-1:0][SUM_W-1:0]             dump_eq,
  input  logic [LANES-1:0][SUM_W-1:0]             dump_pi,
  input  logic [LANES-1:0][SUM_W-1:0]             dump_pq,
  input  logic [LANES-1:0][SUM_W-1:0]             dump_li,
  input  logic [LANES-1:0][SUM_W-1:0]             dump_lq,

  // weight from the loop unit: {shift[3:0], level[6:0]}
  input  logic                                    weight_write,
  input  logic [3:0]                              weight_chan,
  input  logic                                    weight_period,
  input  logic [10:0]                             weight_value,

  // products to the integrators
  output logic [SQUARE_PORTS-1:0]                 prod_valid,
  output logic [SQUARE_PORTS-1:0][3:0]            prod_chan,
  output logic [SQUARE_PORTS-1:0]                 prod_period,
  output logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  prod_cd,
  output logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  prod_sd,
  output logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  prod_el,
  output logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  prod_pp
);

endmodule
