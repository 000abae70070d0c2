// Epoch integrators

module l2trk_integ
  import l2trk_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // samples as they reach the bank port register
  input  logic                                    sample_valid,
  input  logic                                    sample_epoch,
  input  logic                                    sample_period,

  // dumps as they leave the lanes
  input  logic [LANES-1:0]                        dump_valid,
  input  logic [LANES-1:0][1:0]                   dump_slot,
  input  logic [LANES-1:0]                        dump_period,

  // products from the squarer
  input  logic [SQUARE_PORTS-1:0]                 prod_valid,
  input  logic [SQUARE_PORTS-1:0][3:0]            prod_chan,
  input  logic [SQUARE_PORTS-1:0]                 prod_period,
  input  logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  prod_cd,
  input  logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  prod_sd,
  input  logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  prod_el,
  input  logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  prod_pp,

  // channel and period groups whose products wait in the squarer
  output logic [2*BANK_CHANNELS-1:0]              prod_hold,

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
  input  logic                                    period,

  // closed set copies into the loop state, and the moment unit held meanwhile
  output logic                                    copy_req,
  output logic [5:0]                              copy_addr,
  output logic [63:0]                             copy_wdata,
  output logic                                    copy_hold,
  input  logic                                    copy_yield
);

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

  // add a quarter of each of the four products, saturating
  function automatic logic [GROUP_W-1:0] accumulate_all(input logic [GROUP_W-1:0] start,
                                                        input logic [PRODUCT_W-1:0] cd,
                                                        input logic [PRODUCT_W-1:0] sd,
                                                        input logic [PRODUCT_W-1:0] el,
                                                        input logic [PRODUCT_W-1:0] pp);
    return {accumulate(start[3*INTEG_W +: INTEG_W], cd),
            accumulate(start[2*INTEG_W +: INTEG_W], sd),
            accumulate(start[1*INTEG_W +: INTEG_W], el),
            accumulate(start[0*INTEG_W +: INTEG_W], pp)};
  endfunction

  // Group adds, 2*chan + period, watched by the window close monitor
  logic [GROUPS-1:0] add;

  logic epoch_now;
  assign epoch_now = sample_valid && sample_epoch;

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

  if (LANES == 2) begin : g_closed

    // One set of accumulators a channel in flops, for the period that it
    // holds. The closed set goes to loop state words 24 + 2*chan (cd and sd
    // sums) and 25 + 2*chan (el and pp sums) after each epoch sample.

    localparam int N = BANK_CHANNELS;
    localparam logic [5:0] CLOSED_BASE = 6'd24;
    localparam logic [4:0] FIRST_PICK = 5'd4;
    localparam logic [4:0] YIELD_CYCLE = 5'd16;

    logic [GROUP_W-1:0] total [N];
    logic [N-1:0]       fresh;
    logic [N-1:0]       copied;
    logic [N-1:0]       owed;
    logic [N-1:0]       late;
    logic [N-1:0]       waiting;
    logic [N-1:0]       queued;
    logic [N-1:0]       in_flight;
    logic [N-1:0]       dumping;
    logic [N-1:0]       head;
    logic [N-1:0]       head_now;
    logic [N-1:0]       blocking;
    logic [SLOTS-1:0]   older [N];
    logic [N-1:0]       open_dump;
    logic [N-1:0]       held_dump;
    logic [N-1:0]       added;
    logic [N-1:0]       holds_closing;
    logic [N-1:0]       known;
    logic [N-1:0]       candidate;
    logic [N-1:0]       in_copy;
    logic               closing;
    logic               copying;
    logic [4:0]         copy_cycle;
    logic               copy_first;
    logic               copy_second;
    logic [3:0]         copy_chan;
    logic               pick_valid;
    logic [3:0]         pick_chan;
    logic               may_pick;
    logic               copy_last;

    // The flops of an uncopied channel still hold the closing period.
    assign holds_closing = copying ? ~copied : '0;

    // note each dump by whether it goes into the flops now or waits for the copy
    always_comb begin
      open_dump = '0;
      held_dump = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (dump_valid[lane] && dump_slot[lane] == 2'(slot)) begin
            if (dump_period[lane] == (holds_closing[SLOTS * lane + slot] ? closing : !closing)) begin
              open_dump[SLOTS * lane + slot] = 1'b1;
            end else begin
              held_dump[SLOTS * lane + slot] = 1'b1;
            end
          end
        end
      end
    end

    // A slot's dump of the epoch sample leaves its lane in cycle 4 + slot
    // after the sample was at the bank's pins (copy_cycle counts from 1 at
    // the port register), so a channel is judged only from then on.
    for (genvar chan = 0; chan < N; chan++) begin : g_known
      assign known[chan] = copy_cycle >= FIRST_PICK + 5'(chan % SLOTS);
    end

    // Products wait in their lane's queue in dump order, so the oldest
    // waiting product of a lane holds up every product behind it. Its
    // channel is copied first where products are queued behind it, and
    // next where it is only the oldest, or the queue can overflow and the
    // products behind it miss the close bound.
    assign in_copy = (copy_first || copy_second) ? N'(1) << copy_chan : '0;
    assign queued = waiting & ~in_copy;
    assign in_flight = owed | waiting;
    assign dumping = open_dump | held_dump;

    for (genvar chan = 0; chan < N; chan++) begin : g_head
      localparam int FIRST = SLOTS * (chan / SLOTS);

      logic [SLOTS-1:0] behind;

      assign head[chan] = queued[chan] && ((older[chan] & queued[FIRST +: SLOTS]) == '0);
      assign head_now[chan] = head[chan] || (held_dump[chan] && (queued[FIRST +: SLOTS] == '0));

      for (genvar slot = 0; slot < SLOTS; slot++) begin : g_behind
        if (FIRST + slot == chan) begin : g_self
          assign behind[slot] = 1'b0;
        end else begin : g_other
          assign behind[slot] = dumping[FIRST + slot] || (in_flight[FIRST + slot] && older[FIRST + slot][chan % SLOTS]);
        end
      end

      assign blocking[chan] = head[chan] && (behind != '0);
    end

    // Pick the next channel: a blocking product, then the oldest waiting
    // products, then in slot order and lane order the channels that had no
    // product of the closing period in flight, then the others. Those cannot
    // dump again within 48 cycles, so they wait for their last add.
    assign candidate = ~copied & ~in_copy & known & ~owed & ~open_dump;
    // From cycle 17 on a waiting loop state access of the bank controller
    // goes ahead of the copies, so no pick is made that would write into its
    // cycle. An earlier yield would take the last product past the close
    // bound, so before that the access waits.
    assign may_pick = copying && (copy_cycle >= FIRST_PICK) && !copy_first
                      && !(copy_yield && (copy_cycle >= YIELD_CYCLE));

    // first channel of a set in slot order and lane order, one-hot
    function automatic logic [N-1:0] first_in_order(input logic [N-1:0] set);
      logic [N-1:0] found;
      logic         taken;
      found = '0;
      taken = 1'b0;
      for (int order = 0; order < N; order++) begin
        if (set[SLOTS * (order % LANES) + order / LANES] && !taken) begin
          found[SLOTS * (order % LANES) + order / LANES] = 1'b1;
          taken = 1'b1;
        end
      end
      return found;
    endfunction

    logic [N-1:0] chosen;
    logic [N-1:0] pick;
    logic [N-1:0] release_head;

    always_comb begin
      if ((candidate & blocking) != '0) begin
        chosen = candidate & blocking;
      end else if ((candidate & head_now) != '0) begin
        chosen = candidate & head_now;
      end else if ((candidate & ~late) != '0) begin
        chosen = candidate & ~late;
      end else begin
        chosen = candidate;
      end
    end

    assign pick = may_pick ? first_in_order(chosen) : '0;

    // Only a waiting product at its queue's head can go at the pick, so the
    // squarer's release is taken from the first two classes alone. This
    // keeps the path into the squarer's multipliers within the clock.
    assign release_head = (may_pick && (candidate & blocking) != '0) ? first_in_order(candidate & blocking)
                        : (may_pick && (candidate & head_now) != '0) ? first_in_order(candidate & head_now) & head : '0;
    assign pick_valid = (pick != '0);

    always_comb begin
      pick_chan = 4'd0;
      for (int chan = 0; chan < N; chan++) begin
        if (pick[chan]) begin
          pick_chan = 4'(chan);
        end
      end
    end

    assign copy_last = copy_second && ((copied | in_copy) == '1);

    // sequence the copies, two writes a channel
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        closing <= 1'b1;
        copying <= 1'b0;
        copy_cycle <= 5'd0;
        copy_first <= 1'b0;
        copy_second <= 1'b0;
        copy_chan <= 4'd0;
        copied <= '1;
      end else begin
        if (copying && copy_cycle != YIELD_CYCLE) begin
          copy_cycle <= copy_cycle + 5'd1;
        end
        copy_first <= pick_valid;
        copy_second <= copy_first;
        if (pick_valid) begin
          copy_chan <= pick_chan;
        end
        if (copy_second) begin
          copied <= copied | in_copy;
        end
        if (copy_last) begin
          copying <= 1'b0;
        end
        if (epoch_now) begin
          closing <= sample_period;
          copying <= 1'b1;
          copy_cycle <= 5'd2;
          copied <= '0;
        end
      end
    end

    // copy data, the cd and sd sums first
    logic [GROUP_W-1:0] copy_value;
    assign copy_value = fresh[copy_chan] ? '0 : total[copy_chan];
    assign copy_req = copy_first || copy_second;
    assign copy_addr = CLOSED_BASE + {1'b0, copy_chan, copy_second};
    assign copy_wdata = copy_second ? {16'd0, copy_value[2*INTEG_W-1:0]} : {16'd0, copy_value[GROUP_W-1:2*INTEG_W]};
    assign copy_hold = copying || epoch_now;

    // A product of the opening period waits in the squarer until its
    // channel's copy is in hand. Released at the pick, it reaches the
    // integrators with the second write at the earliest.
    always_comb begin
      for (int chan = 0; chan < N; chan++) begin
        prod_hold[2 * chan + 0] = holds_closing[chan] && (closing != 1'b0);
        prod_hold[2 * chan + 1] = holds_closing[chan] && (closing != 1'b1);
        if (in_copy[chan] || release_head[chan]) begin
          prod_hold[2 * chan +: 2] = 2'b00;
        end
      end
    end

    // products in flight into the flops, and products waiting for their channel's copy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        owed <= '0;
        late <= '0;
        waiting <= '0;
      end else begin
        owed <= (owed | open_dump) & ~added;
        late <= epoch_now ? '0 : late | (holds_closing & (owed | open_dump));
        waiting <= (waiting | held_dump) & ~(copy_second ? in_copy : '0);
      end
    end

    // note which products of the same lane each dump queued behind
    for (genvar chan = 0; chan < N; chan++) begin : g_order
      localparam int FIRST = SLOTS * (chan / SLOTS);

      for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
        if (FIRST + slot == chan) begin : g_self
          assign older[chan][slot] = 1'b0;
        end else begin : g_other
          logic earlier;

          always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
              earlier <= 1'b0;
            end else if (dumping[chan]) begin
              earlier <= in_flight[FIRST + slot];
            end else if (dumping[FIRST + slot]) begin
              earlier <= 1'b0;
            end
          end

          assign older[chan][slot] = earlier;
        end
      end
    end

    // add into the flops, or load where the channel is fresh or copied in this cycle
    logic [3:0]         chan_in;
    logic               load;
    logic [GROUP_W-1:0] result;

    assign chan_in = prod_chan[0];
    assign load = fresh[chan_in] || (prod_period[0] != (holds_closing[chan_in] ? closing : !closing));
    assign result = accumulate_all(load ? '0 : total[chan_in], prod_cd[0], prod_sd[0], prod_el[0], prod_pp[0]);

    for (genvar chan = 0; chan < N; chan++) begin : g_group
      logic               gclk;
      logic [GROUP_W-1:0] value;

      assign added[chan] = prod_valid[0] && prod_chan[0] == 4'(chan);
      assign add[2 * chan + 0] = added[chan] && !prod_period[0];
      assign add[2 * chan + 1] = added[chan] && prod_period[0];

      l2trk_clkgate u_gate (
        .clk     (clk),
        .enable  (added[chan]),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        value <= result;
      end

      assign total[chan] = value;
    end

    // A copied channel starts the next period from zero.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fresh <= '1;
      end else begin
        fresh <= (fresh | (copy_second ? in_copy : '0)) & ~added;
      end
    end

    // the loop unit reads the closed set from the loop state
    assign read_ready = read_valid;
    assign read_ic = '0;
    assign read_is = '0;
    assign read_ie = '0;
    assign read_ip = '0;

    always_ff @(posedge clk) begin
      if (checks_on && prod_valid[0]) begin
        assert (!(prod_period[0] != (holds_closing[chan_in] ? closing : !closing)
                  && !(copy_second && copy_chan == chan_in)))
          else $error("integrators: channel %0d product of the opening period before its copy", chan_in);
        assert (!(copy_req && copy_chan == chan_in && prod_period[0] == closing && holds_closing[chan_in]))
          else $error("integrators: channel %0d product of the closing period during its copy", chan_in);
      end
      if (checks_on && epoch_now) begin
        assert (!copying)
          else $error("integrators: epoch sample while the closed set is being copied");
      end
    end

  end else begin : g_sets

    // Accumulator groups are numbered 2*chan + period. Port p carries the
    // channels of lanes 2p and 2p+1 only, as the squarer sends them, so each
    // group is written from one port and needs no input multiplexer. The loop
    // unit's read goes through the selection multiplexer of the channel's port
    // and waits while that port has a product, so products never wait.

    assign prod_hold = '0;
    assign copy_req = 1'b0;
    assign copy_addr = '0;
    assign copy_wdata = '0;
    assign copy_hold = 1'b0;

    // The accumulators need no reset. A stale group reads as zero and its
    // next add starts from zero, which also serves as the clear.

    logic [GROUP_W-1:0] total [GROUPS];
    logic [GROUPS-1:0]  stale;
    logic [GROUP_W-1:0] result [SQUARE_PORTS];
    logic [GROUP_W-1:0] selected [SQUARE_PORTS];
    logic [GROUPS-1:0]  wipe;
    logic [4:0]         read_group;

    assign read_group = {read_chan, read_period};

    // Adders, one set per port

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

  end

endmodule
