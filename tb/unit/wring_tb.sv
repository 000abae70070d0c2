// Window ring testbench

module wring_tb;
  import l2trk_pkg::*;

  localparam int N = BANK_CHANNELS;
  localparam int SAMPLES = 3000;

  logic                         clk;
  logic                         rst_n;
  logic [LANES-1:0]             dump_valid;
  logic [LANES-1:0][1:0]        dump_slot;
  logic [LANES-1:0]             dump_period;
  logic [LANES-1:0][SUM_W-1:0]  dump_pi;
  logic [LANES-1:0][SUM_W-1:0]  dump_pq;
  logic                         entry_insert;
  logic [3:0]                   entry_chan;
  logic [63:0]                  state_rdata;
  logic                         moment_take;
  logic                         moment_req;
  logic                         moment_write;
  logic [5:0]                   moment_addr;
  logic [63:0]                  moment_wdata;
  logic                         moment_count_valid;
  logic                         moment_m4_valid;
  logic [3:0]                   moment_chan;
  logic                         ring_req;
  logic [7:0]                   ring_addr;
  logic                         ring_gnt;
  logic [63:0]                  ring_rdata;
  logic [7:0]                   ring_wptr;
  logic [7:0]                   ring_rptr;
  logic                         ring_fail;
  logic                         state_fail;

  // test access to the loop state while the moment unit is idle
  logic                         tb_req;
  logic                         tb_write;
  logic [5:0]                   tb_addr;
  logic [63:0]                  tb_wdata;
  logic                         state_rvalid;

  int errors;
  int checks;

  l2trk_wring dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .stop               (1'b0),
    .dump_valid         (dump_valid),
    .dump_slot          (dump_slot),
    .dump_period        (dump_period),
    .dump_pi            (dump_pi),
    .dump_pq            (dump_pq),
    .entry_insert       (entry_insert),
    .entry_chan         (entry_chan),
    .state_rdata        (state_rdata),
    .moment_take        (moment_take),
    .moment_hold        (1'b0),
    .moment_req         (moment_req),
    .moment_write       (moment_write),
    .moment_addr        (moment_addr),
    .moment_wdata       (moment_wdata),
    .moment_count_valid (moment_count_valid),
    .moment_m4_valid    (moment_m4_valid),
    .moment_chan        (moment_chan),
    .ring_req           (ring_req),
    .ring_addr          (ring_addr),
    .ring_gnt           (ring_gnt),
    .ring_rdata         (ring_rdata),
    .ring_wptr          (ring_wptr),
    .ring_rptr          (ring_rptr),
    .bist_en            (1'b0),
    .bist_op            (2'd0),
    .bist_addr          (8'd0),
    .bist_pattern       (2'd0),
    .bist_clear         (1'b0),
    .bist_fail          (ring_fail)
  );

  l2trk_sram #(
    .WORDS (64),
    .WIDTH (64)
  ) u_state (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .req          (moment_req | tb_req),
    .write        (moment_req ? moment_write : tb_write),
    .addr         (moment_req ? moment_addr : tb_addr),
    .wdata        (moment_req ? moment_wdata : tb_wdata),
    .wmask        ({64{1'b1}}),
    .rdata        (state_rdata),
    .rvalid       (state_rvalid),
    .bist_en      (1'b0),
    .bist_op      (2'd0),
    .bist_addr    (8'd0),
    .bist_pattern (2'd0),
    .bist_clear   (1'b0),
    .bist_fail    (state_fail)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  task automatic fail(input string message);
    $display("FAIL %s", message);
    errors++;
  endtask

  // reference: the stream in close order and the moments it implies
  logic [63:0]     stream [$];
  longint unsigned ref_count [N];
  longint unsigned ref_m2 [N];
  longint unsigned ref_m4 [N];
  logic [63:0]     expect_count [$];
  logic [63:0]     expect_m4 [$];
  int              expect_chan [$];

  function automatic void ref_window(input int chan, input bit period, input logic [14:0] pi, input logic [14:0] pq);
    longint a;
    longint b;
    longint m;
    stream.push_back({1'b0, 4'(chan), period, 28'd0, pi, pq});
    a = longint'(signed'(pi)) >>> 4;
    b = longint'(signed'(pq)) >>> 4;
    m = a * a + b * b;
    if (ref_count[chan] < 65535) ref_count[chan]++;
    ref_m2[chan] = (ref_m2[chan] + longint'(m)) & 64'hFFFF_FFFF_FFFF;
    ref_m4[chan] = ref_m4[chan] + longint'(m * m);
  endfunction

  function automatic void ref_read(input int chan);
    stream.push_back({1'b1, 4'(chan), 59'd0});
    expect_chan.push_back(chan);
    expect_count.push_back({16'(ref_count[chan]), 48'(ref_m2[chan])});
    expect_m4.push_back(ref_m4[chan]);
    ref_count[chan] = 0;
    ref_m2[chan] = 0;
    ref_m4[chan] = 0;
  endfunction

  // returned moments of each read entry, in stream order
  int returned;

  always @(negedge clk) begin
    if (rst_n && moment_count_valid) begin
      checks++;
      if (expect_chan.size() == 0) begin
        fail("moments returned for no read entry");
      end else begin
        if (int'(moment_chan) != expect_chan[0]) fail($sformatf("moments of channel %0d, expected %0d", moment_chan, expect_chan[0]));
        if (state_rdata !== expect_count[0]) fail($sformatf("channel %0d count and m2 %016h expected %016h", moment_chan, state_rdata, expect_count[0]));
      end
    end
    if (rst_n && moment_m4_valid && expect_chan.size() > 0) begin
      if (state_rdata !== expect_m4[0]) fail($sformatf("channel %0d m4 %016h expected %016h", moment_chan, state_rdata, expect_m4[0]));
      void'(expect_chan.pop_front());
      void'(expect_count.pop_front());
      void'(expect_m4.pop_front());
      returned++;
    end
  end

  // the loop unit sometimes keeps the moment unit waiting
  initial begin
    moment_take = 1'b1;
    forever begin
      @(negedge clk);
      if (!moment_take && ($urandom % 8 == 0)) moment_take = 1'b1;
      else if (moment_take && ($urandom % 64 == 0)) moment_take = 1'b0;
    end
  end

  task automatic ring_read(input logic [7:0] entry, output logic [63:0] word);
    @(negedge clk);
    ring_req = 1'b1;
    ring_addr = entry;
    #1;
    while (!ring_gnt) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    ring_req = 1'b0;
    @(negedge clk);
    word = ring_rdata;
  endtask

  task automatic state_read(input logic [5:0] addr, output logic [63:0] word);
    @(negedge clk);
    tb_req = 1'b1;
    tb_write = 1'b0;
    tb_addr = addr;
    @(negedge clk);
    tb_req = 1'b0;
    @(negedge clk);
    word = state_rdata;
  endtask

  initial begin
    int next_close [N];
    int burst_sample;
    bit period;
    logic [63:0] word;
    int read_chan;
    errors = 0;
    checks = 0;
    returned = 0;
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    dump_valid = '0;
    dump_slot = '0;
    dump_period = '0;
    dump_pi = '0;
    dump_pq = '0;
    entry_insert = 1'b0;
    entry_chan = '0;
    ring_req = 1'b0;
    ring_addr = '0;
    tb_req = 1'b0;
    tb_write = 1'b0;
    tb_addr = '0;
    tb_wdata = '0;
    for (int j = 0; j < N; j++) begin
      ref_count[j] = 0;
      ref_m2[j] = 0;
      ref_m4[j] = 0;
      next_close[j] = $urandom % 20;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // clear the moment words
    for (int a = 0; a < 64; a++) begin
      @(negedge clk);
      tb_req = 1'b1;
      tb_write = 1'b1;
      tb_addr = 6'(a);
      tb_wdata = 64'd0;
    end
    @(negedge clk);
    tb_req = 1'b0;
    tb_write = 1'b0;

    // Every few samples all channels close together, otherwise each channel closes
    // after a random window; a read entry goes in with the slot-0 dumps.
    period = 1'b0;
    burst_sample = 97;
    read_chan = 0;
    for (int k = 0; k < SAMPLES; k++) begin
      bit insert;
      insert = (k % 23 == 5);
      if (k % 500 == 499) period = ~period;
      for (int slot = 0; slot < SLOTS; slot++) begin
        @(negedge clk);
        dump_valid = '0;
        entry_insert = 1'b0;
        if (slot == 0 && insert) begin
          entry_insert = 1'b1;
          entry_chan = 4'(read_chan);
          ref_read(read_chan);
          read_chan = (read_chan + 1) % N;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          int j;
          j = 3 * lane + slot;
          if (k == next_close[j] || (k % burst_sample == 0 && k > 0 && next_close[j] - k > 3)) begin
            dump_valid[lane] = 1'b1;
            dump_slot[lane] = 2'(slot);
            dump_period[lane] = period;
            dump_pi[lane] = 15'($urandom);
            dump_pq[lane] = 15'($urandom);
            if ($urandom % 4 == 0) dump_pi[lane] = 15'h4000;
            ref_window(j, period, dump_pi[lane], dump_pq[lane]);
            next_close[j] = k + 12 + ($urandom % 40);
          end
        end
      end
      @(negedge clk);
      dump_valid = '0;
      entry_insert = 1'b0;
      repeat ($urandom % 2) @(negedge clk);
    end
    $display("wring_tb: %0d entries in the stream", stream.size());

    // drain, then compare the ring and the moments
    moment_take = 1'b1;
    repeat (2000) @(negedge clk);
    checks++;
    if (ring_wptr !== 8'(stream.size())) fail($sformatf("write pointer %0d for %0d entries", ring_wptr, stream.size()));
    if (ring_rptr !== ring_wptr) fail("ring not drained");
    if (returned == 0 || expect_chan.size() != 0) fail($sformatf("%0d read entries returned, %0d missing", returned, expect_chan.size()));
    for (int e = 0; e < 256; e++) begin
      int index;
      index = stream.size() - 256 + e;
      ring_read(8'(index), word);
      checks++;
      if (word !== stream[index]) fail($sformatf("ring entry %0d %016h expected %016h", index, word, stream[index]));
    end
    for (int j = 0; j < N; j++) begin
      state_read(6'(4 * j + 2), word);
      checks++;
      if (word !== {16'(ref_count[j]), 48'(ref_m2[j])}) fail($sformatf("channel %0d final count and m2 %016h", j, word));
      state_read(6'(4 * j + 3), word);
      if (word !== ref_m4[j]) fail($sformatf("channel %0d final m4 %016h", j, word));
    end

    $display("wring_tb: %0d read entries returned, %0d checks, %0d errors", returned, checks, errors);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", checks);
      $display("BENCH PASS");
    end else begin
      $display("%0d passed, %0d failed", checks - errors, errors);
      $error("wring_tb failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $error("wring_tb: watchdog");
    $finish;
  end

endmodule
