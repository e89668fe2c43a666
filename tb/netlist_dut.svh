// Netlist under test, idle functional inputs

`ifdef HSSCCH_DETECTOR
  localparam int CONTROLS = 6;
  wire [CONTROLS-1:0] control;

  hsscch_detector dut (
    .core_clk     (core_clk),
    .reg_clk      (reg_clk),
    .core_rst_n   (core_rst_n),
    .reg_rst_n    (reg_rst_n),
    .soft0_valid  (1'b0),
    .soft0_ready  (control[0]),
    .soft0_data   (14'd0),
    .soft0_code   (2'd0),
    .soft0_part   (1'b0),
    .soft1_valid  (1'b0),
    .soft1_ready  (control[1]),
    .soft1_data   (14'd0),
    .soft1_code   (2'd0),
    .soft1_part   (1'b0),
    .soft2_valid  (1'b0),
    .soft2_ready  (control[2]),
    .soft2_data   (14'd0),
    .soft2_code   (2'd0),
    .soft2_part   (1'b0),
    .soft3_valid  (1'b0),
    .soft3_ready  (control[3]),
    .soft3_data   (14'd0),
    .soft3_code   (2'd0),
    .soft3_part   (1'b0),
    .result_valid (control[4]),
    .result_ready (1'b1),
    .result_data  (),
    .slot_strobe  (1'b0),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (16'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (control[5]),
    .reg_rdata    (),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  function automatic string control_name(int index);
    case (index)
      0, 1, 2, 3: return $sformatf("soft%0d_ready", index);
      4: return "result_valid";
      default: return "reg_ack";
    endcase
  endfunction

  function automatic bit control_on_reg_clk(int index);
    return index == 5;
  endfunction
`else
  localparam int CONTROLS = 3;
  wire [CONTROLS-1:0] control;

  viterbi_decoder dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .job_valid     (1'b0),
    .job_ready     (control[0]),
    .job_bank      (3'd0),
    .job_base      (6'd0),
    .job_steps     (6'd0),
    .job_tag       (5'd0),
    .fetch_valid   (control[1]),
    .fetch_bank    (),
    .fetch_addr    (),
    .fetch_rvalid  (1'b0),
    .fetch_rdata   (21'd0),
    .report_valid  (control[2]),
    .report_ready  (1'b1),
    .report_tag    (),
    .report_metric (),
    .report_bits   ()
  );

  function automatic string control_name(int index);
    case (index)
      0: return "job_ready";
      1: return "fetch_valid";
      default: return "report_valid";
    endcase
  endfunction

  function automatic bit control_on_reg_clk(int index);
    return 0;
  endfunction
`endif
