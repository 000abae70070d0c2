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

  // channel and period groups whose dumps wait in the queue
  input  logic [2*BANK_CHANNELS-1:0]              prod_hold,

  // products to the integrators
  output logic [SQUARE_PORTS-1:0]                 prod_valid,
  output logic [SQUARE_PORTS-1:0][3:0]            prod_chan,
  output logic [SQUARE_PORTS-1:0]                 prod_period,
  output logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  prod_cd,
  output logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  prod_sd,
  output logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  prod_el,
  output logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  prod_pp
);

  localparam int WEIGHTS = 2 * BANK_CHANNELS;
  localparam int WEIGHT_W = 11;
  localparam logic [WEIGHT_W-1:0] WEIGHT_RESET = {4'd4, 7'd127};
  localparam int ENTRY_W = 6 * SAT_W + 3;
  localparam int BOUND = CLOSE_BOUND - 3;

  // At LANES = 2 a lane's products of the opening period can wait for the
  // closed set copy, and all three of its channels may dump meanwhile.
  localparam int QUEUE_DEPTH = (LANES == 2) ? 3 : 2;
  localparam logic [1:0] QUEUE_LAST = 2'(QUEUE_DEPTH - 1);

  // product widths by range, since a scaled value lies within +-127
  localparam int NARROW_W = 2 * SAT_W - 1;
  localparam int WIDE_W = 2 * SAT_W;

  // Weights, one clock gate per channel and period

  logic [WEIGHT_W-1:0] weight [WEIGHTS];

  for (genvar index = 0; index < WEIGHTS; index++) begin : g_weight
    logic                gclk;
    logic [WEIGHT_W-1:0] value;

    // Open the gate during reset, as in the lane, so that a reset that is low
    // from the start still reaches the weight.
    l2trk_clkgate u_gate (
      .clk     (clk),
      .enable  ((weight_write && {weight_chan, weight_period} == 5'(index)) || !rst_n),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        value <= WEIGHT_RESET;
      end else begin
        value <= weight_value;
      end
    end

    assign weight[index] = value;
  end

  // scale one sum: y = clamp(x >>> shift, -level, level)
  function automatic logic [SAT_W-1:0] scale(input logic [SUM_W-1:0] x, input logic [WEIGHT_W-1:0] w);
    logic signed [SUM_W-1:0] value;
    logic signed [SUM_W-1:0] shifted;
    logic signed [SUM_W-1:0] level;
    value = x;
    shifted = value >>> w[10:7];
    level = SUM_W'(w[6:0]);
    if (shifted > level) begin
      return SAT_W'(level);
    end else if (shifted < -level) begin
      return SAT_W'(-level);
    end else begin
      return SAT_W'(shifted);
    end
  endfunction

  // Dump queue: scale on arrival, then QUEUE_DEPTH entries per lane

  logic [LANES-1:0]              head_valid;
  logic [LANES-1:0]              head_ready;
  logic [LANES-1:0][ENTRY_W-1:0] head;
  logic [LANES-1:0]              pop;

  // start the checks one cycle after the first reset
  // The start values keep the assertions quiet while a simulation runs from a
  // random or unknown state. Only the assertions read these flags, so
  // synthesis drops them.
  logic reset_seen = 1'b0;
  logic reset_held = 1'b0;
  logic checks_on = 1'b0;

  // A reset counts once it has held over a clock edge. The bank's reset stage
  // can start a single unit in reset for one edge at power-up, before the
  // bank's own reset, and the units around it are not reset then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= reset_seen | reset_held;
      reset_held <= 1'b1;
      checks_on <= 1'b0;
    end else begin
      reset_held <= 1'b0;
      checks_on <= reset_seen;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [WEIGHT_W-1:0] w;
    logic [ENTRY_W-1:0]  arriving;
    logic [ENTRY_W-1:0]  entry [QUEUE_DEPTH];
    logic [1:0]          count;
    logic [1:0]          write_slot;
    logic [1:0]          read_slot;
    logic [QUEUE_DEPTH-1:0] gclk;

    // pick the weight of the dumping channel
    assign w = weight[2 * (SLOTS * lane + 32'(dump_slot[lane])) + 32'(dump_period[lane])];

    assign arriving = {dump_slot[lane], dump_period[lane],
                       scale(dump_ei[lane], w), scale(dump_eq[lane], w),
                       scale(dump_pi[lane], w), scale(dump_pq[lane], w),
                       scale(dump_li[lane], w), scale(dump_lq[lane], w)};

    for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
      logic [ENTRY_W-1:0] value;

      l2trk_clkgate u_gate (
        .clk     (clk),
        .enable  (dump_valid[lane] && write_slot == 2'(index)),
        .scan_en (scan_en),
        .gclk    (gclk[index])
      );

      always_ff @(posedge gclk[index]) begin
        value <= arriving;
      end

      assign entry[index] = value;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
        write_slot <= '0;
        read_slot <= '0;
      end else begin
        count <= count + 2'(dump_valid[lane]) - 2'(pop[lane]);
        if (dump_valid[lane]) begin
          write_slot <= (write_slot == QUEUE_LAST) ? 2'd0 : write_slot + 2'd1;
        end
        if (pop[lane]) begin
          read_slot <= (read_slot == QUEUE_LAST) ? 2'd0 : read_slot + 2'd1;
        end
        if (checks_on) begin
          assert (!(dump_valid[lane] && count == 2'(QUEUE_DEPTH) && !pop[lane]))
            else $error("dump queue of lane %0d overflows", lane);
        end
      end
    end

    assign head_valid[lane] = (count != '0);
    assign head[lane] = entry[read_slot];
    assign head_ready[lane] = head_valid[lane]
                              && !prod_hold[2 * (SLOTS * lane + 32'(head[lane][ENTRY_W-1 -: 2])) + 32'(head[lane][ENTRY_W-3])];
  end

  // Squaring ports, each serving two lanes in turn

  for (genvar port = 0; port < SQUARE_PORTS; port++) begin : g_port
    localparam int FIRST = 2 * port;
    localparam int SECOND = (2 * port + 1 < LANES) ? 2 * port + 1 : 2 * port;

    logic                  take_first;
    logic                  take_second;
    logic                  take;
    logic [ENTRY_W-1:0]    taken;
    logic [3:0]            taken_chan;

    logic                  valid_s;
    logic [3:0]            chan_s;
    logic                  period_s;
    logic [6*SAT_W-1:0]    scaled_s;
    logic                  gclk_s;

    logic [3:0]                  chan_p;
    logic                        period_p;
    logic signed [NARROW_W-1:0]  cd_p;
    logic signed [WIDE_W-1:0]    sd_p;
    logic signed [WIDE_W-1:0]    el_p;
    logic [NARROW_W-1:0]         pp_p;
    logic                        gclk_p;

    // alternate between the two lanes when both wait
    if (SECOND != FIRST) begin : g_pair
      logic last_second;

      assign take_first = head_ready[FIRST] && (!head_ready[SECOND] || last_second);
      assign take_second = head_ready[SECOND] && !take_first;
      assign pop[SECOND] = take_second;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          last_second <= 1'b0;
        end else if (take_first || take_second) begin
          last_second <= take_second;
        end
      end
    end else begin : g_single
      assign take_first = head_ready[FIRST];
      assign take_second = 1'b0;
    end

    assign pop[FIRST] = take_first;
    assign take = take_first || take_second;

    assign taken = take_second ? head[SECOND] : head[FIRST];
    assign taken_chan = 4'(SLOTS * (take_second ? SECOND : FIRST)) + 4'(taken[ENTRY_W-1 -: 2]);

    // hold the taken scaled values
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_s <= 1'b0;
      end else begin
        valid_s <= take;
      end
    end

    l2trk_clkgate u_gate_s (
      .clk     (clk),
      .enable  (take),
      .scan_en (scan_en),
      .gclk    (gclk_s)
    );

    always_ff @(posedge gclk_s) begin
      chan_s <= taken_chan;
      period_s <= taken[ENTRY_W-3];
      scaled_s <= taken[6*SAT_W-1:0];
    end

    // square and combine into the loop products
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        prod_valid[port] <= 1'b0;
      end else begin
        prod_valid[port] <= valid_s;
      end
    end

    l2trk_clkgate u_gate_p (
      .clk     (clk),
      .enable  (valid_s),
      .scan_en (scan_en),
      .gclk    (gclk_p)
    );

    always_ff @(posedge gclk_p) begin
      logic signed [SAT_W-1:0] y [6];
      for (int n = 0; n < 6; n++) begin
        y[n] = scaled_s[(5 - n) * SAT_W +: SAT_W];
      end
      chan_p <= chan_s;
      period_p <= period_s;
      cd_p <= NARROW_W'(y[2] * y[2] - y[3] * y[3]);
      sd_p <= WIDE_W'(2 * y[2] * y[3]);
      el_p <= WIDE_W'(y[0] * y[0] + y[1] * y[1] - y[4] * y[4] - y[5] * y[5]);
      pp_p <= NARROW_W'(y[2] * y[2] + y[3] * y[3]);
    end

    assign prod_chan[port] = chan_p;
    assign prod_period[port] = period_p;
    assign prod_cd[port] = PRODUCT_W'(cd_p);
    assign prod_sd[port] = PRODUCT_W'(sd_p);
    assign prod_el[port] = PRODUCT_W'(el_p);
    assign prod_pp[port] = PRODUCT_W'(pp_p);
  end

  // Latency check: every dump reaches the product ports within BOUND cycles.
  // The age counters serve only this assertion and leave no cells. The
  // integrators add a product in the cycle in which it is valid, and a held
  // dump can take the whole bound, so only the lane's three cycles from the
  // close to the dump are left out.

  logic [BANK_CHANNELS-1:0] waiting;
  logic [2:0]               age [BANK_CHANNELS];

  for (genvar chan = 0; chan < BANK_CHANNELS; chan++) begin : g_bound
    localparam int LANE = chan / SLOTS;
    localparam int SLOT = chan % SLOTS;
    localparam int PORT = LANE / 2;

    logic dumped;
    logic produced;

    assign dumped = dump_valid[LANE] && dump_slot[LANE] == 2'(SLOT);
    assign produced = prod_valid[PORT] && prod_chan[PORT] == 4'(chan);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting[chan] <= 1'b0;
        age[chan] <= '0;
      end else begin
        if (checks_on) begin
          assert (!(waiting[chan] && !produced && age[chan] == 3'(BOUND)))
            else $error("channel %0d dump took more than %0d cycles to the products", chan, BOUND);
          assert (!(waiting[chan] && dumped && !produced))
            else $error("channel %0d dumped again before its products", chan);
        end
        if (dumped) begin
          waiting[chan] <= 1'b1;
          age[chan] <= 3'd1;
        end else if (produced) begin
          waiting[chan] <= 1'b0;
        end else if (waiting[chan]) begin
          age[chan] <= age[chan] + 3'd1;
        end
      end
    end
  end

endmodule
