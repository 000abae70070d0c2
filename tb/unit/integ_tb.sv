// Epoch integrators unit test

module integ_tb;
  import l2trk_pkg::*;

  localparam int CYCLES = 30000;
  localparam int PORT_CHANNELS = 2 * SLOTS;
  localparam int EPOCHS = 1000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;

  // products driven by the test, or by the squarer at LANES = 2
  logic [SQUARE_PORTS-1:0]                 prod_valid;
  logic [SQUARE_PORTS-1:0][3:0]            prod_chan;
  logic [SQUARE_PORTS-1:0]                 prod_period;
  logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  prod_cd;
  logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  prod_sd;
  logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  prod_el;
  logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  prod_pp;
  logic [SQUARE_PORTS-1:0]                 in_valid;
  logic [SQUARE_PORTS-1:0][3:0]            in_chan;
  logic [SQUARE_PORTS-1:0]                 in_period;
  logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  in_cd;
  logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  in_sd;
  logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  in_el;
  logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  in_pp;
  logic [2*BANK_CHANNELS-1:0]              prod_hold;

  logic                                    sample_valid;
  logic                                    sample_epoch;
  logic                                    sample_period;
  logic [LANES-1:0]                        dump_valid;
  logic [LANES-1:0][1:0]                   dump_slot;
  logic [LANES-1:0]                        dump_period;
  logic [LANES-1:0][SUM_W-1:0]             dump_ei;
  logic [LANES-1:0][SUM_W-1:0]             dump_eq;
  logic [LANES-1:0][SUM_W-1:0]             dump_pi;
  logic [LANES-1:0][SUM_W-1:0]             dump_pq;
  logic [LANES-1:0][SUM_W-1:0]             dump_li;
  logic [LANES-1:0][SUM_W-1:0]             dump_lq;

  logic                                    read_valid;
  logic [3:0]                              read_chan;
  logic                                    read_period;
  logic                                    read_ready;
  logic [INTEG_W-1:0]                      read_ic;
  logic [INTEG_W-1:0]                      read_is;
  logic [INTEG_W-1:0]                      read_ie;
  logic [INTEG_W-1:0]                      read_ip;
  logic                                    clear;
  logic [3:0]                              clear_chan;
  logic                                    clear_period;
  logic                                    period = 1'b0;
  logic                                    copy_req;
  logic [5:0]                              copy_addr;
  logic [63:0]                             copy_wdata;
  logic                                    copy_hold;
  logic                                    copy_yield = 1'b0;

  l2trk_integ dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sample_valid  (sample_valid),
    .sample_epoch  (sample_epoch),
    .sample_period (sample_period),
    .dump_valid    (dump_valid),
    .dump_slot     (dump_slot),
    .dump_period   (dump_period),
    .prod_valid    (prod_valid),
    .prod_chan     (prod_chan),
    .prod_period   (prod_period),
    .prod_cd       (prod_cd),
    .prod_sd       (prod_sd),
    .prod_el       (prod_el),
    .prod_pp       (prod_pp),
    .prod_hold     (prod_hold),
    .read_valid    (read_valid),
    .read_chan     (read_chan),
    .read_period   (read_period),
    .read_ready    (read_ready),
    .read_ic       (read_ic),
    .read_is       (read_is),
    .read_ie       (read_ie),
    .read_ip       (read_ip),
    .clear         (clear),
    .clear_chan    (clear_chan),
    .clear_period  (clear_period),
    .period        (period),
    .copy_req      (copy_req),
    .copy_addr     (copy_addr),
    .copy_wdata    (copy_wdata),
    .copy_hold     (copy_hold),
    .copy_yield    (copy_yield)
  );

  // The squarer feeds the integrators at LANES = 2, where its queue holds
  // the products of the opening period until their channel is copied.
  if (LANES == 2) begin : g_square
    l2trk_square u_square (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .dump_valid    (dump_valid),
      .dump_slot     (dump_slot),
      .dump_period   (dump_period),
      .dump_ei       (dump_ei),
      .dump_eq       (dump_eq),
      .dump_pi       (dump_pi),
      .dump_pq       (dump_pq),
      .dump_li       (dump_li),
      .dump_lq       (dump_lq),
      .weight_write  (1'b0),
      .weight_chan   (4'd0),
      .weight_period (1'b0),
      .weight_value  (11'd0),
      .prod_hold     (prod_hold),
      .prod_valid    (prod_valid),
      .prod_chan     (prod_chan),
      .prod_period   (prod_period),
      .prod_cd       (prod_cd),
      .prod_sd       (prod_sd),
      .prod_el       (prod_el),
      .prod_pp       (prod_pp)
    );
  end else begin : g_direct
    assign prod_valid = in_valid;
    assign prod_chan = in_chan;
    assign prod_period = in_period;
    assign prod_cd = in_cd;
    assign prod_sd = in_sd;
    assign prod_el = in_el;
    assign prod_pp = in_pp;
  end

  always #5 clk = ~clk;

  // Reference model written from the specification

  int   total [BANK_CHANNELS][2][4];
  int   cycle = 0;
  int   tick = 0;
  int   errors = 0;
  int   reads_checked = 0;
  int   reads_waited = 0;
  int   saturated = 0;
  int   toggles = 0;
  logic period_seen = 1'b0;

  always @(posedge clk) tick <= tick + 1;

  function automatic int accumulate(input int running, input logic [PRODUCT_W-1:0] product);
    int sum;
    sum = running + (int'($signed(product)) >>> 2);
    if (sum > 2 ** (INTEG_W - 1) - 1) begin
      saturated++;
      return 2 ** (INTEG_W - 1) - 1;
    end
    if (sum < -(2 ** (INTEG_W - 1))) begin
      saturated++;
      return -(2 ** (INTEG_W - 1));
    end
    return sum;
  endfunction

  // A read is answered in the same cycle, from the state before it, unless
  // the channel's port has a product in that cycle.
  task automatic check_read();
    int  got [4];
    int  port;
    bit  ready;
    port = int'(read_chan) / PORT_CHANNELS;
    ready = !in_valid[port];
    if (read_ready !== ready) begin
      errors++;
      if (errors < 10) $display("ERROR cycle %0d: read_ready is %b, expected %b", cycle, read_ready, ready);
    end
    if (!ready) begin
      reads_waited++;
      return;
    end
    got[0] = int'($signed(read_ic));
    got[1] = int'($signed(read_is));
    got[2] = int'($signed(read_ie));
    got[3] = int'($signed(read_ip));
    reads_checked++;
    for (int k = 0; k < 4; k++) begin
      if (got[k] != total[read_chan][read_period][k]) begin
        errors++;
        if (errors < 10) $display("ERROR cycle %0d: read accumulator %0d is %0d, expected %0d", cycle, k, got[k],
                                  total[read_chan][read_period][k]);
      end
    end
  endtask

  // Stimulus of the read port build (LANES of 3 and more)

  task automatic idle_inputs();
    in_valid = '0;
    read_valid = 1'b0;
    read_chan = '0;
    read_period = 1'b0;
    clear = 1'b0;
    clear_chan = '0;
    clear_period = 1'b0;
    sample_valid = 1'b0;
    sample_epoch = 1'b0;
    for (int port = 0; port < SQUARE_PORTS; port++) begin
      in_chan[port] = '0;
      in_period[port] = 1'b0;
      in_cd[port] = PRODUCT_W'($urandom);
      in_sd[port] = PRODUCT_W'($urandom);
      in_el[port] = PRODUCT_W'($urandom);
      in_pp[port] = PRODUCT_W'($urandom);
    end
  endtask

  task automatic next_cycle();
    @(negedge clk);
    if (read_valid) begin
      check_read();
    end else if (read_ready !== 1'b0) begin
      errors++;
      if (errors < 10) $display("ERROR cycle %0d: read_ready without a read", cycle);
    end
    if (clear) begin
      for (int k = 0; k < 4; k++) total[clear_chan][clear_period][k] = 0;
    end
    if (period != period_seen) begin
      for (int chan = 0; chan < BANK_CHANNELS; chan++) begin
        for (int k = 0; k < 4; k++) total[chan][period][k] = 0;
      end
      period_seen = period;
    end
    for (int port = 0; port < SQUARE_PORTS; port++) begin
      if (in_valid[port]) begin
        int chan;
        int set;
        chan = int'(in_chan[port]);
        set = int'(in_period[port]);
        total[chan][set][0] = accumulate(total[chan][set][0], in_cd[port]);
        total[chan][set][1] = accumulate(total[chan][set][1], in_sd[port]);
        total[chan][set][2] = accumulate(total[chan][set][2], in_el[port]);
        total[chan][set][3] = accumulate(total[chan][set][3], in_pp[port]);
      end
    end
    @(posedge clk);
    #1;
    cycle++;
    idle_inputs();
  endtask

  task automatic add(input int port, input int chan, input int set);
    in_valid[port] = 1'b1;
    in_chan[port] = 4'(chan);
    in_period[port] = 1'(set);
  endtask

  int chan_of_port;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) $display("ERROR cycle %0d: %s", tick, text);
  endtask

  task automatic test_read_port();
    // Accumulators read as zero after reset
    $display("integ_tb: reset state");
    for (int chan = 0; chan < BANK_CHANNELS; chan++) begin
      for (int set = 0; set < 2; set++) begin
        read_valid = 1'b1;
        read_chan = 4'(chan);
        read_period = 1'(set);
        next_cycle();
      end
    end

    // Drive two groups into saturation, one each way
    $display("integ_tb: saturation");
    for (int n = 0; n < 600; n++) begin
      add(0, 0, 0);
      in_cd[0] = 17'h0FFFF;
      in_sd[0] = 17'h10000;
      in_el[0] = 17'h0FFFF;
      in_pp[0] = 17'h10000;
      if (n % 50 == 0) begin
        read_valid = 1'b1;
        read_chan = 4'd0;
        read_period = 1'b0;
      end
      next_cycle();
    end

    // Random products, reads and clears
    $display("integ_tb: random traffic, %0d cycles", CYCLES);
    for (int n = 0; n < CYCLES; n++) begin
      for (int port = 0; port < SQUARE_PORTS; port++) begin
        chan_of_port = PORT_CHANNELS * port + int'($urandom_range(0, PORT_CHANNELS - 1));
        if (chan_of_port < BANK_CHANNELS && $urandom_range(0, 2) == 0) begin
          add(port, chan_of_port, int'($urandom_range(0, 1)));
          if ($urandom_range(0, 1) == 0) begin
            in_cd[port] = PRODUCT_W'(int'($urandom_range(0, 200)) - 100);
            in_pp[port] = PRODUCT_W'($urandom_range(0, 300));
          end
        end
      end
      if ($urandom_range(0, 3) == 0) begin
        read_valid = 1'b1;
        read_chan = 4'($urandom_range(0, BANK_CHANNELS - 1));
        read_period = 1'($urandom);
      end
      // toggle the period now and then, with no product of the opening set
      // in that cycle, as the lanes' pipeline guarantees
      if ($urandom_range(0, 199) == 0) begin
        period = ~period;
        toggles++;
        for (int port = 0; port < SQUARE_PORTS; port++) begin
          if (in_valid[port] && in_period[port] == period) in_valid[port] = 1'b0;
        end
      end
      // the loop unit never clears the group that it reads in the same cycle
      if ($urandom_range(0, 24) == 0) begin
        clear = 1'b1;
        clear_chan = 4'($urandom_range(0, BANK_CHANNELS - 1));
        clear_period = 1'($urandom);
        if (read_valid && clear_chan == read_chan && clear_period == read_period) begin
          clear = 1'b0;
        end
      end
      next_cycle();
    end
    next_cycle();

    $display("integ_tb: %0d reads, %0d waited for a product, %0d saturated adds, %0d period toggles",
             reads_checked, reads_waited, saturated, toggles);
    if (reads_checked <= 1000 || reads_waited <= 1000 || saturated <= 100 || toggles <= 10) begin
      errors++;
      $display("ERROR too few reads, waits, saturated adds or toggles");
    end
  endtask

  // Closed set in the loop state (LANES = 2)

  // A sample at the bank's pins in cycle 0 is at the port register in cycle
  // 1, and the lane dumps slot s of it in cycle 4 + s.
  typedef struct {
    int               cycle;
    int               lane;
    int               slot;
    logic             period;
    logic [SUM_W-1:0] sums [6];
  } dump_t;

  logic [63:0] state [64];
  dump_t       dumps [$];
  int          model [2][BANK_CHANNELS][4];
  int          dump_cycle [BANK_CHANNELS];
  bit          in_flight [BANK_CHANNELS];
  int          last_close [BANK_CHANNELS];
  int          epoch_cycle;
  int          copy_start;
  int          copies = 0;
  int          checked_sets = 0;
  int          worst = 0;
  int          bursts = 0;
  logic        period_now;
  logic        hold_seen;
  bit          tight_epoch;
  int          next_pattern = 0;

  // drive the lanes' dumps of this cycle
  always @(negedge clk) begin
    dump_valid = '0;
    for (int n = 0; n < dumps.size(); n++) begin
      if (dumps[n].cycle == tick) begin
        automatic int lane = dumps[n].lane;
        dump_valid[lane] = 1'b1;
        dump_slot[lane] = 2'(dumps[n].slot);
        dump_period[lane] = dumps[n].period;
        dump_ei[lane] = dumps[n].sums[0];
        dump_eq[lane] = dumps[n].sums[1];
        dump_pi[lane] = dumps[n].sums[2];
        dump_pq[lane] = dumps[n].sums[3];
        dump_li[lane] = dumps[n].sums[4];
        dump_lq[lane] = dumps[n].sums[5];
      end
    end
    while (dumps.size() > 0 && dumps[0].cycle <= tick) void'(dumps.pop_front());
  end

  // Every add must come within CLOSE_BOUND - 3 cycles of its dump, since
  // the lane closes the window three cycles before it dumps. The model adds
  // each product into the set that its period bit names.
  always @(posedge clk) begin
    if (rst_n && LANES == 2) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (dump_valid[lane]) begin
          automatic int chan = SLOTS * lane + int'(dump_slot[lane]);
          if (in_flight[chan]) fail($sformatf("channel %0d dumped with a product in flight", chan));
          in_flight[chan] = 1'b1;
          dump_cycle[chan] = tick;
        end
      end
      if (prod_valid[0]) begin
        automatic int chan = int'(prod_chan[0]);
        automatic int set = int'(prod_period[0]);
        automatic int latency;
        if (!in_flight[chan]) begin
          fail($sformatf("product of channel %0d without a dump", chan));
        end else begin
          in_flight[chan] = 1'b0;
          latency = tick - dump_cycle[chan];
          if (latency > worst) worst = latency;
          if (latency > CLOSE_BOUND - 3) fail($sformatf("channel %0d added %0d cycles after its dump", chan, latency));
        end
        model[set][chan][0] = accumulate(model[set][chan][0], prod_cd[0]);
        model[set][chan][1] = accumulate(model[set][chan][1], prod_sd[0]);
        model[set][chan][2] = accumulate(model[set][chan][2], prod_el[0]);
        model[set][chan][3] = accumulate(model[set][chan][3], prod_pp[0]);
      end
      if (|prod_hold) hold_seen = 1'b1;
      if (copy_req) begin
        state[copy_addr] = copy_wdata;
        copies++;
        if (copy_start < 0) copy_start = tick;
      end
    end
  end

  // A register access waits for the copies up to cycle 16 after the epoch
  // sample (the sample at the port register is cycle 1). From cycle 17 on it
  // takes the next free cycle, so no copy pair starts in the cycle after a
  // yield of cycle 16 or later.
  int   yield_start;
  int   yield_length;
  int   yields_honoured = 0;
  int   yields_early = 0;
  logic yield_late_q = 1'b0;

  always @(negedge clk) begin
    automatic int copy_cycle = tick - epoch_cycle + 1;
    if (rst_n && LANES == 2) begin
      if (yield_late_q && copy_req && !copy_addr[0]) begin
        fail($sformatf("copy pair started in cycle %0d after a register access waited", copy_cycle));
      end
      copy_yield = (tick >= yield_start) && (tick < yield_start + yield_length);
      if (copy_yield && copy_cycle >= 16 && copy_hold) yields_honoured++;
      if (copy_yield && copy_cycle < 16 && copy_hold) yields_early++;
      yield_late_q = copy_yield && copy_cycle >= 16 && copy_hold;
    end
  end

  // Once the copies are done, the moment unit may go on. The copies start
  // once its entry in hand is done, four cycles after the epoch sample.
  logic copy_hold_q = 1'b0;
  int   checked_epochs = 0;
  int   closing_set;

  always @(negedge clk) begin
    if (rst_n && LANES == 2 && copy_hold_q && !copy_hold) begin
      if (copy_start - epoch_cycle < 4) fail($sformatf("copies started %0d cycles after the epoch sample", copy_start - epoch_cycle));
      check_closed(checked_epochs, closing_set);
      checked_epochs++;
    end
    copy_hold_q = copy_hold;
  end

  // compare the copied words with the sums of the closed period
  task automatic check_closed(input int epoch, input int set);
    for (int chan = 0; chan < BANK_CHANNELS; chan++) begin
      logic [63:0] first;
      logic [63:0] second;
      first = state[24 + 2 * chan];
      second = state[25 + 2 * chan];
      if (first !== {16'd0, INTEG_W'(model[set][chan][0]), INTEG_W'(model[set][chan][1])}
          || second !== {16'd0, INTEG_W'(model[set][chan][2]), INTEG_W'(model[set][chan][3])}) begin
        fail($sformatf("epoch %0d channel %0d closed set %h %h, expected %0d %0d %0d %0d", epoch, chan, first, second,
                       model[set][chan][0], model[set][chan][1], model[set][chan][2], model[set][chan][3]));
      end
      checked_sets++;
    end
  endtask

  // queue the dumps of one sample at the port register in cycle start
  task automatic queue_sample(input int start, input logic period, input logic [BANK_CHANNELS-1:0] closing);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (closing[SLOTS * lane + slot]) begin
          dump_t d;
          d.cycle = start + 3 + slot;
          d.lane = lane;
          d.slot = slot;
          d.period = period;
          for (int k = 0; k < 6; k++) d.sums[k] = SUM_W'(int'($urandom_range(0, 6000)) - 3000);
          dumps.push_back(d);
          last_close[SLOTS * lane + slot] = start;
        end
      end
    end
    dumps.sort(x) with (x.cycle);
  endtask

  // one period of samples, ending with the epoch sample
  task automatic run_period(input int epoch);
    int samples;
    int pattern;
    int after [BANK_CHANNELS];
    int queue_case [BANK_CHANNELS];
    bit tight_after;
    logic [BANK_CHANNELS-1:0] closing;

    // Pattern 7 puts channels 2 and 5 on the first sample after the epoch
    // sample and channels 0, 3 and 4 on the second, with the samples three
    // cycles apart. A queue of two entries a lane overflows there, as a
    // model of the lanes, the squarer and the copies found.
    queue_case = '{1, -1, 0, 1, 1, 0};
    pattern = next_pattern;
    next_pattern = int'($urandom_range(0, 7));
    tight_after = tight_epoch;
    tight_epoch = (next_pattern == 7) || ($urandom_range(0, 1) == 1);
    samples = 20 + int'($urandom_range(0, 40));
    for (int chan = 0; chan < BANK_CHANNELS; chan++) after[chan] = int'($urandom_range(0, 3)) - 1;
    for (int n = 0; n <= samples; n++) begin
      automatic bit is_epoch = (n == samples);
      automatic bit after_epoch = (n <= 2) && (epoch > 0);
      automatic bit quiet = (n >= samples - 16) || after_epoch;
      automatic bit calm = (next_pattern == 7) && (n >= samples - 16);
      @(negedge clk);

      // Channels close at most once every 16 samples. The patterns put
      // whole bursts on the epoch sample or on one of the two after it,
      // or spread the closes around them.
      closing = '0;
      for (int chan = 0; chan < BANK_CHANNELS; chan++) begin
        automatic bit free = (tick - last_close[chan]) >= 48;
        automatic int draw = int'($urandom_range(0, 99));
        if (!free || calm) continue;
        case (pattern)
          0: closing[chan] = (draw < 12);
          1: closing[chan] = is_epoch || (!quiet && draw < 3);
          2: closing[chan] = (after_epoch && n == 0) || (!quiet && draw < 3);
          3: closing[chan] = (after_epoch && n == 1) || (!quiet && draw < 3);
          4: closing[chan] = (after_epoch && draw < 50) || (is_epoch && draw < 50);
          5: closing[chan] = (after_epoch && n == after[chan]) || (!quiet && draw < 3);
          7: closing[chan] = (after_epoch && n == queue_case[chan]) || (!quiet && draw < 3);
          default: closing[chan] = (n == samples - 1 && draw < 50) || (after_epoch && draw < 60);
        endcase
      end
      if (closing == '1) bursts++;
      queue_sample(tick, period_now, closing);

      // the sample is at the port register in this cycle
      sample_valid = 1'b1;
      sample_epoch = is_epoch;
      sample_period = period_now;
      if (is_epoch) begin
        epoch_cycle = tick;
        copy_start = -1;
        yield_start = tick + int'($urandom_range(0, 1) ? $urandom_range(14, 24) : $urandom_range(1, 13));
        yield_length = int'($urandom_range(1, 2));
        closing_set = int'(period_now);
        for (int chan = 0; chan < BANK_CHANNELS; chan++) begin
          for (int k = 0; k < 4; k++) model[!period_now][chan][k] = 0;
        end
      end
      @(negedge clk);
      sample_valid = 1'b0;
      sample_epoch = 1'b0;
      if (is_epoch) period_now = !period_now;

      // samples at the shortest spacing around the epoch sample half the time
      if ((is_epoch && tight_epoch) || (after_epoch && tight_after)) begin
        @(negedge clk);
      end else begin
        repeat (int'($urandom_range(1, 3))) @(negedge clk);
      end
    end
  endtask

  task automatic test_closed_set();
    for (int chan = 0; chan < BANK_CHANNELS; chan++) begin
      last_close[chan] = -100;
      in_flight[chan] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        model[0][chan][k] = 0;
        model[1][chan][k] = 0;
      end
    end
    period_now = 1'b0;
    hold_seen = 1'b0;
    tight_epoch = 1'b0;
    $display("integ_tb: closed set copies over %0d periods", EPOCHS);
    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
      run_period(epoch);
      if (epoch % 100 == 0) $display("integ_tb: epoch %0d, %0d copy writes", epoch, copies);
    end
    repeat (60) @(negedge clk);
    if (checked_epochs != EPOCHS) fail($sformatf("%0d of %0d copies checked", checked_epochs, EPOCHS));
    $display("integ_tb: %0d copy writes, %0d sets checked, %0d full-bank bursts, worst dump to add %0d cycles",
             copies, checked_sets, bursts, worst);
    $display("integ_tb: %0d register access cycles from cycle 16, %0d before", yields_honoured, yields_early);
    if (yields_honoured < 100 || yields_early < 100) fail("too few register accesses during the copies");
    if (copies != 2 * BANK_CHANNELS * EPOCHS) fail($sformatf("%0d copy writes", copies));
    if (!hold_seen) fail("no product was ever held");
    if (bursts == 0) fail("no full-bank burst");
    if (worst != CLOSE_BOUND - 3) fail($sformatf("worst dump to add %0d cycles, the bound of %0d was not reached", worst, CLOSE_BOUND - 3));
  endtask

  initial begin
    idle_inputs();
    dump_valid = '0;
    dump_slot = '0;
    dump_period = '0;
    sample_period = 1'b0;
    #2;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;

    yield_start = -100;
    yield_length = 0;
    epoch_cycle = -100;
    if (LANES == 2) begin
      test_closed_set();
    end else begin
      test_read_port();
    end

    if (errors == 0) begin
      $display("integ_tb: PASS");
    end else begin
      $error("integ_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
