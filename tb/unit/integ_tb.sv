// Epoch integrators unit test

module integ_tb;
  import l2trk_pkg::*;

  localparam int CYCLES = 30000;
  localparam int PORT_CHANNELS = 2 * SLOTS;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;

  logic [SQUARE_PORTS-1:0]                 prod_valid;
  logic [SQUARE_PORTS-1:0][3:0]            prod_chan;
  logic [SQUARE_PORTS-1:0]                 prod_period;
  logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  prod_cd;
  logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  prod_sd;
  logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  prod_el;
  logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  prod_pp;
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

  l2trk_integ dut (.*);

  always #5 clk = ~clk;

  // Reference model written from the specification

  int   total [BANK_CHANNELS][2][4];
  int   cycle = 0;
  int   errors = 0;
  int   reads_checked = 0;
  int   reads_waited = 0;
  int   saturated = 0;
  int   toggles = 0;
  logic period_seen = 1'b0;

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
    ready = !prod_valid[port];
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

  // Stimulus

  task automatic idle_inputs();
    prod_valid = '0;
    read_valid = 1'b0;
    read_chan = '0;
    read_period = 1'b0;
    clear = 1'b0;
    clear_chan = '0;
    clear_period = 1'b0;
    for (int port = 0; port < SQUARE_PORTS; port++) begin
      prod_chan[port] = '0;
      prod_period[port] = 1'b0;
      prod_cd[port] = PRODUCT_W'($urandom);
      prod_sd[port] = PRODUCT_W'($urandom);
      prod_el[port] = PRODUCT_W'($urandom);
      prod_pp[port] = PRODUCT_W'($urandom);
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
      if (prod_valid[port]) begin
        int chan;
        int set;
        chan = int'(prod_chan[port]);
        set = int'(prod_period[port]);
        total[chan][set][0] = accumulate(total[chan][set][0], prod_cd[port]);
        total[chan][set][1] = accumulate(total[chan][set][1], prod_sd[port]);
        total[chan][set][2] = accumulate(total[chan][set][2], prod_el[port]);
        total[chan][set][3] = accumulate(total[chan][set][3], prod_pp[port]);
      end
    end
    @(posedge clk);
    #1;
    cycle++;
    idle_inputs();
  endtask

  task automatic add(input int port, input int chan, input int set);
    prod_valid[port] = 1'b1;
    prod_chan[port] = 4'(chan);
    prod_period[port] = 1'(set);
  endtask

  int chan_of_port;

  initial begin
    idle_inputs();
    #2;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;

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
      prod_cd[0] = 17'h0FFFF;
      prod_sd[0] = 17'h10000;
      prod_el[0] = 17'h0FFFF;
      prod_pp[0] = 17'h10000;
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
            prod_cd[port] = PRODUCT_W'(int'($urandom_range(0, 200)) - 100);
            prod_pp[port] = PRODUCT_W'($urandom_range(0, 300));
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
          if (prod_valid[port] && prod_period[port] == period) prod_valid[port] = 1'b0;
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
    if (errors == 0 && reads_checked > 1000 && reads_waited > 1000 && saturated > 100 && toggles > 10) begin
      $display("integ_tb: PASS");
    end else begin
      $error("integ_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
