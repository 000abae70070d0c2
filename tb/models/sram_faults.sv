// SRAM macros with fault injection

module sram_fault_shell #(
  parameter int ADDR_W = 8,
  parameter int WIDTH = 64
) (
  input  logic              A_CLK,
  input  logic              A_MEN,
  input  logic              A_WEN,
  input  logic              A_REN,
  input  logic [ADDR_W-1:0] A_ADDR,
  input  logic [WIDTH-1:0]  A_DIN,
  input  logic              A_DLY,
  output logic [WIDTH-1:0]  A_DOUT,
  input  logic [WIDTH-1:0]  A_BM,
  input  logic              A_BIST_CLK,
  input  logic              A_BIST_EN,
  input  logic              A_BIST_MEN,
  input  logic              A_BIST_WEN,
  input  logic              A_BIST_REN,
  input  logic [ADDR_W-1:0] A_BIST_ADDR,
  input  logic [WIDTH-1:0]  A_BIST_DIN,
  input  logic [WIDTH-1:0]  A_BIST_BM
);

  typedef enum {FAULT_NONE, FAULT_STUCK0, FAULT_STUCK1, FAULT_ALIAS} fault_t;

  fault_t            fault = FAULT_NONE;
  int                fault_word = 0;
  int                fault_bit = 0;
  int                fault_to = 0;
  logic [ADDR_W-1:0] core_addr;
  logic [ADDR_W-1:0] core_bist_addr;
  logic [WIDTH-1:0]  core_dout;
  logic              clock;
  logic [ADDR_W-1:0] read_addr;
  logic              read_stuck;

  // true when every dot-separated part of the place is in the path
  function automatic bit place_matches(input string path, input string place);
    int first = 0;
    for (int k = 0; k <= place.len(); k++) begin
      if (k == place.len() || place[k] == ".") begin
        string part = place.substr(first, k - 1);
        bit found = 0;
        if (k == first) return 0;
        for (int start = 0; start + part.len() <= path.len(); start++) begin
          if (path.substr(start, start + part.len() - 1) == part) found = 1;
        end
        if (!found) return 0;
        first = k + 1;
      end
    end
    return 1;
  endfunction

  // Take the fault from the plusargs when +sram_fault_at names this instance.
  // The kinds are stuck0 and stuck1 (bit +sram_fault_bit of word
  // +sram_fault_word) and alias (that word decoded as +sram_fault_to).
  initial begin
    string kind;
    string place;
    string path;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", kind) && $value$plusargs("sram_fault_at=%s", place)
        && place_matches(path, place)) begin
      if (!$value$plusargs("sram_fault_word=%d", fault_word)) fault_word = 0;
      if (!$value$plusargs("sram_fault_bit=%d", fault_bit)) fault_bit = 0;
      if (!$value$plusargs("sram_fault_to=%d", fault_to)) fault_to = 0;
      case (kind)
        "stuck0": fault = FAULT_STUCK0;
        "stuck1": fault = FAULT_STUCK1;
        "alias":  fault = FAULT_ALIAS;
        default:  $fatal(1, "sram fault: unknown kind %s", kind);
      endcase
      if (fault_word < 0 || fault_word >= 2 ** ADDR_W || fault_to < 0 || fault_to >= 2 ** ADDR_W
          || fault_bit < 0 || fault_bit >= WIDTH || (fault == FAULT_ALIAS && fault_to == fault_word)) begin
        $fatal(1, "sram fault: word %0d, bit %0d and word %0d make no fault of a %0dx%0d SRAM in %s",
               fault_word, fault_bit, fault_to, 2 ** ADDR_W, WIDTH, path);
      end
      if (fault == FAULT_ALIAS) begin
        $display("sram fault: word %0d decoded as word %0d in %s", fault_word, fault_to, path);
      end else begin
        $display("sram fault: word %0d bit %0d stuck at %0d in %s", fault_word, fault_bit,
                 fault == FAULT_STUCK1, path);
      end
    end
  end

  // Decode the faulty word as the other one on both ports, so a write to it
  // lands in the other word and a read of it returns the other word.
  always_comb begin
    core_addr = A_ADDR;
    core_bist_addr = A_BIST_ADDR;
    if (fault == FAULT_ALIAS) begin
      if (A_ADDR == ADDR_W'(fault_word)) core_addr = ADDR_W'(fault_to);
      if (A_BIST_ADDR == ADDR_W'(fault_word)) core_bist_addr = ADDR_W'(fault_to);
    end
  end

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (WIDTH),
    .P_ADDR_WIDTH (ADDR_W)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (core_addr),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (core_bist_addr),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // Track the word behind the output as the core does, and hold the stuck bit
  // of that word at its value whatever was written.
  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;

  always @(posedge clock) begin
    if (A_BIST_EN ? (A_BIST_MEN && A_BIST_REN) : (A_MEN && A_REN)) begin
      read_addr <= A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    end
  end

  assign read_stuck = (fault == FAULT_STUCK0 || fault == FAULT_STUCK1) && (read_addr == ADDR_W'(fault_word));

  always_comb begin
    A_DOUT = core_dout;
    if (read_stuck) A_DOUT[fault_bit] = (fault == FAULT_STUCK1);
  end

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN, A_BM,
  output logic [63:0] A_DOUT,
  input  logic        A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN, A_BIST_BM
);
  sram_fault_shell #(.ADDR_W (8), .WIDTH (64)) u_shell (.*);
endmodule

module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  logic        A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN, A_BM,
  output logic [15:0] A_DOUT,
  input  logic        A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN, A_BIST_BM
);
  sram_fault_shell #(.ADDR_W (8), .WIDTH (16)) u_shell (.*);
endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic        A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  logic [5:0]  A_ADDR,
  input  logic [63:0] A_DIN, A_BM,
  output logic [63:0] A_DOUT,
  input  logic        A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  logic [5:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN, A_BIST_BM
);
  sram_fault_shell #(.ADDR_W (6), .WIDTH (64)) u_shell (.*);
endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN, A_BM,
  output logic [31:0] A_DOUT,
  input  logic        A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN, A_BIST_BM
);
  sram_fault_shell #(.ADDR_W (8), .WIDTH (32)) u_shell (.*);
endmodule
