// Sample FIFO and fan-out unit test

`timescale 1ns/1ps

module fifo_tb;

  import l2trk_pkg::*;

  logic        clk_core = 1'b0;
  logic        clk_smp = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_in_n = 1'b0;
  logic        rst_smp_in_n = 1'b0;
  logic        rst_core_n;
  logic        rst_smp_n;
  logic [3:0]  smp_i = '0;
  logic [3:0]  smp_q = '0;
  logic        smp_valid = 1'b0;
  logic        epoch = 1'b0;
  logic        stall = 1'b0;
  logic        fifo_empty;
  logic [15:0] fifo_entry;
  logic        fifo_pop;
  logic [7:0]  smp_data;
  logic        smp_valid_out;
  logic        smp_epoch;
  logic        epoch_strobe;
  logic [31:0] epoch_index;
  logic [7:0]  epoch_drops;
  logic [15:0] epoch_count;
  logic [15:0] drop_total;

  int unsigned errors = 0;
  int unsigned reads = 0;
  int unsigned drops_seen = 0;
  logic [7:0]  sequence_number = '0;
  logic        smp_reset_seen = 1'b0;
  logic [7:0]  offset;
  logic        have_offset = 1'b0;
  logic [31:0] epoch_index_seen;

  always #3.225 clk_core = ~clk_core;
  always #10 clk_smp = ~clk_smp;
  always #25 clk_ring = ~clk_ring;

  l2trk_rst_sync u_core_rst (
    .clk       (clk_core),
    .rst_in_n  (rst_core_in_n),
    .test_mode (1'b0),
    .rst_out_n (rst_core_n)
  );

  l2trk_rst_sync u_smp_rst (
    .clk       (clk_smp),
    .rst_in_n  (rst_smp_in_n),
    .test_mode (1'b0),
    .rst_out_n (rst_smp_n)
  );

  l2trk_smp_fifo u_fifo (
    .clk_smp    (clk_smp),
    .rst_smp_n  (rst_smp_n),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_valid  (smp_valid),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .pop        (fifo_pop),
    .empty      (fifo_empty),
    .entry      (fifo_entry),
    .scan_en    (1'b0)
  );

  l2trk_fanout u_fanout (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .epoch        (epoch),
    .bist_stop    (stall),
    .fifo_empty   (fifo_empty),
    .fifo_entry   (fifo_entry),
    .fifo_pop     (fifo_pop),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid_out),
    .smp_epoch    (smp_epoch),
    .epoch_strobe (epoch_strobe),
    .epoch_index  (epoch_index),
    .epoch_drops  (epoch_drops),
    .epoch_count  (epoch_count),
    .drop_total   (drop_total)
  );

  // send numbered samples, counting every one offered
  always @(posedge clk_smp) begin
    smp_valid <= 1'b1;
    {smp_i, smp_q} <= sequence_number;
    sequence_number <= sequence_number + 8'd1;
  end

  // check that every offered sample is written or counted in a gap
  logic [7:0] last_written;
  logic       have_written = 1'b0;
  int unsigned writes = 0;

  always @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n || !u_fifo.core_live) begin
      have_written <= 1'b0;
    end else if (u_fifo.accept) begin
      writes <= writes + 1;
      if (have_written && u_fifo.gap != 8'hFF
          && {u_fifo.in_i, u_fifo.in_q} != 8'(last_written + 8'd1 + u_fifo.gap)) begin
        $display("FAIL wrote sample %0d after %0d with gap %0d", {u_fifo.in_i, u_fifo.in_q}, last_written, u_fifo.gap);
        errors <= errors + 1;
      end
      last_written <= {u_fifo.in_i, u_fifo.in_q};
      have_written <= 1'b1;
    end
  end

  // count the samples offered while the core is in reset
  int unsigned offered_in_reset = 0;
  logic        first_after_reset = 1'b0;

  always @(posedge clk_smp) begin
    if (!rst_core_n && rst_smp_n) begin
      offered_in_reset <= offered_in_reset + 1;
    end
  end

  always @(negedge rst_core_n) begin
    offered_in_reset = 0;
    first_after_reset = 1'b1;
  end

  always @(posedge clk_core) begin
    if (smp_valid_out && first_after_reset) begin
      first_after_reset <= 1'b0;
      if (rst_smp_n && u_fanout.gap != 8'hFF && int'(u_fanout.gap) + 4 < offered_in_reset) begin
        $display("FAIL first gap after a core reset %0d, %0d samples offered in reset", u_fanout.gap, offered_in_reset);
        errors <= errors + 1;
      end
    end
  end

  // check every read sample against its index
  always @(posedge clk_core or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      smp_reset_seen <= 1'b1;
    end else if (smp_valid_out) begin
      smp_reset_seen <= 1'b0;
    end
  end

  int         gaps_since_reset = 0;
  logic [7:0] data_last;
  logic       reset_seen_last;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      have_offset <= 1'b0;
      gaps_since_reset <= 0;
    end else begin
      if (smp_valid_out) begin
        reads <= reads + 1;
        drops_seen <= drops_seen + u_fanout.gap;
        gaps_since_reset <= gaps_since_reset + u_fanout.gap;
        data_last <= smp_data;
        reset_seen_last <= smp_reset_seen;
      end
      if (u_fanout.index_ready) begin
        if (!have_offset || reset_seen_last || u_fanout.gap == 8'hFF) begin
          offset <= data_last - u_fanout.index[7:0];
          have_offset <= 1'b1;
        end else if (data_last != 8'(u_fanout.index[7:0] + offset)) begin
          $display("FAIL sample %0d at index %0d, offset %0d", data_last, u_fanout.index, offset);
          errors <= errors + 1;
        end
        if (u_fanout.index_epoch) begin
          epoch_index_seen <= u_fanout.index;
        end
      end
      if (epoch_strobe && epoch_index != epoch_index_seen) begin
        $display("FAIL epoch index %0d, epoch sample at %0d", epoch_index, epoch_index_seen);
        errors <= errors + 1;
      end
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic pulse_epoch();
    @(negedge clk_core);
    epoch = 1'b1;
    @(negedge clk_core);
    epoch = 1'b0;
  endtask

  task automatic reset_core(input int wait_cycles);
    core_cycles(wait_cycles);
    $display("core reset alone at write pointer %0d, read pointer %0d", u_fifo.wr_bin, u_fifo.rd_bin);
    #1.3 rst_core_in_n = 1'b0;
    #200;
    rst_core_in_n = 1'b1;
  endtask

  task automatic reset_smp(input int wait_cycles);
    core_cycles(wait_cycles);
    $display("sample reset alone at write pointer %0d, read pointer %0d", u_fifo.wr_bin, u_fifo.rd_bin);
    #2.7 rst_smp_in_n = 1'b0;
    #200;
    rst_smp_in_n = 1'b1;
  endtask

  initial begin
    $display("fifo_tb: start");
    #100;
    rst_core_in_n = 1'b1;
    #37;
    rst_smp_in_n = 1'b1;
    core_cycles(500);
    if (drop_total > 16'd40) begin
      $display("FAIL %0d samples dropped after the start", drop_total);
      errors++;
    end

    $display("steady flow");
    repeat (20) begin
      core_cycles(200);
      pulse_epoch();
    end
    begin : steady
      logic [15:0] drops_before;
      drops_before = drop_total;
      core_cycles(3000);
      if (drop_total != drops_before) begin
        $display("FAIL %0d samples dropped in steady flow", drop_total - drops_before);
        errors++;
      end
    end

    $display("overflow");
    stall = 1'b1;
    core_cycles(400);
    stall = 1'b0;
    core_cycles(400);
    pulse_epoch();
    pulse_epoch();
    core_cycles(20);
    if (drop_total != 16'(drops_seen)) begin
      $display("FAIL SMP_DROPS %0d, the gaps add up to %0d", drop_total, drops_seen);
      errors++;
    end

    $display("long stop of the reader");
    stall = 1'b1;
    core_cycles(3000);
    stall = 1'b0;
    core_cycles(100);
    if (drop_total != 16'(drops_seen)) begin
      $display("FAIL SMP_DROPS %0d after a long stop, the gaps add up to %0d", drop_total, drops_seen);
      errors++;
    end

    $display("resets one at a time");
    for (int round = 0; round < 12; round++) begin
      if (round % 3 == 1) begin
        stall = 1'b1;
      end
      reset_core(37 + 13 * round);
      stall = 1'b0;
      core_cycles(150);
      pulse_epoch();
      if (round % 3 != 1 && drop_total != 16'(gaps_since_reset)) begin
        $display("FAIL SMP_DROPS %0d after a core reset, the gaps add up to %0d", drop_total, gaps_since_reset);
        errors++;
      end
      if (round % 3 == 2) begin
        stall = 1'b1;
      end
      reset_smp(41 + 11 * round);
      stall = 1'b0;
      core_cycles(150);
      pulse_epoch();
    end

    $display("both resets together");
    core_cycles(77);
    rst_core_in_n = 1'b0;
    #3 rst_smp_in_n = 1'b0;
    #220;
    rst_smp_in_n = 1'b1;
    #5 rst_core_in_n = 1'b1;
    core_cycles(400);
    pulse_epoch();
    core_cycles(50);

    $display("fifo_tb: %0d writes, %0d reads, %0d drops counted", writes, reads, drops_seen);
    if (reads < 3000) begin
      $display("FAIL only %0d reads", reads);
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
