// Weighting and squaring unit test

module square_tb;
  import l2trk_pkg::*;

  localparam int CYCLES = 40000;
  localparam int BOUND = CLOSE_BOUND - 4;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;

  logic [LANES-1:0]                        dump_valid;
  logic [LANES-1:0][1:0]                   dump_slot;
  logic [LANES-1:0]                        dump_period;
  logic [LANES-1:0][SUM_W-1:0]             dump_ei;
  logic [LANES-1:0][SUM_W-1:0]             dump_eq;
  logic [LANES-1:0][SUM_W-1:0]             dump_pi;
  logic [LANES-1:0][SUM_W-1:0]             dump_pq;
  logic [LANES-1:0][SUM_W-1:0]             dump_li;
  logic [LANES-1:0][SUM_W-1:0]             dump_lq;
  logic                                    weight_write;
  logic [3:0]                              weight_chan;
  logic                                    weight_period;
  logic [10:0]                             weight_value;
  logic [2*BANK_CHANNELS-1:0]              prod_hold = '0;
  logic [SQUARE_PORTS-1:0]                 prod_valid;
  logic [SQUARE_PORTS-1:0][3:0]            prod_chan;
  logic [SQUARE_PORTS-1:0]                 prod_period;
  logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  prod_cd;
  logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  prod_sd;
  logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  prod_el;
  logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0]  prod_pp;

  l2trk_square dut (.*);

  always #5 clk = ~clk;

  // Reference model written from the specification

  typedef struct {
    int cycle;
    logic period;
    logic [PRODUCT_W-1:0] cd;
    logic [PRODUCT_W-1:0] sd;
    logic [PRODUCT_W-1:0] el;
    logic [PRODUCT_W-1:0] pp;
  } product_t;

  logic [10:0] weight [BANK_CHANNELS][2];
  product_t    pending [BANK_CHANNELS][$];
  int          last_dump [BANK_CHANNELS];
  int          cycle = 0;
  int          errors = 0;
  int          products_seen = 0;
  int          worst = 0;

  function automatic int scale(input logic [SUM_W-1:0] x, input logic [10:0] w);
    int value;
    int level;
    value = int'($signed(x)) >>> w[10:7];
    level = int'(w[6:0]);
    if (value > level) return level;
    if (value < -level) return -level;
    return value;
  endfunction

  function automatic void model_dump(input int lane);
    int chan;
    int y [6];
    logic [10:0] w;
    product_t p;
    chan = SLOTS * lane + int'(dump_slot[lane]);
    w = weight[chan][dump_period[lane]];
    y[0] = scale(dump_ei[lane], w);
    y[1] = scale(dump_eq[lane], w);
    y[2] = scale(dump_pi[lane], w);
    y[3] = scale(dump_pq[lane], w);
    y[4] = scale(dump_li[lane], w);
    y[5] = scale(dump_lq[lane], w);
    p.cycle = cycle;
    p.period = dump_period[lane];
    p.cd = PRODUCT_W'(y[2] * y[2] - y[3] * y[3]);
    p.sd = PRODUCT_W'(2 * y[2] * y[3]);
    p.el = PRODUCT_W'(y[0] * y[0] + y[1] * y[1] - y[4] * y[4] - y[5] * y[5]);
    p.pp = PRODUCT_W'(y[2] * y[2] + y[3] * y[3]);
    pending[chan].push_back(p);
  endfunction

  task automatic check_products();
    int chan;
    product_t p;
    for (int port = 0; port < SQUARE_PORTS; port++) begin
      if (prod_valid[port]) begin
        chan = int'(prod_chan[port]);
        if (chan >= BANK_CHANNELS || pending[chan].size() == 0) begin
          errors++;
          $display("ERROR cycle %0d: port %0d gave products for channel %0d, none expected", cycle, port, chan);
        end else begin
          p = pending[chan][0];
          pending[chan].delete(0);
          products_seen++;
          if (cycle - p.cycle > worst) worst = cycle - p.cycle;
          if (cycle - p.cycle > BOUND) begin
            errors++;
            $display("ERROR cycle %0d: channel %0d products after %0d cycles", cycle, chan, cycle - p.cycle);
          end
          if (prod_period[port] != p.period || prod_cd[port] != p.cd || prod_sd[port] != p.sd
              || prod_el[port] != p.el || prod_pp[port] != p.pp) begin
            errors++;
            if (errors < 10) begin
              $display("ERROR cycle %0d: channel %0d products %0d %0d %0d %0d, expected %0d %0d %0d %0d",
                       cycle, chan, $signed(prod_cd[port]), $signed(prod_sd[port]), $signed(prod_el[port]),
                       $signed(prod_pp[port]), $signed(p.cd), $signed(p.sd), $signed(p.el), $signed(p.pp));
            end
          end
        end
      end
    end
  endtask

  // Stimulus

  function automatic logic [SUM_W-1:0] random_sum();
    case ($urandom_range(0, 3))
      0: return SUM_W'($urandom);
      1: return SUM_W'(int'($urandom_range(0, 400)) - 200);
      2: return SUM_W'(int'($urandom_range(0, 4000)) - 2000);
      default: return $urandom_range(0, 1) ? 15'h3FFF : 15'h4000;
    endcase
  endfunction

  task automatic idle_inputs();
    dump_valid = '0;
    dump_slot = '0;
    dump_period = '0;
    weight_write = 1'b0;
    weight_chan = '0;
    weight_period = 1'b0;
    weight_value = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      dump_ei[lane] = random_sum();
      dump_eq[lane] = random_sum();
      dump_pi[lane] = random_sum();
      dump_pq[lane] = random_sum();
      dump_li[lane] = random_sum();
      dump_lq[lane] = random_sum();
    end
  endtask

  task automatic next_cycle();
    @(negedge clk);
    check_products();
    for (int lane = 0; lane < LANES; lane++) begin
      if (dump_valid[lane]) begin
        model_dump(lane);
        last_dump[SLOTS * lane + int'(dump_slot[lane])] = cycle;
      end
    end
    if (weight_write && int'(weight_chan) < BANK_CHANNELS) begin
      weight[weight_chan][weight_period] = weight_value;
    end
    @(posedge clk);
    #1;
    cycle++;
    idle_inputs();
  endtask

  int period;

  initial begin
    for (int chan = 0; chan < BANK_CHANNELS; chan++) begin
      weight[chan][0] = {4'd4, 7'd127};
      weight[chan][1] = {4'd4, 7'd127};
      last_dump[chan] = -1000;
    end
    idle_inputs();
    #2;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;

    // Full bank bursts, every channel closing on one sample
    $display("square_tb: full bank bursts at LANES = %0d", LANES);
    period = 0;
    for (int burst = 0; burst < 200; burst++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        dump_valid = '1;
        for (int lane = 0; lane < LANES; lane++) begin
          dump_slot[lane] = 2'(slot);
          dump_period[lane] = 1'(period);
        end
        if ($urandom_range(0, 2) == 0) begin
          weight_write = 1'b1;
          weight_chan = 4'($urandom_range(0, BANK_CHANNELS - 1));
          weight_period = 1'($urandom);
          weight_value = 11'($urandom);
        end
        next_cycle();
      end
      if (burst % 10 == 9) period = 1 - period;
      repeat ($urandom_range(45, 60)) next_cycle();
    end

    // Random dumps, each channel at least 48 cycles apart
    $display("square_tb: random dumps, %0d cycles", CYCLES);
    for (int n = 0; n < CYCLES; n++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int slot;
        slot = (cycle + lane) % SLOTS;
        if (cycle - last_dump[SLOTS * lane + slot] >= 48 && $urandom_range(0, 19) == 0) begin
          dump_valid[lane] = 1'b1;
          dump_slot[lane] = 2'(slot);
          dump_period[lane] = 1'((n / 3000) % 2);
        end
      end
      if ($urandom_range(0, 9) == 0) begin
        weight_write = 1'b1;
        weight_chan = 4'($urandom_range(0, 15));
        weight_period = 1'($urandom);
        weight_value = 11'($urandom);
      end
      next_cycle();
    end
    repeat (10) next_cycle();

    for (int chan = 0; chan < BANK_CHANNELS; chan++) begin
      if (pending[chan].size() != 0) begin
        errors++;
        $display("ERROR: channel %0d has %0d dumps without products", chan, pending[chan].size());
      end
    end
    $display("square_tb: %0d products, worst latency %0d cycles", products_seen, worst);
    if (errors == 0 && products_seen > 1000) begin
      $display("square_tb: PASS");
    end else begin
      $error("square_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
