// HS-SCCH detector top level

module hsscch_detector #(
  parameter int DECODERS = 3
) (
  // Clocks and resets
  input  logic                          core_clk,
  input  logic                          reg_clk,
  input  logic                          core_rst_n,
  input  logic                          reg_rst_n,

  // Soft bits, carrier 0
  input  logic                          soft0_valid,
  output logic                          soft0_ready,
  input  logic [13:0]                   soft0_data,
  input  logic [1:0]                    soft0_code,
  input  logic                          soft0_part,

  // Soft bits, carrier 1
  input  logic                          soft1_valid,
  output logic                          soft1_ready,
  input  logic [13:0]                   soft1_data,
  input  logic [1:0]                    soft1_code,
  input  logic                          soft1_part,

  // Soft bits, carrier 2
  input  logic                          soft2_valid,
  output logic                          soft2_ready,
  input  logic [13:0]                   soft2_data,
  input  logic [1:0]                    soft2_code,
  input  logic                          soft2_part,

  // Soft bits, carrier 3
  input  logic                          soft3_valid,
  output logic                          soft3_ready,
  input  logic [13:0]                   soft3_data,
  input  logic [1:0]                    soft3_code,
  input  logic                          soft3_part,

  // Results
  output logic                          result_valid,
  input  logic                          result_ready,
  output logic [31:0]                   result_data,

  // Slot timing
  input  logic                          slot_strobe,

  // Register port
  input  logic                          reg_req,
  input  logic                          reg_write,
  input  logic [15:0]                   reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_ack,
  output logic [31:0]                   reg_rdata,

  // Scan
  input  logic                          scan_en,
  input  logic [4*DECODERS+3:0]         scan_in,
  output logic [4*DECODERS+3:0]         scan_out
);

  // Resets
  logic                          core_reset_n;
  logic [DECODERS-1:0]           decoder_reset_n;
  logic                          reg_reset_n;

  // Soft-bit ports by carrier
  logic [3:0]                    soft_valid;
  logic [3:0]                    soft_ready;
  logic [3:0][13:0]              soft_data;
  logic [3:0][1:0]               soft_code;
  logic [3:0]                    soft_part;
  logic                          slot_strobe_held;

  // Register side configuration
  logic [3:0]                    shadow_carrier_enable;
  logic [15:0]                   shadow_code_enable;
  logic [15:0]                   shadow_hrnti;
  logic [7:0]                    shadow_threshold;
  logic [14:0]                   shadow_floor;
  logic                          apply_write;
  logic                          apply_request;
  logic                          apply_taken;
  logic                          transfer_busy;
  logic                          status_configured;
  logic [15:0]                   status_detect_count;
  logic [15:0]                   status_crc_ok_count;
  logic [15:0]                   status_crc_fail_count;

  // Core side configuration
  logic [3:0]                    snapshot_carrier_enable;
  logic [15:0]                   snapshot_code_enable;
  logic [15:0]                   snapshot_hrnti;
  logic [7:0]                    snapshot_threshold;
  logic [14:0]                   snapshot_floor;
  logic                          snapshot_apply;
  logic                          latest_valid;
  logic [3:0]                    latest_carrier_enable;
  logic [15:0]                   latest_code_enable;

  // Carrier context
  logic [3:0]                    config_take;
  logic [3:0][3:0]               carrier_code_enable;
  logic [3:0][15:0]              carrier_hrnti;
  logic [3:0][7:0]               carrier_threshold;
  logic [3:0][14:0]              carrier_floor;
  logic [3:0]                    close_valid;
  logic [3:0][3:0]               close_complete;
  logic [3:0]                    decision_valid;
  logic                          decision_detected;
  logic [1:0]                    decision_code;
  logic [3:0][7:0]               part1_bits;
  logic [3:0]                    part2_close_request;
  logic [3:0][1:0]               part2_code;
  logic [3:0]                    part2_queued;

  // Bank writes and complete candidates
  logic [3:0]                    write_valid;
  logic [3:0]                    write_part;
  logic [3:0][5:0]               write_address;
  logic [3:0][20:0]              write_data;
  logic [3:0]                    write_grant;
  logic [7:0]                    bank_write_grant;
  logic [3:0]                    complete_valid;
  logic [3:0]                    complete_part;
  logic [3:0][1:0]               complete_code;

  // Bank access
  logic [7:0][DECODERS-1:0]      bank_request;
  logic [DECODERS-1:0][5:0]      bank_address;
  logic [7:0][DECODERS-1:0]      bank_grant;
  logic [7:0]                    bank_read_valid;
  logic [7:0][1:0]               bank_read_decoder;
  logic [7:0][20:0]              bank_read_data;

  // Decoder ports
  logic [DECODERS-1:0]           job_valid;
  logic [DECODERS-1:0]           job_ready;
  logic [DECODERS-1:0][2:0]      job_bank;
  logic [DECODERS-1:0][5:0]      job_base;
  logic [DECODERS-1:0][5:0]      job_steps;
  logic [DECODERS-1:0][4:0]      job_tag;
  logic [DECODERS-1:0]           fetch_valid;
  logic [DECODERS-1:0][2:0]      fetch_bank;
  logic [DECODERS-1:0][5:0]      fetch_addr;
  logic [DECODERS-1:0]           fetch_rvalid;
  logic [DECODERS-1:0][20:0]     fetch_rdata;
  logic [DECODERS-1:0]           report_valid;
  logic [DECODERS-1:0]           report_ready;
  logic [DECODERS-1:0][4:0]      report_tag;
  logic [DECODERS-1:0][15:0]     report_metric;
  logic [DECODERS-1:0][28:0]     report_bits;
  logic [DECODERS-1:0][3:0]      decoder_scan_out;

  // Reports and results
  logic                          part1_report_valid;
  logic                          part1_report_ready;
  logic                          part2_report_valid;
  logic                          part2_report_ready;
  logic [3:0]                    head_tag;
  logic [15:0]                   head_metric;
  logic [28:0]                   head_bits;
  logic                          part1_result_valid;
  logic                          part1_result_ready;
  logic [31:0]                   part1_result_data;
  logic [1:0]                    part1_result_carrier;
  logic                          part2_result_valid;
  logic                          part2_result_ready;
  logic [31:0]                   part2_result_data;
  logic [1:0]                    part2_result_carrier;
  logic [15:0]                   detect_count;
  logic [15:0]                   crc_ok_count;
  logic [15:0]                   crc_fail_count;

  // Synchronize the resets
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_reset_n)
  );

  // Give each decoder its own reset register beside it
  always_ff @(posedge core_clk) begin
    decoder_reset_n <= {DECODERS{core_reset_n}};
  end

  // Register the slot strobe
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      slot_strobe_held <= 1'b0;
    end else begin
      slot_strobe_held <= slot_strobe;
    end
  end

  // Scan chains are stitched in the flow
  assign scan_out = '0;

  // Register port and crossing
  register_block u_register_block (
    .clk                   (reg_clk),
    .rst_n                 (reg_reset_n),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .carrier_enable        (shadow_carrier_enable),
    .code_enable           (shadow_code_enable),
    .hrnti                 (shadow_hrnti),
    .threshold             (shadow_threshold),
    .metric_floor          (shadow_floor),
    .apply_write           (apply_write),
    .apply_request         (apply_request),
    .apply_taken           (apply_taken),
    .transfer_busy         (transfer_busy),
    .status_configured     (status_configured),
    .status_detect_count   (status_detect_count),
    .status_crc_ok_count   (status_crc_ok_count),
    .status_crc_fail_count (status_crc_fail_count)
  );

  config_sync u_config_sync (
    .reg_clk                 (reg_clk),
    .reg_rst_n               (reg_reset_n),
    .shadow_carrier_enable   (shadow_carrier_enable),
    .shadow_code_enable      (shadow_code_enable),
    .shadow_hrnti            (shadow_hrnti),
    .shadow_threshold        (shadow_threshold),
    .shadow_floor            (shadow_floor),
    .apply_write             (apply_write),
    .apply_request           (apply_request),
    .apply_taken             (apply_taken),
    .transfer_busy           (transfer_busy),
    .status_configured       (status_configured),
    .status_detect_count     (status_detect_count),
    .status_crc_ok_count     (status_crc_ok_count),
    .status_crc_fail_count   (status_crc_fail_count),
    .core_clk                (core_clk),
    .core_rst_n              (core_reset_n),
    .snapshot_carrier_enable (snapshot_carrier_enable),
    .snapshot_code_enable    (snapshot_code_enable),
    .snapshot_hrnti          (snapshot_hrnti),
    .snapshot_threshold      (snapshot_threshold),
    .snapshot_floor          (snapshot_floor),
    .snapshot_apply          (snapshot_apply),
    .detect_count            (detect_count),
    .crc_ok_count            (crc_ok_count),
    .crc_fail_count          (crc_fail_count)
  );

  config_store u_config_store (
    .clk                     (core_clk),
    .rst_n                   (core_reset_n),
    .apply                   (snapshot_apply),
    .snapshot_carrier_enable (snapshot_carrier_enable),
    .snapshot_code_enable    (snapshot_code_enable),
    .snapshot_hrnti          (snapshot_hrnti),
    .snapshot_threshold      (snapshot_threshold),
    .snapshot_floor          (snapshot_floor),
    .latest_valid            (latest_valid),
    .latest_carrier_enable   (latest_carrier_enable),
    .latest_code_enable      (latest_code_enable),
    .carrier_take            (config_take),
    .carrier_code_enable     (carrier_code_enable),
    .carrier_hrnti           (carrier_hrnti),
    .carrier_threshold       (carrier_threshold),
    .carrier_floor           (carrier_floor)
  );

  // Soft-bit input units
  assign soft_valid[0] = soft0_valid;
  assign soft_data[0] = soft0_data;
  assign soft_code[0] = soft0_code;
  assign soft_part[0] = soft0_part;
  assign soft0_ready = soft_ready[0];
  assign soft_valid[1] = soft1_valid;
  assign soft_data[1] = soft1_data;
  assign soft_code[1] = soft1_code;
  assign soft_part[1] = soft1_part;
  assign soft1_ready = soft_ready[1];
  assign soft_valid[2] = soft2_valid;
  assign soft_data[2] = soft2_data;
  assign soft_code[2] = soft2_code;
  assign soft_part[2] = soft2_part;
  assign soft2_ready = soft_ready[2];
  assign soft_valid[3] = soft3_valid;
  assign soft_data[3] = soft3_data;
  assign soft_code[3] = soft3_code;
  assign soft_part[3] = soft3_part;
  assign soft3_ready = soft_ready[3];

  for (genvar c = 0; c < 4; c++) begin : g_carrier
    input_unit u_input_unit (
      .clk                   (core_clk),
      .rst_n                 (core_reset_n),
      .soft_valid            (soft_valid[c]),
      .soft_ready            (soft_ready[c]),
      .soft_data             (soft_data[c]),
      .soft_code             (soft_code[c]),
      .soft_part             (soft_part[c]),
      .slot_strobe           (slot_strobe_held),
      .latest_valid          (latest_valid),
      .latest_carrier_enable (latest_carrier_enable[c]),
      .latest_code_enable    (latest_code_enable[4*c+3:4*c]),
      .config_take           (config_take[c]),
      .code_enable           (carrier_code_enable[c]),
      .hrnti                 (carrier_hrnti[c]),
      .close_valid           (close_valid[c]),
      .close_complete        (close_complete[c]),
      .decision_valid        (decision_valid[c]),
      .decision_detected     (decision_detected),
      .decision_code         (decision_code),
      .part2_close_request   (part2_close_request[c]),
      .part2_code            (part2_code[c]),
      .part2_queued          (part2_queued[c]),
      .write_valid           (write_valid[c]),
      .write_part            (write_part[c]),
      .write_address         (write_address[c]),
      .write_data            (write_data[c]),
      .write_grant           (write_grant[c]),
      .complete_valid        (complete_valid[c]),
      .complete_part         (complete_part[c]),
      .complete_code         (complete_code[c])
    );

    assign write_grant[c] = bank_write_grant[2*c] | bank_write_grant[2*c+1];
  end

  // Soft-bit banks, part 1 and part 2 of each carrier
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [DECODERS-1:0] grant;
    logic                write_accept;
    logic                read_valid;
    logic [1:0]          read_decoder;
    logic [20:0]         read_data;

    soft_bank #(
      .DECODERS (DECODERS)
    ) u_soft_bank (
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .read_request  (bank_request[b]),
      .read_address  (bank_address),
      .read_grant    (grant),
      .write_valid   (write_valid[b/2] & (write_part[b/2] == b[0])),
      .write_address (write_address[b/2]),
      .write_data    (write_data[b/2]),
      .write_grant   (write_accept),
      .read_valid    (read_valid),
      .read_decoder  (read_decoder),
      .read_data     (read_data)
    );

    assign bank_grant[b] = grant;
    assign bank_write_grant[b] = write_accept;
    assign bank_read_valid[b] = read_valid;
    assign bank_read_decoder[b] = read_decoder;
    assign bank_read_data[b] = read_data;
  end

  bank_crossbar #(
    .DECODERS (DECODERS)
  ) u_bank_crossbar (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .fetch_valid       (fetch_valid),
    .fetch_bank        (fetch_bank),
    .fetch_addr        (fetch_addr),
    .fetch_rvalid      (fetch_rvalid),
    .fetch_rdata       (fetch_rdata),
    .bank_request      (bank_request),
    .bank_address      (bank_address),
    .bank_grant        (bank_grant),
    .bank_read_valid   (bank_read_valid),
    .bank_read_decoder (bank_read_decoder),
    .bank_read_data    (bank_read_data)
  );

  scheduler #(
    .DECODERS (DECODERS)
  ) u_scheduler (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .complete_valid (complete_valid),
    .complete_part  (complete_part),
    .complete_code  (complete_code),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_bank       (job_bank),
    .job_base       (job_base),
    .job_steps      (job_steps),
    .job_tag        (job_tag)
  );

  // Viterbi decoders
  viterbi_decoder u_decoder0 (
    .core_clk      (core_clk),
    .core_rst_n    (decoder_reset_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (decoder_scan_out[0]),
    .job_valid     (job_valid[0]),
    .job_ready     (job_ready[0]),
    .job_bank      (job_bank[0]),
    .job_base      (job_base[0]),
    .job_steps     (job_steps[0]),
    .job_tag       (job_tag[0]),
    .fetch_valid   (fetch_valid[0]),
    .fetch_bank    (fetch_bank[0]),
    .fetch_addr    (fetch_addr[0]),
    .fetch_rvalid  (fetch_rvalid[0]),
    .fetch_rdata   (fetch_rdata[0]),
    .report_valid  (report_valid[0]),
    .report_ready  (report_ready[0]),
    .report_tag    (report_tag[0]),
    .report_metric (report_metric[0]),
    .report_bits   (report_bits[0])
  );

  viterbi_decoder u_decoder1 (
    .core_clk      (core_clk),
    .core_rst_n    (decoder_reset_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (decoder_scan_out[1]),
    .job_valid     (job_valid[1]),
    .job_ready     (job_ready[1]),
    .job_bank      (job_bank[1]),
    .job_base      (job_base[1]),
    .job_steps     (job_steps[1]),
    .job_tag       (job_tag[1]),
    .fetch_valid   (fetch_valid[1]),
    .fetch_bank    (fetch_bank[1]),
    .fetch_addr    (fetch_addr[1]),
    .fetch_rvalid  (fetch_rvalid[1]),
    .fetch_rdata   (fetch_rdata[1]),
    .report_valid  (report_valid[1]),
    .report_ready  (report_ready[1]),
    .report_tag    (report_tag[1]),
    .report_metric (report_metric[1]),
    .report_bits   (report_bits[1])
  );

  viterbi_decoder u_decoder2 (
    .core_clk      (core_clk),
    .core_rst_n    (decoder_reset_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (decoder_scan_out[2]),
    .job_valid     (job_valid[2]),
    .job_ready     (job_ready[2]),
    .job_bank      (job_bank[2]),
    .job_base      (job_base[2]),
    .job_steps     (job_steps[2]),
    .job_tag       (job_tag[2]),
    .fetch_valid   (fetch_valid[2]),
    .fetch_bank    (fetch_bank[2]),
    .fetch_addr    (fetch_addr[2]),
    .fetch_rvalid  (fetch_rvalid[2]),
    .fetch_rdata   (fetch_rdata[2]),
    .report_valid  (report_valid[2]),
    .report_ready  (report_ready[2]),
    .report_tag    (report_tag[2]),
    .report_metric (report_metric[2]),
    .report_bits   (report_bits[2])
  );

  if (DECODERS > 3)
    viterbi_decoder u_decoder3 (
      .core_clk      (core_clk),
      .core_rst_n    (decoder_reset_n[3]),
      .scan_en       (scan_en),
      .scan_in       (scan_in[15:12]),
      .scan_out      (decoder_scan_out[3]),
      .job_valid     (job_valid[3]),
      .job_ready     (job_ready[3]),
      .job_bank      (job_bank[3]),
      .job_base      (job_base[3]),
      .job_steps     (job_steps[3]),
      .job_tag       (job_tag[3]),
      .fetch_valid   (fetch_valid[3]),
      .fetch_bank    (fetch_bank[3]),
      .fetch_addr    (fetch_addr[3]),
      .fetch_rvalid  (fetch_rvalid[3]),
      .fetch_rdata   (fetch_rdata[3]),
      .report_valid  (report_valid[3]),
      .report_ready  (report_ready[3]),
      .report_tag    (report_tag[3]),
      .report_metric (report_metric[3]),
      .report_bits   (report_bits[3])
    );

  // Reports, selection and CRC
  report_arbiter #(
    .DECODERS (DECODERS)
  ) u_report_arbiter (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .report_valid  (report_valid),
    .report_ready  (report_ready),
    .report_tag    (report_tag),
    .report_metric (report_metric),
    .report_bits   (report_bits),
    .part1_valid   (part1_report_valid),
    .part1_ready   (part1_report_ready),
    .part2_valid   (part2_report_valid),
    .part2_ready   (part2_report_ready),
    .head_tag      (head_tag),
    .head_metric   (head_metric),
    .head_bits     (head_bits)
  );

  code_selector u_code_selector (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .report_valid      (part1_report_valid),
    .report_ready      (part1_report_ready),
    .report_tag        (head_tag),
    .report_metric     (head_metric),
    .report_bits       (head_bits[7:0]),
    .close_valid       (close_valid),
    .close_complete    (close_complete),
    .threshold         (carrier_threshold),
    .metric_floor      (carrier_floor),
    .decision_valid    (decision_valid),
    .decision_detected (decision_detected),
    .decision_code     (decision_code),
    .part1_bits        (part1_bits),
    .result_valid      (part1_result_valid),
    .result_ready      (part1_result_ready),
    .result_data       (part1_result_data),
    .result_carrier    (part1_result_carrier),
    .detect_count      (detect_count)
  );

  crc_checker u_crc_checker (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .report_valid   (part2_report_valid),
    .report_ready   (part2_report_ready),
    .report_tag     (head_tag),
    .report_bits    (head_bits),
    .hrnti          (carrier_hrnti),
    .part1_bits     (part1_bits),
    .close_request  (part2_close_request),
    .close_code     (part2_code),
    .part2_queued   (part2_queued),
    .result_valid   (part2_result_valid),
    .result_ready   (part2_result_ready),
    .result_data    (part2_result_data),
    .result_carrier (part2_result_carrier),
    .crc_ok_count   (crc_ok_count),
    .crc_fail_count (crc_fail_count)
  );

  result_queue u_result_queue (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .part1_valid   (part1_result_valid),
    .part1_ready   (part1_result_ready),
    .part1_data    (part1_result_data),
    .part1_carrier (part1_result_carrier),
    .part2_valid   (part2_result_valid),
    .part2_ready   (part2_result_ready),
    .part2_data    (part2_result_data),
    .part2_carrier (part2_result_carrier),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data)
  );

endmodule
