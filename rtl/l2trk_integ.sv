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

  // closed set, read by the loop unit in a cycle without a product on the channel's port
  input  logic                                    read_valid,
  input  logic [3:0]                              read_chan,
  input  logic                                    read_period,
  output logic                                    read_ready,
  output logic [INTEG_W-1:0]                      read_ic,
  output logic [INTEG_W-1:0]                      read_is,
  output logic [INTEG_W-1:0]                      read_ie,
  output logic [INTEG_W-1:0]                      read_ip,

  // clear one channel's accumulators of one set
  input  logic                                    clear,
  input  logic [3:0]                              clear_chan,
  input  logic                                    clear_period,

  // period bit of the samples that the lanes process
  input  logic                                    period
);

  // Accumulator groups are numbered 2*chan + period. Port p carries the
  // channels of lanes 2p and 2p+1 only, as the squarer sends them, so each
  // group is written from one port and needs no input multiplexer. The loop
  // unit's read goes through the selection multiplexer of the channel's port
  // and waits while that port has a product, so products never wait.

  localparam int GROUPS = 2 * BANK_CHANNELS;
  localparam int GROUP_W = 4 * INTEG_W;
  localparam int PORT_CHANNELS = 2 * SLOTS;

  localparam logic signed [INTEG_W:0] MOST = (INTEG_W + 1)'(2 ** (INTEG_W - 1) - 1);
  localparam logic signed [INTEG_W:0] LEAST = -(INTEG_W + 1)'(2 ** (INTEG_W - 1));

  function automatic logic [INTEG_W-1:0] accumulate(input logic [INTEG_W-1:0] start,
                                                    input logic [PRODUCT_W-1:0] product);
    logic signed [INTEG_W-1:0]   running;
    logic signed [PRODUCT_W-1:0] full;
    logic signed [INTEG_W:0]     sum;
    running = start;
    full = product;
    sum = (INTEG_W + 1)'(running) + (INTEG_W + 1)'(full >>> 2);
    if (sum > MOST) begin
      return INTEG_W'(MOST);
    end else if (sum < LEAST) begin
      return INTEG_W'(LEAST);
    end else begin
      return INTEG_W'(sum);
    end
  endfunction

  // The accumulators need no reset. A stale group reads as zero and its
  // next add starts from zero, which also serves as the clear.

  logic [GROUP_W-1:0] total [GROUPS];
  logic [GROUPS-1:0]  stale;
  logic [GROUP_W-1:0] result [SQUARE_PORTS];
  logic [GROUP_W-1:0] selected [SQUARE_PORTS];
  logic [GROUPS-1:0]  add;
  logic [GROUPS-1:0]  wipe;
  logic [4:0]         read_group;

  assign read_group = {read_chan, read_period};

  // Adders, one set per port

  // start the checks one cycle after the first reset
  // The start values keep the assertions quiet while a simulation runs from a
  // random or unknown state. Only the assertions read these flags, so
  // synthesis drops them.
  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      checks_on <= 1'b0;
    end else begin
      checks_on <= reset_seen;
    end
  end

  for (genvar port = 0; port < SQUARE_PORTS; port++) begin : g_port
    localparam int FIRST_CHAN = PORT_CHANNELS * port;

    localparam int FIRST_GROUP = 2 * FIRST_CHAN;
    localparam int PORT_GROUPS = (GROUPS - FIRST_GROUP < 2 * PORT_CHANNELS) ? GROUPS - FIRST_GROUP : 2 * PORT_CHANNELS;

    logic [4:0]         group;
    logic [GROUP_W-1:0] current;

    // the product's group, or else the loop unit's read
    assign group = prod_valid[port] ? {prod_chan[port], prod_period[port]} : read_group;

    // select among this port's own groups only
    always_comb begin
      current = '0;
      for (int k = 0; k < PORT_GROUPS; k++) begin
        if (32'(group) == FIRST_GROUP + k && !stale[FIRST_GROUP + k] && !wipe[FIRST_GROUP + k]) begin
          current = total[FIRST_GROUP + k];
        end
      end
    end

    assign selected[port] = current;

    // add a quarter of each product, saturating
    assign result[port] = {accumulate(current[3*INTEG_W +: INTEG_W], prod_cd[port]),
                           accumulate(current[2*INTEG_W +: INTEG_W], prod_sd[port]),
                           accumulate(current[1*INTEG_W +: INTEG_W], prod_el[port]),
                           accumulate(current[0*INTEG_W +: INTEG_W], prod_pp[port])};

    always_ff @(posedge clk) begin
      if (checks_on && prod_valid[port]) begin
        assert (32'(prod_chan[port]) / PORT_CHANNELS == port)
          else $error("integrator port %0d got channel %0d of another port", port, prod_chan[port]);
      end
    end
  end

  // Accumulator groups, one clock gate each

  for (genvar index = 0; index < GROUPS; index++) begin : g_group
    localparam int PORT = index / (2 * PORT_CHANNELS);

    logic               gclk;
    logic [GROUP_W-1:0] value;

    assign add[index] = prod_valid[PORT] && {prod_chan[PORT], prod_period[PORT]} == 5'(index);
    assign wipe[index] = clear && {clear_chan, clear_period} == 5'(index);

    l2trk_clkgate u_gate (
      .clk     (clk),
      .enable  (add[index]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= result[PORT];
    end

    assign total[index] = value;
  end

  // Start the set that opens from zero at each period toggle. A channel that
  // the loop unit abandoned after an early epoch still holds its sums there.
  logic               period_q;
  logic               toggle;
  logic [GROUPS-1:0]  opening;

  assign toggle = (period != period_q);

  for (genvar index = 0; index < GROUPS; index++) begin : g_opening
    assign opening[index] = toggle && ((index % 2) == int'(period));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_q <= 1'b0;
      stale <= '1;
    end else begin
      period_q <= period;
      stale <= (stale | wipe | opening) & ~add;
    end
  end

  // Read port

  localparam int READ_PORT_W = (SQUARE_PORTS > 1) ? $clog2(SQUARE_PORTS) : 1;

  logic [READ_PORT_W-1:0] read_port;
  logic [GROUP_W-1:0]     read_value;

  assign read_port = READ_PORT_W'(32'(read_chan) / PORT_CHANNELS);
  assign read_ready = read_valid && !prod_valid[read_port];
  assign read_value = selected[read_port];

  assign read_ic = read_value[3*INTEG_W +: INTEG_W];
  assign read_is = read_value[2*INTEG_W +: INTEG_W];
  assign read_ie = read_value[1*INTEG_W +: INTEG_W];
  assign read_ip = read_value[0*INTEG_W +: INTEG_W];

  // A port carries at most PORT_CHANNELS products in a row, because no
  // channel dumps twice within 16 samples, so a read waits no longer. The
  // wait counter serves only this assertion and leaves no cells.
  logic [7:0] read_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= '0;
    end else if (read_valid && !read_ready) begin
      read_wait <= read_wait + 8'd1;
    end else begin
      read_wait <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && read_valid) begin
      assert (32'(read_wait) <= PORT_CHANNELS)
        else $error("integrator read of channel %0d waited %0d cycles", read_chan, read_wait);
      assert (32'(read_chan) < BANK_CHANNELS)
        else $error("integrator read of channel %0d beyond the bank", read_chan);
      assert (!(clear && {clear_chan, clear_period} == read_group))
        else $error("integrator group %0d cleared while it is read", read_group);
    end
  end

endmodule
