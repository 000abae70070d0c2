// Observable collection and measurement output unit test

`timescale 1ns/1ps

module meas_tb;

  import l2trk_pkg::*;

  localparam int RECORD_WORDS = 1 + 2 * CHANNELS;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [BANKS-1:0][63:0] obs_data = '0;
  logic [BANKS-1:0]       obs_valid = '0;
  logic                   complete;
  logic                   snap_req;
  logic [5:0]             snap_addr;
  logic                   snap_grant;
  logic [63:0]            snap_carrier;
  logic [63:0]            snap_code;
  logic                   snap_rvalid;
  logic                   epoch_strobe = 1'b0;
  logic [31:0]            epoch_index = '0;
  logic [7:0]             epoch_drops = '0;
  logic [15:0]            epoch_count = '0;
  logic                   aid_reject = 1'b0;
  logic                   out_enable = 1'b1;
  logic                   bist_stop = 1'b0;
  logic                   pause = 1'b0;
  logic                   top_en = 1'b0;
  logic [63:0]            meas_data;
  logic                   meas_valid;
  logic                   meas_ready = 1'b0;
  logic [15:0]            rec_drops;
  logic [1:0]             top_fail;
  logic                   fifo_fail;

  int unsigned errors = 0;
  int unsigned words_seen = 0;
  int unsigned records_seen = 0;
  int          ready_percent = 50;

  // what the banks sent, by epoch count
  logic [63:0] carrier_sent [int];
  logic [63:0] code_sent [int];
  logic [31:0] index_sent [logic [15:0]];
  logic [7:0]  drops_sent [logic [15:0]];
  logic        reject_sent [logic [15:0]];

  always #3.225 clk = ~clk;

  l2trk_obs u_obs (
    .clk          (clk),
    .rst_n        (rst_n),
    .obs_data     (obs_data),
    .obs_valid    (obs_valid),
    .complete     (complete),
    .snap_req     (snap_req),
    .snap_addr    (snap_addr),
    .snap_grant   (snap_grant),
    .snap_carrier (snap_carrier),
    .snap_code    (snap_code),
    .snap_rvalid  (snap_rvalid),
    .pause        (pause),
    .bist_en      (top_en),
    .bist_op      (2'd0),
    .bist_addr    (8'd0),
    .bist_pattern (2'd0),
    .bist_clear   (1'b0),
    .carrier_fail (top_fail[0]),
    .code_fail    (top_fail[1]),
    .scan_en      (1'b0)
  );

  l2trk_meas u_meas (
    .clk          (clk),
    .rst_n        (rst_n),
    .epoch_strobe (epoch_strobe),
    .epoch_index  (epoch_index),
    .epoch_drops  (epoch_drops),
    .epoch_count  (epoch_count),
    .aid_reject   (aid_reject),
    .complete     (complete),
    .snap_req     (snap_req),
    .snap_addr    (snap_addr),
    .snap_grant   (snap_grant),
    .snap_carrier (snap_carrier),
    .snap_code    (snap_code),
    .snap_rvalid  (snap_rvalid),
    .out_enable   (out_enable),
    .bist_stop    (bist_stop),
    .pause        (pause),
    .meas_data    (meas_data),
    .meas_valid   (meas_valid),
    .meas_ready   (meas_ready),
    .rec_drops    (rec_drops),
    .bist_en      (top_en),
    .bist_op      (2'd0),
    .bist_addr    (8'd0),
    .bist_pattern (2'd0),
    .bist_clear   (1'b0),
    .bist_fail    (fifo_fail),
    .scan_en      (1'b0)
  );

  // take words at random
  always @(negedge clk) begin
    meas_ready <= ($urandom_range(0, 99) < ready_percent);
  end

  // check every word that moves against the record it belongs to
  int          word_number = 0;
  logic [15:0] record_epoch;
  logic [15:0] last_epoch = '0;
  logic [7:0]  drops_expected;
  int          records_missing;
  logic        reject_expected;
  logic [63:0] expected_word;
  logic [63:0] held_data;
  logic        held_valid = 1'b0;

  always @(posedge clk) begin
    if (held_valid && !(meas_valid && meas_data == held_data)) begin
      $display("FAIL word changed or vanished before it moved");
      errors <= errors + 1;
    end
    held_valid <= meas_valid & ~meas_ready;
    held_data <= meas_data;
    if (meas_valid && bist_stop && $past(bist_stop) && !($past(meas_valid) && !$past(meas_ready))) begin
      $display("FAIL word shown while BIST runs");
      errors <= errors + 1;
    end
    if (meas_valid && meas_ready) begin
      words_seen <= words_seen + 1;
      if (word_number == 0) begin
        record_epoch = meas_data[63:48];
        drops_expected = 8'd0;
        reject_expected = 1'b0;
        records_missing = int'(record_epoch - last_epoch) - 1;
        for (logic [15:0] epoch_number = last_epoch + 16'd1; epoch_number != record_epoch + 16'd1;
             epoch_number++) begin
          drops_expected = (int'(drops_expected) + int'(drops_sent[epoch_number]) > 255)
                           ? 8'hFF : drops_expected + drops_sent[epoch_number];
        end
        for (logic [15:0] epoch_number = last_epoch; epoch_number != record_epoch; epoch_number++) begin
          if (reject_sent.exists(epoch_number)) begin
            reject_expected = reject_expected | reject_sent[epoch_number];
          end
        end
        expected_word = {record_epoch, index_sent[record_epoch], drops_expected,
                         4'(records_missing > 15 ? 15 : records_missing), reject_expected, 3'b000};
        last_epoch = record_epoch;
      end else if (word_number % 2 == 1) begin
        expected_word = carrier_sent[64 * int'(record_epoch) + (word_number - 1) / 2];
      end else begin
        expected_word = code_sent[64 * int'(record_epoch) + (word_number - 1) / 2];
      end
      if (meas_data != expected_word) begin
        $display("FAIL record %0d word %0d is %016x, expected %016x", record_epoch, word_number,
                 meas_data, expected_word);
        errors <= errors + 1;
      end
      if (word_number == RECORD_WORDS - 1) begin
        word_number = 0;
        records_seen <= records_seen + 1;
      end else begin
        word_number = word_number + 1;
      end
    end
  end

  // each bank sends its words for an epoch, at most one in four cycles, and
  // at most one word during a pause, which may arrive while the collars block
  logic [15:0] bank_epoch = '0;
  logic [BANKS-1:0] pause_word = '0;
  logic             bank_stopped = 1'b0;
  logic [BANKS-1:0] bank_start = '0;
  logic [BANKS-1:0] bank_busy = '0;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    initial begin
      forever begin
        @(posedge bank_start[bank]);
        bank_busy[bank] = 1'b1;
        for (int word = 0; word < 2 * BANK_CHANNELS; word++) begin
          logic [63:0] value;
          int          key;
          key = 64 * int'(bank_epoch) + bank * BANK_CHANNELS + word / 2;
          value = {$urandom, $urandom};
          if (word % 2 == 0) begin
            carrier_sent[key] = value;
          end else begin
            code_sent[key] = value;
          end
          repeat ($urandom_range(0, 3)) @(negedge clk);
          @(negedge clk);
          while (bank_stopped && pause_word[bank]) @(negedge clk);
          pause_word[bank] = bank_stopped;
          obs_data[bank] = value;
          obs_valid[bank] = 1'b1;
          @(negedge clk);
          obs_valid[bank] = 1'b0;
          repeat (3) @(negedge clk);
        end
        bank_busy[bank] = 1'b0;
      end
    end
  end

  // one epoch: the fan-out's strobe, then every bank's words
  task automatic send_epoch(input int gap_cycles);
    logic [15:0] epoch_number;
    epoch_number = epoch_count + 16'd1;
    index_sent[epoch_number] = $urandom;
    drops_sent[epoch_number] = (drops_always || $urandom_range(0, 3) == 0) ? 8'($urandom_range(1, 200)) : 8'd0;
    reject_sent[epoch_number] = 1'b0;
    @(negedge clk);
    epoch_strobe = 1'b1;
    epoch_index = index_sent[epoch_number];
    epoch_drops = drops_sent[epoch_number];
    epoch_count = epoch_number;
    @(negedge clk);
    epoch_strobe = 1'b0;
    repeat (20) @(negedge clk);
    bank_epoch = epoch_number;
    bank_start = '1;
    @(negedge clk);
    bank_start = '0;
    wait (bank_busy == '0);
    repeat (gap_cycles / 2) @(negedge clk);
    if (gap_cycles >= 100 && $urandom_range(0, 2) == 0) begin
      reject_sent[epoch_number] = 1'b1;
      aid_reject = 1'b1;
      @(negedge clk);
      aid_reject = 1'b0;
    end
    repeat (gap_cycles / 2) @(negedge clk);
  endtask

  // hold tracking as the controller does for a pause of N cycles: the
  // formatter and output in cycles 0 to N + 5, the collars in 34 to N + 1,
  // and the banks, which go on a few cycles after the formatter
  int unsigned pause_count = 0;
  int unsigned pause_faults = 0;
  int unsigned pause_blocked_words = 0;
  bit          drops_always = 1'b0;

  task automatic run_pause(input int cycles);
    bank_stopped = 1'b1;
    for (int cycle = 0; cycle <= cycles + 5; cycle++) begin
      pause = 1'b1;
      top_en = (cycles > 32) && (cycle >= 34) && (cycle <= cycles + 1);
      @(negedge clk);
    end
    pause = 1'b0;
    top_en = 1'b0;
    repeat (4) @(negedge clk);
    bank_stopped = 1'b0;
    pause_word = '0;
    pause_count++;
  endtask

  always @(posedge clk) begin
    if (pause && (snap_req || u_meas.fifo_write || u_meas.fifo_read || u_meas.pop)) begin
      $display("FAIL snapshot read, FIFO access or output load during a pause");
      pause_faults++;
      errors <= errors + 1;
    end
    if (pause && u_obs.blocked && |u_obs.held_full) begin
      pause_blocked_words++;
    end
  end

  initial begin
    int unsigned start_words;
    $display("meas_tb: start");
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    $display("records with random ready");
    for (int epoch_number = 0; epoch_number < 6; epoch_number++) begin
      send_epoch(600);
    end

    $display("full rate");
    ready_percent = 100;
    repeat (800) @(negedge clk);
    start_words = words_seen;
    send_epoch(0);
    repeat (400) @(negedge clk);
    $display("full rate moved %0d words in 400 cycles after the last bank word", words_seen - start_words);
    repeat (400) @(negedge clk);

    $display("records dropped while nothing is taken");
    ready_percent = 0;
    for (int epoch_number = 0; epoch_number < 4; epoch_number++) begin
      send_epoch(400);
    end
    begin : drop_count
      int held;
      int dropped;
      held = 0;
      dropped = 0;
      for (int epoch_number = 0; epoch_number < 4; epoch_number++) begin
        if (held <= 256 - 2 * RECORD_WORDS) begin
          held = held + 2 * RECORD_WORDS - (epoch_number == 0 ? 5 : 0);
        end else begin
          dropped++;
        end
      end
      if (rec_drops != 16'(dropped)) begin
        $display("FAIL %0d records dropped, expected %0d", rec_drops, dropped);
        errors++;
      end
    end
    ready_percent = 30;
    send_epoch(1500);

    $display("output disabled");
    out_enable = 1'b0;
    send_epoch(300);
    repeat (50) @(negedge clk);
    if (meas_valid && meas_ready) begin
      $display("FAIL words move while the output is disabled");
      errors++;
    end
    out_enable = 1'b1;
    send_epoch(1500);

    $display("pauses during records");
    ready_percent = 50;
    begin : pauses
      int records_before;
      records_before = records_seen;
      fork
        for (int epoch_number = 0; epoch_number < 6; epoch_number++) begin
          send_epoch(700);
        end
        repeat (24) begin
          repeat ($urandom_range(40, 400)) @(negedge clk);
          run_pause($urandom_range(0, 3) == 0 ? $urandom_range(1, 8) : $urandom_range(30, 200));
        end
      join
      repeat (1500) @(negedge clk);
      $display("meas_tb: %0d pauses, %0d cycles with a word held behind a blocked collar", pause_count,
               pause_blocked_words);
      if (records_seen != records_before + 6) begin
        $display("FAIL %0d of 6 records after the pauses", records_seen - records_before);
        errors++;
      end
      if (pause_blocked_words == 0) begin
        $display("FAIL no word waited behind a blocked collar");
        errors++;
      end

      // pause the formatter in the header, which must keep its flags
      records_before = records_seen;
      drops_always = 1'b1;
      fork
        for (int epoch_number = 0; epoch_number < 3; epoch_number++) begin
          send_epoch(700);
        end
        repeat (3) begin
          @(negedge clk iff u_meas.format_state == u_meas.FORMAT_HEADER_LOW);
          run_pause(60);
        end
      join
      drops_always = 1'b0;
      repeat (1500) @(negedge clk);
      if (records_seen != records_before + 3) begin
        $display("FAIL %0d of 3 records after pauses in the header", records_seen - records_before);
        errors++;
      end
    end

    $display("BIST stops the output");
    ready_percent = 20;
    send_epoch(100);
    bist_stop = 1'b1;
    repeat (300) @(negedge clk);

    $display("meas_tb: %0d records, %0d words, %0d dropped", records_seen, words_seen, rec_drops);
    if (records_seen < 8 || top_fail != 2'b00 || fifo_fail) begin
      $display("FAIL only %0d records", records_seen);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
