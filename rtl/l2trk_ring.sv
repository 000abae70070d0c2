// Register ring node and core register bus

module l2trk_ring
  import l2trk_pkg::*;
(
  // ring side
  input  logic                   clk_ring,
  input  logic                   rst_ring_n,
  input  logic [7:0]             ring_rx_data,
  input  logic                   ring_rx_sof,
  output logic [7:0]             ring_tx_data,
  output logic                   ring_tx_sof,

  // core side
  input  logic                   clk_core,
  input  logic                   rst_core_n,

  // bank register bus
  output logic [11:0]            cfg_addr,
  output logic [31:0]            cfg_wdata,
  output logic [BANKS-1:0]       cfg_write,
  output logic [BANKS-1:0]       cfg_read,
  input  logic [BANKS-1:0][31:0] cfg_rdata,
  input  logic [BANKS-1:0]       cfg_rvalid,

  // top registers
  output logic                   out_enable,
  output logic                   bist_start,
  input  logic [16:0]            bist_status,
  output logic                   pause_write,
  output logic [PAUSE_W-1:0]     pause_cycles,
  input  logic [PAUSE_W-1:0]     pause_left,
  input  logic [15:0]            smp_drops,
  input  logic [15:0]            rec_drops,
  input  logic [15:0]            aid_rejects,
  input  logic [15:0]            epoch_count,

  input  logic                   scan_en
);

  localparam int FRAME_BYTES = 24;
  localparam int LAST_REQUEST_BYTE = 7;
  localparam int STATUS_BYTE = 19;
  localparam int BUS_TIMEOUT = 32;

  localparam logic [1:0] STATUS_NONE = 2'd0;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_TIMEOUT = 2'd2;

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_DECODE,
    BUS_WAIT,
    BUS_ACK
  } bus_state_t;

  // ring side
  logic [7:0]  rx_data;
  logic        rx_sof;
  logic [4:0]  position;
  logic [4:0]  last_position;
  logic        execute;
  logic        capture;
  logic        capture_clk;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        request;
  logic        ack_seen;
  logic        response_valid;
  logic [7:0]  response_byte;
  logic [7:0]  tx_next;

  // core side
  bus_state_t  bus_state;
  logic        request_seen;
  logic        request_last;
  logic        start;
  logic        ack;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic [5:0]  timer;
  logic [3:0]  target;
  logic        target_bank;
  logic [BANKS-1:0] bank_select;
  logic        bank_answer;
  logic [BANKS-1:0] bank_late;
  logic [31:0] top_rdata;
  logic [31:0] bank_rdata;
  logic [1:0]  response_status;
  logic [31:0] response_rdata;

  // take the ring bytes at the port
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      rx_data <= '0;
      rx_sof <= 1'b0;
    end else begin
      rx_data <= ring_rx_data;
      rx_sof <= ring_rx_sof;
    end
  end

  // track the byte position, FRAME_BYTES meaning between frames
  assign position = rx_sof ? 5'd0 : last_position;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      last_position <= 5'(FRAME_BYTES);
    end else if (position != 5'(FRAME_BYTES)) begin
      last_position <= position + 5'd1;
    end
  end

  // execute frames that arrive with hop count 0
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      execute <= 1'b0;
    end else if (position == 5'd0) begin
      execute <= (rx_data == 8'd0);
    end
  end

  // capture command, address and write data
  assign capture = execute && position >= 5'd1 && position <= 5'(LAST_REQUEST_BYTE);

  l2trk_clkgate u_capture_gate (
    .clk     (clk_ring),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    case (position)
      5'd1: request_write <= rx_data[0];
      5'd2: request_addr[15:8] <= rx_data;
      5'd3: request_addr[7:0] <= rx_data;
      5'd4: request_wdata[31:24] <= rx_data;
      5'd5: request_wdata[23:16] <= rx_data;
      5'd6: request_wdata[15:8] <= rx_data;
      default: request_wdata[7:0] <= rx_data;
    endcase
  end

  // hand the request to the core side and wait for its answer
  l2trk_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (ack),
    .q     (ack_seen)
  );

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      request <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      if (position == 5'd0) begin
        response_valid <= 1'b0;
      end else if (request && ack_seen && position < 5'(STATUS_BYTE)) begin
        response_valid <= 1'b1;
      end

      if (execute && position == 5'(LAST_REQUEST_BYTE) && !ack_seen) begin
        request <= 1'b1;
      end else if (ack_seen || position == 5'(STATUS_BYTE)) begin
        request <= 1'b0;
      end
    end
  end

  // replace the status and read data of an executed frame
  always_comb begin
    case (position)
      5'd20: response_byte = response_rdata[31:24];
      5'd21: response_byte = response_rdata[23:16];
      5'd22: response_byte = response_rdata[15:8];
      default: response_byte = response_rdata[7:0];
    endcase
  end

  always_comb begin
    tx_next = rx_data;
    if (position == 5'd0) begin
      tx_next = rx_data - 8'd1;
    end else if (execute && position == 5'(STATUS_BYTE)) begin
      tx_next = response_valid ? {6'd0, response_status} : {6'd0, STATUS_TIMEOUT};
    end else if (execute && position > 5'(STATUS_BYTE) && position < 5'(FRAME_BYTES)) begin
      tx_next = response_valid ? response_byte : 8'd0;
    end
  end

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_tx_data <= '0;
      ring_tx_sof <= 1'b0;
    end else begin
      ring_tx_data <= tx_next;
      ring_tx_sof <= rx_sof;
    end
  end

  // see the request in the core clock
  // The synchronizer resets high, so that a request still raised across a
  // core reset is never executed a second time.
  l2trk_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_last <= 1'b1;
    end else begin
      request_last <= request_seen;
    end
  end

  assign start = request_seen & ~request_last & (bus_state == BUS_IDLE);

  // hold the request for the bus
  always_ff @(posedge clk_core) begin
    if (start) begin
      bus_write <= request_write;
      bus_addr <= request_addr;
      bus_wdata <= request_wdata;
    end
  end

  assign target = bus_addr[15:12];
  assign target_bank = (target >= 4'd1) && (target <= 4'(BANKS));

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_select[bank] = (target == 4'(bank + 1));
    end
  end

  // read the top registers
  always_comb begin
    top_rdata = '0;
    if (bus_addr[11:0] == 12'h000) begin
      top_rdata = {16'h4C32, 8'h00, 8'(LANES)};
    end else if (bus_addr[11:0] == 12'h001) begin
      top_rdata = {31'd0, out_enable};
    end else if (bus_addr[11:0] == 12'h002) begin
      top_rdata = {15'd0, bist_status};
    end else if (bus_addr[11:0] == 12'h003) begin
      top_rdata = {16'd0, smp_drops};
    end else if (bus_addr[11:0] == 12'h004) begin
      top_rdata = {16'd0, rec_drops};
    end else if (bus_addr[11:0] == 12'h005) begin
      top_rdata = {16'd0, aid_rejects};
    end else if (bus_addr[11:0] == 12'h006) begin
      top_rdata = {16'd0, epoch_count};
    end else if (bus_addr[11:0] == 12'h007) begin
      top_rdata = 32'(pause_left);
    end
  end

  always_comb begin
    bank_rdata = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_rdata = bank_rdata | (cfg_rdata[bank] & {32{cfg_rvalid[bank] & bank_select[bank]}});
    end
  end

  // The answer of the bank that the request went to. A bank request that
  // has timed out stays in progress in its bank until its late answer
  // comes, and the bus starts no request to that bank meanwhile, so that no
  // request overwrites the bank's request registers or takes another's
  // answer.
  assign bank_answer = |(cfg_rvalid & bank_select);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bank_late <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bus_state == BUS_WAIT && bank_select[bank] && !bank_answer && timer == 6'(BUS_TIMEOUT - 1)) begin
          bank_late[bank] <= 1'b1;
        end else if (cfg_rvalid[bank]) begin
          bank_late[bank] <= 1'b0;
        end
      end
    end
  end

  // run the request on the bus
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bus_state <= BUS_IDLE;
      ack <= 1'b0;
      timer <= '0;
      cfg_write <= '0;
      cfg_read <= '0;
      out_enable <= 1'b1;
      bist_start <= 1'b0;
      pause_write <= 1'b0;
    end else begin
      cfg_write <= '0;
      cfg_read <= '0;
      bist_start <= 1'b0;
      pause_write <= 1'b0;
      case (bus_state)
        BUS_IDLE: begin
          if (start) begin
            bus_state <= BUS_DECODE;
          end
        end
        BUS_DECODE: begin
          if (target_bank && |(bank_late & bank_select)) begin
            ack <= 1'b1;
            bus_state <= BUS_ACK;
          end else if (target_bank) begin
            cfg_write <= bank_select & {BANKS{bus_write}};
            cfg_read <= bank_select & {BANKS{~bus_write}};
            timer <= '0;
            bus_state <= BUS_WAIT;
          end else begin
            if (bus_write && target == 4'd0 && bus_addr[11:0] == 12'h001) begin
              out_enable <= bus_wdata[0];
              bist_start <= bus_wdata[1];
            end
            if (bus_write && target == 4'd0 && bus_addr[11:0] == 12'h007) begin
              pause_write <= 1'b1;
            end
            ack <= 1'b1;
            bus_state <= BUS_ACK;
          end
        end
        BUS_WAIT: begin
          timer <= timer + 6'd1;
          if (bank_answer || timer == 6'(BUS_TIMEOUT - 1)) begin
            ack <= 1'b1;
            bus_state <= BUS_ACK;
          end
        end
        default: begin
          if (!request_seen) begin
            ack <= 1'b0;
            bus_state <= BUS_IDLE;
          end
        end
      endcase
    end
  end

  // hold the answer for the ring side
  always_ff @(posedge clk_core) begin
    if (bus_state == BUS_DECODE && target_bank) begin
      // no answer yet; a request that is not started, while an earlier
      // one to its bank is late, keeps it
      response_status <= STATUS_NONE;
      response_rdata <= 32'd0;
    end else if (bus_state == BUS_DECODE) begin
      response_status <= STATUS_DONE;
      response_rdata <= (target == 4'd0 && !bus_write) ? top_rdata : 32'd0;
    end else if (bus_state == BUS_WAIT && bank_answer) begin
      response_status <= STATUS_DONE;
      response_rdata <= bank_rdata;
    end else if (bus_state == BUS_WAIT && timer == 6'(BUS_TIMEOUT - 1)) begin
      response_status <= STATUS_TIMEOUT;
      response_rdata <= 32'd0;
    end
  end

  assign cfg_addr = bus_addr[11:0];
  assign cfg_wdata = bus_wdata;

  // the write data stays in place until the next request starts
  assign pause_cycles = bus_wdata[PAUSE_W-1:0];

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

  // check one bank request at a time
  always_ff @(posedge clk_core) begin
    if (checks_on && |(cfg_write | cfg_read)) begin
      assert ($onehot(cfg_write | cfg_read)) else $error("register request to more than one bank");
    end
  end

endmodule
