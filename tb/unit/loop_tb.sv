// Loop unit testbench

module loop_tb;
  import l2trk_pkg::*;

  localparam int N = BANK_CHANNELS;
  localparam int EPOCHS = 3;

  logic                      clk;
  logic                      rst_n;
  logic                      sample_valid;
  logic                      sample_epoch;
  logic                      sample_period;
  logic                      loop_enable;
  logic [3:0]                gain_kp;
  logic [3:0]                gain_ki;
  logic [3:0]                gain_kc;
  logic [31:0]               car_if;
  logic [N-1:0]              chan_enable;
  logic                      integ_read;
  logic [3:0]                integ_read_chan;
  logic                      integ_ready;
  logic                      integ_clear;
  logic [3:0]                integ_clear_chan;
  logic                      integ_period;
  logic [INTEG_W-1:0]        integ_ic;
  logic [INTEG_W-1:0]        integ_is;
  logic [INTEG_W-1:0]        integ_ie;
  logic [INTEG_W-1:0]        integ_ip;
  logic                      weight_write;
  logic [3:0]                weight_chan;
  logic                      weight_period;
  logic [10:0]               weight_value;
  logic [LANES-1:0]          rate_write;
  logic [1:0]                rate_slot;
  logic [31:0]               rate_car;
  logic [31:0]               rate_code;
  logic                      entry_insert;
  logic [3:0]                entry_chan;
  logic                      moment_take;
  logic                      moment_hold;
  logic                      copy_req;
  logic [5:0]                copy_addr;
  logic [63:0]               copy_wdata;
  logic                      copy_hold;
  logic                      copy_yield;
  logic                      moment_req;
  logic                      moment_write;
  logic [5:0]                moment_addr;
  logic [63:0]               moment_wdata;
  logic                      moment_count_valid;
  logic                      moment_m4_valid;
  logic [3:0]                moment_chan;
  logic                      ctl_req;
  logic                      ctl_write;
  logic [5:0]                ctl_addr;
  logic [63:0]               ctl_wdata;
  logic [63:0]               ctl_wmask;
  logic                      ctl_gnt;
  logic [63:0]               state_rdata;
  logic                      table_req;
  logic                      table_write;
  logic [7:0]                table_addr;
  logic [15:0]               table_wdata;
  logic                      table_gnt;
  logic [15:0]               table_rdata;
  logic [2:0]                bist_fail;

  // stimulus per channel
  logic [23:0] ic [N];
  logic [23:0] is_ [N];
  logic [23:0] ie [N];
  logic [23:0] ip [N];
  logic [31:0] freq [N];
  logic [31:0] aid_car [N];
  logic [31:0] aid_code [N];
  logic        aid_code_valid [N];
  logic [15:0] count [N];
  logic [47:0] m2 [N];
  logic [63:0] m4 [N];

  int errors;
  int checks;
  int rate_seen [N];

  l2trk_loop dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .sample_valid       (sample_valid),
    .sample_epoch       (sample_epoch),
    .sample_period      (sample_period),
    .stop               (1'b0),
    .loop_enable        (loop_enable),
    .gain_kp            (gain_kp),
    .gain_ki            (gain_ki),
    .gain_kc            (gain_kc),
    .car_if             (car_if),
    .chan_enable        (chan_enable),
    .integ_read         (integ_read),
    .integ_read_chan    (integ_read_chan),
    .integ_ready        (integ_ready),
    .integ_clear        (integ_clear),
    .integ_clear_chan   (integ_clear_chan),
    .integ_period       (integ_period),
    .integ_ic           (integ_ic),
    .integ_is           (integ_is),
    .integ_ie           (integ_ie),
    .integ_ip           (integ_ip),
    .copy_req           (copy_req),
    .copy_addr          (copy_addr),
    .copy_wdata         (copy_wdata),
    .copy_hold          (copy_hold),
    .copy_yield         (copy_yield),
    .weight_write       (weight_write),
    .weight_chan        (weight_chan),
    .weight_period      (weight_period),
    .weight_value       (weight_value),
    .rate_write         (rate_write),
    .rate_slot          (rate_slot),
    .rate_car           (rate_car),
    .rate_code          (rate_code),
    .entry_insert       (entry_insert),
    .entry_chan         (entry_chan),
    .moment_take        (moment_take),
    .moment_hold        (moment_hold),
    .moment_req         (moment_req),
    .moment_write       (moment_write),
    .moment_addr        (moment_addr),
    .moment_wdata       (moment_wdata),
    .moment_count_valid (moment_count_valid),
    .moment_m4_valid    (moment_m4_valid),
    .moment_chan        (moment_chan),
    .obs_req            (1'b0),
    .obs_addr           (6'd0),
    .obs_gnt            (),
    .ctl_req            (ctl_req),
    .ctl_write          (ctl_write),
    .ctl_addr           (ctl_addr),
    .ctl_wdata          (ctl_wdata),
    .ctl_wmask          (ctl_wmask),
    .ctl_gnt            (ctl_gnt),
    .state_rdata        (state_rdata),
    .aid_head_chan      (4'd0),
    .aid_head_split     (1'b0),
    .aid_head_code      (32'd0),
    .aid_wait           (),
    .table_req          (table_req),
    .table_write        (table_write),
    .table_addr         (table_addr),
    .table_wdata        (table_wdata),
    .table_gnt          (table_gnt),
    .table_rdata        (table_rdata),
    .bist_en            (1'b0),
    .bist_op            (2'd0),
    .bist_addr          (8'd0),
    .bist_pattern       (2'd0),
    .bist_clear         (1'b0),
    .bist_fail_state    (bist_fail[0]),
    .bist_fail_table    (bist_fail[1])
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // reference: CORDIC angle of the closed integrators
  function automatic logic [15:0] ref_phi(input logic [23:0] c, input logic [23:0] s);
    logic signed [25:0] x;
    logic signed [25:0] y;
    logic signed [25:0] xn;
    logic [15:0]        z;
    int                 table_t [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};
    if (c[23]) begin
      x = -26'(signed'(c));
      y = -26'(signed'(s));
      z = 16'd32768;
    end else begin
      x = 26'(signed'(c));
      y = 26'(signed'(s));
      z = 16'd0;
    end
    for (int n = 0; n < 14; n++) begin
      if (y >= 0) begin
        xn = x + (y >>> n);
        y = y - (x >>> n);
        z = z + 16'(table_t[n]);
      end else begin
        xn = x - (y >>> n);
        y = y + (x >>> n);
        z = z - 16'(table_t[n]);
      end
      x = xn;
    end
    return z;
  endfunction

  // reference: carrier rate and the new frequency state
  function automatic void ref_carrier(input int chan, output logic [31:0] rate, output logic [31:0] f_next);
    logic [15:0]        phi;
    logic signed [31:0] e;
    longint             product;
    logic [31:0]        aiding;
    phi = ref_phi(ic[chan], is_[chan]);
    e = 32'(signed'(phi)) >>> 1;
    f_next = freq[chan] + (e << gain_ki);
    product = longint'(signed'(aid_car[chan])) * 64'sd13073155;
    aiding = 32'(product >>> 24);
    rate = car_if + f_next + (e << gain_kp) + aiding;
  endfunction

  // reference: code rate
  function automatic logic [31:0] ref_code(input int chan);
    longint      numerator;
    longint      d;
    logic [31:0] base;
    if (signed'(ip[chan]) <= 0) begin
      d = 0;
    end else begin
      numerator = longint'(signed'(ie[chan])) * 4096;
      d = numerator / longint'(signed'(ip[chan]));
      if (d > 32767) d = 32767;
      if (d < -32768) d = -32768;
    end
    base = aid_code_valid[chan] ? aid_code[chan] : 32'h68C154CA;
    return base + (32'(d) << gain_kc);
  endfunction

  // reference: C/N0 from the moments
  function automatic logic [7:0] ref_cn0(input int chan);
    int                 bitlength;
    int                 shift;
    logic [63:0]        a;
    logic [63:0]        b;
    logic [63:0]        q;
    longint             value;
    bitlength = 0;
    for (int i = 0; i < 48; i++) begin
      if (m2[chan][i]) bitlength = i + 1;
    end
    shift = (bitlength > 16) ? bitlength - 16 : 0;
    a = 64'(m2[chan] >> shift);
    b = (2 * shift >= 64) ? 64'd0 : (m4[chan] >> (2 * shift));
    if (b > 64'hFFFFFFFF) b = 64'hFFFFFFFF;
    if (count[chan] == 0 || a == 0) return 8'd0;
    q = (64'(count[chan]) * b * 256) / (a * a);
    value = 512 - longint'(q);
    if (value < 0) value = 0;
    if (value > 255) value = 255;
    return 8'(value);
  endfunction

  // weight table contents used by the test
  function automatic logic [15:0] table_word(input int index);
    return 16'((index * 37 + 11) & 16'h07FF);
  endfunction

  // Integrators answer a read in a cycle without products, here one in
  // three cycles at random, and show noise while the read waits.
  logic        integ_busy;
  logic [95:0] integ_noise;
  int          read_waits = 0;

  always @(posedge clk) begin
    integ_busy <= ($urandom % 3 == 0);
    integ_noise <= {$urandom, $urandom, $urandom};
    if (integ_read && !integ_ready) begin
      read_waits <= read_waits + 1;
    end
  end

  assign integ_ready = integ_read && !integ_busy;
  assign integ_ic = integ_ready ? ic[integ_read_chan] : integ_noise[71:48];
  assign integ_is = integ_ready ? is_[integ_read_chan] : integ_noise[47:24];
  assign integ_ie = integ_ready ? ie[integ_read_chan] : integ_noise[23:0];
  assign integ_ip = integ_ready ? ip[integ_read_chan] : integ_noise[95:72];

  // moment unit model: read w2, w3 and write zeros for each read entry
  int moment_queue [$];
  int moment_phase;
  int moment_current;

  always_ff @(posedge clk) begin
    if (entry_insert) begin
      moment_queue.push_back(int'(entry_chan));
    end
  end

  // Requests are driven at the falling edge and grants sampled before the rising edge.
  task automatic state_write(input logic [5:0] addr, input logic [63:0] data, input logic [63:0] mask);
    @(negedge clk);
    ctl_req = 1'b1;
    ctl_write = 1'b1;
    ctl_addr = addr;
    ctl_wdata = data;
    ctl_wmask = mask;
    #1;
    while (!ctl_gnt) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    ctl_req = 1'b0;
    ctl_write = 1'b0;
  endtask

  task automatic state_read(input logic [5:0] addr, output logic [63:0] data);
    @(negedge clk);
    ctl_req = 1'b1;
    ctl_write = 1'b0;
    ctl_addr = addr;
    #1;
    while (!ctl_gnt) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    ctl_req = 1'b0;
    @(negedge clk);
    data = state_rdata;
  endtask

  task automatic moment_load(input int chan);
    @(negedge clk);
    moment_req = 1'b1;
    moment_write = 1'b1;
    moment_addr = 6'(4 * chan + 2);
    moment_wdata = {count[chan], m2[chan]};
    @(negedge clk);
    moment_addr = 6'(4 * chan + 3);
    moment_wdata = m4[chan];
    @(negedge clk);
    moment_req = 1'b0;
    moment_write = 1'b0;
  endtask

  task automatic moment_serve(input int chan);
    moment_req = 1'b1;
    moment_write = 1'b0;
    moment_addr = 6'(4 * chan + 2);
    @(negedge clk);
    moment_addr = 6'(4 * chan + 3);
    @(negedge clk);
    moment_write = 1'b1;
    moment_addr = 6'(4 * chan + 2);
    moment_wdata = 64'd0;
    moment_count_valid = 1'b1;
    moment_chan = 4'(chan);
    @(negedge clk);
    moment_addr = 6'(4 * chan + 3);
    moment_count_valid = 1'b0;
    moment_m4_valid = 1'b1;
    @(negedge clk);
    moment_req = 1'b0;
    moment_write = 1'b0;
    moment_m4_valid = 1'b0;
  endtask

  // serve read entries a few cycles after they go in, as the ring would
  int moment_age;

  initial begin
    moment_age = 0;
    forever begin
      @(negedge clk);
      if (moment_queue.size() == 0) begin
        moment_age = 0;
      end else begin
        moment_age++;
        if (moment_age > 6 && moment_take && !moment_hold) begin
          moment_current = moment_queue.pop_front();
          moment_serve(moment_current);
          moment_age = 0;
        end
      end
    end
  end

  // At LANES = 2 the closed set comes from the loop state: write it as the
  // integrators do after the epoch sample, with the moment unit held.
  int copies;
  int closed_waits;

  task automatic copy_closed();
    copy_hold = 1'b1;
    repeat (4) @(negedge clk);
    for (int order = 0; order < N; order++) begin
      automatic int j = 3 * (order % LANES) + order / LANES;
      copy_req = 1'b1;
      copy_addr = 6'(24 + 2 * j);
      copy_wdata = {16'd0, ic[j], is_[j]};
      @(negedge clk);
      copy_addr = 6'(25 + 2 * j);
      copy_wdata = {16'd0, ie[j], ip[j]};
      @(negedge clk);
      copies++;
    end
    copy_req = 1'b0;
    copy_hold = 1'b0;
  endtask

  // check the port during a copy, and the two reads of a closed set in consecutive cycles
  logic       closed_first_q = 1'b0;
  logic [5:0] closed_addr_q;

  always @(negedge clk) begin
    if (rst_n && copy_req && (ctl_gnt || moment_req)) begin
      $display("FAIL loop state granted to another request during a copy");
      errors++;
    end
    if (rst_n && LANES == 2) begin
      if (closed_first_q && !(dut.state_mem_req && !dut.state_mem_write && dut.state_mem_addr == closed_addr_q + 6'd1)) begin
        $display("FAIL second closed set read not in the cycle after the first");
        errors++;
      end
      closed_first_q = dut.state_mem_req && !dut.state_mem_write && !copy_req && dut.state_mem_addr >= 6'd24
                       && dut.state_mem_addr < 6'(24 + 2 * N) && !dut.state_mem_addr[0];
      closed_addr_q = dut.state_mem_addr;
      if (moment_hold && !copy_hold) closed_waits++;
    end
  end

  // pick random stimulus for one epoch
  task automatic randomize_epoch();
    for (int j = 0; j < N; j++) begin
      ic[j] = 24'($urandom);
      is_[j] = 24'($urandom);
      ie[j] = 24'($urandom) >> ($urandom % 12);
      if ($urandom % 2) ie[j] = -ie[j];
      ip[j] = 24'($urandom) >> ($urandom % 16);
      if ($urandom % 8 == 0) ip[j] = -ip[j];
      if ($urandom % 8 == 0) ip[j] = 24'd0;
      if ($urandom % 8 == 0) ie[j] = ip[j] << 8;
      count[j] = 16'($urandom % 400);
      if ($urandom % 10 == 0) count[j] = 16'd0;
      m2[j] = {16'($urandom), 32'($urandom)} >> ($urandom % 48);
      m4[j] = {32'($urandom), 32'($urandom)} >> ($urandom % 64);
      if ($urandom % 3 == 0) begin
        m4[j] = (64'(m2[j]) * 64'(m2[j]) / (64'(count[j]) + 1)) * 64'(($urandom % 3) + 1);
      end
    end
  endtask

  // check every rate write against the reference
  always @(negedge clk) begin
    if (rst_n && (|rate_write)) begin
      automatic int chan = -1;
      automatic logic [31:0] car_expected;
      automatic logic [31:0] freq_expected;
      for (int lane = 0; lane < LANES; lane++) begin
        if (rate_write[lane]) chan = 3 * lane + int'(rate_slot);
      end
      ref_carrier(chan, car_expected, freq_expected);
      checks++;
      rate_seen[chan]++;
      if (rate_car !== car_expected) begin
        $display("FAIL channel %0d car_rate %08h expected %08h", chan, rate_car, car_expected);
        errors++;
      end
      if (rate_code !== ref_code(chan)) begin
        $display("FAIL channel %0d code_rate %08h expected %08h", chan, rate_code, ref_code(chan));
        errors++;
      end
      if (!chan_enable[chan]) begin
        $display("FAIL channel %0d updated while disabled", chan);
        errors++;
      end
    end
    if (rst_n && weight_write) begin
      automatic int chan = int'(weight_chan);
      checks++;
      if (weight_value !== table_word(int'(ref_cn0(chan)))[10:0]) begin
        $display("FAIL channel %0d weight %03h expected %03h (cn0 %0d)", chan, weight_value,
                 table_word(int'(ref_cn0(chan)))[10:0], ref_cn0(chan));
        errors++;
      end
      if (weight_period !== ~sample_period) begin
        $display("FAIL channel %0d weight period", chan);
        errors++;
      end
    end
  end

  // the rate write must land after the proc of sample S+127+64j and before S+128+64j
  int last_epoch_sample;
  int samples_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      samples_seen <= 0;
    end else if (sample_valid) begin
      samples_seen <= samples_seen + 1;
    end
  end

  always @(negedge clk) begin
    if (rst_n && (|rate_write)) begin
      automatic int chan = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (rate_write[lane]) chan = 3 * lane + int'(rate_slot);
      end
      if (samples_seen != last_epoch_sample + 127 + 64 * chan) begin
        $display("FAIL channel %0d rate written at sample %0d of the epoch", chan, samples_seen - last_epoch_sample);
        errors++;
      end
    end
  end

  initial begin
    logic [63:0] word;
    errors = 0;
    checks = 0;
    // start high so that the reset has a falling edge in every simulator
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    sample_valid = 1'b0;
    sample_epoch = 1'b0;
    sample_period = 1'b0;
    loop_enable = 1'b1;
    gain_kp = 4'd6;
    gain_ki = 4'd2;
    gain_kc = 4'd3;
    car_if = 32'h1234_5678;
    chan_enable = '1;
    chan_enable[5] = 1'b0;
    ctl_req = 1'b0;
    ctl_write = 1'b0;
    ctl_addr = '0;
    ctl_wdata = '0;
    ctl_wmask = '0;
    table_req = 1'b0;
    table_write = 1'b0;
    table_addr = '0;
    table_wdata = '0;
    moment_req = 1'b0;
    moment_write = 1'b0;
    moment_addr = '0;
    moment_wdata = '0;
    moment_count_valid = 1'b0;
    moment_m4_valid = 1'b0;
    moment_chan = '0;
    copy_req = 1'b0;
    copy_addr = '0;
    copy_wdata = '0;
    copy_hold = 1'b0;
    copies = 0;
    closed_waits = 0;
    last_epoch_sample = 0;
    for (int j = 0; j < N; j++) rate_seen[j] = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // load the weight table
    for (int i = 0; i < 256; i++) begin
      @(negedge clk);
      table_req = 1'b1;
      table_write = 1'b1;
      table_addr = 8'(i);
      table_wdata = table_word(i);
      #1;
      while (!table_gnt) begin
        @(negedge clk);
        #1;
      end
    end
    @(negedge clk);
    table_req = 1'b0;
    table_write = 1'b0;
    $display("loop_tb: weight table loaded");

    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
      randomize_epoch();
      for (int j = 0; j < N; j++) begin
        freq[j] = $urandom;
        aid_car[j] = $urandom;
        aid_code[j] = $urandom;
        aid_code_valid[j] = (epoch > 0) || (j % 2 == 0);
        state_write(6'(4 * j), {freq[j], aid_car[j]}, '1);
        state_write(6'(4 * j + 1), {8'd0, 23'd0, aid_code_valid[j], aid_code[j]}, '1);
        moment_load(j);
      end
      $display("loop_tb: epoch %0d", epoch);

      // samples every three cycles, the first is the epoch sample
      for (int k = 0; k < 64 * (N + 2); k++) begin
        @(negedge clk);
        sample_valid = 1'b1;
        sample_epoch = (k == 0);
        if (k == 0) last_epoch_sample = samples_seen + 1;
        if (k == 0 && LANES == 2) begin
          fork
            copy_closed();
          join_none
        end
        @(negedge clk);
        sample_valid = 1'b0;
        sample_epoch = 1'b0;
        if (k == 0) sample_period = ~sample_period;
        repeat (1 + $urandom % 3) @(negedge clk);
      end
      repeat (40) @(negedge clk);

      // F and cn0 written back
      for (int j = 0; j < N; j++) begin
        automatic logic [31:0] car_expected;
        automatic logic [31:0] freq_expected;
        ref_carrier(j, car_expected, freq_expected);
        state_read(6'(4 * j), word);
        checks++;
        if (chan_enable[j] && word[63:32] !== freq_expected) begin
          $display("FAIL channel %0d F %08h expected %08h", j, word[63:32], freq_expected);
          errors++;
        end
        if (!chan_enable[j] && word[63:32] !== freq[j]) begin
          $display("FAIL channel %0d F changed while disabled", j);
          errors++;
        end
        state_read(6'(4 * j + 1), word);
        if (chan_enable[j] && word[63:56] !== ref_cn0(j)) begin
          $display("FAIL channel %0d cn0 %0d expected %0d", j, word[63:56], ref_cn0(j));
          errors++;
        end
        state_read(6'(4 * j + 2), word);
        if (word !== 64'd0) begin
          $display("FAIL channel %0d moments not cleared", j);
          errors++;
        end
      end
    end

    for (int j = 0; j < N; j++) begin
      if (rate_seen[j] != (chan_enable[j] ? EPOCHS : 0)) begin
        $display("FAIL channel %0d updated %0d times", j, rate_seen[j]);
        errors++;
      end
    end

    if (LANES == 2 && copies != N * EPOCHS) begin
      $display("FAIL %0d closed set copies, expected %0d", copies, N * EPOCHS);
      errors++;
    end

    if (LANES == 2 && closed_waits == 0) begin
      $display("FAIL no closed set read held the moment unit");
      errors++;
    end

    if (LANES != 2 && read_waits == 0) begin
      $display("FAIL no integrator read waited");
      errors++;
    end

    $display("loop_tb: %0d checks, %0d errors, %0d cycles of integrator reads waited", checks, errors, read_waits);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", checks);
      $display("BENCH PASS");
    end else begin
      $display("%0d passed, %0d failed", checks - errors, errors);
      $error("loop_tb failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $error("loop_tb: watchdog");
    $finish;
  end

endmodule
