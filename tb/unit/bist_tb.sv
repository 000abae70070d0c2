// Memory BIST controller unit test

`timescale 1ns/1ps

module bist_tb;

  import l2trk_pkg::*;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  start = 1'b0;
  logic                  pause_write = 1'b0;
  logic [PAUSE_W-1:0]    pause_cycles = '0;
  logic [PAUSE_W-1:0]    pause_left;
  logic                  stop;
  logic                  running;
  logic                  pause;
  logic                  hold_next;
  logic                  top_en;
  logic [BANKS-1:0]      bank_en;
  logic [1:0]            op;
  logic [7:0]            addr;
  logic [1:0]            pattern;
  logic                  clear;
  logic [2:0]            top_fail;
  logic [BANKS-1:0][2:0] bank_fail;
  logic [16:0]           status;

  int unsigned errors = 0;
  int unsigned cycles = 0;
  int unsigned accesses [1 + BANKS];
  int unsigned overlap = 0;

  always #3.225 clk = ~clk;

  l2trk_bist u_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start        (start),
    .pause_write  (pause_write),
    .pause_cycles (pause_cycles),
    .pause_left   (pause_left),
    .stop         (stop),
    .running      (running),
    .pause        (pause),
    .hold_next    (hold_next),
    .top_en       (top_en),
    .bank_en      (bank_en),
    .op           (op),
    .addr         (addr),
    .pattern      (pattern),
    .clear        (clear),
    .top_fail     (top_fail),
    .bank_fail    (bank_fail),
    .status       (status)
  );

  // the top's three SRAMs, driven straight from the controller
  logic [2:0] top_access;

  for (genvar memory = 0; memory < 3; memory++) begin : g_top
    l2trk_sram #(
      .WORDS (memory == 2 ? 256 : 64),
      .WIDTH (memory == 2 ? 32 : 64)
    ) u_sram (
      .clk          (clk),
      .rst_n        (rst_n),
      .req          (1'b0),
      .write        (1'b0),
      .addr         ('0),
      .wdata        ('0),
      .wmask        ('0),
      .rdata        (),
      .rvalid       (),
      .bist_en      (top_en),
      .bist_op      (op),
      .bist_addr    (addr),
      .bist_pattern (pattern),
      .bist_clear   (clear),
      .bist_fail    (top_fail[memory])
    );

    assign top_access[memory] = u_sram.mem_bist_en;
  end

  // each bank: a tap stage, the bank's port stage, three SRAMs and an output stage
  logic [BANKS-1:0][2:0] bank_access;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic       tap_en;
    logic [1:0] tap_op;
    logic [7:0] tap_addr;
    logic [1:0] tap_pattern;
    logic       tap_clear;
    logic       port_en;
    logic [1:0] port_op;
    logic [7:0] port_addr;
    logic [1:0] port_pattern;
    logic       port_clear;
    logic [2:0] fail;

    always @(posedge clk) begin
      tap_en <= bank_en[bank];
      tap_op <= op;
      tap_addr <= addr;
      tap_pattern <= pattern;
      tap_clear <= clear;
      port_en <= tap_en;
      port_op <= tap_op;
      port_addr <= tap_addr;
      port_pattern <= tap_pattern;
      port_clear <= tap_clear;
      bank_fail[bank] <= fail;
    end

    for (genvar memory = 0; memory < 3; memory++) begin : g_memory
      l2trk_sram #(
        .WORDS (memory == 2 ? 64 : 256),
        .WIDTH (memory == 1 ? 16 : 64)
      ) u_sram (
        .clk          (clk),
        .rst_n        (rst_n),
        .req          (1'b0),
        .write        (1'b0),
        .addr         ('0),
        .wdata        ('0),
        .wmask        ('0),
        .rdata        (),
        .rvalid       (),
        .bist_en      (port_en),
        .bist_op      (port_op),
        .bist_addr    (port_addr),
        .bist_pattern (port_pattern),
        .bist_clear   (port_clear),
        .bist_fail    (fail[memory])
      );

      assign bank_access[bank][memory] = u_sram.mem_bist_en;
    end
  end

  // count accesses per level and check that levels never overlap
  always @(posedge clk) begin
    int active;
    active = 0;
    if (|top_access) begin
      accesses[0] <= accesses[0] + 1;
      active++;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (|bank_access[bank]) begin
        accesses[1 + bank] <= accesses[1 + bank] + 1;
        active++;
      end
    end
    if (active > 1) begin
      overlap <= overlap + 1;
    end
    if (running) begin
      cycles <= cycles + 1;
    end
  end

  // check that each level's first operation comes 40 cycles after its enable
  logic [BANKS:0] level_en_last = '0;
  int             settle [1 + BANKS];
  logic           hold_expected = 1'b0;

  always @(posedge clk) begin
    logic [BANKS:0] level_en_now;
    level_en_now = {bank_en, top_en};
    for (int level = 0; level <= BANKS; level++) begin
      if (level_en_now[level] && !level_en_last[level]) begin
        settle[level] = 0;
      end else if (level_en_now[level] && settle[level] >= 0) begin
        settle[level]++;
      end
      if (running && level_en_now[level] && op != 2'd0 && settle[level] >= 0) begin
        if (settle[level] != BIST_SETTLE_CYCLES) begin
          $display("FAIL level %0d took its first operation %0d cycles after its enable", level, settle[level]);
          errors++;
        end
        settle[level] = -1;
      end
    end
    level_en_last <= level_en_now;
    if (rst_n && hold_expected !== (stop | pause)) begin
      $display("FAIL hold_next did not give the next cycle's hold");
      errors++;
    end
    hold_expected <= hold_next;
  end

  // write BIST_PAUSE for one cycle
  task automatic write_pause(input logic [PAUSE_W-1:0] cycles);
    @(negedge clk);
    pause_write = 1'b1;
    pause_cycles = cycles;
    @(negedge clk);
    pause_write = 1'b0;
    pause_cycles = $urandom;
  endtask

  // check a pause of N cycles against its cycle table, cycle 0 being the first with pause high
  task automatic run_pause(input int cycles);
    int top_first = cycles > BIST_DRAIN_CYCLES ? 2 + BIST_DRAIN_CYCLES : -1;
    int wrong = 0;
    write_pause(PAUSE_W'(cycles));
    for (int cycle = 0; cycle <= cycles + 7; cycle++) begin
      logic pause_now, bank_now, top_now;
      pause_now = (cycle <= cycles + 5);
      bank_now = (cycle >= 2) && (cycle <= cycles + 1);
      top_now = (top_first >= 0) && (cycle >= top_first) && (cycle <= cycles + 1);
      if (pause !== pause_now || bank_en !== {BANKS{bank_now}} || top_en !== top_now || op !== 2'd0
          || running || stop) begin
        if (wrong < 4) begin
          $display("FAIL pause of %0d cycles, cycle %0d: pause %b, bank_en %b, top_en %b, op %0d", cycles, cycle,
                   pause, bank_en, top_en, op);
        end
        wrong++;
      end
      if (cycle == 0 && pause_left != PAUSE_W'(cycles)) begin
        $display("FAIL pause of %0d cycles reads %0d cycles left at its start", cycles, pause_left);
        wrong++;
      end
      if (cycle == cycles + 2 && pause_left != '0) begin
        $display("FAIL pause of %0d cycles reads %0d cycles left after its end", cycles, pause_left);
        wrong++;
      end
      @(negedge clk);
    end
    errors += wrong;
  endtask

  task automatic run_march(input logic [14:0] fails_expected);
    cycles = 0;
    for (int level = 0; level <= BANKS; level++) begin
      accesses[level] = 0;
    end
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (!stop || !status[1]) begin
      $display("FAIL BIST did not start");
      errors++;
    end
    wait (status[0]);
    $display("bist_tb: march took %0d cycles, status %05x", cycles, status);
    for (int level = 0; level <= BANKS; level++) begin
      if (accesses[level] != 2560) begin
        $display("FAIL level %0d saw %0d access cycles", level, accesses[level]);
        errors++;
      end
    end
    if (status[16:2] != fails_expected || status[1]) begin
      $display("FAIL fail bits %04x, expected %04x", status[16:2], fails_expected);
      errors++;
    end
  endtask

  initial begin
    $display("bist_tb: start");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    $display("pauses of 1 to 300 cycles");
    foreach (settle[level]) settle[level] = -1;
    run_pause(1);
    run_pause(5);
    run_pause(32);
    run_pause(33);
    run_pause(300);

    $display("a write of 0 starts no pause");
    write_pause('0);
    repeat (10) begin
      if (pause || |bank_en || top_en) begin
        $display("FAIL a write of 0 started a pause");
        errors++;
      end
      @(negedge clk);
    end

    $display("BIST_START ends a pause");
    write_pause(16'd1000);
    repeat (100) @(negedge clk);
    if (!pause || pause_left != 16'd1000 - 98) begin
      $display("FAIL pause of 1000 cycles reads %0d cycles left after 100", pause_left);
      errors++;
    end
    fork
      begin
        @(posedge running);
        @(negedge clk);
        if (pause || pause_left != '0) begin
          $display("FAIL the march did not end the pause");
          errors++;
        end
        write_pause(16'd50);
        repeat (5) @(negedge clk);
        if (pause) begin
          $display("FAIL a pause started during the march");
          errors++;
        end
      end
      run_march(15'd0);
    join

    $display("a pause after the march is ignored");
    write_pause(16'd20);
    repeat (5) @(negedge clk);
    if (pause || |bank_en || top_en) begin
      $display("FAIL a pause started after the march");
      errors++;
    end

    $display("march without faults");
    run_march(15'd0);
    if (overlap != 0) begin
      $display("FAIL %0d cycles with two levels active", overlap);
      errors++;
    end

    $display("march with a stuck word in bank 2's weight table");
    fork
      run_march(15'b000_010_000_000_000);
      begin
        wait (bank_en[2]);
        repeat (300) @(negedge clk);
        g_bank[2].g_memory[1].u_sram.g_256x16.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[77] = 16'h0400;
      end
    join

    $display("march with a stuck word in the code snapshot");
    fork
      run_march(15'b000_000_000_000_010);
      begin
        wait (top_en);
        repeat (1000) @(negedge clk);
        g_top[1].u_sram.g_64x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[5] = 64'h1;
      end
    join

    if (!stop) begin
      $display("FAIL tracking restarted before a reset");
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
