// Bank testbench

module bank_tb;
  import l2trk_pkg::*;

  localparam int N = BANK_CHANNELS;
  localparam longint CODE_MODULUS = 64'd30690000 << 32;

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
  logic        bist_en;
  logic [2:0]  bist_fail;
  logic [7:0]  scan_out;

  int errors;
  int checks;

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
    .bist_en      (bist_en),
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
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  int cycle;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("FAIL %s", message);
    errors++;
  endtask

  // samples at least three cycles apart, the epoch tag on a chosen sample
  bit  sampling;
  int  samples_sent;
  int  epoch_index;
  int  epoch_cycle;
  int  sample_gap;

  initial begin
    sampling = 1'b0;
    samples_sent = 0;
    epoch_index = -1;
    sample_gap = 0;
    smp_valid = 1'b0;
    smp_epoch = 1'b0;
    smp_data = 8'd0;
    forever begin
      @(negedge clk);
      if (sampling && sample_gap == 0) begin
        smp_valid = 1'b1;
        smp_data = 8'($urandom);
        smp_epoch = (samples_sent == epoch_index);
        if (smp_epoch) epoch_cycle = cycle;
        samples_sent++;
        sample_gap = 2 + ($urandom % 3);
      end else begin
        smp_valid = 1'b0;
        smp_epoch = 1'b0;
        if (sample_gap > 0) sample_gap--;
      end
    end
  end

  task automatic wait_samples(input int count);
    while (samples_sent < count) @(negedge clk);
  endtask

  // register access, one at a time, answered within 24 cycles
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
    logic [31:0] unused;
    cfg_access(1'b1, addr, data, unused);
    if (unused !== 32'd0) fail($sformatf("write to %03h answered with %08h", addr, unused));
  endtask

  task automatic cfg_rd(input logic [11:0] addr, output logic [31:0] data);
    cfg_access(1'b0, addr, 32'd0, data);
  endtask

  function automatic logic [11:0] ctx_addr(input int chan, input int word);
    return 12'((chan << 4) | word);
  endfunction

  function automatic logic [11:0] state_addr(input int chan, input int word, input int half);
    return 12'h200 | 12'(((4 * chan + word) << 1) | half);
  endfunction

  task automatic send_aid(input logic [95:0] message);
    @(negedge clk);
    aid_data = message;
    aid_valid = 1'b1;
    @(negedge clk);
    aid_valid = 1'b0;
    repeat (8) @(negedge clk);
  endtask

  // observable words with their spacing
  logic [63:0] obs_words [$];
  int          obs_last_cycle;
  int          obs_prev_cycle;

  always @(negedge clk) begin
    if (rst_n && obs_valid) begin
      if (obs_words.size() > 0 && cycle - obs_prev_cycle < 4) begin
        fail($sformatf("observable words %0d cycles apart", cycle - obs_prev_cycle));
      end
      obs_prev_cycle = cycle;
      obs_last_cycle = cycle;
      obs_words.push_back(obs_data);
    end
  end

  logic [31:0] car_rate [N];
  logic [31:0] code_rate [N];
  logic [7:0]  cn0_value [N];
  bit          enabled [N];

  // phase of the NCOs after a number of samples from reset
  function automatic logic [63:0] carrier_after(input int chan, input longint samples);
    logic [47:0] step;
    step = 48'(signed'(car_rate[chan]));
    return {cn0_value[chan], enabled[chan], 7'd0, 48'(step * 48'(samples))};
  endfunction

  function automatic logic [63:0] code_after(input int chan, input longint samples);
    longint unsigned phase;
    phase = (longint'(code_rate[chan]) * samples) % CODE_MODULUS;
    return {7'd0, 57'(phase)};
  endfunction

  task automatic check_observables(input int epoch_sample);
    while (obs_words.size() < 2 * N) @(negedge clk);
    if (obs_last_cycle - epoch_cycle > 300) begin
      fail($sformatf("last observable word %0d cycles after the epoch sample", obs_last_cycle - epoch_cycle));
    end
    for (int j = 0; j < N; j++) begin
      longint processed;
      logic [63:0] carrier_expected;
      logic [63:0] code_expected;
      processed = enabled[j] ? longint'(epoch_sample + 1) : 0;
      carrier_expected = carrier_after(j, processed);
      code_expected = code_after(j, processed);
      checks += 2;
      if (obs_words[2 * j] !== carrier_expected) begin
        fail($sformatf("channel %0d carrier word %016h expected %016h", j, obs_words[2 * j], carrier_expected));
      end
      if (obs_words[2 * j + 1] !== code_expected) begin
        fail($sformatf("channel %0d code word %016h expected %016h", j, obs_words[2 * j + 1], code_expected));
      end
    end
    obs_words.delete();
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] value_high;
    logic [31:0] value_low;
    logic [31:0] freq_old [N];
    int epoch_sample;
    int rejects_before;
    logic [3:0] held_covered;
    errors = 0;
    checks = 0;
    cycle = 0;
    held_covered = '0;
    // start high so that the reset has a falling edge in every simulator
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    aid_valid = 1'b0;
    aid_data = '0;
    cfg_addr = '0;
    cfg_wdata = '0;
    cfg_write = 1'b0;
    cfg_read = 1'b0;
    bist_en = 1'b0;
    repeat (5) @(negedge clk);
    // pulse the reset once more, because a two-state simulation starts the
    // bank's reset stage at 0, so that the first pulse makes no edge at the units
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // reset values of the bank registers
    cfg_rd(12'h600, value);
    if (value !== 32'h1) fail($sformatf("LOOP_CTRL reset %08h", value));
    cfg_rd(ctx_addr(1, 3), value);
    if (value !== 32'h68C154CA) fail($sformatf("code_rate reset %08h", value));

    // loop off, distinct rates per channel, one channel disabled
    $display("bank_tb: observables with the loop off");
    cfg_wr(12'h600, 32'h0);
    for (int j = 0; j < N; j++) begin
      car_rate[j] = $urandom;
      code_rate[j] = 32'h68C154CA + 32'($urandom % 32'h0100_0000) - 32'h0080_0000;
      cn0_value[j] = 8'($urandom);
      enabled[j] = (j != 4);
      cfg_wr(ctx_addr(j, 0), car_rate[j]);
      cfg_wr(ctx_addr(j, 3), code_rate[j]);
      if (!enabled[j]) cfg_wr(ctx_addr(j, 5), {14'd0, 6'd20, 6'd20, 6'd0});
      cfg_wr(state_addr(j, 1, 1), {cn0_value[j], 24'd0});
    end
    cfg_rd(ctx_addr(4, 5), value);
    if (value[31] !== 1'b0) fail("channel 4 still enabled");

    // The write to the last channel arrives with the epoch and must wait for its words.
    epoch_sample = 400;
    epoch_index = epoch_sample;
    sampling = 1'b1;
    wait_samples(epoch_sample + 1);
    cfg_wr(ctx_addr(N - 1, 0), 32'h0123_4567);
    check_observables(epoch_sample);
    cfg_rd(ctx_addr(N - 1, 0), value);
    if (value !== 32'h0123_4567) fail("held write not applied after the observables");

    // a second epoch with irregular spacing
    car_rate[N - 1] = 32'h0123_4567;
    epoch_sample = samples_sent + 500;
    epoch_index = epoch_sample;
    wait_samples(epoch_sample + 1);
    while (obs_words.size() < 2 * N) @(negedge clk);
    for (int j = 0; j < N - 1; j++) begin
      longint processed;
      processed = enabled[j] ? longint'(epoch_sample + 1) : 0;
      checks++;
      if (obs_words[2 * j] !== carrier_after(j, processed)) begin
        fail($sformatf("second epoch channel %0d carrier word %016h expected %016h", j, obs_words[2 * j],
                       carrier_after(j, processed)));
      end
      if (obs_words[2 * j + 1] !== code_after(j, processed)) begin
        fail($sformatf("second epoch channel %0d code word %016h", j, obs_words[2 * j + 1]));
      end
    end
    obs_words.delete();

    // aiding: a short window is rejected and counted, rates land in the loop state
    $display("bank_tb: aiding");
    cfg_rd(12'h603, value);
    rejects_before = value;
    send_aid({6'd2, 2'd1, 24'd0, 32'd0, 18'd0, 6'd7, 2'd0, 6'd3});
    send_aid({6'd2, 2'd1, 24'd0, 32'd0, 18'd0, 6'd25, 2'd0, 6'd0});
    cfg_rd(12'h603, value);
    if (value !== 32'(rejects_before + 1)) fail($sformatf("AID_WINDOW_REJECTS %0d", value));
    cfg_rd(ctx_addr(2, 5), value);
    if (value[17:12] !== 6'd25) fail($sformatf("window length %0d after aiding", value[17:12]));
    for (int j = 0; j < N; j++) begin
      send_aid({6'(j), 2'd0, 24'd0, 32'(j * 1000 - 5000), 32'h68C1_0000 + 32'(j)});
    end
    for (int j = 0; j < N; j++) begin
      cfg_rd(state_addr(j, 0, 0), value);
      if (value !== 32'(j * 1000 - 5000)) fail($sformatf("channel %0d AID_CAR %08h", j, value));
      cfg_rd(state_addr(j, 1, 0), value);
      if (value !== 32'h68C1_0000 + 32'(j)) fail($sformatf("channel %0d AID_CODE %08h", j, value));
      cfg_rd(state_addr(j, 1, 1), value);
      if (value[0] !== 1'b1) fail($sformatf("channel %0d code rate flag not set", j));
    end

    // weight table and loop state for the loop test, once the last pass has ended
    wait_samples(epoch_sample + 64 * (N + 2));
    $display("bank_tb: loop on");
    for (int i = 0; i < 256; i++) begin
      cfg_wr(12'h100 | 12'(i), {5'd0, 4'd4, 7'd127});
    end
    cfg_rd(12'h1A5, value);
    if (value !== {16'd0, 5'd0, 4'd4, 7'd127}) fail($sformatf("weight table read %08h", value));
    for (int j = 0; j < N; j++) begin
      freq_old[j] = $urandom;
      cfg_wr(state_addr(j, 0, 1), freq_old[j]);
      for (int w = 2; w < 4; w++) begin
        cfg_wr(state_addr(j, w, 0), 32'd0);
        cfg_wr(state_addr(j, w, 1), 32'd0);
      end
    end
    cfg_wr(12'h601, 32'h0000_1000);
    cfg_wr(12'h600, 32'h0000_0001);

    epoch_sample = samples_sent + 2100;
    epoch_index = epoch_sample;
    wait_samples(epoch_sample + 1);
    while (obs_words.size() < 2 * N) @(negedge clk);
    obs_words.delete();
    wait_samples(epoch_sample + 64 * (N + 1) + 8);

    // each enabled channel: car_rate = CAR_IF + F + e + A with KP = KI = 0
    for (int j = 0; j < N; j++) begin
      logic [31:0] freq_new;
      logic [31:0] error;
      logic [31:0] aiding;
      longint      product;
      cfg_rd(state_addr(j, 0, 1), freq_new);
      cfg_rd(ctx_addr(j, 0), value);
      error = freq_new - freq_old[j];
      product = longint'(signed'(32'(j * 1000 - 5000))) * 64'sd13073155;
      aiding = 32'(product >>> 24);
      checks++;
      if (!enabled[j]) begin
        if (freq_new !== freq_old[j]) fail($sformatf("channel %0d F changed while disabled", j));
      end else begin
        if (value !== 32'h1000 + freq_new + error + aiding) begin
          fail($sformatf("channel %0d car_rate %08h inconsistent with F %08h", j, value, freq_new));
        end
        if ((error[31:14] != 18'd0) && (error[31:14] != 18'h3FFFF)) begin
          fail($sformatf("channel %0d phase error %08h out of range", j, error));
        end
        cfg_rd(ctx_addr(j, 3), value);
        if ((value - (32'h68C1_0000 + 32'(j)) + 32'h8000) > 32'hFFFF) begin
          fail($sformatf("channel %0d code_rate %08h far from the aiding", j, value));
        end
      end
    end

    // ring entries and pointers once the ring has drained
    sampling = 1'b0;
    repeat (200) @(negedge clk);
    cfg_rd(12'h602, value);
    $display("bank_tb: ring pointers write %0d read %0d", value[7:0], value[15:8]);
    if (value[7:0] !== value[15:8]) fail("ring not drained");
    for (int e = 1; e <= 16; e++) begin
      logic [7:0] entry;
      entry = value[7:0] - 8'(e);
      cfg_rd(12'h400 | {3'd0, entry, 1'b1}, value_high);
      cfg_rd(12'h400 | {3'd0, entry, 1'b0}, value_low);
      checks++;
      if (value_high[25:0] !== 26'd0) fail($sformatf("ring entry %0d high word %08h", entry, value_high));
      if (value_high[30:27] >= 4'(N)) fail($sformatf("ring entry %0d channel %0d", entry, value_high[30:27]));
      if (value_high[31] && value_low !== 32'd0) fail($sformatf("read entry %0d with data", entry));
    end

    // during BIST the SRAM-backed registers answer 0 at once
    $display("bank_tb: register access during BIST");
    bist_en = 1'b1;
    repeat (4) @(negedge clk);
    cfg_rd(12'h1A5, value);
    if (value !== 32'd0) fail("weight table read during BIST");
    cfg_rd(state_addr(3, 0, 0), value);
    if (value !== 32'd0) fail("loop state read during BIST");
    cfg_rd(12'h602, value);
    bist_en = 1'b0;
    repeat (4) @(negedge clk);

    // A write held across the epoch must not show in a read answered before
    // the channel's last word has left. Back-to-back reads wait for the word's
    // own context reads and then answer in step with it, so each pass sends one
    // read, a cycle later after the last carrier word than the pass before.
    // The samples stop after the epoch sample to keep the word's timing fixed.
    $display("bank_tb: held write against the last observable word");
    cfg_wr(12'h600, 32'h0);
    obs_words.delete();
    for (int pass = 0; pass < 8; pass++) begin
      logic [31:0] previous;
      logic [31:0] held;
      int          answered;
      int          offset;
      string       when;
      string       shown;
      held = 32'h5A00_0000 + 32'(pass);
      cfg_rd(ctx_addr(N - 1, 0), previous);
      epoch_sample = samples_sent + 40;
      epoch_index = epoch_sample;
      sampling = 1'b1;
      wait_samples(epoch_sample + 1);
      sampling = 1'b0;
      repeat (4) @(negedge clk);
      cfg_wr(ctx_addr(N - 1, 0), held);
      while (obs_words.size() < 2 * N - 1) @(negedge clk);
      repeat (pass) @(negedge clk);
      cfg_rd(ctx_addr(N - 1, 0), value);
      answered = cycle;
      while (obs_words.size() < 2 * N) @(negedge clk);
      obs_words.delete();
      offset = obs_last_cycle - answered;
      if (offset > 0) when = $sformatf("%0d cycles before", offset);
      else if (offset < 0) when = $sformatf("%0d cycles after", -offset);
      else when = "with";
      shown = "old value";
      if (value === held) shown = "held write applied";
      $display("bank_tb: pass %0d, read answered %s the last word, %s", pass, when, shown);
      checks += 2;
      if (value !== previous && value !== held) begin
        fail($sformatf("channel %0d car_rate read %08h, neither %08h nor the held %08h", N - 1, value, previous, held));
      end else if (value === held && offset >= 0) begin
        fail($sformatf("held write shows in a read answered %0d cycles before the last word", offset));
      end
      if (offset >= 0 && offset < 4) held_covered[offset] = 1'b1;
      cfg_rd(ctx_addr(N - 1, 0), value);
      if (value !== held) fail($sformatf("held write %08h not applied after the words, read %08h", held, value));
    end
    checks++;
    if (held_covered !== 4'hF) fail($sformatf("reads answered in the last four cycles up to the word: %b", held_covered));

    $display("bank_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", checks);
      $display("BENCH PASS");
    end else begin
      $display("%0d passed, %0d failed", checks - errors, errors);
      $error("bank_tb failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $error("bank_tb: watchdog");
    $finish;
  end

endmodule
