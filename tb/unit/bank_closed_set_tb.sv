// Bank closed set copies

module bank_closed_set_tb;
  import l2trk_pkg::*;

  localparam int N = BANK_CHANNELS;
  localparam int CLOSED_BASE = 24;
  localparam int DUMP_BOUND = CLOSE_BOUND - 3;

  logic        clk;
  logic        rst_n;
  logic [7:0]  smp_data;
  logic        smp_valid;
  logic        smp_epoch;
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

  real   period_ns = 6.45;
  int    errors = 0;
  int    checks = 0;
  int    cycle = 0;
  string test;

  l2trk_bank dut (
    .clk_core     (clk),
    .rst_core_n   (rst_n),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .smp_epoch    (smp_epoch),
    .aid_data     (96'd0),
    .aid_valid    (1'b0),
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

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors < 30) $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // Register access

  int worst_answer = 0;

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
    if (waited > worst_answer) worst_answer = waited;
    if (!cfg_rvalid) fail($sformatf("register %03h not answered", addr));
    else if (waited > 24) fail($sformatf("register %03h answered after %0d cycles", addr, waited));
    result = cfg_rdata;
  endtask

  task automatic cfg_wr(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] answer;
    cfg_access(1'b1, addr, data, answer);
  endtask

  task automatic cfg_rd(input logic [11:0] addr, output logic [31:0] data);
    cfg_access(1'b0, addr, 32'd0, data);
  endtask

  function automatic logic [11:0] word_addr(input int word, input int half);
    return 12'h200 | 12'((word << 1) | half);
  endfunction

  // Closed set model
  // Every product added by the integrators goes into the sums of its period,
  // and every copy must carry the sums of the closing period. The sums of
  // the opening period start from zero at the epoch sample.

  int          sums [2][N][4];
  logic [63:0] copied [CLOSED_BASE + 2 * N];
  logic        closing;
  int          epoch_cycle = -1000;
  int          epochs_seen = 0;
  int          copies = 0;
  int          copies_checked = 0;
  int          yielded = 0;

  function automatic int accumulate(input int running, input logic [PRODUCT_W-1:0] product);
    int sum;
    sum = running + (int'($signed(product)) >>> 2);
    if (sum > 2 ** (INTEG_W - 1) - 1) return 2 ** (INTEG_W - 1) - 1;
    if (sum < -(2 ** (INTEG_W - 1))) return -(2 ** (INTEG_W - 1));
    return sum;
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      if (dut.sample_valid && dut.sample_epoch) begin
        closing = dut.sample_period;
        epoch_cycle = cycle;
        epochs_seen++;
        for (int j = 0; j < N; j++) begin
          for (int k = 0; k < 4; k++) sums[!dut.sample_period][j][k] = 0;
        end
      end
      if (dut.u_integ.copy_req) begin
        automatic int word = int'(dut.u_integ.copy_addr);
        automatic int j = (word - CLOSED_BASE) / 2;
        automatic logic [63:0] expected;
        copies++;
        copied[word] = dut.u_integ.copy_wdata;
        if (word % 2 == 0) begin
          expected = {16'd0, INTEG_W'(sums[closing][j][0]), INTEG_W'(sums[closing][j][1])};
        end else begin
          expected = {16'd0, INTEG_W'(sums[closing][j][2]), INTEG_W'(sums[closing][j][3])};
        end
        checks++;
        copies_checked++;
        if (dut.u_integ.copy_wdata !== expected) begin
          fail($sformatf("copy of word %0d is %016h, expected %016h", word, dut.u_integ.copy_wdata, expected));
        end
        if (cycle - epoch_cycle + 1 < 5) fail($sformatf("copy in cycle %0d after the epoch sample", cycle - epoch_cycle + 1));
        if (dut.u_loop.ctl_gnt) fail("register access granted in a copy cycle");
      end
      if (dut.u_loop.copy_yield && dut.u_integ.copy_hold && cycle - epoch_cycle + 1 >= 16) yielded++;
      if (dut.prod_valid[0]) begin
        automatic int j = int'(dut.prod_chan[0]);
        automatic int p = int'(dut.prod_period[0]);
        sums[p][j][0] = accumulate(sums[p][j][0], dut.prod_cd[0]);
        sums[p][j][1] = accumulate(sums[p][j][1], dut.prod_sd[0]);
        sums[p][j][2] = accumulate(sums[p][j][2], dut.prod_el[0]);
        sums[p][j][3] = accumulate(sums[p][j][3], dut.prod_pp[0]);
      end
    end
  end

  // Dump to add within the bound, and the loop unit's two closed reads in
  // consecutive cycles

  int   dumped_at [N];
  bit   in_flight [N];
  int   worst_dump = 0;
  int   closed_reads = 0;
  logic closed_first_q = 1'b0;
  logic [5:0] closed_addr_q;

  always @(negedge clk) begin
    if (rst_n) begin
      for (int j = 0; j < N; j++) begin
        if (dut.u_integ.add[2 * j] || dut.u_integ.add[2 * j + 1]) begin
          if (!in_flight[j]) fail($sformatf("channel %0d added without a dump", j));
          else if (cycle - dumped_at[j] > worst_dump) worst_dump = cycle - dumped_at[j];
          if (in_flight[j] && cycle - dumped_at[j] > DUMP_BOUND) begin
            fail($sformatf("channel %0d added %0d cycles after its dump", j, cycle - dumped_at[j]));
          end
          in_flight[j] = 1'b0;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (dut.dump_valid[lane]) begin
          automatic int j = SLOTS * lane + int'(dut.dump_slot[lane]);
          if (in_flight[j]) fail($sformatf("channel %0d dumped again before its add", j));
          in_flight[j] = 1'b1;
          dumped_at[j] = cycle;
        end
      end
      if (closed_first_q) begin
        checks++;
        closed_reads++;
        if (!(dut.u_loop.state_mem_req && !dut.u_loop.state_mem_write && dut.u_loop.state_mem_addr == closed_addr_q + 6'd1)) begin
          fail($sformatf("second read of closed word %0d not in the next cycle", closed_addr_q));
        end
      end
      // An epoch sample in the cycle of the first read abandons the channel.
      closed_first_q = dut.u_loop.closed_read && dut.u_loop.fsm_gnt && !dut.u_loop.state_mem_addr[0]
                       && !(dut.sample_valid && dut.sample_epoch);
      closed_addr_q = dut.u_loop.state_mem_addr;
    end
  end

  // Stimulus

  int samples_sent = 0;
  int bursts = 0;

  task automatic send_sample(input bit epoch, input int gap);
    @(negedge clk);
    smp_data = 8'($urandom);
    smp_valid = 1'b1;
    smp_epoch = epoch;
    @(negedge clk);
    smp_valid = 1'b0;
    smp_epoch = 1'b0;
    repeat (gap - 2) @(negedge clk);
    samples_sent++;
  endtask

  // every channel on, windows of win_len chips starting win_left chips in
  task automatic setup_channels(input int win_len [N], input int win_left [N]);
    cfg_wr(12'h600, 32'h0000_0001);

    // one weight in every table entry, shift 4 and level 127
    for (int entry = 0; entry < 256; entry++) cfg_wr(12'h100 | 12'(entry), {16'd0, 5'd0, 4'd4, 7'd127});
    for (int j = 0; j < N; j++) begin
      cfg_wr(12'((j << 4) | 0), $urandom);
      cfg_wr(12'((j << 4) | 1), $urandom);
      cfg_wr(12'((j << 4) | 2), 32'd0);
      cfg_wr(12'((j << 4) | 3), 32'hF000_0000);
      cfg_wr(12'((j << 4) | 4), 32'd0);
      cfg_wr(12'((j << 4) | 5), {1'b1, 13'd0, 6'(win_len[j]), 6'(win_left[j]), 6'b000000});
      cfg_wr(12'((j << 4) | 6), {8'd0, 12'h554, 12'h248});
      cfg_wr(12'((j << 4) | 7), {8'd0, 12'h554, 12'h925});
      cfg_wr(12'((j << 4) | 8), 32'd0);
      cfg_wr(12'((j << 4) | 9), 32'd0);
      for (int w = 0; w < 4; w++) begin
        cfg_wr(word_addr(4 * j + w, 0), 32'd0);
        cfg_wr(word_addr(4 * j + w, 1), 32'd0);
      end
    end
  endtask

  task automatic reset_bank();
    rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_epoch = 1'b0;
    smp_data = 8'd0;
    cfg_write = 1'b0;
    cfg_read = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    for (int j = 0; j < N; j++) begin
      in_flight[j] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        sums[0][j][k] = 0;
        sums[1][j][k] = 0;
      end
    end
    repeat (20) @(negedge clk);
    // pulse the reset once more, because a two-state simulation starts the
    // bank's reset stage at 0, so that the first pulse makes no edge at the units
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
  endtask

  // A loop state read that starts in a given cycle after the epoch sample
  // is at the port register, in parallel with the samples.
  int reads_pending = 0;

  task automatic state_read_at(input int epoch, input int offset, input int word);
    logic [31:0] value;
    while (epochs_seen <= epoch || cycle - epoch_cycle + 1 < offset) @(negedge clk);
    cfg_rd(word_addr(word, $urandom_range(0, 1)), value);
    reads_pending--;
  endtask

  // periods of the given length, the epoch placed on or near a burst
  task automatic run_periods(input int periods, input int short_period, input int long_period, input bit reads);
    for (int period = 0; period < periods; period++) begin
      automatic int length = int'($urandom_range(short_period, long_period));
      automatic int offset = int'($urandom_range(2, 30));
      for (int n = 0; n < length; n++) begin
        automatic bit epoch = (n == length - 1);
        automatic int gap = (n >= length - 4) ? int'($urandom_range(3, 4)) : int'($urandom_range(3, 5));
        if (epoch && reads) begin
          automatic int seen = epochs_seen;
          automatic int word = int'($urandom_range(0, 4 * N + 2 * N - 1));
          reads_pending++;
          fork
            state_read_at(seen, offset, word);
          join_none
        end
        send_sample(epoch, gap);
      end
    end
    repeat (40) @(negedge clk);
    while (reads_pending > 0) @(negedge clk);
  endtask

  // the closed words as registers 0x230 to 0x247 read them
  task automatic check_closed_registers(input string when);
    logic [31:0] low;
    logic [31:0] high;
    for (int word = CLOSED_BASE; word < CLOSED_BASE + 2 * N; word++) begin
      cfg_rd(word_addr(word, 0), low);
      cfg_rd(word_addr(word, 1), high);
      checks++;
      if ({high, low} !== copied[word]) begin
        fail($sformatf("%s: register %03h reads %08h%08h, copied %016h", when, word_addr(word, 0), high, low,
                       copied[word]));
      end
    end
  endtask

  // Tests

  // full-bank bursts: every channel closes on the same sample, and the epoch
  // sample falls on or near a burst at the shortest spacing
  task automatic test_bursts();
    int win_len [N];
    int win_left [N];
    reset_bank();
    for (int j = 0; j < N; j++) begin
      win_len[j] = 8;
      win_left[j] = 8;
    end
    setup_channels(win_len, win_left);
    run_periods(40, 150, 420, 1'b1);
    check_closed_registers("bursts");
  endtask

  // spread closes: windows of different lengths give every pattern of
  // closes around the epoch sample, with register reads during the copies
  task automatic test_spread();
    int win_len [N];
    int win_left [N];
    reset_bank();
    for (int j = 0; j < N; j++) begin
      win_len[j] = 8 + int'($urandom_range(0, 4));
      win_left[j] = 1 + int'($urandom_range(0, win_len[j] - 1));
    end
    setup_channels(win_len, win_left);
    run_periods(60, 100, 500, 1'b1);
    check_closed_registers("spread");
  endtask

  // registers 0x230 to 0x247: a write there reads back until the next copy
  // replaces it
  task automatic test_registers();
    int win_len [N];
    int win_left [N];
    logic [31:0] value;
    reset_bank();
    for (int j = 0; j < N; j++) begin
      win_len[j] = 8 + j;
      win_left[j] = 1 + j;
    end
    setup_channels(win_len, win_left);
    run_periods(2, 200, 300, 1'b0);
    check_closed_registers("registers after the copy");
    for (int word = CLOSED_BASE; word < CLOSED_BASE + 2 * N; word++) begin
      cfg_wr(word_addr(word, 0), 32'hA5A5_0000 | 32'(word));
      cfg_rd(word_addr(word, 0), value);
      checks++;
      if (value !== (32'hA5A5_0000 | 32'(word))) fail($sformatf("register %03h reads %08h after a write", word_addr(word, 0), value));
    end
    run_periods(1, 200, 300, 1'b0);
    check_closed_registers("registers after the next copy");
  endtask

  // early epochs placed on the loop unit's read of a channel's closed words
  task automatic test_early();
    int win_len [N];
    int win_left [N];
    reset_bank();
    for (int j = 0; j < N; j++) begin
      win_len[j] = 8 + int'($urandom_range(0, 2));
      win_left[j] = 1 + int'($urandom_range(0, 7));
    end
    setup_channels(win_len, win_left);
    run_periods(1, 100, 100, 1'b0);
    for (int period = 0; period < 30; period++) begin
      automatic int j = int'($urandom_range(0, N - 1));
      automatic int length = 64 + 64 * j + int'($urandom_range(0, 2));
      run_periods(1, length, length, 1'b0);
    end
    check_closed_registers("early epochs");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "all";
    $display("bank_closed_set: test %s at LANES %0d", test, LANES);
    if (LANES != 2) begin
      $display("bank_closed_set: the closed set is in the loop state at LANES 2 only");
      $display("BENCH PASS");
      $finish;
    end
    if (test == "bursts" || test == "all") test_bursts();
    if (test == "spread" || test == "all") test_spread();
    if (test == "registers" || test == "all") test_registers();
    if (test == "early" || test == "all") test_early();
    if (!(test inside {"all", "bursts", "spread", "registers", "early"})) fail($sformatf("no test %s", test));
    $display("bank_closed_set: %0d copy writes checked, %0d closed reads, %0d register waits from cycle 16",
             copies_checked, closed_reads, yielded);
    $display("bank_closed_set: worst dump to add %0d cycles (bound %0d), worst register answer %0d cycles",
             worst_dump, DUMP_BOUND, worst_answer);
    if (copies_checked == 0 || closed_reads == 0) fail("no copy or no closed read seen");
    $display("bank_closed_set: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", checks);
      $display("BENCH PASS");
    end else begin
      $display("%0d passed, %0d failed", checks - errors, errors);
      $display("BENCH FAIL");
      $error("bank_closed_set_tb failed");
    end
    $finish;
  end

  initial begin
    #(200ms);
    $display("bank_closed_set: watchdog");
    $display("BENCH FAIL");
    $error("bank_closed_set_tb: watchdog");
    $finish;
  end

endmodule
