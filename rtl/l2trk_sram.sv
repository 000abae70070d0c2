// Single-port SRAM with BIST collar

module l2trk_sram #(
  parameter int WORDS = 256,
  parameter int WIDTH = 64,
  parameter int ADDR_W = $clog2(WORDS)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // functional port, read data registered two cycles after the request
  input  logic              req,
  input  logic              write,
  input  logic [ADDR_W-1:0] addr,
  input  logic [WIDTH-1:0]  wdata,
  input  logic [WIDTH-1:0]  wmask,
  output logic [WIDTH-1:0]  rdata,
  output logic              rvalid,

  // BIST broadcast
  input  logic              bist_en,
  input  logic [1:0]        bist_op,
  input  logic [7:0]        bist_addr,
  input  logic [1:0]        bist_pattern,
  input  logic              bist_clear,
  output logic              bist_fail
);

  logic              mem_en;
  logic              mem_write;
  logic              mem_read;
  logic              mem_bist_sel;
  logic              mem_bist_en;
  logic              mem_bist_write;
  logic              mem_bist_read;
  logic [ADDR_W-1:0] mem_bist_addr;
  logic [WIDTH-1:0]  mem_bist_data;
  logic [WIDTH-1:0]  mem_dout;
  logic              read_issued;
  logic              func_read_issued;
  logic              clk_read;

  l2trk_bist_collar #(
    .WORDS (WORDS),
    .WIDTH (WIDTH)
  ) u_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .req            (req),
    .write          (write),
    .bist_en        (bist_en),
    .bist_op        (bist_op),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_clear     (bist_clear),
    .mem_en         (mem_en),
    .mem_write      (mem_write),
    .mem_read       (mem_read),
    .mem_bist_sel   (mem_bist_sel),
    .mem_bist_en    (mem_bist_en),
    .mem_bist_write (mem_bist_write),
    .mem_bist_read  (mem_bist_read),
    .mem_bist_addr  (mem_bist_addr),
    .mem_bist_data  (mem_bist_data),
    .read_data      (rdata),
    .bist_fail      (bist_fail)
  );

  // select the kit macro
  generate
    if (WORDS == 256 && WIDTH == 64) begin : g_256x64
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK (clk), .A_MEN (mem_en), .A_WEN (mem_write), .A_REN (mem_read),
        .A_ADDR (addr), .A_DIN (wdata), .A_DLY (1'b1), .A_DOUT (mem_dout), .A_BM (wmask),
        .A_BIST_CLK (clk), .A_BIST_EN (mem_bist_sel), .A_BIST_MEN (mem_bist_en),
        .A_BIST_WEN (mem_bist_write), .A_BIST_REN (mem_bist_read), .A_BIST_ADDR (mem_bist_addr),
        .A_BIST_DIN (mem_bist_data), .A_BIST_BM ({WIDTH{1'b1}})
      );
    end else if (WORDS == 256 && WIDTH == 32) begin : g_256x32
      RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK (clk), .A_MEN (mem_en), .A_WEN (mem_write), .A_REN (mem_read),
        .A_ADDR (addr), .A_DIN (wdata), .A_DLY (1'b1), .A_DOUT (mem_dout), .A_BM (wmask),
        .A_BIST_CLK (clk), .A_BIST_EN (mem_bist_sel), .A_BIST_MEN (mem_bist_en),
        .A_BIST_WEN (mem_bist_write), .A_BIST_REN (mem_bist_read), .A_BIST_ADDR (mem_bist_addr),
        .A_BIST_DIN (mem_bist_data), .A_BIST_BM ({WIDTH{1'b1}})
      );
    end else if (WORDS == 256 && WIDTH == 16) begin : g_256x16
      RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
        .A_CLK (clk), .A_MEN (mem_en), .A_WEN (mem_write), .A_REN (mem_read),
        .A_ADDR (addr), .A_DIN (wdata), .A_DLY (1'b1), .A_DOUT (mem_dout), .A_BM (wmask),
        .A_BIST_CLK (clk), .A_BIST_EN (mem_bist_sel), .A_BIST_MEN (mem_bist_en),
        .A_BIST_WEN (mem_bist_write), .A_BIST_REN (mem_bist_read), .A_BIST_ADDR (mem_bist_addr),
        .A_BIST_DIN (mem_bist_data), .A_BIST_BM ({WIDTH{1'b1}})
      );
    end else begin : g_64x64
      RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK (clk), .A_MEN (mem_en), .A_WEN (mem_write), .A_REN (mem_read),
        .A_ADDR (addr), .A_DIN (wdata), .A_DLY (1'b1), .A_DOUT (mem_dout), .A_BM (wmask),
        .A_BIST_CLK (clk), .A_BIST_EN (mem_bist_sel), .A_BIST_MEN (mem_bist_en),
        .A_BIST_WEN (mem_bist_write), .A_BIST_REN (mem_bist_read), .A_BIST_ADDR (mem_bist_addr),
        .A_BIST_DIN (mem_bist_data), .A_BIST_BM ({WIDTH{1'b1}})
      );
    end
  endgenerate

  // register the read data beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      func_read_issued <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      read_issued <= mem_read | mem_bist_read;
      func_read_issued <= mem_read;
      rvalid <= func_read_issued;
    end
  end

  // Clock the read register only after a read, so that the macro's output
  // goes straight to the flops. The read is the slowest path of the block.
  l2trk_clkgate u_read_gate (
    .clk     (clk),
    .enable  (read_issued),
    .scan_en (scan_en),
    .gclk    (clk_read)
  );

  always_ff @(posedge clk_read) begin
    rdata <= mem_dout;
  end

endmodule
