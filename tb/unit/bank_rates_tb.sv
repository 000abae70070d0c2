// Bank loop deadline and rates messages

module bank_rates_tb;
  import l2trk_pkg::*;

  localparam logic [31:0] CODE_RATE_RESET = 32'h68C154CA;
  localparam int LATE_SAMPLE = 112;
  localparam int RATE_SAMPLE = 128;
  localparam int SAMPLES_AFTER = 132;

  logic        clk;
  logic        rst_n;
  logic [7:0]  smp_data;
  logic        smp_valid;
  logic        smp_epoch;
  logic [95:0] aid_data;
  logic        aid_valid;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_write;
  logic        cfg_read;
  logic [31:0] cfg_rdata;
  logic        cfg_rvalid;
  logic [63:0] obs_data;
  logic        obs_valid;
  logic [2:0]  bist_fail;
  logic [7:0]  scan_out;

  real period_ns = 6.45;
  int  errors;
  int  checks;

  l2trk_bank dut (
    .clk_core     (clk),
    .rst_core_n   (rst_n),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .smp_epoch    (smp_epoch),
    .aid_data     (aid_data),
    .aid_valid    (aid_valid),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_write    (cfg_write),
    .cfg_read     (cfg_read),
    .cfg_rdata    (cfg_rdata),
    .cfg_rvalid   (cfg_rvalid),
    .obs_data     (obs_data),
    .obs_valid    (obs_valid),
    .bist_en      (1'b0),
    .bist_op      (2'd0),
    .bist_addr    (8'd0),
    .bist_pattern (2'd0),
    .bist_clear   (1'b0),
    .bist_fail    (bist_fail),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  int cycle;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("FAIL %s", message);
    errors++;
  endtask

  // Register access

  task automatic cfg_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] result);
    int waited;
    @(negedge clk);
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_write = write;
    cfg_read = !write;
    @(negedge clk);
    cfg_write = 1'b0;
    cfg_read = 1'b0;
    waited = 1;
    while (!cfg_rvalid && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    checks++;
    if (!cfg_rvalid) fail($sformatf("register %03h not answered", addr));
    else if (waited > 24) fail($sformatf("register %03h answered after %0d cycles", addr, waited));
    result = cfg_rdata;
  endtask

  task automatic cfg_wr(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] answer;
    cfg_access(1'b1, addr, data, answer);
    if (answer !== 32'd0) fail($sformatf("write to %03h answered with %08h", addr, answer));
  endtask

  task automatic cfg_rd(input logic [11:0] addr, output logic [31:0] data);
    cfg_access(1'b0, addr, 32'd0, data);
  endtask

  function automatic logic [11:0] ctx_addr(input int chan, input int word);
    return 12'((chan << 4) | word);
  endfunction

  function automatic logic [11:0] state_addr(input int word, input int half);
    return 12'h200 | 12'((word << 1) | half);
  endfunction

  task automatic reset_bank();
    rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_epoch = 1'b0;
    smp_data = 8'd0;
    aid_valid = 1'b0;
    aid_data = '0;
    cfg_write = 1'b0;
    cfg_read = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    repeat (4) @(negedge clk);
    // pulse the reset once more, because a two-state simulation starts the
    // bank's reset stage at 0, so that the first pulse makes no edge at the units
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // Loop formulas with KP = KI = KC = 0

  localparam int ATAN [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};

  function automatic logic signed [31:0] phase_error(input logic signed [23:0] ic, input logic signed [23:0] is);
    logic signed [25:0] x;
    logic signed [25:0] y;
    logic signed [25:0] x_next;
    logic [15:0]        z;
    if (ic < 0) begin
      x = -26'(ic);
      y = -26'(is);
      z = 16'd32768;
    end else begin
      x = 26'(ic);
      y = 26'(is);
      z = 16'd0;
    end
    for (int n = 0; n < 14; n++) begin
      if (y >= 0) begin
        x_next = x + (y >>> n);
        y = y - (x >>> n);
        z = z + 16'(ATAN[n]);
      end else begin
        x_next = x - (y >>> n);
        y = y + (x >>> n);
        z = z - 16'(ATAN[n]);
      end
      x = x_next;
    end
    return 32'(signed'(z) >>> 1);
  endfunction

  function automatic logic signed [31:0] code_error(input logic signed [23:0] ie, input logic signed [23:0] ip);
    longint quotient;
    if (ip <= 0) return 32'sd0;
    quotient = (longint'(ie) * 4096) / longint'(ip);
    if (quotient > 32767) quotient = 32767;
    if (quotient < -32768) quotient = -32768;
    return 32'(quotient);
  endfunction

  function automatic logic [31:0] aiding_term(input logic [31:0] aid_car);
    longint product;
    product = longint'(signed'(aid_car)) * 64'sd13073155;
    return 32'(product >>> 24);
  endfunction

  // Loop deadline probe

  // Check the loop's own rate-sample condition here as well, because an
  // assertion message alone does not fail the bench in every simulator.
  // State 31 is S_READY and 0 is S_IDLE of the loop's sequencer.
  localparam int READY_STATE = 31;
  localparam int IDLE_STATE = 0;

  int  probe_late;
  int  probe_ready_cycle;
  int  probe_commit_cycle;

  always @(posedge clk) begin
    if (rst_n && dut.u_loop.cur_chan == 4'd0) begin
      if (dut.u_loop.state == READY_STATE && probe_ready_cycle < 0) probe_ready_cycle = cycle;
      if (dut.u_loop.commit_event && probe_commit_cycle < 0) begin
        probe_commit_cycle = cycle;
        if (dut.u_loop.state != READY_STATE && dut.u_loop.state != IDLE_STATE) probe_late++;
      end
    end
  end

  // One trial

  int used [4];
  int trials;
  int failed_trials;
  int worst_slack;
  string worst_point;

  task automatic run_trial(input int epoch, input int shift, input bit with_read, input int read_offset);
    logic [31:0] aid_car [4];
    logic [31:0] aid_code [4];
    logic [31:0] car_expected [4];
    logic [31:0] code_expected [4];
    int          message_pin [3];
    int          first_pin;
    int          last_pin;
    int          late_pin;
    int          read_pin;
    int          read_answered;
    logic [31:0] read_value;
    int          errors_before;
    int          total;
    int          slack;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] car_rate;
    logic [31:0] code_rate;
    logic [31:0] freq;
    logic [47:0] car_phase;
    logic [31:0] code_phase;
    logic signed [31:0] e;
    logic signed [31:0] d;
    int          car_match;
    int          code_match;
    string       point;

    point = with_read ? $sformatf("e=%0d a=%0d r=%0d", epoch, shift, read_offset)
                      : $sformatf("e=%0d a=%0d no read", epoch, shift);
    errors_before = errors;
    trials++;

    // start from reset with channel 0's rates and F cleared
    reset_bank();
    cfg_wr(12'h600, 32'h0000_0001);
    cfg_wr(12'h601, 32'h0);
    for (int half = 0; half < 2; half++) begin
      cfg_wr(state_addr(0, half), 32'd0);
      cfg_wr(state_addr(1, half), 32'd0);
    end

    // three messages, distinct from each other and from the reset rates in entry 0
    aid_car[0] = 32'd0;
    aid_code[0] = CODE_RATE_RESET;
    for (int m = 1; m < 4; m++) begin
      bit clash;
      do begin
        aid_car[m] = 32'($urandom_range(32'h01FF_FFFF)) - 32'h0100_0000;
        aid_code[m] = 32'h68C0_0000 + 32'($urandom_range(32'h0001_FFFF));
        clash = 1'b0;
        for (int k = 0; k < m; k++) begin
          if (aiding_term(aid_car[m]) == aiding_term(aid_car[k]) || aid_code[m] == aid_code[k]) clash = 1'b1;
        end
      end while (clash);
    end

    // Drive every strobe from one loop, so that each lands on its pin cycle.
    @(negedge clk);
    first_pin = cycle + 2;
    total = epoch + SAMPLES_AFTER;
    last_pin = first_pin + 3 * (total - 1);
    late_pin = first_pin + 3 * (epoch + LATE_SAMPLE);
    for (int m = 0; m < 3; m++) message_pin[m] = late_pin - 19 + shift + 8 * m;
    read_pin = with_read ? late_pin + read_offset : -1;
    read_answered = -1;
    probe_ready_cycle = -1;
    probe_commit_cycle = -1;
    probe_late = 0;
    while (cycle < last_pin + 30) begin
      int pin;
      @(negedge clk);
      pin = cycle + 1;
      smp_valid = (pin >= first_pin) && (pin <= last_pin) && ((pin - first_pin) % 3 == 0);
      smp_epoch = smp_valid && ((pin - first_pin) / 3 == epoch);
      smp_data = smp_valid ? 8'($urandom) : 8'd0;
      aid_valid = 1'b0;
      for (int m = 0; m < 3; m++) begin
        if (pin == message_pin[m]) begin
          aid_valid = 1'b1;
          aid_data = {6'd0, 2'd0, 24'd0, aid_car[m + 1], aid_code[m + 1]};
        end
      end
      cfg_read = (pin == read_pin);
      if (cfg_read) cfg_addr = state_addr(0, 0);
      if (cfg_rvalid && read_pin >= 0 && cycle >= read_pin && read_answered < 0) begin
        read_answered = cycle;
        read_value = cfg_rdata;
      end
    end

    // the deadline at the loop
    checks++;
    slack = probe_commit_cycle - probe_ready_cycle;
    if (probe_commit_cycle < 0 || probe_ready_cycle < 0) begin
      fail($sformatf("%s: channel 0 update not seen (ready %0d, rate sample %0d)", point, probe_ready_cycle,
                     probe_commit_cycle));
    end else if (probe_late != 0 || slack < 0) begin
      fail($sformatf("%s: loop not ready at channel 0's rate sample, ready %0d cycles after it", point, -slack));
    end
    if (slack < worst_slack) begin
      worst_slack = slack;
      worst_point = point;
    end

    // the read that meets the messages
    if (with_read) begin
      checks++;
      if (read_answered < 0 || read_answered - read_pin > 24) begin
        fail($sformatf("%s: AID_CAR read not answered within 24 cycles", point));
      end else begin
        bit known;
        known = 1'b0;
        for (int m = 0; m < 4; m++) known |= (read_value === aid_car[m]);
        if (!known) fail($sformatf("%s: AID_CAR read %08h is no message's carrier rate", point, read_value));
      end
    end

    // closed set and new state of channel 0
    cfg_rd(state_addr(24, 0), low);
    cfg_rd(state_addr(24, 1), high);
    e = phase_error({high[15:0], low[31:24]}, low[23:0]);
    cfg_rd(state_addr(25, 0), low);
    cfg_rd(state_addr(25, 1), high);
    d = code_error({high[15:0], low[31:24]}, low[23:0]);
    cfg_rd(state_addr(0, 1), freq);
    cfg_rd(ctx_addr(0, 0), car_rate);
    cfg_rd(ctx_addr(0, 3), code_rate);
    cfg_rd(ctx_addr(0, 1), low);
    cfg_rd(ctx_addr(0, 2), high);
    car_phase = {high[15:0], low};
    cfg_rd(ctx_addr(0, 4), code_phase);

    // F is e, since F was 0 and KI is 0
    checks++;
    if (freq !== e) fail($sformatf("%s: F is %08h, expected %08h", point, freq, e));

    // both rates must come from one message
    car_match = -1;
    code_match = -1;
    for (int m = 0; m < 4; m++) begin
      car_expected[m] = e + e + aiding_term(aid_car[m]);
      code_expected[m] = aid_code[m] + d;
      if (car_rate === car_expected[m]) car_match = m;
      if (code_rate === code_expected[m]) code_match = m;
    end
    checks++;
    if (car_match < 0 || code_match < 0) begin
      fail($sformatf("%s: car_rate %08h or code_rate %08h from no message (car %0d, code %0d)", point, car_rate,
                     code_rate, car_match, code_match));
    end else if (car_match != code_match) begin
      fail($sformatf("%s: car_rate from message %0d and code_rate from message %0d", point, car_match,
                     code_match));
    end else begin
      used[car_match]++;
    end

    // the new rates count from the rate sample on
    checks += 2;
    if (car_phase !== 48'(signed'(car_rate)) * 48'(total - epoch - RATE_SAMPLE)) begin
      fail($sformatf("%s: carrier phase %012h, new car_rate not used from the rate sample on", point, car_phase));
    end
    if (code_phase !== CODE_RATE_RESET * 32'(epoch + RATE_SAMPLE)
                       + code_rate * 32'(total - epoch - RATE_SAMPLE)) begin
      fail($sformatf("%s: code phase %08h, new code_rate not used from the rate sample on", point, code_phase));
    end

    if (errors != errors_before) failed_trials++;
  endtask

  // Sweep

  // The default box holds every point at which a loop that waits for the
  // second half of a message misses the rate sample, with a margin of one
  // step in each direction. +full sweeps the whole region, and trials
  // without the read as well.
  initial begin
    int epoch_first;
    int epoch_last;
    int read_first;
    int read_last;
    bit full;
    errors = 0;
    checks = 0;
    trials = 0;
    failed_trials = 0;
    worst_slack = 1000;
    cycle = 0;
    rst_n = 1'b1;
    #1;
    full = $test$plusargs("full");
    epoch_first = full ? 84 : 85;
    epoch_last = full ? 99 : 92;
    read_first = full ? -8 : -5;
    read_last = full ? 8 : 5;
    $display("bank_rates: epoch samples %0d to %0d, message shifts -12 to 4, reads %0d to %0d cycles from the late sample",
             epoch_first, epoch_last, read_first, read_last);

    for (int epoch = epoch_first; epoch <= epoch_last; epoch++) begin
      for (int shift = -12; shift <= 4; shift++) begin
        if (full) run_trial(epoch, shift, 1'b0, 0);
        for (int read_offset = read_first; read_offset <= read_last; read_offset++) begin
          run_trial(epoch, shift, 1'b1, read_offset);
        end
      end
      $display("bank_rates: epoch sample %0d done, %0d trials, %0d failed", epoch, trials, failed_trials);
    end

    $display("bank_rates: worst slack %0d cycles at %s", worst_slack, worst_point);
    $display("bank_rates: rates from no message %0d, message 1 %0d, 2 %0d, 3 %0d", used[0], used[1], used[2], used[3]);
    $display("bank_rates: %0d trials, %0d failed, %0d checks, %0d errors", trials, failed_trials, checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("%0d passed, 0 failed", checks);
      $display("BENCH PASS");
    end else begin
      $display("%0d passed, %0d failed", checks - errors, errors);
      $display("BENCH FAIL");
      $error("bank_rates_tb failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200ms;
    $display("bank_rates: watchdog");
    $display("BENCH FAIL");
    $error("bank_rates_tb: watchdog");
    $finish;
  end

endmodule
