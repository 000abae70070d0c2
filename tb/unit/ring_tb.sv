// Register ring node unit test

`timescale 1ns/1ps

module ring_tb;

  import l2trk_pkg::*;

  localparam int FRAME_BYTES = 24;

  logic                   clk_core = 1'b0;
  logic                   clk_ring = 1'b0;
  logic                   rst_core_in_n = 1'b0;
  logic                   rst_ring_in_n = 1'b0;
  logic                   rst_core_n;
  logic                   rst_ring_n;
  logic [7:0]             rx_data = '0;
  logic                   rx_sof = 1'b0;
  logic [7:0]             tx_data;
  logic                   tx_sof;
  logic [11:0]            cfg_addr;
  logic [31:0]            cfg_wdata;
  logic [BANKS-1:0]       cfg_write;
  logic [BANKS-1:0]       cfg_read;
  logic [BANKS-1:0][31:0] cfg_rdata = '0;
  logic [BANKS-1:0]       cfg_rvalid = '0;
  logic                   out_enable;
  logic                   bist_start;
  logic                   pause_write;
  logic [PAUSE_W-1:0]     pause_cycles;

  int unsigned errors = 0;
  int unsigned frames_checked = 0;
  int unsigned bist_starts = 0;
  int unsigned pause_writes = 0;
  logic [PAUSE_W-1:0] pause_value = '0;
  logic [31:0] bank_regs [BANKS][logic [11:0]];

  always #3.225 clk_core = ~clk_core;
  always #25 clk_ring = ~clk_ring;

  l2trk_rst_sync u_core_rst (
    .clk       (clk_core),
    .rst_in_n  (rst_core_in_n),
    .test_mode (1'b0),
    .rst_out_n (rst_core_n)
  );

  l2trk_rst_sync u_ring_rst (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_in_n),
    .test_mode (1'b0),
    .rst_out_n (rst_ring_n)
  );

  l2trk_ring u_ring (
    .clk_ring     (clk_ring),
    .rst_ring_n   (rst_ring_n),
    .ring_rx_data (rx_data),
    .ring_rx_sof  (rx_sof),
    .ring_tx_data (tx_data),
    .ring_tx_sof  (tx_sof),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_write    (cfg_write),
    .cfg_read     (cfg_read),
    .cfg_rdata    (cfg_rdata),
    .cfg_rvalid   (cfg_rvalid),
    .out_enable   (out_enable),
    .bist_start   (bist_start),
    .bist_status  (17'h1_2345),
    .pause_write  (pause_write),
    .pause_cycles (pause_cycles),
    .pause_left   (16'h0707),
    .smp_drops    (16'h0101),
    .rec_drops    (16'h0202),
    .aid_rejects  (16'h0303),
    .epoch_count  (16'h0404),
    .scan_en      (1'b0)
  );

  // stand-in banks: answer after a random delay, and at address 0xFFF only
  // after LATE_CYCLES, well past the node's timeout
  localparam int LATE_CYCLES = 840;
  logic [BANKS-1:0] late_busy = '0;
  int unsigned late_writes = 0;
  logic [31:0] late_data = '0;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    initial begin
      forever begin
        @(posedge clk_core);
        if (cfg_write[bank] || cfg_read[bank]) begin
          logic        is_write;
          logic [11:0] addr;
          logic [31:0] wdata;
          is_write = cfg_write[bank];
          addr = cfg_addr;
          wdata = cfg_wdata;
          if (addr == 12'hFFF) begin
            late_busy[bank] = 1'b1;
            repeat (LATE_CYCLES) @(posedge clk_core);
          end else begin
            repeat (2 + $urandom_range(0, 22)) @(posedge clk_core);
          end
          if (is_write) begin
            bank_regs[bank][addr] = wdata;
            if (addr == 12'hFFF) begin
              late_writes++;
              late_data = wdata;
            end
          end
          cfg_rdata[bank] <= is_write ? 32'd0 : (bank_regs[bank].exists(addr) ? bank_regs[bank][addr] : 32'd0);
          cfg_rvalid[bank] <= 1'b1;
          @(posedge clk_core);
          cfg_rvalid[bank] <= 1'b0;
          late_busy[bank] = 1'b0;
        end
      end
    end
  end

  // No request may start in a bank while its late one is in progress, while
  // the other banks stay open. The check runs on the falling edge, where a
  // strobe and the flag never change together.
  always @(negedge clk_core) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (late_busy[bank] && (cfg_write[bank] || cfg_read[bank])) begin
        $display("FAIL request to bank %0d address %03x while its late request is in progress", bank, cfg_addr);
        errors++;
      end
    end
  end

  always @(posedge clk_core) begin
    if (pause_write) begin
      pause_writes <= pause_writes + 1;
      pause_value <= pause_cycles;
    end
    if (bist_start) begin
      bist_starts <= bist_starts + 1;
    end
  end

  // check that every byte leaves two cycles after it came
  logic [7:0] rx_history [2];
  logic       sof_history [2];
  int         tx_position = FRAME_BYTES;
  logic [7:0] expected [FRAME_BYTES];
  logic       expect_frame = 1'b0;
  logic [40:0] pending [$];
  logic       history_valid [2];

  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      history_valid[0] <= 1'b0;
      history_valid[1] <= 1'b0;
      if (tx_data != 8'd0 || tx_sof) begin
        $display("FAIL ring output not quiet in reset");
        errors <= errors + 1;
      end
    end else begin
      rx_history[0] <= rx_data;
      sof_history[0] <= rx_sof;
      history_valid[0] <= 1'b1;
      rx_history[1] <= rx_history[0];
      sof_history[1] <= sof_history[0];
      history_valid[1] <= history_valid[0];
      if (history_valid[1]) begin
        if (tx_sof != sof_history[1]) begin
          $display("FAIL start of frame not delayed by two cycles");
          errors <= errors + 1;
        end
        if (tx_sof) begin
          logic [40:0] frame;
          tx_position = 0;
          frame = pending.pop_front();
          expect_frame = frame[40];
          expected[19] = frame[39:32];
          expected[20] = frame[31:24];
          expected[21] = frame[23:16];
          expected[22] = frame[15:8];
          expected[23] = frame[7:0];
        end
        if (tx_position == 0) begin
          if (tx_data != 8'(rx_history[1] - 8'd1)) begin
            $display("FAIL hop count %0d after %0d", tx_data, rx_history[1]);
            errors <= errors + 1;
          end
        end else if (tx_position >= 19 && tx_position < FRAME_BYTES && expect_frame) begin
          if (tx_data != expected[tx_position]) begin
            $display("FAIL byte %0d is %02x, expected %02x", tx_position, tx_data, expected[tx_position]);
            errors <= errors + 1;
          end
          if (tx_position == FRAME_BYTES - 1) begin
            frames_checked <= frames_checked + 1;
          end
        end else if (tx_data != rx_history[1]) begin
          $display("FAIL byte %0d changed from %02x to %02x", tx_position, rx_history[1], tx_data);
          errors <= errors + 1;
        end
        if (tx_position < FRAME_BYTES) begin
          tx_position = tx_position + 1;
        end
      end
    end
  end

  // send one frame with random idle bytes after it
  task automatic send_frame(input logic [7:0] hop, input logic write, input logic [15:0] addr,
                            input logic [31:0] wdata, input logic [7:0] status, input logic [31:0] rdata,
                            input int idle);
    logic [7:0] bytes [FRAME_BYTES];
    bytes[0] = hop;
    bytes[1] = {7'($urandom), write};
    bytes[2] = addr[15:8];
    bytes[3] = addr[7:0];
    bytes[4] = wdata[31:24];
    bytes[5] = wdata[23:16];
    bytes[6] = wdata[15:8];
    bytes[7] = wdata[7:0];
    for (int index = 8; index < 19; index++) begin
      bytes[index] = 8'($urandom);
    end
    bytes[19] = 8'($urandom_range(0, 3));
    for (int index = 20; index < FRAME_BYTES; index++) begin
      bytes[index] = 8'($urandom);
    end
    pending.push_back({hop == 8'd0, status, rdata});
    for (int index = 0; index < FRAME_BYTES; index++) begin
      @(negedge clk_ring);
      rx_sof = (index == 0);
      rx_data = bytes[index];
    end
    repeat (idle) begin
      @(negedge clk_ring);
      rx_sof = 1'b0;
      rx_data = 8'($urandom);
    end
  endtask

  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        input logic [7:0] status, input logic [31:0] rdata);
    send_frame(8'd0, write, addr, wdata, status, rdata, $urandom_range(0, 6));
  endtask

  initial begin
    logic [31:0] values [BANKS][4];
    $display("ring_tb: start");
    #120;
    rst_core_in_n = 1'b1;
    rst_ring_in_n = 1'b1;
    repeat (5) @(negedge clk_ring);

    $display("frames passing through");
    for (int frame = 0; frame < 6; frame++) begin
      send_frame(8'(1 + $urandom_range(0, 200)), 1'b1, 16'h1000, 32'hDEADBEEF, 8'd0, 32'd0, $urandom_range(0, 9));
    end

    $display("top registers");
    access(1'b0, 16'h0000, 32'd0, 8'd1, {16'h4C32, 8'h00, 8'(LANES)});
    access(1'b0, 16'h0001, 32'd0, 8'd1, 32'd1);
    access(1'b1, 16'h0001, 32'h0000_0002, 8'd1, 32'd0);
    access(1'b0, 16'h0001, 32'd0, 8'd1, 32'd0);
    access(1'b1, 16'h0001, 32'h0000_0001, 8'd1, 32'd0);
    access(1'b0, 16'h0001, 32'd0, 8'd1, 32'd1);
    access(1'b0, 16'h0002, 32'd0, 8'd1, 32'h0001_2345);
    access(1'b0, 16'h0003, 32'd0, 8'd1, 32'h0101);
    access(1'b0, 16'h0004, 32'd0, 8'd1, 32'h0202);
    access(1'b0, 16'h0005, 32'd0, 8'd1, 32'h0303);
    access(1'b0, 16'h0006, 32'd0, 8'd1, 32'h0404);
    access(1'b0, 16'h0007, 32'd0, 8'd1, 32'h0707);
    access(1'b0, 16'h0008, 32'd0, 8'd1, 32'd0);
    access(1'b1, 16'h0007, 32'hABCD_1234, 8'd1, 32'd0);
    if (pause_writes != 1 || pause_value != 16'h1234) begin
      $display("FAIL BIST_PAUSE: %0d writes, last value %04x", pause_writes, pause_value);
      errors++;
    end
    access(1'b0, 16'h5000, 32'd0, 8'd1, 32'd0);
    access(1'b1, 16'hF123, 32'h1234_5678, 8'd1, 32'd0);
    if (bist_starts != 1 || !out_enable) begin
      $display("FAIL control register: %0d BIST starts, output enable %0d", bist_starts, out_enable);
      errors++;
    end

    $display("bank registers");
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int word = 0; word < 4; word++) begin
        values[bank][word] = $urandom;
        access(1'b1, {4'(bank + 1), 12'(word * 3)}, values[bank][word], 8'd1, 32'd0);
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int word = 0; word < 4; word++) begin
        access(1'b0, {4'(bank + 1), 12'(word * 3)}, 32'd0, 8'd1, values[bank][word]);
      end
    end

    $display("late bank answers");
    for (int bank = 0; bank < BANKS; bank++) begin
      int other;
      logic [31:0] late_value;
      int writes_before;
      other = (bank + 1) % BANKS;
      late_value = $urandom;
      writes_before = late_writes;

      // Frames go back to back, 186 core cycles apart, so the four after the
      // late one fall inside its 840 cycles and the fifth after it.
      send_frame(8'd0, 1'b1, {4'(bank + 1), 12'hFFF}, late_value, 8'd2, 32'd0, 0);
      send_frame(8'd0, 1'b1, {4'(bank + 1), 12'(3)}, ~values[bank][1], 8'd0, 32'd0, 0);
      send_frame(8'd0, 1'b1, {4'(other + 1), 12'(3)}, ~values[other][1], 8'd1, 32'd0, 0);
      values[other][1] = ~values[other][1];
      send_frame(8'd0, 1'b0, 16'h0006, 32'd0, 8'd1, 32'h0404, 0);
      send_frame(8'd0, 1'b0, {4'(other + 1), 12'(3)}, 32'd0, 8'd1, values[other][1], 0);
      send_frame(8'd0, 1'b0, {4'(bank + 1), 12'(3)}, 32'd0, 8'd1, values[bank][1], 0);
      if (late_writes != writes_before + 1 || late_data != late_value) begin
        $display("FAIL late write to bank %0d: %0d carried out, last data %08x", bank, late_writes - writes_before,
                 late_data);
        errors++;
      end

      // late read, then the same bank, the top and the next bank
      send_frame(8'd0, 1'b0, {4'(bank + 1), 12'hFFF}, 32'd0, 8'd2, 32'd0, 0);
      send_frame(8'd0, 1'b0, {4'(bank + 1), 12'(0)}, 32'd0, 8'd0, 32'd0, 0);
      send_frame(8'd0, 1'b1, 16'h0001, 32'h0000_0001, 8'd1, 32'd0, 0);
      send_frame(8'd0, 1'b0, {4'(other + 1), 12'(0)}, 32'd0, 8'd1, values[other][0], 0);
      send_frame(8'd0, 1'b1, {4'(bank + 1), 12'(0)}, ~values[bank][0], 8'd0, 32'd0, 0);
      access(1'b0, {4'(bank + 1), 12'(0)}, 32'd0, 8'd1, values[bank][0]);
      access(1'b0, {4'(bank + 1), 12'hFFF}, 32'd0, 8'd2, 32'd0);
      wait (late_busy == '0);
      repeat (4) @(negedge clk_ring);
    end

    $display("ring reset alone in a frame");
    fork
      send_frame(8'd0, 1'b0, 16'h1003, 32'd0, 8'd1, values[0][1], 0);
      begin
        repeat (10) @(negedge clk_ring);
        rst_ring_in_n = 1'b0;
        expect_frame = 1'b0;
        repeat (4) @(negedge clk_ring);
        rst_ring_in_n = 1'b1;
      end
    join
    expect_frame = 1'b0;
    repeat (30) @(negedge clk_ring);
    access(1'b0, 16'h1003, 32'd0, 8'd1, values[0][1]);

    $display("core reset alone while a request executes");
    fork
      send_frame(8'd0, 1'b1, 16'h2003, 32'h5555_AAAA, 8'd2, 32'd0, 4);
      begin
        repeat (8) @(negedge clk_ring);
        rst_core_in_n = 1'b0;
        #200;
        rst_core_in_n = 1'b1;
      end
    join
    access(1'b0, 16'h2003, 32'd0, 8'd1, values[1][1]);
    access(1'b0, 16'h0001, 32'd0, 8'd1, 32'd1);

    $display("frames back to back");
    for (int frame = 0; frame < 8; frame++) begin
      send_frame(8'd0, 1'b0, 16'h3006, 32'd0, 8'd1, values[2][2], 0);
    end

    repeat (4) @(negedge clk_ring);
    $display("ring_tb: %0d executed frames checked", frames_checked);
    if (frames_checked < 50) begin
      $display("FAIL only %0d frames checked", frames_checked);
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
