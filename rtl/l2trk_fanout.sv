// Sample fan-out and epoch tag

module l2trk_fanout
  import l2trk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // epoch strobe from the port
  input  logic        epoch,

  // tracking stopped for BIST
  input  logic        bist_stop,

  // sample FIFO read side
  input  logic        fifo_empty,
  input  logic [15:0] fifo_entry,
  output logic        fifo_pop,

  // sample bus to the bank taps
  output logic [7:0]  smp_data,
  output logic        smp_valid,
  output logic        smp_epoch,

  // epoch sample to the formatter
  output logic        epoch_strobe,
  output logic [31:0] epoch_index,
  output logic [7:0]  epoch_drops,
  output logic [15:0] epoch_count,

  // dropped samples in total
  output logic [15:0] drop_total
);

  logic        epoch_in;
  logic        epoch_pending;
  logic [1:0]  spacing;
  logic [7:0]  gap;
  logic [31:0] index_next;
  logic [31:0] index;
  logic        index_ready;
  logic        index_epoch;
  logic [7:0]  drop_sum;
  logic [8:0]  drop_sum_wide;
  logic [7:0]  drops_since_epoch;
  logic [16:0] drop_total_wide;

  // take the epoch strobe at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_in <= 1'b0;
    end else begin
      epoch_in <= epoch;
    end
  end

  // read one entry at most every three cycles
  assign fifo_pop = ~fifo_empty & (spacing == 2'd0) & ~bist_stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing <= 2'd0;
    end else if (fifo_pop) begin
      spacing <= 2'd2;
    end else if (spacing != 2'd0) begin
      spacing <= spacing - 2'd1;
    end
  end

  // remember epochs until the next read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_pending <= 1'b0;
    end else if (fifo_pop) begin
      epoch_pending <= 1'b0;
    end else if (epoch_in) begin
      epoch_pending <= 1'b1;
    end
  end

  // drive the sample bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_epoch <= 1'b0;
    end else begin
      smp_valid <= fifo_pop;
      smp_epoch <= fifo_pop & (epoch_pending | epoch_in);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      smp_data <= fifo_entry[15:8];
      gap <= fifo_entry[7:0];
    end
  end

  // index the sample, counting the dropped ones before it
  // The index takes two cycles, an add and then an increment, which the
  // three-cycle sample spacing allows.
  always_ff @(posedge clk) begin
    if (smp_valid) begin
      index <= index_next + 32'(gap);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_ready <= 1'b0;
      index_epoch <= 1'b0;
      index_next <= '0;
    end else begin
      index_ready <= smp_valid;
      index_epoch <= smp_valid & smp_epoch;
      if (index_ready) begin
        index_next <= index + 32'd1;
      end
    end
  end

  // sum the drops per epoch and in total
  assign drop_sum_wide = {1'b0, drops_since_epoch} + {1'b0, gap};
  assign drop_sum = drop_sum_wide[8] ? 8'hFF : drop_sum_wide[7:0];
  assign drop_total_wide = {1'b0, drop_total} + 17'(gap);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops_since_epoch <= '0;
      drop_total <= '0;
    end else if (smp_valid) begin
      drops_since_epoch <= smp_epoch ? 8'd0 : drop_sum;
      drop_total <= drop_total_wide[16] ? 16'hFFFF : drop_total_wide[15:0];
    end
  end

  // pass the epoch sample on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_strobe <= 1'b0;
      epoch_count <= '0;
    end else begin
      epoch_strobe <= index_epoch;
      if (index_epoch) begin
        epoch_count <= epoch_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (index_epoch) begin
      epoch_index <= index;
    end
    if (smp_valid && smp_epoch) begin
      epoch_drops <= drop_sum;
    end
  end

  // start the checks one cycle after the first reset
  // The start values keep the assertions quiet while a simulation runs from a
  // random or unknown state. Only the assertions read these flags, so
  // synthesis drops them.
  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      checks_on <= 1'b0;
    end else begin
      checks_on <= reset_seen;
    end
  end

  // check that each sample blocks the next two cycles
  always_ff @(posedge clk) begin
    if (checks_on && smp_valid) begin
      assert (spacing == 2'd2) else $error("samples closer than three cycles");
    end
  end

endmodule
