// Tracking engine testbench

`timescale 1ns / 1ps

module l2trk_tb;

  import l2trk_pkg::*;
  import l2trk_model::*;

  localparam int RING_LATENCY = 2;
  localparam int FRAME_BYTES = 24;
  localparam int EPOCH_SPACING = 2100;

  // ports
  logic         clk_core;
  logic         clk_smp;
  logic         clk_ring;
  logic         rst_core_n;
  logic         rst_smp_n;
  logic         rst_ring_n;
  logic [3:0]   smp_i;
  logic [3:0]   smp_q;
  logic         smp_valid;
  logic [95:0]  aid_data;
  logic         aid_valid;
  logic         aid_ready;
  logic         epoch;
  logic [63:0]  meas_data;
  logic         meas_valid;
  logic         meas_ready;
  logic [7:0]   ring_rx_data;
  logic         ring_rx_sof;
  logic [7:0]   ring_tx_data;
  logic         ring_tx_sof;
  logic         test_mode;
  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  l2trk dut (.*);

  // run control
  string test_name;
  int errors = 0;
  int checked_words = 0;
  int unknown_words = 0;
  int records_checked = 0;
  real core_period = 6.45;
  Engine model;
  bit drivers_on = 1;
  bit monitors_on = 0;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40) $display("ERROR %0t ns %s", $realtime, msg);
  endfunction

  // clocks with independent phases
  initial begin
    int unsigned phase;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 6.45;
    phase = $urandom % 1000;
    clk_core = 0;
    #(phase * 0.001 * core_period);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  real smp_half_period = 10.0;

  initial begin
    int unsigned phase = $urandom % 1000;
    clk_smp = 0;
    #(phase * 0.02);
    forever #(smp_half_period) clk_smp = ~clk_smp;
  end

  initial begin
    int unsigned phase = $urandom % 1000;
    clk_ring = 0;
    #(phase * 0.05);
    forever #25.0 clk_ring = ~clk_ring;
  end

  // Samples -------------------------------------------------------------

  bit smp_run = 0;
  bit smp_from_model = 1;
  int smp_sent = 0;
  int smp_stop_at = 32'h7FFF_FFFF;
  int smp_gap_percent = 0;
  int smp_total = 0;
  int smp_during_reset = 0;
  realtime smp_first_time = 0;
  realtime smp_last_time = 0;

  always @(negedge clk_smp) if (drivers_on) begin
    bit drive;
    drive = 0;
    if (smp_run && !(smp_gap_percent > 0 && ($urandom % 100) < smp_gap_percent)) begin
      if (!smp_from_model) drive = 1;
      else if (smp_sent < smp_stop_at && smp_sent < model.samples.size()) drive = 1;
    end
    if (drive) begin
      if (smp_from_model) {smp_i, smp_q} <= model.samples[smp_sent];
      else {smp_i, smp_q} <= 8'($urandom);
      smp_valid <= 1;
      smp_sent++;
      if (smp_total == 0) smp_first_time = $realtime;
      smp_total++;
      smp_last_time = $realtime;
      if (rst_smp_n !== 1'b1 || rst_core_n !== 1'b1) smp_during_reset++;
    end else begin
      smp_valid <= 0;
      {smp_i, smp_q} <= 8'($urandom);
    end
  end

  function automatic void add_random_samples(int count);
    for (int n = 0; n < count; n++) model.add_sample(4'($urandom), 4'($urandom));
  endfunction

  function automatic void add_zero_samples(int count);
    for (int n = 0; n < count; n++) model.add_sample(0, 0);
  endfunction

  // Synthetic satellites: each is a channel context whose prompt chip and
  // carrier phase shape the samples; noise keeps the quantizer busy.
  Channel satellite [$];
  int satellite_amplitude [$];

  function automatic void add_signal_samples(int count, int noise);
    for (int n = 0; n < count; n++) begin
      real si = 0.0, sq = 0.0, angle;
      int qi, qq;
      bit [5:0][14:0] dump;
      for (int s = 0; s < satellite.size(); s++) begin
        angle = 2.0 * 3.14159265358979 * real'(satellite[s].car_phase) / 4294967296.0;
        si += (satellite[s].prompt ? -1.0 : 1.0) * satellite_amplitude[s] * $cos(angle);
        sq += (satellite[s].prompt ? -1.0 : 1.0) * satellite_amplitude[s] * $sin(angle);
        void'(satellite[s].step(0, 0, dump));
      end
      qi = $rtoi(si + (si >= 0 ? 0.5 : -0.5)) + int'($urandom % (2 * noise + 1)) - noise;
      qq = $rtoi(sq + (sq >= 0 ? 0.5 : -0.5)) + int'($urandom % (2 * noise + 1)) - noise;
      if (qi > 7) qi = 7;
      if (qi < -8) qi = -8;
      if (qq > 7) qq = 7;
      if (qq < -8) qq = -8;
      model.add_sample(4'(qi), 4'(qq));
    end
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_samples_sent(int position);
    while (smp_sent < position) @(negedge clk_smp);
  endtask

  // Stop before a position and let the FIFO drain.
  task automatic pause_at(int position);
    smp_stop_at = position;
    wait_samples_sent(position);
    wait_core(24);
  endtask

  task automatic resume();
    smp_stop_at = 32'h7FFF_FFFF;
  endtask

  // Epoch --------------------------------------------------------------

  task automatic pulse_epoch();
    @(negedge clk_core);
    epoch <= 1;
    @(negedge clk_core);
    epoch <= 0;
  endtask

  // Epoch on a known sample: the FIFO is empty when the pulse comes.
  task automatic epoch_at(int position);
    pause_at(position);
    model.mark_epoch(position);
    pulse_epoch();
    wait_core(2);
    resume();
  endtask

  // Register ring ----------------------------------------------------------

  class Frame;
    bit [7:0] bytes [FRAME_BYTES];
    bit [7:0] back [FRAME_BYTES];
    logic [7:0] raw [FRAME_BYTES];
    bit done;
    bit lost;
    int exec_position;
  endclass

  Frame ring_pending [$];
  Frame ring_flight [$];
  bit [8:0] ring_history [$];
  int ring_tx_pos = -1;
  Frame ring_tx_frame;
  int ring_since_sof = 100;
  int ring_rx_pos = -1;
  Frame ring_rx_frame;
  int ring_hold = 0;
  int ring_frames = 0;
  bit ring_send_hold = 0;

  always @(negedge clk_ring) if (drivers_on) begin
    bit [8:0] sent;

    // received side, compared with what was sent two cycles earlier
    if (!monitors_on) begin
      ring_rx_pos = -1;
    end else if (rst_ring_n !== 1'b1) begin
      if (ring_tx_sof !== 1'b0 || ring_tx_data !== 8'h00)
        fail($sformatf("ring output %b/%h during ring reset", ring_tx_sof, ring_tx_data));
      ring_hold = 8;
      ring_rx_pos = -1;
      foreach (ring_flight[k]) ring_flight[k].lost = 1;
      ring_flight.delete();
      if (ring_tx_frame != null) ring_tx_frame.lost = 1;
    end else if (ring_hold > 0) begin
      ring_hold--;
      if (ring_hold == 0) begin
        foreach (ring_flight[k]) ring_flight[k].lost = 1;
        ring_flight.delete();
        ring_rx_pos = -2;
      end
    end else if (ring_history.size() >= RING_LATENCY) begin
      sent = ring_history[ring_history.size() - RING_LATENCY];
      if (ring_rx_pos == -2) begin
        // after a reset, wait for the first frame that was sent whole
        if (ring_tx_sof === 1'b1 && sent[8] && ring_flight.size() > 0) begin
          ring_rx_frame = ring_flight.pop_front();
          ring_rx_pos = 0;
        end
      end else if (ring_rx_pos < 0) begin
        if (ring_tx_sof !== sent[8]) fail($sformatf("ring sof %b, sent %b two cycles earlier", ring_tx_sof, sent[8]));
        else if (!sent[8] && ring_tx_data !== sent[7:0])
          fail($sformatf("idle byte %h forwarded as %h", sent[7:0], ring_tx_data));
        if (ring_tx_sof === 1'b1) begin
          if (ring_flight.size() == 0) fail("ring frame returned that was never sent");
          else begin
            ring_rx_frame = ring_flight.pop_front();
            ring_rx_pos = 0;
          end
        end
      end else begin
        if (ring_tx_sof !== 1'b0) fail($sformatf("ring sof inside a frame at byte %0d", ring_rx_pos));
      end
      if (ring_rx_pos >= 0 && ring_rx_frame != null) begin
        bit [7:0] expected;
        bit replaced;
        expected = sent[7:0];
        replaced = ring_rx_frame.bytes[0] == 0 && ring_rx_pos >= 19;
        if (ring_rx_pos == 0) expected = sent[7:0] - 8'd1;
        ring_rx_frame.back[ring_rx_pos] = ring_tx_data;
        ring_rx_frame.raw[ring_rx_pos] = ring_tx_data;
        if ($isunknown(ring_tx_data))
          $display("ring frame %h byte %0d returned as %b", {ring_rx_frame.bytes[2], ring_rx_frame.bytes[3]}, ring_rx_pos, ring_tx_data);
        if (!replaced && ring_tx_data !== expected)
          fail($sformatf("ring frame byte %0d is %h, expected %h", ring_rx_pos, ring_tx_data, expected));
        ring_rx_pos++;
        if (ring_rx_pos == FRAME_BYTES) begin
          ring_rx_frame.done = 1;
          ring_rx_pos = -1;
          ring_rx_frame = null;
        end
      end
    end

    // sending side
    ring_since_sof++;
    if (ring_tx_pos < 0 && ring_since_sof >= FRAME_BYTES && ring_pending.size() > 0 && !ring_send_hold) begin
      ring_tx_frame = ring_pending.pop_front();
      ring_tx_pos = 0;
      ring_since_sof = 0;
    end
    if (ring_tx_pos >= 0) begin
      sent = {ring_tx_pos == 0, ring_tx_frame.bytes[ring_tx_pos]};
      if (ring_tx_pos == 0) begin
        if (!ring_tx_frame.lost) ring_flight.push_back(ring_tx_frame);
        ring_frames++;
      end
      if (ring_tx_pos == 8) ring_tx_frame.exec_position = smp_sent;
      ring_tx_pos++;
      if (ring_tx_pos == FRAME_BYTES) begin
        ring_tx_pos = -1;
        ring_tx_frame = null;
      end
    end else begin
      sent = {1'b0, 8'($urandom)};
    end
    ring_rx_sof <= sent[8];
    ring_rx_data <= sent[7:0];
    ring_history.push_back(sent);
    if (ring_history.size() > 8) void'(ring_history.pop_front());
  end

  function automatic Frame make_frame(bit write, bit [15:0] addr, bit [31:0] data, bit [7:0] hop);
    Frame f = new();
    foreach (f.bytes[k]) f.bytes[k] = 8'($urandom);
    f.bytes[0] = hop;
    f.bytes[1] = {f.bytes[1][7:1], write};
    f.bytes[2] = addr[15:8];
    f.bytes[3] = addr[7:0];
    {f.bytes[4], f.bytes[5], f.bytes[6], f.bytes[7]} = data;
    f.bytes[19] = 8'h00;
    return f;
  endfunction

  task automatic ring_send(Frame f);
    int waited = 0;
    ring_pending.push_back(f);
    while (!f.done && !f.lost && waited < 400) begin
      @(negedge clk_ring);
      waited++;
    end
    if (!f.done && !f.lost) begin
      fail("ring frame never returned");
      f.lost = 1;
    end
  endtask

  task automatic ring_access(bit write, bit [15:0] addr, bit [31:0] wdata,
                             output bit [7:0] status, output bit [31:0] rdata);
    Frame f = make_frame(write, addr, wdata, 0);
    ring_send(f);
    status = f.lost ? 8'hFF : f.back[19];
    rdata = {f.back[20], f.back[21], f.back[22], f.back[23]};
  endtask

  // Write through the ring and give the write to the model at a sample position.
  task automatic ring_write(bit [15:0] addr, bit [31:0] data, int position = -1);
    bit [7:0] status;
    bit [31:0] rdata;
    ring_access(1, addr, data, status, rdata);
    if (status != 1) fail($sformatf("ring write %h status %0d", addr, status));
    if (rdata != 0) fail($sformatf("ring write %h returned data %h", addr, rdata));
    if (position == -1) position = smp_sent;
    if (position >= 0) model.cfg_write(addr, data, position);
  endtask

  task automatic ring_read(bit [15:0] addr, output bit [31:0] data);
    bit [7:0] status;
    ring_access(0, addr, 0, status, data);
    if (status != 1) fail($sformatf("ring read %h status %0d", addr, status));
  endtask

  // Read a register as it came back, unknown bits included.
  task automatic ring_read_raw(bit [15:0] addr, output logic [31:0] data);
    Frame f = make_frame(0, addr, 0, 0);
    ring_send(f);
    if (f.raw[19] !== 8'd1) fail($sformatf("ring read %h status %b", addr, f.raw[19]));
    data = {f.raw[20], f.raw[21], f.raw[22], f.raw[23]};
  endtask

  task automatic ring_expect(bit [15:0] addr, bit [31:0] expected, string what);
    bit [31:0] data;
    ring_read(addr, data);
    if (data !== expected) fail($sformatf("%s (%h) reads %h, expected %h", what, addr, data, expected));
  endtask

  // Read a bank register and compare it with the model once the model is at the same sample.
  task automatic ring_expect_model(bit [15:0] addr, string what);
    bit [31:0] data, expected;
    bit known;
    ring_read(addr, data);
    model.run_to(smp_sent);
    expected = model.bank[addr[15:12] - 1].cfg_read(addr[11:0], known);
    if (known && data !== expected) fail($sformatf("%s (%h) reads %h, model %h", what, addr, data, expected));
  endtask

  function automatic bit [15:0] bank_addr(int b, int cfg);
    return 16'((b + 1) << 12 | cfg);
  endfunction

  function automatic bit [15:0] context_addr(int c, int word);
    return bank_addr(c / BANK_CHANNELS, ((c % BANK_CHANNELS) << 4) | word);
  endfunction

  function automatic bit [15:0] loop_addr(int c, int word, int half);
    return bank_addr(c / BANK_CHANNELS, 'h200 | (((4 * (c % BANK_CHANNELS) + word) << 1) | half));
  endfunction

  // Aiding -----------------------------------------------------------------

  bit [95:0] aid_queue [$];
  bit [95:0] aid_taken [$];
  int aid_gap_percent = 0;
  bit aid_to_model = 1;

  bit aid_moving = 0;
  realtime core_reset_time = 0;

  always @(negedge rst_core_n) core_reset_time = $realtime;

  // A message moves at the rising edge after a falling edge that sees both
  // valid and the registered ready high.
  always @(negedge clk_core) if (drivers_on) begin
    bit offer;
    if (monitors_on && rst_core_n !== 1'b1 && aid_ready === 1'b1)
      fail($sformatf("aid_ready high %0.2f ns into a core reset", $realtime - core_reset_time));
    if (aid_moving && rst_core_n === 1'b1) begin
      aid_taken.push_back(aid_data);
      if (aid_to_model) model.aid(aid_data, smp_sent);
      void'(aid_queue.pop_front());
    end
    if (aid_moving || aid_valid !== 1'b1) begin
      offer = aid_queue.size() > 0 && !(aid_gap_percent > 0 && ($urandom % 100) < aid_gap_percent);
      if (aid_moving && rst_core_n !== 1'b1) offer = 1;
      aid_valid <= offer;
      if (offer) aid_data <= aid_queue[0];
      aid_moving = offer && aid_ready === 1'b1 && rst_core_n === 1'b1;
    end else begin
      aid_moving = aid_ready === 1'b1 && rst_core_n === 1'b1;
    end
  end

  function automatic bit [95:0] aid_rates(int c, bit [31:0] l1_rate, bit [31:0] code_rate);
    return {6'(c), 2'd0, 24'd0, l1_rate, code_rate};
  endfunction

  function automatic bit [95:0] aid_window(int c, int length, int left);
    return {6'(c), 2'd1, 24'd0, 32'd0, 18'd0, 6'(length), 2'd0, 6'(left)};
  endfunction

  task automatic aid_send_all();
    int waited = 0;
    while ((aid_queue.size() > 0 || aid_valid === 1'b1) && waited < 20000) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 20000) fail("aiding messages were not taken");
    wait_core(16);
  endtask

  // Measurement output ------------------------------------------------------

  bit [63:0] meas_current [$];
  bit [63:0] meas_records [$][$];
  int meas_ready_percent = 100;
  bit meas_moved_last = 1;
  bit meas_valid_last = 0;
  logic [63:0] meas_data_last;
  int meas_words = 0;
  bit meas_forbidden = 0;
  int meas_partial = 0;

  always @(negedge clk_core) if (drivers_on) begin
    bit ready;
    if (!monitors_on) begin
      meas_valid_last = 0;
    end else if (rst_core_n !== 1'b1) begin
      if (meas_valid === 1'b1) fail($sformatf("meas_valid high %0.2f ns into a core reset", $realtime - core_reset_time));
      if (meas_current.size() > 0) meas_partial = meas_current.size();
      meas_current.delete();
      meas_valid_last = 0;
    end else begin
      if (meas_valid_last && !meas_moved_last) begin
        if (meas_valid !== 1'b1) fail("meas_valid fell before the word moved");
        else if (meas_data !== meas_data_last)
          fail($sformatf("meas_data changed from %h to %h before the word moved", meas_data_last, meas_data));
      end
    end

    // the word moves at the next rising edge when ready is driven high now
    ready = ($urandom % 100) < meas_ready_percent;
    meas_ready <= ready;
    meas_moved_last = monitors_on && rst_core_n === 1'b1 && meas_valid === 1'b1 && ready;
    meas_valid_last = monitors_on && rst_core_n === 1'b1 && meas_valid === 1'b1;
    meas_data_last = meas_data;
    if (meas_moved_last) begin
      if (meas_forbidden) fail("measurement word left while the memory test ran");
      meas_current.push_back(meas_data);
      meas_words++;
      if (meas_current.size() == RECORD_WORDS) begin
        meas_records.push_back(meas_current);
        meas_current.delete();
      end
    end
  end

  // Record checks --------------------------------------------------------

  int last_epoch_count = -1;
  int dropped_records = 0;
  bit phase_mode = 0;
  bit check_drop_field = 1;
  bit [63:0] phase_base [];
  int phase_base_index;
  int phase_drops = 0;
  bit [31:0] phase_car_rate [CHANNELS];
  bit [31:0] phase_code_rate [CHANNELS];

  function automatic void check_header(bit [63:0] h, bit [63:0] expected, bit first);
    int count = h[63:48];
    if (!first && last_epoch_count >= 0) begin
      int gap = (count - last_epoch_count - 1) & 16'hFFFF;
      int field = gap > 15 ? 15 : gap;
      if (h[7:4] != field) fail($sformatf("records dropped field %0d, epoch count moved by %0d", h[7:4], gap + 1));
      dropped_records += gap;
    end
    last_epoch_count = count;
    if (h[2:0] != 0) fail($sformatf("header low bits %b", h[2:0]));
    if (!phase_mode) begin
      if (count != ((expected[63:48] + dropped_records) & 16'hFFFF))
        fail($sformatf("epoch count %0d, expected %0d", count, (expected[63:48] + dropped_records) & 16'hFFFF));
      if (check_drop_field && h[15:8] != 0) fail($sformatf("samples dropped field %0d", h[15:8]));
      if (h[3] != expected[3]) fail($sformatf("aiding reject bit %0d, expected %0d", h[3], expected[3]));
    end
  endfunction

  function automatic void check_record(bit [63:0] words [$]);
    int index = words[0][47:16];
    record_t r;
    if (phase_mode) begin
      check_phases(words);
      return;
    end
    if (!model.epoch_marks.exists(index)) begin
      if (index < model.position) begin
        fail($sformatf("record at sample %0d: the model has already passed it", index));
        return;
      end
      model.mark_epoch(index);
    end
    if (index >= model.samples.size()) begin
      fail($sformatf("record at sample %0d, only %0d samples were sent", index, model.samples.size()));
      return;
    end
    model.run_to(index + 1);
    r = model.records[index];
    check_header(words[0], r.header, 0);
    for (int k = 1; k < RECORD_WORDS; k++) begin
      int c = (k - 1) / 2;
      bit [63:0] mask = '1;
      if (!r.known[k]) begin
        unknown_words++;
        continue;
      end
      if (k % 2 == 1 && !r.cn0_known[c]) mask[63:56] = 0;
      if (((words[k] ^ r.words[k]) & mask) != 0)
        fail($sformatf("record %0d channel %0d %s word %h, model %h", index, c,
                       k % 2 ? "carrier" : "code", words[k], r.words[k]));
      checked_words++;
    end
    records_checked++;
  endfunction

  // After a reset that drops an unknown number of samples, every channel must
  // still have advanced by one common number of samples at its constant rates.
  function automatic void check_phases(bit [63:0] words [$]);
    int index = words[0][47:16];
    longint unsigned code0, code1, steps;
    bit [47:0] carrier;
    longint unsigned code;
    int counted;

    check_header(words[0], 0, 0);
    code0 = phase_base[2][56:0];
    code1 = words[2][56:0];
    steps = ((code1 + CODE_MODULUS - code0) % CODE_MODULUS) / phase_code_rate[0];
    if ((steps * phase_code_rate[0]) % CODE_MODULUS != (code1 + CODE_MODULUS - code0) % CODE_MODULUS)
      fail($sformatf("record %0d: channel 0 code phase is not a whole number of samples", index));
    for (int c = 0; c < CHANNELS; c++) begin
      carrier = phase_base[1 + 2 * c][47:0] + 48'(steps) * {{16{phase_car_rate[c][31]}}, phase_car_rate[c]};
      code = (phase_base[2 + 2 * c][56:0] + steps * phase_code_rate[c]) % CODE_MODULUS;
      if (words[1 + 2 * c][55:0] != {1'b1, 7'b0, carrier})
        fail($sformatf("record %0d channel %0d carrier %h, expected %h after %0d samples", index, c,
                       words[1 + 2 * c][55:0], carrier, steps));
      if (words[2 + 2 * c] != {7'b0, code[56:0]})
        fail($sformatf("record %0d channel %0d code %h, expected %h after %0d samples", index, c,
                       words[2 + 2 * c], code, steps));
      checked_words += 2;
    end
    counted = index - phase_base_index - int'(steps);
    if (counted < 0) fail($sformatf("record %0d: %0d samples processed but the index moved by %0d", index, steps,
                                    index - phase_base_index));
    if (words[0][15:8] != (counted > 255 ? 255 : counted))
      fail($sformatf("record %0d: samples dropped field %0d, index and phases give %0d", index, words[0][15:8], counted));
    phase_drops += counted;
    $display("  record %0d: %0d samples since the last, %0d dropped and counted", index, steps, counted);
    phase_base = new[RECORD_WORDS];
    foreach (words[k]) phase_base[k] = words[k];
    phase_base_index = index;
    records_checked++;
  endfunction

  // Start phase checks from a record, or from the reset state (index -1).
  function automatic void phase_start(bit [63:0] words [$]);
    phase_base = new[RECORD_WORDS];
    if (words.size() == 0) begin
      phase_base[0] = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        phase_base[1 + 2 * c] = 0;
        phase_base[2 + 2 * c] = 0;
        phase_car_rate[c] = 0;
        phase_code_rate[c] = CODE_RATE_RESET;
      end
      phase_base_index = -1;
    end else begin
      foreach (words[k]) phase_base[k] = words[k];
      phase_base_index = words[0][47:16];
      for (int c = 0; c < CHANNELS; c++) begin
        phase_car_rate[c] = model.bank[c / BANK_CHANNELS].ctx[c % BANK_CHANNELS].car_rate;
        phase_code_rate[c] = model.bank[c / BANK_CHANNELS].ctx[c % BANK_CHANNELS].code_rate;
      end
    end
    phase_mode = 1;
  endfunction

  bit [63:0] last_record [$];
  bit [63:0] no_record [$];

  always @(negedge clk_core) begin
    if (meas_records.size() > 0) begin
      last_record = meas_records.pop_front();
      check_record(last_record);
    end
  end

  task automatic wait_records(int count, int limit_us = 200);
    realtime start = $realtime;
    while (records_checked < count && $realtime - start < limit_us * 1000.0) wait_core(16);
    if (records_checked < count) fail($sformatf("only %0d of %0d records arrived", records_checked, count));
  endtask

  // Resets ---------------------------------------------------------------

  task automatic reset_all_domains(int length_ns);
    // keep the assertion off the clock edges at which the monitors sample
    if ($realtime > 0) #1;
    rst_core_n = 0;
    rst_smp_n = 0;
    rst_ring_n = 0;
    #(length_ns * 1.0);
    rst_ring_n = 1;
    #($urandom % 50);
    rst_smp_n = 1;
    #($urandom % 20);
    rst_core_n = 1;
    wait_core(40);
    repeat (6) @(negedge clk_ring);
  endtask

  task automatic drive_idle();
    smp_valid = 0;
    smp_i = 0;
    smp_q = 0;
    aid_valid = 0;
    aid_data = 0;
    epoch = 0;
    meas_ready = 1;
    ring_rx_sof = 0;
    ring_rx_data = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
  endtask

  // Common set-up ------------------------------------------------------

  task automatic check_identity();
    ring_expect(16'h0000, {16'h4C32, 8'h00, 8'(LANES)}, "ID");
  endtask

  task automatic check_reset_values();
    int c = $urandom % CHANNELS;
    ring_expect(context_addr(c, 3), CODE_RATE_RESET, "code_rate after reset");
    ring_expect(context_addr(c, 5), 32'h8001_4500, "context word 5 after reset");
    ring_expect(bank_addr(c / BANK_CHANNELS, 'h600), 1, "LOOP_CTRL after reset");
  endtask

  // Run the memory test and reset the core, so that every SRAM word reads
  // zero. A test whose loops run from power-up needs this, because moment
  // words and weight-table entries that were never written read unknown in
  // the four-state simulator, and the ring writes to load them all would
  // take over a millisecond.
  task automatic clear_memories();
    logic [31:0] status;
    realtime start = $realtime;
    ring_write(16'h0001, 32'h3, -2);
    do begin
      repeat (40) @(negedge clk_ring);
      ring_read_raw(16'h0002, status);
    end while (status[0] !== 1'b1 && $realtime - start < 200000.0);
    if (status[0] !== 1'b1 || status[16:2] !== '0) fail($sformatf("memory test before the traffic: status %b", status));
    #1;
    rst_core_n = 0;
    #200;
    rst_core_n = 1;
    wait_core(40);
    model.core_reset();
    model.bist_clear();
    $display("memories cleared by the memory test in %0.1f us", ($realtime - start) / 1000.0);
  endtask

  task automatic loop_setup(int b, bit enable, int kp, int ki, int kc, bit [31:0] car_if);
    ring_write(bank_addr(b, 'h600), {16'b0, 4'(kc), 4'(ki), 4'(kp), 3'b0, enable});
    if (enable) ring_write(bank_addr(b, 'h601), car_if);
  endtask

  // Give every channel of a bank a known loop state.
  task automatic loop_state_setup(int b);
    for (int j = 0; j < BANK_CHANNELS; j++) begin
      int c = b * BANK_CHANNELS + j;
      ring_write(loop_addr(c, 0, 1), 32'($urandom) >>> 12);
      aid_queue.push_back(aid_rates(c, 32'($signed($urandom % 4000) - 2000) * 32'd4096,
                                    CODE_RATE_RESET + 32'($urandom % 20000) - 32'd10000));
    end
  endtask

  // Window-ring reads, checked against the model at the end of the run.
  typedef struct {
    int bank;
    int write_pointer;
    int position;
    int entry;
    bit [63:0] data;
  } ring_read_t;
  ring_read_t window_reads [$];

  task automatic read_window_entry(int b, int back);
    bit [31:0] pointers, low, high;
    Frame f;
    ring_read_t r;
    f = make_frame(0, bank_addr(b, 'h602), 0, 0);
    ring_send(f);
    if (f.lost || f.back[19] != 1) begin
      fail("ring pointer read failed");
      return;
    end
    pointers = {f.back[20], f.back[21], f.back[22], f.back[23]};
    r.bank = b;
    r.write_pointer = pointers[7:0];
    r.position = f.exec_position;
    r.entry = (pointers[7:0] - back) & 255;
    ring_read(bank_addr(b, 'h400 | (r.entry << 1)), low);
    ring_read(bank_addr(b, 'h400 | (r.entry << 1) | 1), high);
    r.data = {high, low};
    window_reads.push_back(r);
  endtask

  function automatic void check_window_reads(int back);
    int checked = 0;
    foreach (window_reads[k]) begin
      ring_read_t r = window_reads[k];
      Bank bk = model.bank[r.bank];
      int approx, total, best = -1;
      if (r.position > bk.ring_count_at.size()) begin
        fail("window-ring read beyond the samples that the model processed");
        continue;
      end
      approx = bk.ring_count_at[r.position > 0 ? r.position - 1 : 0];
      if (approx < back + 16) continue;
      for (total = approx - 200; total <= approx + 200; total++)
        if (total >= back && (total & 255) == r.write_pointer && (best < 0 || (total > approx ? total - approx : approx - total) < (best > approx ? best - approx : approx - best)))
          best = total;
      if (best < 0) begin
        fail($sformatf("bank %0d write pointer %0d does not fit %0d entries written", r.bank, r.write_pointer, approx));
        continue;
      end
      if (!bk.ring_known[best - back]) continue;
      if (r.data !== bk.ring[best - back])
        fail($sformatf("bank %0d window-ring entry %0d reads %h, model %h", r.bank, r.entry, r.data, bk.ring[best - back]));
      checked++;
    end
    $display("  %0d window-ring entries read and checked", checked);
  endfunction

  // Tests ----------------------------------------------------------------

  task automatic start_run();
    drive_idle();

    // Pulse the resets twice: Verilator starts every flop at zero, so a reset
    // synchronizer that starts asserted gives the flops behind it no falling
    // edge on the first pulse, and flops on a gated clock then keep zeros.
    reset_all_domains(200);
    reset_all_domains(400);
    monitors_on = 1;
    check_identity();
    check_reset_values();
  endtask

  // Position at which the loop pass of an epoch has finished in every bank.
  function automatic int pass_end(int epoch_position);
    return epoch_position + 128 + 64 * BANK_CHANNELS + 64;
  endfunction

  // Prompt-chip starts of a copy of a channel, from a position on.
  function automatic void chip_starts(Channel source, int from, int count, ref int list [$]);
    Channel c = source.copy();
    bit [5:0][14:0] dump;
    list.delete();
    for (int p = from; p < from + count; p++) begin
      void'(c.step(0, 0, dump));
      if (c.chip_start) list.push_back(p);
    end
  endfunction

  function automatic int find_in(ref int list [$], input int value);
    foreach (list[k]) if (list[k] == value) return k;
    return -1;
  endfunction

  // Read both halves of a window-ring entry and compare them with the model.
  task automatic expect_ring_entry(int b, int index, string what);
    bit [31:0] low, high;
    ring_read(bank_addr(b, 'h400 | ((index & 255) << 1)), low);
    ring_read(bank_addr(b, 'h400 | ((index & 255) << 1) | 1), high);
    if ({high, low} !== model.bank[b].ring[index])
      fail($sformatf("%s: bank %0d ring entry %0d reads %h, model %h", what, b, index, {high, low},
                     model.bank[b].ring[index]));
    else
      $display("  %s: bank %0d entry %0d = %h", what, b, index, {high, low});
  endtask

  task automatic expect_ring_pointer(int b);
    bit [31:0] pointers;
    ring_read(bank_addr(b, 'h602), pointers);
    model.run_to(smp_sent);
    if (pointers[7:0] != (model.bank[b].ring.size() & 255) || pointers[15:8] != pointers[7:0])
      fail($sformatf("bank %0d ring pointers %h with %0d entries written and drained", b, pointers[15:0],
                     model.bank[b].ring.size()));
  endtask

  task automatic read_samples_received(output int count);
    bit [31:0] value;
    count = 32'h7FFF_FFFF;
    for (int b = 0; b < BANKS; b++) begin
      ring_read(bank_addr(b, 'h604), value);
      if (int'(value) < count) count = value;
    end
  endtask

  // workload: every channel on, full-scale noise, ring and output busy
  task automatic test_workload();
    int total, received, first, epochs = 4;
    bit [31:0] drops;
    bit ring_busy = 1;
    longint span_ps;
    real msps;
    start_run();
    clear_memories();
    for (int b = 0; b < BANKS; b++) loop_setup(b, 1, 3 + b, 1, 2 + b % 3, 32'h0100_0000 * b);
    for (int b = 0; b < BANKS; b++) loop_state_setup(b);
    for (int c = 0; c < CHANNELS; c++) aid_queue.push_back(aid_window(c, 8 + (c * 7) % 56, 1 + c % 8));
    aid_send_all();
    $display("set-up done after %0d ring frames", ring_frames);

    first = EPOCH_SPACING;
    total = first + (epochs - 1) * EPOCH_SPACING + 64 * BANK_CHANNELS + 400;
    add_random_samples(total);
    smp_run = 1;
    $display("FIGURE busy_start_ns %0d", int'($realtime));
    fork
      begin
        int b = 0;
        while (ring_busy) begin
          read_window_entry(b, 64);
          b = (b + 1) % BANKS;
        end
      end
      begin
        for (int k = 0; k < epochs; k++) begin
          wait_samples_sent(first + k * EPOCH_SPACING);
          pulse_epoch();
          $display("epoch %0d near sample %0d", k + 1, smp_sent);
        end
        wait_samples_sent(total);
        ring_busy = 0;
      end
    join
    $display("FIGURE busy_end_ns %0d", int'($realtime));
    wait_core(40);
    wait_records(epochs);

    // throughput after the FIFO has drained
    // Compare in whole picoseconds, because a steady 50 MSa/s meets the bar
    // exactly and the quotient in floating point can land just below it.
    read_samples_received(received);
    span_ps = longint'((smp_last_time - smp_first_time) * 1000.0) + 20_000;
    msps = real'(received) * 1.0e6 / real'(span_ps);
    $display("FIGURE channel_msps %0.2f", msps);
    if (received != smp_total) fail($sformatf("banks received %0d of %0d samples", received, smp_total));
    if (longint'(received) * 20_000 < span_ps)
      fail($sformatf("throughput %0.2f MSa/s per channel, %0d samples in %0d ps", msps, received, span_ps));
    ring_read(16'h0003, drops);
    $display("FIGURE samples_dropped %0d", drops);
    if (drops != 0) fail($sformatf("%0d samples dropped", drops));
    model.run_to(smp_sent);
    check_window_reads(64);
  endtask

  // pcode: correlate against loaded PRN states and decode the chips
  task automatic test_pcode();
    int fd, prn, published [int], prns [$], channels [$], first, position;
    string line;
    bit [31:0] code_rate = 32'h1000_0000;
    start_run();

    fd = $fopen("tests/cases/pcode_first_chips.txt", "r");
    if (fd == 0) begin
      fail("tests/cases/pcode_first_chips.txt not found");
      return;
    end
    while ($fgets(line, fd)) begin
      int value, p;
      if (line.len() < 2 || line[0] == "#") continue;
      if ($sscanf(line, "%d %o", p, value) == 2) begin
        published[p] = value;
        prns.push_back(p);
      end
    end
    $fclose(fd);

    // model generator against the published chips
    foreach (prns[k]) begin
      pcode_t g = pcode_prn(prns[k]);
      int value = 0;
      for (int t = 0; t < 12; t++) begin
        value = (value << 1) | pcode_chip(g);
        g = pcode_step(g);
      end
      $display("  PRN %0d first chips by the specification's generator %04o, published %04o", prns[k], value,
               published[prns[k]]);
    end

    // load PRN states into channels 0 to 2 of banks 0 and 1
    for (int k = 0; k < 6 && k < prns.size(); k++) begin
      int c = (k / 3) * BANK_CHANNELS + k % 3;
      pcode_t g = pcode_prn(prns[k]);
      bit chip0 = pcode_chip(g);
      channels.push_back(c);
      ring_write(context_addr(c, 3), code_rate, 0);
      ring_write(context_addr(c, 7), {8'b0, g.x2b, g.x2a}, 0);
      ring_write(context_addr(c, 9), {8'b0, g.x2_chip}, 0);
      ring_write(context_addr(c, 5), {1'b1, 13'b0, 6'd8, 6'd8, 2'b0, 1'b0, chip0, chip0, 1'b1}, 0);
      ring_expect_model(context_addr(c, 5), "context word 5");
      ring_expect_model(context_addr(c, 7), "context word 7");
    end

    // chip t spans samples 32t-1 to 32t+30; its middle carries a weight of 2^(t mod 8)
    for (int s = 0; s < 600; s++) begin
      int t = (s + 1) / 32, offset = (s + 1) % 32, weight = 1 << (t % 8), i = 0;
      if (offset >= 5 && offset < 29 && t < 16) begin
        int used = (offset - 5) * 7;
        if (used < weight) i = (weight - used) > 7 ? 7 : weight - used;
      end
      model.add_sample(4'(i), 4'(0));
    end
    smp_run = 1;
    pause_at(600);
    model.run_to(600);
    for (int b = 0; b < 2; b++) expect_ring_pointer(b);

    foreach (channels[k]) begin
      int c = channels[k], b = c / BANK_CHANNELS, j = c % BANK_CHANNELS, windows = 0, chips = 0;
      for (int e = 0; e < model.bank[b].ring.size() && windows < 2; e++) begin
        bit [63:0] entry = model.bank[b].ring[e];
        bit [31:0] low, high;
        int x;
        if (entry[63] || entry[62:59] != j) continue;
        ring_read(bank_addr(b, 'h400 | (e << 1)), low);
        ring_read(bank_addr(b, 'h400 | (e << 1) | 1), high);
        if ({high, low} !== entry) fail($sformatf("PRN %0d window %0d: ring entry %h, model %h", prns[k], windows, {high, low}, entry));
        x = int'(signed'(low[29:15])) / 2;
        if (int'(signed'(low[14:0])) != -x) fail($sformatf("PRN %0d window %0d: PQ %0d against PI %0d", prns[k], windows, int'(signed'(low[14:0])), 2 * x));
        chips |= (((255 - x) / 2) & 255) << (8 * windows);
        windows++;
      end
      if (windows < 2) fail($sformatf("PRN %0d: %0d windows found", prns[k], windows));
      begin
        int first12 = 0;
        for (int t = 0; t < 12; t++) first12 = (first12 << 1) | ((chips >> t) & 1);
        $display("  channel %0d PRN %0d: design correlates %04o, published %04o", c, prns[k], first12, published[prns[k]]);
        if (first12 != published[prns[k]])
          fail($sformatf("PRN %0d first 12 chips %04o, published %04o", prns[k], first12, published[prns[k]]));
      end
    end

    // one epoch, to see the loaded generators in the record; the loop state was never written
    for (int b = 0; b < BANKS; b++) loop_setup(b, 0, 0, 0, 0, 0);
    add_random_samples(200);
    resume();
    epoch_at(650);
    wait_samples_sent(800);
    wait_records(1);

    // bank 0 generators a few chips before the epoch ends, the hold points, the short cycle ends and a carry into bit 20
    wait_core(24);
    model.run_to(smp_sent);
    first = model.bank[0].ring.size();
    for (int j = 0; j < BANK_CHANNELS; j++) begin
      int lane = j / 3, slot = j % 3, x1, x2;
      pcode_t g;
      case (slot)
        0: x1 = (lane % 2 == 0 ? X1_EPOCH : X1B_HOLD) - 3 - 2 * j;
        1: x1 = 4093 * (3 + lane) - 3 - j;
        default: x1 = (lane % 2 == 0 ? X1_EPOCH - 2 * j : 4092 * (2 + lane) - j) - 3;
      endcase
      case (slot)
        0: x2 = (lane % 2 == 0 ? X2_EPOCH : X2B_HOLD) - 4 - j;
        1: x2 = (lane % 2 == 0 ? X2A_HOLD : 4093 * (5 + lane)) - 5 - j;
        default: x2 = 32'h10_0000 - 3 - j;
      endcase
      g = pcode_at(x1, x2);
      ring_write(context_addr(j, 3), 32'h8000_0000);
      ring_write(context_addr(j, 6), {8'b0, g.x1b, g.x1a});
      ring_write(context_addr(j, 7), {8'b0, g.x2b, g.x2a});
      ring_write(context_addr(j, 8), {8'b0, g.x1_chip});
      ring_write(context_addr(j, 9), {8'b0, g.x2_chip});
      ring_write(context_addr(j, 5), {1'b1, 13'b0, 6'd8, 6'(1 + j % 8), 6'b0});
    end
    position = smp_sent;
    add_random_samples(650 + EPOCH_SPACING + 200 - model.samples.size());
    resume();

    // check every window of bank 0 and the generator words across the ends
    pause_at(position + 200);
    model.run_to(smp_sent);
    $display("  %0d window-ring entries of bank 0 across the generator ends", model.bank[0].ring.size() - first);
    for (int e = first; e < model.bank[0].ring.size(); e++) expect_ring_entry(0, e, "generator ends");
    for (int j = 0; j < BANK_CHANNELS; j++)
      for (int w = 6; w < 10; w++) ring_expect_model(context_addr(j, w), $sformatf("channel %0d generator word %0d", j, w));
    resume();
    epoch_at(650 + EPOCH_SPACING);
    wait_samples_sent(650 + EPOCH_SPACING + 200);
    wait_records(2);
  endtask

  // tracking: aided loops over several epochs with the loop registers set through the ring
  task automatic test_tracking();
    int spacing = 2060, epochs = 5, first = 200, pass_pause;
    int epoch_position [$];
    int follow [$] = '{0, BANK_CHANNELS, 1, BANK_CHANNELS + 1, 3 * BANK_CHANNELS, 3 * BANK_CHANNELS + 1,
                       3 * BANK_CHANNELS + 2};
    int follow_satellite [$] = '{0, 0, 1, 1, 0, 1, 0};
    int loaded [$];
    start_run();

    // two satellites and the channels that follow them
    for (int s = 0; s < 2; s++) begin
      Channel sat = new();
      pcode_t g = pcode_prn(3 + 4 * s);
      sat.car_rate = 32'h0040_0000 + 32'h0011_0000 * s;
      sat.code_rate = CODE_RATE_RESET + 32'd900 * s;
      {sat.gen.x2b, sat.gen.x2a, sat.gen.x2_chip} = {g.x2b, g.x2a, g.x2_chip};
      satellite.push_back(sat);
      satellite_amplitude.push_back(3);
    end
    for (int b = 0; b < BANKS; b++) begin
      loop_setup(b, 0, 0, 0, 0, 32'h0);
      if (b != 2) loop_state_setup(b);
    end
    aid_send_all();
    for (int k = 0; k < follow.size(); k++) begin
      int c = follow[k], s = follow_satellite[k];
      pcode_t g = pcode_prn(3 + 4 * s);
      ring_write(context_addr(c, 0), satellite[s].car_rate + 32'h0000_2000 * (k + 1), 0);
      ring_write(context_addr(c, 7), {8'b0, g.x2b, g.x2a}, 0);
      ring_write(context_addr(c, 9), {8'b0, g.x2_chip}, 0);
      ring_write(loop_addr(c, 0, 1), 32'h0, 0);
      aid_queue.push_back(aid_rates(c, (satellite[s].car_rate + 32'h100) * 77 / 60, satellite[s].code_rate + 32'd300));
      if (c >= 3 * BANK_CHANNELS) aid_queue.push_back(aid_window(c, 63, 0));
    end
    aid_send_all();

    for (int k = 0; k < epochs; k++) epoch_position.push_back(first + spacing * k);
    add_signal_samples(first + 300, 2);
    smp_run = 1;
    epoch_at(epoch_position[0]);

    for (int k = 1; k < epochs; k++) begin
      int target = epoch_position[k], written = 0;
      pass_pause = pass_end(epoch_position[k - 1]);
      add_signal_samples(pass_pause + 100 - model.samples.size(), 2);
      pause_at(pass_pause);

      // loop set-up changes, all at one known sample
      if (k == 1) begin
        loop_setup(0, 1, 6, 2, 5, 32'h0000_0000);
        loop_setup(1, 1, 5, 3, 6, 32'h0001_0000);
        loop_setup(3, 1, 6, 2, 5, 32'h0000_0000);
      end
      if (k == 2) begin
        ring_write(bank_addr(0, 'h600), {16'b0, 4'd4, 4'd1, 4'd7, 3'b0, 1'b1});
        ring_write(bank_addr(1, 'h601), 32'h0002_0000);
        aid_queue.push_back(aid_rates(0, (satellite[0].car_rate + 32'h180) * 77 / 60, satellite[0].code_rate + 32'd100));
        aid_queue.push_back(aid_window(1, 24, 3));
        aid_queue.push_back(aid_window(BANK_CHANNELS, 40, 0));
        aid_send_all();
      end
      if (k == 3) begin
        ring_write(bank_addr(1, 'h600), {16'b0, 4'd2, 4'd0, 4'd3, 3'b0, 1'b1});
        aid_queue.push_back(aid_rates(BANK_CHANNELS + 1, (satellite[1].car_rate - 32'h80) * 77 / 60, satellite[1].code_rate));
        aid_send_all();
      end
      ring_expect_model(bank_addr(0, 'h600), "LOOP_CTRL");
      ring_expect_model(loop_addr(0, 0, 1), "loop state F");
      ring_expect_model(loop_addr(BANK_CHANNELS + 1, 1, 0), "loop state AID_CODE");
      resume();

      // run the model over the next pass and load the weight-table entries it will read
      add_signal_samples(pass_end(target) + 200 - model.samples.size(), 2);
      model.mark_epoch(target);
      model.run_to(pass_end(target));
      pause_at(target);
      for (int b = 0; b < BANKS; b++) begin
        for (int j = 0; j < BANK_CHANNELS; j++) begin
          int e = model.bank[b].cn0[j];
          if (!model.bank[b].cn0_known[j] || model.bank[b].table_position[e] != -1) continue;
          ring_write(bank_addr(b, 'h100 | e), table_value(e), -2);
          model.bank[b].table_position[e] = target;
          loaded.push_back(b << 8 | e);
          written++;
        end
      end
      foreach (loaded[n]) ring_expect(bank_addr(loaded[n] >> 8, 'h100 | (loaded[n] & 255)), table_value(loaded[n] & 255), "weight table entry");
      loaded.delete();
      $display("epoch %0d at sample %0d, %0d weight-table entries loaded", k + 1, target, written);
      epoch_at(target);
    end
    wait_samples_sent(pass_end(epoch_position[epochs - 1]));
    wait_records(epochs);
  endtask

  // windows: closes on the epoch sample and the next, bursts, the channel in service, short windows
  task automatic test_windows();
    int starts_bank0 [$], starts_shift [$], candidates [$];
    int s1 = -1, s2 = -1, s3, shift_index = -1, left, p;
    Channel shifted = new();
    start_run();
    for (int b = 0; b < BANKS; b++) loop_setup(b, b % 2 == 0, 4, 1, 3, 32'h0000_8000);
    loop_state_setup(0);
    loop_state_setup(2);

    // bank 2 staggered, bank 1 short windows
    for (int j = 0; j < BANK_CHANNELS; j++) aid_queue.push_back(aid_window(2 * BANK_CHANNELS + j, 20, 20 - j));
    aid_queue.push_back(aid_window(BANK_CHANNELS, 7, 3));
    aid_queue.push_back(aid_window(BANK_CHANNELS + 1, 8, 3));
    aid_send_all();

    // bank 3 channel 0 runs one sample behind the rest
    shifted.code_phase = -CODE_RATE_RESET;
    shifted.half = 1;
    chip_starts(model.bank[0].ctx[0], 0, 6000, starts_bank0);
    chip_starts(shifted, 0, 6000, starts_shift);
    foreach (starts_bank0[k]) begin
      if ((k + 1) % 20 != 0 || starts_bank0[k] < 2000) continue;
      if (s1 < 0 && find_in(starts_shift, starts_bank0[k] + 1) >= 0) begin
        s1 = starts_bank0[k];
        shift_index = find_in(starts_shift, s1 + 1);
      end else if (s1 >= 0 && s2 < 0 && starts_bank0[k] >= s1 + EPOCH_SPACING) begin
        s2 = starts_bank0[k] - 1;
      end
    end
    if (s1 < 0 || s2 < 0) begin
      fail("no burst sample found for the window cases");
      return;
    end
    s3 = s2 + EPOCH_SPACING;
    left = shift_index % 20 + 1;
    ring_write(context_addr(3 * BANK_CHANNELS, 4), -CODE_RATE_RESET, 0);
    ring_write(context_addr(3 * BANK_CHANNELS, 5), {1'b1, 13'b0, 6'd20, 6'(left), 6'b000001}, 0);
    $display("bursts on samples %0d and %0d, epochs at %0d, %0d and %0d", s1, s2 + 1, s1, s2, s3);

    add_random_samples(s1 + 60);
    smp_run = 1;
    epoch_at(s1);
    pause_at(s1 + 40);
    model.run_to(s1 + 40);
    begin
      int burst = 0, lone = 0, next = 0;
      for (int b = 0; b < BANKS; b += 2) begin
        for (int e = model.bank[b].ring_count_at[s1 - 1]; e < model.bank[b].ring_count_at[s1]; e++) begin
          if (model.bank[b].ring[e][63]) continue;
          if (b == 0) begin
            if (burst == 0 || e == model.bank[b].ring_count_at[s1] - 1) expect_ring_entry(b, e, "burst on the epoch sample");
            burst++;
          end else begin
            expect_ring_entry(b, e, "lone window on the epoch sample");
            lone++;
          end
        end
      end
      for (int e = model.bank[3].ring_count_at[s1]; e < model.bank[3].ring_count_at[s1 + 1]; e++) begin
        expect_ring_entry(3, e, "lone window on the next sample");
        next++;
      end
      if (burst != BANK_CHANNELS || lone != 1 || next != 1)
        fail($sformatf("window cases at the first epoch: burst %0d, lone %0d, next %0d", burst, lone, next));
    end
    add_random_samples(s2 + 900 - model.samples.size());
    resume();

    // channels of bank 2 closing on and just before their own read entries
    model.run_to(s1 + 50);
    pause_at(pass_end(s1));
    model.run_to(smp_sent);
    chip_starts(model.bank[2].ctx[0], smp_sent, s2 + 1000 - smp_sent, starts_bank0);
    for (int j = 2; j < 4; j++) begin
      int read = s2 + 64 + 64 * j, target = -1;
      foreach (starts_bank0[k]) begin
        if (j == 2 && target < 0 && starts_bank0[k] >= read) target = starts_bank0[k];
        if (j == 3 && starts_bank0[k] < read) target = starts_bank0[k];
      end
      candidates.push_back(j);
      candidates.push_back(target);
    end
    resume();
    epoch_at(s2);
    for (int k = 0; k + 1 < candidates.size(); k += 2) begin
      int j = candidates[k], target = candidates[k + 1], from = target - 150, chips;
      pause_at(from);
      model.run_to(from);
      chip_starts(model.bank[2].ctx[j], from, 200, starts_bank0);
      chips = find_in(starts_bank0, target) + 1;
      aid_queue.push_back(aid_window(2 * BANK_CHANNELS + j, 30, chips));
      aid_send_all();
      resume();
      $display("bank 2 channel %0d closes on sample %0d, its read entry comes before sample %0d", j, target,
               s2 + 64 + 64 * j);
    end
    pause_at(s2 + 40);
    model.run_to(s2 + 40);
    for (int e = model.bank[0].ring_count_at[s2]; e < model.bank[0].ring_count_at[s2 + 1]; e++)
      if (e == model.bank[0].ring_count_at[s2] || e == model.bank[0].ring_count_at[s2 + 1] - 1)
        expect_ring_entry(0, e, "burst on the next sample");
    resume();

    // read entries in the window stream and the moments left behind
    add_random_samples(s3 + 300 - model.samples.size());
    pause_at(pass_end(s2) + 20);
    model.run_to(smp_sent);
    for (int k = 0; k + 1 < candidates.size(); k += 2) begin
      int j = candidates[k];
      for (int e = 0; e < model.bank[2].ring.size(); e++) begin
        bit [63:0] entry = model.bank[2].ring[e];
        if (entry[63] && entry[62:59] == j && model.bank[2].ring.size() - e < 200) begin
          expect_ring_entry(2, e - 1, "before the read entry");
          expect_ring_entry(2, e, "read entry");
          expect_ring_entry(2, e + 1, "after the read entry");
        end
      end
      for (int h = 0; h < 4; h++) ring_expect_model(loop_addr(2 * BANK_CHANNELS + j, 2 + h / 2, h % 2), "moments");
    end
    ring_expect_model(bank_addr(1, 'h603), "AID_WINDOW_REJECTS");
    ring_expect_model(context_addr(BANK_CHANNELS, 5), "rejected window");
    ring_expect_model(context_addr(BANK_CHANNELS + 1, 5), "eight-chip window");
    resume();
    epoch_at(s3);
    wait_samples_sent(s3 + 200);
    wait_records(3);
  endtask

  // irregular: samples with empty cycles between them
  task automatic test_irregular();
    int total = 3 * EPOCH_SPACING + 600;
    start_run();
    for (int b = 0; b < BANKS; b++) loop_setup(b, 0, 0, 0, 0, 0);
    for (int k = 0; k < 6; k++) ring_write(context_addr(k * 9 % CHANNELS, 0), 32'h0123_4567 * (k + 1), 0);
    for (int k = 0; k < 3; k++) ring_write(context_addr(k * 17 % CHANNELS, 3), CODE_RATE_RESET + 32'h0010_0000 * (k + 1), 0);
    for (int c = 0; c < CHANNELS; c++) aid_queue.push_back(aid_window(c, 8 + (c * 13) % 56, 1 + c % 5));
    aid_send_all();
    add_random_samples(total);
    smp_gap_percent = 35;
    smp_run = 1;
    fork
      begin
        for (int k = 0; k < 3; k++) begin
          wait_samples_sent(500 + k * EPOCH_SPACING);
          if (k == 1) begin
            // two pulses before the next read count as one epoch
            pause_at(smp_sent);
            model.mark_epoch(smp_sent);
            pulse_epoch();
            wait_core(3);
            pulse_epoch();
            resume();
          end else begin
            pulse_epoch();
          end
        end
      end
      begin
        int b = 0;
        while (smp_sent < total - 100) begin
          read_window_entry(b, 48);
          b = (b + 1) % BANKS;
        end
      end
    join
    wait_samples_sent(total);
    wait_core(40);
    wait_records(3);
    model.run_to(smp_sent);
    check_window_reads(48);
    ring_expect_model(bank_addr(3, 'h604), "samples received");
  endtask

  // backpressure: random meas_ready and aiding, one record dropped on purpose
  task automatic test_backpressure();
    int top_rejects = 0, window_rejects [BANKS], held = 0, fit = 128 / RECORD_WORDS, epochs = fit + 4;
    bit [95:0] last_rates [int];
    bit [31:0] value;
    start_run();
    for (int b = 0; b < BANKS; b++) begin
      loop_setup(b, 0, 0, 0, 0, 0);
      window_rejects[b] = 0;
    end
    for (int k = 0; k < 400; k++) begin
      int kind = $urandom % 6, c = $urandom % CHANNELS;
      bit [95:0] m;
      case (kind)
        0, 1: begin
          m = aid_rates(c, $urandom, $urandom);
          last_rates[c] = m;
        end
        2: begin
          m = aid_window(c, $urandom % 8, $urandom % 64);
          window_rejects[c / BANK_CHANNELS]++;
        end
        3: m = aid_window(c, 8 + $urandom % 56, 0);
        4: begin
          m = aid_rates(c, $urandom, $urandom);
          m[89:88] = 2 + $urandom % 2;
          top_rejects++;
        end
        default: begin
          m = aid_rates(c, $urandom, $urandom);
          m[95:90] = 6'(CHANNELS + $urandom % (64 - CHANNELS));
          top_rejects++;
        end
      endcase
      aid_queue.push_back(m);
    end
    aid_gap_percent = 60;
    meas_ready_percent = 35;
    add_random_samples(epochs * EPOCH_SPACING + 600);
    smp_run = 1;
    for (int k = 0; k < epochs; k++) begin
      // hold the output long enough for exactly one record to find no room
      wait_samples_sent(300 + k * EPOCH_SPACING - EPOCH_SPACING / 2);
      if (k == 1) meas_ready_percent = 0;
      if (k == 2 + fit) meas_ready_percent = 35;
      wait_samples_sent(300 + k * EPOCH_SPACING);
      pulse_epoch();
    end
    wait_samples_sent(epochs * EPOCH_SPACING + 600);
    aid_send_all();
    meas_ready_percent = 50;
    wait_records(epochs - 1);
    if (dropped_records != 1) fail($sformatf("%0d records dropped, expected 1", dropped_records));
    ring_expect(16'h0004, 1, "REC_DROPS");
    ring_expect(16'h0005, top_rejects, "AID_REJECTS");
    for (int b = 0; b < BANKS; b++) ring_expect(bank_addr(b, 'h603), window_rejects[b], "AID_WINDOW_REJECTS");
    foreach (last_rates[c]) begin
      ring_expect(loop_addr(c, 0, 0), last_rates[c][63:32], "AID_CAR");
      ring_expect(loop_addr(c, 1, 0), last_rates[c][31:0], "AID_CODE");
    end
    $display("  %0d aiding messages taken, %0d rejected by the top", aid_taken.size(), top_rejects);
    if (aid_taken.size() != 400) fail($sformatf("%0d of 400 aiding messages taken", aid_taken.size()));
  endtask

  // Review tests of the bank ----------------------------------------------

  // early_epoch: an epoch 300 samples after the previous one abandons the
  // channels that the loop unit has not reached, and their closed sums must
  // not reach the period after next
  task automatic test_early_epoch();
    int epochs [4] = '{700, 1000, 1000 + EPOCH_SPACING, 1000 + 2 * EPOCH_SPACING};
    int first_record, unread, loaded = 0;
    restart_run();
    first_record = records_checked;
    unread = (epochs[1] - epochs[0] - 1) / 64;
    $display("epochs at %0d and %0d: channels %0d to %0d of each bank are not read", epochs[0], epochs[1], unread,
             BANK_CHANNELS - 1);

    // loops on, known loop state and moments for the channels of the first pass
    for (int b = 0; b < BANKS; b++) loop_setup(b, 1, 3 + b, 1, 2 + b % 3, 32'h0080_0000 * b);
    for (int b = 0; b < BANKS; b++) begin
      loop_state_setup(b);
      for (int j = 0; j < unread; j++)
        for (int h = 0; h < 4; h++) ring_write(loop_addr(b * BANK_CHANNELS + j, 2 + h / 2, h % 2), 0);
    end
    for (int c = 0; c < CHANNELS; c++) aid_queue.push_back(aid_window(c, 8 + (c * 5) % 24, 1 + c % 7));
    aid_send_all();

    // load the weight-table entries that the first pass picks
    add_random_samples(epochs[3] + 300);
    foreach (epochs[k]) model.mark_epoch(epochs[k]);
    model.run_to(epochs[1] + 1);
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < BANK_CHANNELS; j++) begin
        for (int p = 0; p < 2; p++) begin
          weight_t w = model.bank[b].weight[p][j];
          if (!w.from_table || model.bank[b].table_position[w.entry] != -1) continue;
          ring_write(bank_addr(b, 'h100 | w.entry), table_value(w.entry), -2);
          model.bank[b].table_position[w.entry] = 0;
          loaded++;
        end
      end
    end
    $display("  %0d weight-table entries loaded", loaded);

    // the early epoch, then a normal period
    smp_run = 1;
    for (int k = 0; k < 3; k++) begin
      pause_at(epochs[k]);
      pulse_epoch();
      wait_core(2);
      resume();
    end

    // rates from the period after next, then its observables
    pause_at(pass_end(epochs[2]));
    for (int j = unread - 1; j < BANK_CHANNELS; j++) begin
      ring_expect_model(context_addr(j, 0), $sformatf("channel %0d carrier rate after the period after next", j));
      ring_expect_model(context_addr(j, 3), $sformatf("channel %0d code rate after the period after next", j));
    end
    resume();
    pause_at(epochs[3]);
    pulse_epoch();
    wait_core(2);
    resume();
    wait_samples_sent(epochs[3] + 300);
    wait_records(first_record + 4);
  endtask

  // state_load: register reads of the loop state, back to back through the
  // ring, and aiding at the highest rate that the top allows, while every
  // channel of each bank closes its windows on one sample
  task automatic test_state_load();
    int epoch_load = 400, epoch_loop = 400 + EPOCH_SPACING, reads = 32;
    int first_record, load_start, load_end, taken, bursts = 0, unknown = 0;
    realtime load_time;
    bit aiding = 1;
    bit [15:0] addresses [BANKS][$];
    Frame frames [$];
    restart_run();
    first_record = records_checked;

    // Loops off keep every context equal to the others, so each window closes
    // on the same sample in every channel.
    for (int b = 0; b < BANKS; b++) loop_setup(b, 0, 4, 1, 3, 0);
    for (int b = 0; b < BANKS; b++) begin
      loop_state_setup(b);
      for (int j = 0; j < BANK_CHANNELS; j++)
        ring_write(loop_addr(b * BANK_CHANNELS + j, 1, 1), {8'(16 * j + b), 23'b0, 1'b1});
    end
    for (int c = 0; c < CHANNELS; c++) aid_queue.push_back(aid_window(c, MIN_WINDOW_CHIPS, MIN_WINDOW_CHIPS));
    aid_send_all();

    // Aiding goes to the even channels, so the words read are those that
    // nothing writes during the load: all of words 0 and 1 of the odd
    // channels, F and the cn0 half of the even ones.
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < BANK_CHANNELS; j++) begin
        int c = b * BANK_CHANNELS + j;
        addresses[b].push_back(loop_addr(c, 0, 1));
        addresses[b].push_back(loop_addr(c, 1, 1));
        if (j % 2 == 1) begin
          addresses[b].push_back(loop_addr(c, 0, 0));
          addresses[b].push_back(loop_addr(c, 1, 0));
        end
      end
    end

    add_random_samples(pass_end(epoch_loop) + 100);
    smp_run = 1;
    wait_samples_sent(50);
    load_start = smp_sent;
    load_time = $realtime;
    taken = aid_taken.size();
    fork
      begin
        int n = 0;
        while (aiding) begin
          if (aid_queue.size() < 2) begin
            int b = n % BANKS, j = 2 * ((n / BANKS) % ((BANK_CHANNELS + 1) / 2));
            aid_queue.push_back(aid_rates(b * BANK_CHANNELS + j, $urandom, CODE_RATE_RESET + 32'($urandom % 65536)));
            n++;
          end
          @(negedge clk_core);
        end
      end
      begin
        wait_samples_sent(epoch_load);
        pulse_epoch();
      end
      begin
        int waited = 0;
        for (int k = 0; k < reads; k++) begin
          int b = k % BANKS;
          Frame f = make_frame(0, addresses[b][(k / BANKS * 3 + b) % addresses[b].size()], 0, 0);
          frames.push_back(f);
          ring_pending.push_back(f);
        end
        foreach (frames[k]) begin
          while (!frames[k].done && !frames[k].lost && waited < 30 * (reads + 4)) begin
            @(negedge clk_ring);
            waited++;
          end
        end
        aiding = 0;
      end
    join
    load_end = smp_sent;
    load_time = $realtime - load_time;
    aid_send_all();

    // every read answered in time and right
    model.run_to(smp_sent);
    foreach (frames[k]) begin
      bit [15:0] addr = {frames[k].bytes[2], frames[k].bytes[3]};
      bit [31:0] data = {frames[k].back[20], frames[k].back[21], frames[k].back[22], frames[k].back[23]}, expected;
      bit known;
      if (!frames[k].done || frames[k].lost) begin
        fail($sformatf("loop state read %h under load never returned", addr));
        continue;
      end
      if (frames[k].back[19] != 1) fail($sformatf("loop state read %h under load ended with status %0d", addr, frames[k].back[19]));
      expected = model.bank[addr[15:12] - 1].cfg_read(addr[11:0], known);
      if (!known) unknown++;
      else if (data !== expected) fail($sformatf("loop state read %h under load returned %h, model %h", addr, data, expected));
    end
    for (int p = load_start; p < load_end; p++)
      if (model.bank[0].ring_count_at[p] - model.bank[0].ring_count_at[p - 1] >= BANK_CHANNELS) bursts++;
    $display("  %0d loop state reads from sample %0d to %0d (%0d not predictable), %0d full-bank bursts, %0d aiding messages, one a bank every %0.1f cycles",
             reads, load_start, load_end, unknown, bursts, aid_taken.size() - taken,
             BANKS * load_time / core_period / (aid_taken.size() - taken));
    if (bursts == 0) fail("no full-bank burst during the load");

    // the last aiding of each channel and the moments, with the samples stopped
    pause_at(smp_sent);
    wait_core(100);
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < BANK_CHANNELS; j += 2) begin
        ring_expect_model(loop_addr(b * BANK_CHANNELS + j, 0, 0), "AID_CAR after the load");
        ring_expect_model(loop_addr(b * BANK_CHANNELS + j, 1, 0), "AID_CODE after the load");
      end
    end
    for (int j = 0; j < BANK_CHANNELS; j++)
      for (int h = 0; h < 4; h++) ring_expect_model(loop_addr(j, 2 + h / 2, h % 2), "moments after the load");

    // the next loop update takes the last aiding
    for (int b = 0; b < BANKS; b++) loop_setup(b, 1, 4, 1, 3, 32'h0040_0000);
    resume();
    epoch_at(epoch_loop);
    pause_at(pass_end(epoch_loop));
    for (int b = 0; b < BANKS; b += BANKS - 1) begin
      for (int j = 0; j < BANK_CHANNELS; j += 2) begin
        ring_expect_model(context_addr(b * BANK_CHANNELS + j, 0), "carrier rate from the aiding");
        ring_expect_model(context_addr(b * BANK_CHANNELS + j, 3), "code rate from the aiding");
      end
    end
    resume();
    wait_samples_sent(pass_end(epoch_loop) + 100);
    wait_records(first_record + 2);
  endtask

  // window_rate: every channel at the highest code rate that the
  // specification allows at this LANES, with the shortest window, for longer
  // than the window ring would last at one window in 16 samples
  task automatic test_window_rate();
    bit [31:0] rate = LANES >= 4 ? 32'h8000_0000 : 32'hFFFF_FFFF;
    int epochs [2] = '{500, 500 + EPOCH_SPACING}, first_record, total;
    bit ring_busy = 1;
    restart_run();
    void'($value$plusargs("window_code_rate=%h", rate));
    first_record = records_checked;
    total = pass_end(epochs[1]) + 100;
    $display("every channel at code rate %h with %0d-chip windows for %0d samples", rate, MIN_WINDOW_CHIPS, total);
    for (int b = 0; b < BANKS; b++) loop_setup(b, 0, 0, 0, 0, 0);
    for (int c = 0; c < CHANNELS; c++) begin
      ring_write(context_addr(c, 3), rate, 0);
      aid_queue.push_back(aid_window(c, MIN_WINDOW_CHIPS, MIN_WINDOW_CHIPS));
    end
    aid_send_all();

    add_random_samples(total);
    smp_run = 1;
    fork
      begin
        int b = 0;
        while (ring_busy) begin
          read_window_entry(b, 64);
          b = (b + 1) % BANKS;
        end
      end
      begin
        foreach (epochs[k]) begin
          wait_samples_sent(epochs[k]);
          pulse_epoch();
        end
        wait_samples_sent(total);
        ring_busy = 0;
      end
    join
    wait_core(200);
    wait_records(first_record + 2);

    // ring drained, entries and moments as the model has them
    model.run_to(smp_sent);
    $display("  %0d window-ring entries in bank 0", model.bank[0].ring.size());
    check_window_reads(64);
    for (int b = 0; b < BANKS; b++) begin
      expect_ring_pointer(b);
      for (int h = 0; h < 4; h++)
        ring_expect_model(loop_addr(b * BANK_CHANNELS + BANK_CHANNELS - 1, 2 + h / 2, h % 2), "moments at the highest window rate");
    end
  endtask

  // Common traffic for the reset runs: loops off, some rates changed, records checked.
  task automatic reset_traffic_setup();
    start_run();
    for (int b = 0; b < BANKS; b++) loop_setup(b, 0, 0, 0, 0, 0);
    for (int k = 0; k < 4; k++) ring_write(context_addr(k * 13 % CHANNELS, 0), 32'h0765_4321 * (k + 1), 0);
    ring_write(context_addr(5, 3), CODE_RATE_RESET + 32'h0003_0000, 0);
    add_random_samples(6 * EPOCH_SPACING);
    smp_run = 1;
  endtask

  task automatic epochs_from(int first, int count);
    for (int k = 0; k < count; k++) begin
      wait_samples_sent(first + k * EPOCH_SPACING);
      pulse_epoch();
    end
  endtask

  // Assert a reset just after the ring node has taken byte 7 of a bank read.
  task automatic ring_read_then_reset(int which, int delay_core, output Frame f);
    f = make_frame(0, bank_addr(1, 'h604), 0, 0);
    ring_pending.push_back(f);
    while (!(ring_tx_frame == f && ring_tx_pos == 8)) @(negedge clk_ring);
    @(posedge clk_ring);
    #1;
    repeat (delay_core) @(posedge clk_core);
    smp_during_reset = 0;
    case (which)
      0: rst_core_n = 0;
      1: rst_smp_n = 0;
      2: rst_ring_n = 0;
      default: {rst_core_n, rst_smp_n, rst_ring_n} = 0;
    endcase
  endtask

  task automatic test_reset_core();
    Frame f;
    bit [31:0] drops;
    int driven;
    reset_traffic_setup();
    for (int k = 0; k < 30; k++) aid_queue.push_back(aid_window(k % CHANNELS, 8 + k, 0));
    aid_to_model = 0;
    epochs_from(EPOCH_SPACING, 1);
    wait_records(1);
    meas_ready_percent = 10;
    epochs_from(2 * EPOCH_SPACING, 1);
    wait (meas_words >= RECORD_WORDS + 8);
    ring_read_then_reset(0, 0, f);
    #200;
    rst_core_n = 1;
    driven = smp_during_reset;
    $display("core reset of 200 ns with %0d words of the record out, %0d samples sent during it", meas_words - RECORD_WORDS, driven);
    meas_ready_percent = 100;
    phase_start(no_record);
    last_epoch_count = 0;
    aid_queue.push_back(aid_window(0, 30, 0));
    while (!(f.done || f.lost)) @(negedge clk_ring);
    if (f.back[19] != 2) fail($sformatf("ring request during the core reset ended with status %0d, expected 2 (timeout)", f.back[19]));
    for (int b = 0; b < BANKS; b++) ring_write(bank_addr(b, 'h600), 0, -2);
    epochs_from(smp_sent + 600, 2);
    wait_samples_sent(smp_sent + 300);
    wait_records(3);
    ring_read(16'h0003, drops);
    if (drops != phase_drops) fail($sformatf("SMP_DROPS %0d, the records count %0d", drops, phase_drops));
    if (phase_drops < driven - 4 || phase_drops > driven + 8)
      fail($sformatf("%0d samples dropped and counted, %0d were sent during the reset", phase_drops, driven));
    if (meas_partial == 0) fail("the core reset did not meet a record on the output");
    reset_loop_state();
  endtask

  // Loop state across a core reset: every word reads back as it was, then
  // software rewrites the words, and the next update takes AID_CODE only
  // where the code rate received flag is set
  task automatic reset_loop_state();
    int b = 2, first_record, position = 300;
    $display("loop state across a core reset, bank %0d", b);
    restart_run();
    first_record = records_checked;
    for (int k = 0; k < BANKS; k++) loop_setup(k, 0, 0, 0, 0, 0);
    for (int j = 0; j < BANK_CHANNELS; j++) begin
      int c = b * BANK_CHANNELS + j;
      ring_write(loop_addr(c, 0, 1), $urandom);
      ring_write(loop_addr(c, 1, 1), {8'($urandom), 24'b0});
      aid_queue.push_back(aid_rates(c, $urandom, $urandom));
    end
    ring_write(bank_addr(b, 'h100 | 99), table_value(99));
    aid_send_all();

    // one pass clears the moments, which then count windows until the samples stop
    add_random_samples(pass_end(position) + 200);
    smp_run = 1;
    epoch_at(position);
    pause_at(pass_end(position) + 200);
    wait_records(first_record + 1);
    wait_core(100);
    model.run_to(smp_sent);

    // core reset with the bank idle
    smp_run = 0;
    #1;
    rst_core_n = 0;
    #200;
    rst_core_n = 1;
    wait_core(40);
    model.core_reset(1);
    resume();
    smp_sent = 0;
    smp_total = 0;
    last_epoch_count = -1;
    for (int k = 0; k < BANKS; k++) if (k != b) loop_setup(k, 0, 0, 0, 0, 0);
    for (int j = 0; j < BANK_CHANNELS; j++)
      for (int h = 0; h < ((j == 0 || j == BANK_CHANNELS - 1) ? 8 : 4); h++)
        ring_expect_model(loop_addr(b * BANK_CHANNELS + j, h / 2, h % 2), $sformatf("channel %0d loop state word %0d.%0d after the core reset", j, h / 2, h % 2));
    ring_expect_model(bank_addr(b, 'h100 | 99), "weight table after the core reset");
    for (int h = 0; h < 4; h++) ring_expect_model(bank_addr(b, 'h400 | h), "window ring after the core reset");

    // rewrite every word; odd channels keep the flag
    for (int j = 0; j < BANK_CHANNELS; j++) begin
      int c = b * BANK_CHANNELS + j;
      ring_write(loop_addr(c, 0, 0), 32'($signed($urandom % 4000) - 2000) * 32'd4096);
      ring_write(loop_addr(c, 0, 1), 32'($urandom) >>> 12);
      ring_write(loop_addr(c, 1, 0), CODE_RATE_RESET + 32'h0004_0000 + 32'(j));
      ring_write(loop_addr(c, 1, 1), {31'b0, 1'(j % 2)});
      for (int h = 0; h < 4; h++) ring_write(loop_addr(c, 2 + h / 2, h % 2), 0);
    end
    loop_setup(b, 1, 4, 1, 3, 32'h0010_0000);

    // the first update after the rewrite, read back and in the next record
    add_random_samples(position + EPOCH_SPACING + 300);
    smp_run = 1;
    epoch_at(position);
    pause_at(pass_end(position));
    for (int j = 0; j < BANK_CHANNELS; j++) begin
      ring_expect_model(context_addr(b * BANK_CHANNELS + j, 3), $sformatf("channel %0d code rate, flag %0d", j, j % 2));
      ring_expect_model(context_addr(b * BANK_CHANNELS + j, 0), $sformatf("channel %0d carrier rate", j));
    end
    resume();
    epoch_at(position + EPOCH_SPACING);
    wait_samples_sent(position + EPOCH_SPACING + 300);
    wait_records(first_record + 3);
  endtask

  task automatic test_reset_smp();
    Frame f;
    bit [31:0] drops;
    int driven, processed, position, lost;
    reset_traffic_setup();
    epochs_from(EPOCH_SPACING, 2);
    wait_records(2);
    phase_start(last_record);
    wait_samples_sent(smp_sent + 300);
    smp_during_reset = 0;
    rst_smp_n = 0;
    #200;
    rst_smp_n = 1;
    driven = smp_during_reset;
    $display("sample reset of 200 ns, %0d samples sent during it", driven);
    epochs_from(smp_sent + 1200, 2);
    wait_samples_sent(smp_sent + 300);
    wait_records(4);
    processed = phase_base_index + 1 - phase_drops;
    if (processed > smp_total - driven) fail($sformatf("%0d samples processed, only %0d could be taken", processed, smp_total - driven));
    if (phase_drops > driven + 8) fail($sformatf("%0d samples counted as dropped, %0d sent during the reset", phase_drops, driven));
    ring_read(16'h0003, drops);
    if (drops != phase_drops) fail($sformatf("SMP_DROPS %0d, the records count %0d", drops, phase_drops));

    // Samples sent during the sample reset are lost, and so are the two
    // captured while its synchronizer releases and the few left in the FIFO.
    position = smp_sent + 200;
    epoch_at(position);
    wait_samples_sent(position + 300);
    wait_records(5);
    lost = position - phase_base_index;
    $display("  epoch sample %0d has index %0d: %0d samples lost, %0d sent during the reset", position,
             phase_base_index, lost, driven);
    if (lost < driven - 1 || lost > driven + 6)
      fail($sformatf("%0d samples lost without a count, %0d were sent during the sample reset", lost, driven));
  endtask

  task automatic test_reset_ring();
    Frame f, first;
    bit [31:0] value;
    reset_traffic_setup();
    epochs_from(EPOCH_SPACING, 1);
    fork
      begin
        epochs_from(2 * EPOCH_SPACING, 2);
      end
      begin
        wait_samples_sent(EPOCH_SPACING + 500);
        f = make_frame(1, bank_addr(3, 'h601), 32'h1357_9BDF, 0);
        ring_pending.push_back(f);
        while (!(ring_tx_frame == f && ring_tx_pos == 10)) @(negedge clk_ring);
        @(posedge clk_ring);
        #1;
        rst_ring_n = 0;
        ring_send_hold = 1;
        ring_tx_pos = -1;
        ring_tx_frame = null;
        ring_since_sof = 100;
        first = make_frame(0, 16'h0000, 0, 0);
        ring_pending.push_front(first);
        #200;
        rst_ring_n = 1;
        ring_send_hold = 0;
        model.cfg_write(bank_addr(3, 'h601), 32'h1357_9BDF, smp_sent);
        repeat (40) @(negedge clk_ring);
        check_identity();
        ring_expect(bank_addr(3, 'h601), 32'h1357_9BDF, "CAR_IF written by the request cut by the ring reset");
        ring_expect(bank_addr(0, 'h600), 0, "LOOP_CTRL");
      end
    join
    wait_samples_sent(3 * EPOCH_SPACING + 300);
    wait_records(3);
  endtask

  task automatic test_reset_all();
    Frame f;
    // every input starts without a value; judge nothing until the resets act
    monitors_on = 0;
    #300;
    drive_idle();
    drivers_on = 1;
    reset_all_domains(200);
    monitors_on = 1;
    check_identity();
    smp_from_model = 0;
    smp_run = 1;
    for (int k = 0; k < 24; k++) begin
      ring_read_then_reset(3, k, f);
      #200;
      {rst_ring_n, rst_smp_n, rst_core_n} = '1;
      repeat (6) @(negedge clk_ring);
      check_identity();
      ring_expect(bank_addr(k % BANKS, 'h600), 1, "LOOP_CTRL after the resets");
    end
    smp_run = 0;
    wait_core(40);
    reset_all_domains(200);
    model.core_reset();
    smp_from_model = 1;
    smp_sent = 0;
    smp_total = 0;
    last_epoch_count = -1;
    for (int b = 0; b < BANKS; b++) loop_setup(b, 0, 0, 0, 0, 0);
    add_random_samples(2 * EPOCH_SPACING + 400);
    smp_run = 1;
    epoch_at(100);
    epoch_at(100 + EPOCH_SPACING);
    wait_samples_sent(2 * EPOCH_SPACING + 400);
    wait_records(2);
    ring_expect(16'h0003, 0, "SMP_DROPS");
  endtask

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  // Fail bit of the SRAM that +sram_fault_at names when the simulation takes
  // faulty SRAM models, none without a fault, unknown for a place that names
  // no SRAM.
  function automatic logic [14:0] expected_bist_fails();
    string place;
    int base = 0;
    if (!$test$plusargs("sram_fault=")) return '0;
    if (!$value$plusargs("sram_fault_at=%s", place)) return 'x;
    for (int b = 0; b < BANKS; b++) begin
      if (contains(place, $sformatf("u_bank%0d", b))) base = 3 + 3 * b;
    end
    if (base == 0) begin
      if (contains(place, "u_carrier")) return 15'(1);
      if (contains(place, "u_code")) return 15'(2);
      if (contains(place, "u_fifo")) return 15'(4);
    end else begin
      if (contains(place, "u_ring")) return 15'(1) << base;
      if (contains(place, "u_table")) return 15'(2) << base;
      if (contains(place, "u_state")) return 15'(4) << base;
    end
    return 'x;
  endfunction

  // A bank's SRAM-backed registers read 0 while its own bist_en is high, and
  // reach the SRAM before its march begins. The bench cannot see bist_en, so
  // it times the levels from the start, which lies 30 to 140 cycles before
  // the start's ring write returns. A level takes 2 + 10*256 + 4 cycles.
  task automatic bist_bank_access(realtime start);
    localparam int LEVEL_CYCLES = 2 + 10 * 256 + 4;
    localparam int ENTRY = 'h5A;
    for (int level = 0; level <= BANKS; level++) begin
      realtime low = start + (level * LEVEL_CYCLES + 40) * core_period;
      realtime high = start + ((level + 1) * LEVEL_CYCLES - 160) * core_period;
      while ($realtime < low) @(negedge clk_core);
      if (level > 0) begin
        int b = level - 1;
        bist_timed_access(0, bank_addr(b, 'h100 | ENTRY), 0, 0, low, high, $sformatf("bank %0d weight table in its march", b));
        bist_timed_access(0, loop_addr(b * BANK_CHANNELS, 1, 1), 0, 0, low, high, $sformatf("bank %0d loop state in its march", b));
        bist_timed_access(0, bank_addr(b, 'h401), 0, 0, low, high, $sformatf("bank %0d window ring in its march", b));
      end
      if (level < BANKS) begin
        bist_timed_access(1, bank_addr(level, 'h100 | ENTRY), 16'h0ACE + level, 0, low, high,
                          $sformatf("bank %0d weight table write before its march", level));
        bist_timed_access(0, bank_addr(level, 'h100 | ENTRY), 0, 16'h0ACE + level, low, high,
                          $sformatf("bank %0d weight table before its march", level));
      end
    end
  endtask

  task automatic bist_timed_access(bit write, bit [15:0] addr, bit [31:0] data, bit [31:0] expected,
                                   realtime low, realtime high, string what);
    bit [7:0] status;
    bit [31:0] rdata;
    realtime sent = $realtime;
    ring_access(write, addr, data, status, rdata);
    if (sent < low || $realtime > high)
      fail($sformatf("%s from %0.0f to %0.0f ns falls outside its level, %0.0f to %0.0f ns", what, sent, $realtime, low, high));
    else if (status != 1 || rdata !== expected)
      fail($sformatf("%s (%h): status %0d, data %h, expected %h", what, addr, status, rdata, expected));
    else
      $display("  %s (%h): %h", what, addr, rdata);
  endtask

  task automatic test_bist();
    logic [31:0] status;
    logic [14:0] expected;
    bit [31:0] drops;
    realtime start;
    int sent_before, cycles;
    expected = expected_bist_fails();
    if ($isunknown(expected)) fail("+sram_fault_at names no SRAM");
    start_run();

    // With a faulty SRAM the march starts from idle, since the traffic
    // before it would already read the fault.
    if (expected == 0) begin
      for (int b = 0; b < BANKS; b++) loop_setup(b, 0, 0, 0, 0, 0);
      add_random_samples(EPOCH_SPACING + 1000);
      smp_run = 1;
      epochs_from(300, 1);
      wait (meas_words >= 10);
    end else begin
      $display("bist: faulty SRAM model, expecting fail bits %b", expected);
    end

    // start the march, in mid-traffic with the record still leaving when no fault is injected
    ring_write(16'h0001, 32'h3, -2);
    start = $realtime;
    fork
      bist_bank_access(start);
    join_none
    meas_forbidden = 1;
    sent_before = smp_total;
    do begin
      repeat (40) @(negedge clk_ring);
      ring_read_raw(16'h0002, status);
    end while (status[0] !== 1'b1 && $realtime - start < 200000.0);
    cycles = int'(($realtime - start) / core_period);
    $display("FIGURE bist_cycles %0d", cycles);
    $display("bist status: done %b, running %b, fail bits %b", status[0], status[1], status[16:2]);
    if (status[0] !== 1'b1) fail("memory test not done");
    if (status[1] !== 1'b0) fail("memory test still running when done");
    if (status[16:2] !== expected) fail($sformatf("memory test fail bits %b, expected %b", status[16:2], expected));
    if ($isunknown(status)) fail($sformatf("BIST_STATUS has unknown bits: %b", status));
    if (cycles < 5 * 10 * 256) fail($sformatf("march over five levels one at a time took only %0d cycles", cycles));
    ring_read(16'h0003, drops);
    if (drops != 0)
      fail($sformatf("SMP_DROPS %0d while the fan-out was stopped (%0d samples sent)", drops, smp_total - sent_before));
    if (expected != 0) return;

    // core reset, then tracking from cleared memories
    smp_run = 0;
    wait_core(40);
    #1;
    rst_core_n = 0;
    #200;
    rst_core_n = 1;
    wait_core(40);
    meas_forbidden = 0;
    model.core_reset();
    model.bist_clear();
    smp_sent = 0;
    smp_total = 0;
    last_epoch_count = -1;
    ring_expect_model(bank_addr(2, 'h140), "weight table after the memory test");
    ring_expect_model(loop_addr(5, 1, 1), "loop state after the memory test");
    for (int c = 0; c < CHANNELS; c += 7) aid_queue.push_back(aid_rates(c, 32'h0003_0000 * c, CODE_RATE_RESET + c));
    aid_send_all();
    add_random_samples(3 * EPOCH_SPACING + 1000);
    smp_run = 1;
    for (int k = 0; k < 3; k++) epoch_at(200 + k * EPOCH_SPACING);
    wait_samples_sent(pass_end(200 + 2 * EPOCH_SPACING));
    wait_records(3);
  endtask

  // Send a context write that reaches the bank between the epoch sample and
  // the channel's observables, so that the bank holds it
  task automatic held_write(int c, int word, bit [31:0] value);
    Frame f = make_frame(1, context_addr(c, word), value, 0);
    ring_pending.push_back(f);

    // pulse the epoch as the frame passes byte 6, and stop the samples after the next one
    while (!(ring_tx_frame == f && ring_tx_pos == 6)) @(negedge clk_ring);
    @(negedge clk_core);
    epoch <= 1;
    smp_stop_at = smp_sent + 1;
    @(negedge clk_core);
    epoch <= 0;
    wait_samples_sent(smp_stop_at);
    while (!(f.done || f.lost)) @(negedge clk_ring);
    if (f.back[19] != 1) fail($sformatf("held write to channel %0d ended with status %0d", c, f.back[19]));
    model.cfg_write(context_addr(c, word), value, smp_sent);
  endtask

  task automatic test_ring();
    Frame f;
    bit [31:0] value, word5;
    int c0 = BANK_CHANNELS - 1, c1 = 2 * BANK_CHANNELS - 1, position;
    start_run();
    clear_memories();

    // map, read-only and unmapped addresses, frames for other nodes
    ring_expect(16'h0001, 1, "CTRL");
    ring_write(16'h0000, 32'hFFFF_FFFF, -2);
    check_identity();
    ring_write(16'h0007, 32'h1234_5678, -2);
    ring_expect(16'h0007, 0, "unmapped top address");
    ring_write(bank_addr(0, 'h700), 32'h1234_5678, -2);
    ring_expect(bank_addr(0, 'h700), 0, "unmapped bank address");
    ring_expect(bank_addr(0, 'h0FA), 0, "context word 10");
    for (int b = 0; b < BANKS; b++) begin
      for (int j = BANK_CHANNELS; j < 16; j += BANK_CHANNELS < 15 ? 15 - BANK_CHANNELS : 1) begin
        ring_expect(bank_addr(b, (j << 4) | 3), 0, "code_rate of a channel beyond the bank's");
        if (b == 0) ring_expect(bank_addr(b, (j << 4) | 5), 0, "word 5 of a channel beyond the bank's");
      end
    end
    ring_expect(16'h5000, 0, "unmapped target");
    f = make_frame(1, bank_addr(2, 'h601), 32'hDEAD_BEEF, 3);
    ring_send(f);
    if (f.back[0] != 2) fail($sformatf("hop count 3 returned as %0d", f.back[0]));
    ring_expect(bank_addr(2, 'h601), 0, "CAR_IF after a frame for another node");
    for (int b = 0; b < 3; b++) loop_setup(b, 0, 0, 0, 0, 0);
    loop_setup(3, 1, 3, 1, 2, 32'h0000_4000);
    loop_state_setup(3);
    aid_send_all();
    for (int e = 0; e < 4; e++) ring_write(bank_addr(3, 'h100 | e), table_value(e), 0);
    for (int e = 250; e < 256; e++) ring_write(bank_addr(3, 'h100 | e), table_value(e), 0);

    add_random_samples(4 * EPOCH_SPACING);
    smp_run = 1;

    // NCO writes between the epoch sample and the observables are held
    for (int k = 0; k < 2; k++) begin
      int c = k == 0 ? c0 : c1, word = k == 0 ? 1 : 4;
      wait_samples_sent(300 + k * EPOCH_SPACING);
      held_write(c, word, 32'h8000_0000 + 32'h0100_0000 * k);
      wait_records(k + 1);
      resume();
    end

    // window word: aiding and register write in arrival order
    pause_at(smp_sent + 400);
    model.run_to(smp_sent);
    word5 = model.bank[0].ctx[3].read_word(5);
    aid_queue.push_back(aid_window(3, 30, 5));
    aid_send_all();
    ring_write(context_addr(3, 5), {word5[31:18], 6'd25, 6'd9, word5[5:0]});
    ring_expect_model(context_addr(3, 5), "window word after aiding then register write");
    ring_write(context_addr(4, 5), {word5[31:18], 6'd25, 6'd9, word5[5:0]});
    aid_queue.push_back(aid_window(4, 33, 0));
    aid_send_all();
    ring_expect_model(context_addr(4, 5), "window word after register write then aiding");

    // loop state: halves written by aiding and by the ring
    aid_queue.push_back(aid_rates(3 * BANK_CHANNELS + 2, 32'h0000_1111, CODE_RATE_RESET + 32'd77));
    aid_send_all();
    ring_write(loop_addr(3 * BANK_CHANNELS + 2, 0, 0), 32'h0000_2222);
    ring_expect_model(loop_addr(3 * BANK_CHANNELS + 2, 0, 0), "AID_CAR written by the ring after aiding");
    ring_expect_model(loop_addr(3 * BANK_CHANNELS + 2, 1, 0), "AID_CODE from aiding");
    ring_write(loop_addr(3 * BANK_CHANNELS + 3, 0, 1), 32'h0000_0010);
    aid_queue.push_back(aid_rates(3 * BANK_CHANNELS + 3, 32'h0000_3333, CODE_RATE_RESET));
    aid_send_all();
    ring_expect_model(loop_addr(3 * BANK_CHANNELS + 3, 0, 1), "F kept after aiding");

    // a rejected message shows once in the next header
    aid_queue.push_back(aid_window(CHANNELS + 1, 20, 0));
    aid_send_all();
    ring_expect(16'h0005, 1, "AID_REJECTS");
    resume();

    // moment count held at its ceiling while windows close, with m2 and m4 wrapping
    position = pass_end(300 + EPOCH_SPACING);
    pause_at(position > smp_sent ? position : smp_sent);
    for (int b = 0; b < BANKS; b++) begin
      int c = b * BANK_CHANNELS + 1;
      ring_write(loop_addr(c, 2, 0), 32'hFFFF_F000);
      ring_write(loop_addr(c, 2, 1), {16'd65533, 16'hFFFF});
      ring_write(loop_addr(c, 3, 0), 32'hFFF0_0000);
      ring_write(loop_addr(c, 3, 1), 32'hFFFF_FFFF);
    end
    position = smp_sent + 500;
    resume();
    pause_at(position);
    for (int b = 0; b < BANKS; b++)
      for (int h = 0; h < 4; h++)
        ring_expect_model(loop_addr(b * BANK_CHANNELS + 1, 2 + h / 2, h % 2), "moments at the count ceiling");
    resume();

    // the weight table and the window ring read while the loop unit of bank 3 runs
    epochs_from(300 + 2 * EPOCH_SPACING, 1);
    for (int k = 0; k < 8; k++) begin
      ring_expect(bank_addr(3, 'h100 | (k % 4)), table_value(k % 4), "weight table during the loop pass");
      if (k % 2 == 0) read_window_entry(3, 40);
    end
    epochs_from(300 + 3 * EPOCH_SPACING, 1);
    wait_samples_sent(4 * EPOCH_SPACING - 100);
    wait_records(4);
    model.run_to(smp_sent);
    check_window_reads(40);
  endtask

  // Start again from reset, for a test that follows another in the same run.
  task automatic restart_run();
    smp_run = 0;
    resume();
    while (ring_pending.size() > 0 || ring_tx_frame != null || aid_queue.size() > 0) wait_core(16);
    wait_core(100);
    start_run();

    // The SRAMs keep what the last test left in them, which the model knows
    // only if it followed every sample and message of that test.
    if (phase_mode || !aid_to_model || !smp_from_model) model.forget_memories();
    else model.run_to(smp_sent);
    model.core_reset(1);
    smp_sent = 0;
    smp_total = 0;
    smp_from_model = 1;
    smp_gap_percent = 0;
    smp_half_period = 10.0;
    aid_to_model = 1;
    aid_gap_percent = 0;
    meas_ready_percent = 100;
    meas_forbidden = 0;
    phase_mode = 0;
    phase_drops = 0;
    check_drop_field = 1;
    last_epoch_count = -1;
    dropped_records = 0;
  endtask

  // holds: a context write to the last channel of each bank that arrives between
  // the epoch sample and the channel's observables is held, then applied
  task automatic test_holds();
    int first_record, words [BANKS] = '{0, 3, 1, 4};
    bit [31:0] values [BANKS] = '{32'h0123_4567, CODE_RATE_RESET + 32'h0040_0000, 32'h9000_0000, 32'hC000_0000};
    restart_run();
    first_record = records_checked;
    for (int b = 0; b < BANKS; b++) loop_setup(b, 0, 0, 0, 0, 0);
    add_random_samples((BANKS + 1) * EPOCH_SPACING + 400);
    smp_run = 1;

    for (int b = 0; b < BANKS; b++) begin
      int c = b * BANK_CHANNELS + BANK_CHANNELS - 1;
      wait_samples_sent(300 + b * EPOCH_SPACING);
      $display("held write to channel %0d word %0d", c, words[b]);
      held_write(c, words[b], values[b]);
      wait_records(first_record + b + 1);
      resume();
    end

    // the written words, in the next record and read back
    epochs_from(300 + BANKS * EPOCH_SPACING, 1);
    wait_samples_sent((BANKS + 1) * EPOCH_SPACING + 400);
    wait_records(first_record + BANKS + 1);
    for (int b = 0; b < BANKS; b++)
      ring_expect_model(context_addr(b * BANK_CHANNELS + BANK_CHANNELS - 1, words[b]), "word after a held write");
  endtask

  // overflow: the front end runs faster than the fan-out reads, so the FIFO
  // fills and drops samples; every sample sent is received or counted
  task automatic test_overflow();
    bit [31:0] drops;
    int first_record, received, position;
    restart_run();
    first_record = records_checked;
    for (int b = 0; b < BANKS; b++) loop_setup(b, 0, 0, 0, 0, 0);
    for (int k = 0; k < 4; k++) ring_write(context_addr(k * 11 % CHANNELS, 0), 32'h0531_0975 * (k + 1), 0);
    add_random_samples(5 * EPOCH_SPACING);
    smp_run = 1;
    epoch_at(200);
    wait_records(first_record + 1);
    phase_start(last_record);

    for (int k = 0; k < 2; k++) begin
      // bursts at 100 and 250 MSa/s
      smp_half_period = k == 0 ? 5.0 : 2.0;
      wait_samples_sent(smp_sent + 1500);
      smp_half_period = 10.0;

      // an epoch on a known sample once the full FIFO has drained
      pause_at(smp_sent);
      wait_core(60);
      position = smp_sent;
      epoch_at(position);
      wait_records(first_record + 2 + k);
      if (phase_base_index != position)
        fail($sformatf("epoch sample %0d has index %0d after the FIFO overflowed", position, phase_base_index));
    end

    pause_at(smp_sent + 50);
    read_samples_received(received);
    ring_read(16'h0003, drops);
    $display("  %0d samples sent, %0d received, %0d dropped", smp_total, received, drops);
    if (drops < 1000) fail($sformatf("only %0d samples dropped by the bursts", drops));
    if (received + drops != smp_total)
      fail($sformatf("%0d samples received and %0d dropped, %0d sent", received, drops, smp_total));
    if (drops != phase_drops) fail($sformatf("SMP_DROPS %0d, the records count %0d", drops, phase_drops));
  endtask

  // One process per test keeps each test in its own compiled unit. A run can
  // name several tests joined by '+', which then run one after the other
  // until one fails.
  typedef enum {
    NO_TEST, TEST_WORKLOAD, TEST_TRACKING, TEST_PCODE, TEST_WINDOWS, TEST_IRREGULAR, TEST_BACKPRESSURE,
    TEST_EARLY_EPOCH, TEST_STATE_LOAD, TEST_WINDOW_RATE,
    TEST_RESET_CORE, TEST_RESET_SMP, TEST_RESET_RING, TEST_RESET_ALL, TEST_BIST, TEST_RING, TEST_HOLDS,
    TEST_OVERFLOW
  } test_t;
  test_t test_plan [$];
  string plan_names [$];
  test_t test_now = NO_TEST;
  int tests_done = 0;

  function automatic test_t test_of(string name);
    case (name)
      "workload": return TEST_WORKLOAD;
      "tracking": return TEST_TRACKING;
      "pcode": return TEST_PCODE;
      "windows": return TEST_WINDOWS;
      "irregular": return TEST_IRREGULAR;
      "backpressure": return TEST_BACKPRESSURE;
      "early_epoch": return TEST_EARLY_EPOCH;
      "state_load": return TEST_STATE_LOAD;
      "window_rate": return TEST_WINDOW_RATE;
      "reset_core": return TEST_RESET_CORE;
      "reset_smp": return TEST_RESET_SMP;
      "reset_ring": return TEST_RESET_RING;
      "reset_all": return TEST_RESET_ALL;
      "bist": return TEST_BIST;
      "ring": return TEST_RING;
      "holds": return TEST_HOLDS;
      "overflow": return TEST_OVERFLOW;
      default: return NO_TEST;
    endcase
  endfunction

  initial begin
    wait (test_now == TEST_WORKLOAD);
    if (errors == 0) test_workload();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_TRACKING);
    if (errors == 0) test_tracking();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_PCODE);
    if (errors == 0) test_pcode();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_WINDOWS);
    if (errors == 0) test_windows();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_IRREGULAR);
    if (errors == 0) test_irregular();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_BACKPRESSURE);
    if (errors == 0) test_backpressure();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_EARLY_EPOCH);
    if (errors == 0) test_early_epoch();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_STATE_LOAD);
    if (errors == 0) test_state_load();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_WINDOW_RATE);
    if (errors == 0) test_window_rate();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_RESET_CORE);
    if (errors == 0) test_reset_core();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_RESET_SMP);
    if (errors == 0) test_reset_smp();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_RESET_RING);
    if (errors == 0) test_reset_ring();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_RESET_ALL);
    if (errors == 0) test_reset_all();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_BIST);
    if (errors == 0) test_bist();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_RING);
    if (errors == 0) test_ring();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_HOLDS);
    if (errors == 0) test_holds();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_OVERFLOW);
    if (errors == 0) test_overflow();
    tests_done++;
  end


  // Watchdog and verdict ------------------------------------------------

  int watchdog_us = 2000;

  initial begin
    string name = "";
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    for (int k = 0; k <= test_name.len(); k++) begin
      if (k == test_name.len() || test_name[k] == "+") begin
        if (test_of(name) == NO_TEST) fail($sformatf("unknown test %s", name));
        test_plan.push_back(test_of(name));
        plan_names.push_back(name);
        name = "";
      end else begin
        name = {name, test_name[k]};
      end
    end
    drivers_on = test_name != "reset_all";
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    model = new();
    $display("test %s, %0d lanes, core period %0.3f ns", test_name, LANES, core_period);
    if (errors == 0) begin
      foreach (test_plan[k]) begin
        if (k > 0) $display("test %s", plan_names[k]);
        test_now = test_plan[k];
        wait (tests_done == k + 1);
      end
    end
    wait_core(200);
    $display("checked %0d record words in %0d records (%0d words not predictable), %0d ring frames",
             checked_words, records_checked, unknown_words, ring_frames);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // stop a run that hangs
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    $display("watchdog after %0d us in test %s", watchdog_us, test_name);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
