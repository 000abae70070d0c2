// Aiding input unit test

`timescale 1ns/1ps

module aid_tb;

  import l2trk_pkg::*;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [95:0]      aid_data = '0;
  logic             aid_valid = 1'b0;
  logic             aid_ready;
  logic [95:0]      bank_data;
  logic [BANKS-1:0] bank_valid;
  logic             reject;
  logic [15:0]      reject_count;
  logic             hold = 1'b0;
  logic             hold_next = 1'b0;

  int unsigned errors = 0;
  int unsigned sent = 0;
  int unsigned delivered = 0;
  int unsigned rejected = 0;
  int          offer_percent = 100;
  logic [95:0] expected [$];
  int          last_dispatch [BANKS];

  always #3.225 clk = ~clk;

  l2trk_aid u_aid (
    .clk          (clk),
    .rst_n        (rst_n),
    .aid_data     (aid_data),
    .aid_valid    (aid_valid),
    .aid_ready    (aid_ready),
    .bank_data    (bank_data),
    .bank_valid   (bank_valid),
    .reject       (reject),
    .reject_count (reject_count),
    .hold         (hold),
    .hold_next    (hold_next),
    .scan_en      (1'b0)
  );

  function automatic logic [95:0] random_message();
    logic [5:0] channel;
    logic [1:0] kind;
    channel = ($urandom_range(0, 9) == 0) ? 6'($urandom_range(CHANNELS, 63)) : 6'($urandom_range(0, CHANNELS - 1));
    kind = ($urandom_range(0, 9) == 0) ? 2'($urandom_range(2, 3)) : 2'($urandom_range(0, 1));
    return {channel, kind, 24'd0, $urandom, $urandom};
  endfunction

  // offer messages like a valid and ready source: hold each until it moves
  int   cycle = 0;
  logic aid_ready_taken = 1'b0;

  always @(posedge clk) begin
    aid_ready_taken <= aid_valid & aid_ready;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && aid_valid && aid_ready) begin
      sent <= sent + 1;
      if (aid_data[95:90] >= 6'(CHANNELS) || aid_data[89]) begin
        rejected <= rejected + 1;
      end else begin
        expected.push_back(aid_data);
      end
    end
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      aid_valid <= 1'b0;
    end else if (!aid_valid || aid_ready_taken) begin
      aid_valid <= ($urandom_range(0, 99) < offer_percent);
      aid_data <= random_message();
    end
  end

  // check order, rewritten channel and spacing of every dispatched message
  always @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_valid[bank]) begin
        logic [95:0] message;
        int          channel;
        delivered <= delivered + 1;
        if (cycle - last_dispatch[bank] < 8) begin
          $display("FAIL bank %0d got messages %0d cycles apart", bank, cycle - last_dispatch[bank]);
          errors <= errors + 1;
        end
        last_dispatch[bank] = cycle;
        if (expected.size() == 0) begin
          $display("FAIL message dispatched that was never sent");
          errors <= errors + 1;
        end else begin
          message = expected.pop_front();
          channel = message[95:90];
          if (bank != channel / BANK_CHANNELS
              || bank_data != {6'(channel % BANK_CHANNELS), message[89:0]}) begin
            $display("FAIL channel %0d went to bank %0d as %024x", channel, bank, bank_data);
            errors <= errors + 1;
          end
        end
      end
    end
  end

  // hold as the BIST controller does, and check that nothing moves meanwhile
  int unsigned held_cycles = 0;

  always @(posedge clk) begin
    hold <= hold_next;
    if (hold) begin
      held_cycles <= held_cycles + 1;
      if (aid_ready || bank_valid != '0) begin
        $display("FAIL aiding taken or dispatched while held");
        errors <= errors + 1;
      end
    end
  end

  initial begin
    int unsigned start_sent;
    int          start_cycle;
    for (int bank = 0; bank < BANKS; bank++) begin
      last_dispatch[bank] = -10;
    end
    $display("aid_tb: start");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    $display("messages back to back");
    start_sent = sent;
    start_cycle = cycle;
    repeat (2000) @(negedge clk);
    $display("aid_tb: %0d messages in 2000 cycles", sent - start_sent);

    $display("messages at random");
    offer_percent = 30;
    repeat (3000) @(negedge clk);

    $display("reset in traffic");
    offer_percent = 100;
    repeat (100) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    if (aid_ready) begin
      $display("FAIL ready during reset");
      errors++;
    end
    expected.delete();
    rejected = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (500) @(negedge clk);

    $display("holds in traffic");
    repeat (30) begin
      offer_percent = $urandom_range(30, 100);
      repeat ($urandom_range(5, 60)) @(negedge clk);
      hold_next = 1'b1;
      repeat ($urandom_range(1, 50)) @(negedge clk);
      hold_next = 1'b0;
    end
    $display("aid_tb: %0d cycles held", held_cycles);
    offer_percent = 100;
    repeat (200) @(negedge clk);
    offer_percent = 0;
    repeat (50) @(negedge clk);

    $display("aid_tb: %0d sent, %0d delivered, %0d rejected, %0d left", sent, delivered, reject_count,
             expected.size());
    if (expected.size() != 0 || reject_count != 16'(rejected)) begin
      $display("FAIL %0d messages lost, %0d rejects counted of %0d", expected.size(), reject_count, rejected);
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
