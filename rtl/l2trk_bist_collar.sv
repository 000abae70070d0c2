// Memory BIST collar

module l2trk_bist_collar #(
  parameter int WORDS = 256,
  parameter int WIDTH = 64,
  parameter int ADDR_W = $clog2(WORDS)
) (
  input  logic              clk,
  input  logic              rst_n,

  // functional request
  input  logic              req,
  input  logic              write,

  // broadcast from the BIST controller
  input  logic              bist_en,
  input  logic [1:0]        bist_op,
  input  logic [7:0]        bist_addr,
  input  logic [1:0]        bist_pattern,
  input  logic              bist_clear,

  // macro side
  output logic              mem_en,
  output logic              mem_write,
  output logic              mem_read,
  output logic              mem_bist_sel,
  output logic              mem_bist_en,
  output logic              mem_bist_write,
  output logic              mem_bist_read,
  output logic [ADDR_W-1:0] mem_bist_addr,
  output logic [WIDTH-1:0]  mem_bist_data,
  input  logic [WIDTH-1:0]  read_data,

  output logic              bist_fail
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;

  logic             bist_sel;
  logic             bist_sel_last;
  logic             bist_ready;
  logic             in_range;
  logic             bist_access;
  logic [1:0]       compare_pipe;
  logic [1:0]       pattern_pipe [2];
  logic [WIDTH-1:0] expected;

  // delay the select so that the functional enable is low one cycle either side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_sel <= 1'b0;
      bist_sel_last <= 1'b0;
    end else begin
      bist_sel <= bist_en;
      bist_sel_last <= bist_sel;
    end
  end

  assign mem_bist_sel = bist_sel;
  assign bist_ready = bist_en & bist_sel & bist_sel_last;

  // functional port
  assign mem_en = req & ~bist_en & ~bist_sel & ~bist_sel_last;
  assign mem_write = mem_en & write;
  assign mem_read = mem_en & ~write;

  // BIST port
  assign in_range = (WORDS >= 256) || (bist_addr < 8'(WORDS));
  assign bist_access = bist_ready & in_range & ((bist_op == OP_WRITE) | (bist_op == OP_READ));
  assign mem_bist_en = bist_access;
  assign mem_bist_write = bist_access & (bist_op == OP_WRITE);
  assign mem_bist_read = bist_access & (bist_op == OP_READ);
  assign mem_bist_addr = bist_addr[ADDR_W-1:0];

  // expand the data background
  function automatic logic [WIDTH-1:0] background(input logic [1:0] pattern);
    logic [WIDTH-1:0] word;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      case (pattern)
        2'd0: word[bit_index] = 1'b0;
        2'd1: word[bit_index] = 1'b1;
        2'd2: word[bit_index] = bit_index[0];
        default: word[bit_index] = ~bit_index[0];
      endcase
    end
    return word;
  endfunction

  assign mem_bist_data = background(bist_pattern);

  // compare two cycles after the read, once the data is registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pipe <= 2'b00;
      pattern_pipe[0] <= 2'd0;
      pattern_pipe[1] <= 2'd0;
    end else begin
      compare_pipe <= {compare_pipe[0], mem_bist_read};
      pattern_pipe[0] <= bist_pattern;
      pattern_pipe[1] <= pattern_pipe[0];
    end
  end

  assign expected = background(pattern_pipe[1]);

  // keep a sticky fail bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_pipe[1] && (read_data != expected)) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
