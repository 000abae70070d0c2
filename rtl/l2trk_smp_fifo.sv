// Sample FIFO

module l2trk_smp_fifo
  import l2trk_pkg::*;
(
  // write side
  // Each side samples the other side's reset as data, on purpose.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [3:0]  smp_i,
  input  logic [3:0]  smp_q,
  input  logic        smp_valid,

  // read side
  input  logic        clk_core,
  input  logic        rst_core_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        pop,
  output logic        empty,
  output logic [15:0] entry,

  input  logic        scan_en
);

  localparam int DEPTH = 16;
  localparam int PTR_W = 5;

  // write side state
  logic [3:0]       in_i;
  logic [3:0]       in_q;
  logic             in_valid;
  logic             core_live;
  logic [PTR_W-1:0] wr_bin;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] rd_gray_seen;
  logic [7:0]       gap;
  logic             full;
  logic             accept;
  logic [PTR_W-1:0] wr_bin_next;
  logic             core_live_last;

  // read side state
  logic             smp_live;
  logic [PTR_W-1:0] rd_bin;
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] wr_gray_seen;
  logic [PTR_W-1:0] rd_bin_next;

  // storage
  logic [15:0]      store [DEPTH];
  logic [DEPTH-1:0] store_clk;

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int b = 6; b >= 0; b--) begin
      binary[b] = binary[b+1] ^ gray[b];
    end
    return binary;
  endfunction

  // take the samples at the port
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk_smp) begin
    in_i <= smp_i;
    in_q <= smp_q;
  end

  // see the core reset and the read pointer
  l2trk_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_core_live_sync (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (rst_core_n),
    .q     (core_live)
  );

  for (genvar b = 0; b < PTR_W; b++) begin : g_rd_gray_sync
    l2trk_sync #(
      .STAGES      (3),
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (clk_smp),
      .rst_n (rst_smp_n),
      .d     (rd_gray[b]),
      .q     (rd_gray_seen[b])
    );
  end

  // write when there is room and both sides run
  assign full = (wr_gray == {~rd_gray_seen[PTR_W-1:PTR_W-2], rd_gray_seen[PTR_W-3:0]});
  assign accept = in_valid & core_live & ~full;
  assign wr_bin_next = wr_bin + PTR_W'(1);

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (!core_live) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (accept) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // count dropped samples into the next entry, from zero at the start of a core reset
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      core_live_last <= 1'b0;
    end else begin
      core_live_last <= core_live;
    end
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      gap <= '0;
    end else if (accept) begin
      gap <= '0;
    end else if (core_live_last && !core_live) begin
      gap <= {7'd0, in_valid};
    end else if (in_valid && gap != 8'hFF) begin
      gap <= gap + 8'd1;
    end
  end

  // store the entry behind its own clock gate
  for (genvar e = 0; e < DEPTH; e++) begin : g_store
    l2trk_clkgate u_gate (
      .clk     (clk_smp),
      .enable  (accept && wr_bin[3:0] == 4'(e)),
      .scan_en (scan_en),
      .gclk    (store_clk[e])
    );

    logic [15:0] word;

    always_ff @(posedge store_clk[e]) begin
      word <= {in_i, in_q, gap};
    end

    assign store[e] = word;
  end

  // see the sample reset and the write pointer
  l2trk_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_smp_live_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_smp_n),
    .q     (smp_live)
  );

  for (genvar b = 0; b < PTR_W; b++) begin : g_wr_gray_sync
    l2trk_sync #(
      .STAGES      (3),
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (clk_core),
      .rst_n (rst_core_n),
      .d     (wr_gray[b]),
      .q     (wr_gray_seen[b])
    );
  end

  // read while both sides run
  assign empty = ~smp_live | (rd_gray == wr_gray_seen);
  assign entry = store[rd_bin[3:0]];
  assign rd_bin_next = rd_bin + PTR_W'(1);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (!smp_live) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (pop && !empty) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // start the checks one cycle after the first reset
  // The start values keep the assertions quiet while a simulation runs from a
  // random or unknown state. Only the assertions read these flags, so
  // synthesis drops them.
  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reset_seen <= 1'b1;
      checks_on <= 1'b0;
    end else begin
      checks_on <= reset_seen;
    end
  end

  // check that the FIFO never holds more than its depth
  always_ff @(posedge clk_core) begin
    if (checks_on && pop && !empty) begin
      assert (PTR_W'(gray_to_binary(8'(wr_gray_seen))) - rd_bin <= PTR_W'(DEPTH))
        else $error("sample FIFO holds more than its depth");
    end
  end

endmodule
