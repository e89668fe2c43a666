// Register port and shadow registers

module register_block (
  input  logic        clk,
  input  logic        rst_n,

  // Host port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Shadow configuration
  output logic [3:0]  carrier_enable,
  output logic [15:0] code_enable,
  output logic [15:0] hrnti,
  output logic [7:0]  threshold,
  output logic [14:0] metric_floor,

  // Snapshot transfer
  output logic        apply_write,
  output logic        apply_request,
  input  logic        apply_taken,
  input  logic        transfer_busy,

  // Status from the core
  input  logic        status_configured,
  input  logic [15:0] status_detect_count,
  input  logic [15:0] status_crc_ok_count,
  input  logic [15:0] status_crc_fail_count
);

  localparam logic [13:0] ADDR_ID             = 14'h0000;
  localparam logic [13:0] ADDR_CARRIER_EN     = 14'h0001;
  localparam logic [13:0] ADDR_CODE_EN        = 14'h0002;
  localparam logic [13:0] ADDR_HRNTI          = 14'h0003;
  localparam logic [13:0] ADDR_THRESHOLD      = 14'h0004;
  localparam logic [13:0] ADDR_FLOOR          = 14'h0005;
  localparam logic [13:0] ADDR_APPLY          = 14'h0006;
  localparam logic [13:0] ADDR_STATUS         = 14'h0007;
  localparam logic [13:0] ADDR_COUNT_DETECT   = 14'h0008;
  localparam logic [13:0] ADDR_COUNT_CRC_OK   = 14'h0009;
  localparam logic [13:0] ADDR_COUNT_CRC_FAIL = 14'h000A;

  localparam logic [31:0] ID_VALUE = 32'h5343_4431;

  logic        start;
  logic        commit;
  logic        write_held;
  logic [13:0] word_held;
  logic [15:0] wdata_held;
  logic        apply_pending;
  logic [31:0] read_value;

  // Answer one cycle after the first sampled request
  assign start = reg_req & ~reg_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= start;
    end
  end

  // Hold the request for the write at the end of the transfer
  always_ff @(posedge clk) begin
    if (start) begin
      write_held <= reg_write;
      word_held <= reg_addr[15:2];
      wdata_held <= reg_wdata[15:0];
    end
  end

  assign commit = reg_ack & write_held;
  assign apply_write = commit & (word_held == ADDR_APPLY) & wdata_held[0];

  // Shadow registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carrier_enable <= 4'h0;
      code_enable <= 16'h0000;
      hrnti <= 16'h0000;
      threshold <= 8'h18;
      metric_floor <= 15'h0100;
    end else if (commit) begin
      if (word_held == ADDR_CARRIER_EN) begin
        carrier_enable <= wdata_held[3:0];
      end
      if (word_held == ADDR_CODE_EN) begin
        code_enable <= wdata_held[15:0];
      end
      if (word_held == ADDR_HRNTI) begin
        hrnti <= wdata_held[15:0];
      end
      if (word_held == ADDR_THRESHOLD) begin
        threshold <= wdata_held[7:0];
      end
      if (word_held == ADDR_FLOOR) begin
        metric_floor <= wdata_held[14:0];
      end
    end
  end

  // Queue an apply. A reset queues one as well, which sends the reset values.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_request <= 1'b1;
    end else if (apply_write) begin
      apply_request <= 1'b1;
    end else if (apply_taken) begin
      apply_request <= 1'b0;
    end
  end

  assign apply_pending = apply_request | transfer_busy;

  // Select the read word
  always_comb begin
    read_value = 32'h0000_0000;
    case (reg_addr[15:2])
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_CARRIER_EN:     read_value[3:0] = carrier_enable;
      ADDR_CODE_EN:        read_value[15:0] = code_enable;
      ADDR_HRNTI:          read_value[15:0] = hrnti;
      ADDR_THRESHOLD:      read_value[7:0] = threshold;
      ADDR_FLOOR:          read_value[14:0] = metric_floor;
      ADDR_APPLY:          read_value[0] = apply_pending;
      ADDR_STATUS:         read_value[1:0] = {status_configured, apply_pending};
      ADDR_COUNT_DETECT:   read_value[15:0] = status_detect_count;
      ADDR_COUNT_CRC_OK:   read_value[15:0] = status_crc_ok_count;
      ADDR_COUNT_CRC_FAIL: read_value[15:0] = status_crc_fail_count;
      default:             read_value = 32'h0000_0000;
    endcase
  end

  // Drive read data only in the acknowledge cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= 32'h0000_0000;
    end else if (start && !reg_write) begin
      reg_rdata <= read_value;
    end else begin
      reg_rdata <= 32'h0000_0000;
    end
  end

endmodule
