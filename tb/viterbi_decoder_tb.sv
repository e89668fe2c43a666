// Viterbi decoder testbench
`timescale 1ns/1ps

module viterbi_decoder_tb;

  localparam int BANKS = 8;
  localparam int WORDS = 64;
  localparam int JOB_STRIDE = 40;
  localparam int MAX_JOBS = 256;
  localparam int RESET_CYCLES = 16;
  localparam int WAIT_LIMIT = 100000;
  localparam int ERROR_LIMIT = 20;

  real core_period;
  logic core_clk;
  logic core_rst_n;

  // Ports
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  logic job_valid;
  wire job_ready;
  logic [2:0] job_bank;
  logic [5:0] job_base;
  logic [5:0] job_steps;
  logic [4:0] job_tag;
  wire fetch_valid;
  wire [2:0] fetch_bank;
  wire [5:0] fetch_addr;
  logic fetch_rvalid;
  logic [20:0] fetch_rdata;
  wire report_valid;
  logic report_ready;
  wire [4:0] report_tag;
  wire [15:0] report_metric;
  wire [28:0] report_bits;

  viterbi_decoder dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_bank(job_bank),
    .job_base(job_base),
    .job_steps(job_steps),
    .job_tag(job_tag),
    .fetch_valid(fetch_valid),
    .fetch_bank(fetch_bank),
    .fetch_addr(fetch_addr),
    .fetch_rvalid(fetch_rvalid),
    .fetch_rdata(fetch_rdata),
    .report_valid(report_valid),
    .report_ready(report_ready),
    .report_tag(report_tag),
    .report_metric(report_metric),
    .report_bits(report_bits)
  );

  // Run settings
  string test_name;
  int seed;
  int contention;
  int stall_level;
  int error_count;
  longint cycle;
  logic [31:0] random_job;
  logic [31:0] random_bank;
  logic [31:0] random_report;
  logic [31:0] random_test;

  function automatic logic [31:0] shuffle(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] draw_job();
    random_job = shuffle(random_job);
    return random_job;
  endfunction

  function automatic logic [31:0] draw_bank();
    random_bank = shuffle(random_bank);
    return random_bank;
  endfunction

  function automatic logic [31:0] draw_report();
    random_report = shuffle(random_report);
    return random_report;
  endfunction

  function automatic logic [31:0] draw_test();
    random_test = shuffle(random_test);
    return random_test;
  endfunction

  task automatic report_error(input string text);
    error_count++;
    $display("ERROR at cycle %0d: %s", cycle, text);
    if (error_count == ERROR_LIMIT) begin
      $display("BENCH FAIL (%0d errors, stopped)", error_count);
      $finish;
    end
  endtask

  // Generate the clock
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.25;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // Watchdog
  initial begin
    #(1_000_000.0);
    $display("ERROR: watchdog expired at %0t", $time);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // Case data
  logic [23:0] job_file [1 + MAX_JOBS * JOB_STRIDE];
  logic [63:0] report_file [1 + MAX_JOBS];
  int job_count;
  logic [8:0] job_where [MAX_JOBS];
  int job_scale [MAX_JOBS];
  int scale_wanted;
  bit relocate;

  // Bank model: each word remembers the job that stored it
  logic [20:0] bank_word [BANKS][WORDS];
  int bank_owner [BANKS][WORDS];

  // Jobs in flight, in order of acceptance
  int accepted_job [MAX_JOBS * 4];
  int accepted_count;
  int fetch_position;
  int fetch_step;
  int report_position;
  int next_job;
  int job_gap;
  bit job_hold;
  int reports_taken;
  int part1_reports;
  longint last_report_cycle;
  longint part1_report_span;
  int back_to_back;
  bit last_was_part1;

  // Bank response in flight
  int response_timer;
  logic [20:0] response_word;
  int response_extra;
  int extra_histogram [4];

  // Protocol check state
  logic prior_valid;
  logic prior_ready;
  logic [49:0] prior_report;
  int reset_edges;
  int report_hold;

  // Present jobs back to back, with gaps when stalling
  always @(posedge core_clk) begin
    logic [31:0] draw;
    bit taken;
    taken = job_valid && job_ready;
    if (taken) begin
      accepted_job[accepted_count] = next_job;
      accepted_count++;
      next_job++;
    end
    if (!core_rst_n) begin
      job_valid <= 1'b0;
    end else if ((!job_valid || taken) && !job_hold && job_gap == 0 && next_job < job_count) begin
      present_job(next_job);
      draw = draw_job();
      job_gap = stall_level == 0 ? 0 : (draw[7:0] < 8'd180 ? 0 : int'(draw[15:8]));
    end else if (!job_valid || taken) begin
      draw = draw_job();
      job_valid <= 1'b0;
      job_bank <= draw[2:0];
      job_base <= draw[8:3];
      job_steps <= draw[14:9];
      job_tag <= draw[19:15];
      if (job_gap > 0) job_gap--;
    end
  end

  // Scaling every soft bit by k scales S and C, and so M, by k and keeps every decision and tie,
  // because no path cost comes near the 8,192 start offset
  function automatic bit scale_fits(input int index, input int scale);
    logic [20:0] word;
    int value;
    for (int t = 0; t < int'(job_file[1 + index * JOB_STRIDE][5:0]); t++) begin
      word = job_file[2 + index * JOB_STRIDE + t][20:0];
      for (int f = 0; f < 3; f++) begin
        value = int'($signed(word[7 * f +: 7]));
        if (value * scale > 63 || value * scale < -63) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [20:0] scale_word(input logic [20:0] word, input int scale);
    logic [20:0] scaled;
    for (int f = 0; f < 3; f++) scaled[7 * f +: 7] = 7'(int'($signed(word[7 * f +: 7])) * scale);
    return scaled;
  endfunction

  // Store the job's words in the bank model and offer it. Relocation draws the base at random so
  // that every address bit is used, and rotates the bank so that jobs in flight never share one.
  task automatic present_job(input int index);
    logic [23:0] header;
    logic [31:0] draw;
    int bank;
    int base;
    int steps;
    header = job_file[1 + index * JOB_STRIDE];
    bank = int'(header[20:18]);
    base = int'(header[17:12]);
    steps = int'(header[5:0]);
    if (relocate) begin
      draw = draw_job();
      bank = index % BANKS;
      base = int'(draw[15:8]) % (WORDS - steps + 1);
    end
    job_where[index] = {3'(bank), 6'(base)};
    job_scale[index] = scale_fits(index, scale_wanted) ? scale_wanted : 1;
    for (int t = 0; t < steps; t++) begin
      bank_word[bank][base + t] = scale_word(job_file[2 + index * JOB_STRIDE + t][20:0], job_scale[index]);
      bank_owner[bank][base + t] = index;
    end
    job_valid <= 1'b1;
    job_bank <= 3'(bank);
    job_base <= 6'(base);
    job_steps <= header[5:0];
    job_tag <= header[10:6];
  endtask

  // Bank model: four cycles from fetch_valid to the word, plus contention
  always @(posedge core_clk) begin
    logic [31:0] draw;
    logic [23:0] header;
    int job;
    draw = draw_bank();
    fetch_rvalid <= 1'b0;
    fetch_rdata <= draw[20:0];
    if (!core_rst_n) begin
      response_timer = 0;
    end else if (response_timer > 0) begin
      response_timer--;
      if (response_timer == 0) begin
        fetch_rvalid <= 1'b1;
        fetch_rdata <= response_word;
      end
    end

    if (core_rst_n && fetch_valid) begin
      if (response_timer > 0) report_error("second fetch while one is outstanding");
      if (fetch_position >= accepted_count) begin
        report_error($sformatf("fetch of bank %0d address %0d with no job in hand", fetch_bank, fetch_addr));
      end else begin
        job = accepted_job[fetch_position];
        header = job_file[1 + job * JOB_STRIDE];
        if (fetch_bank != job_where[job][8:6] || int'(fetch_addr) != int'(job_where[job][5:0]) + fetch_step) begin
          report_error($sformatf("job %0d step %0d: fetch of bank %0d address %0d, expected bank %0d address %0d",
            job, fetch_step, fetch_bank, fetch_addr, job_where[job][8:6], int'(job_where[job][5:0]) + fetch_step));
        end else if (bank_owner[fetch_bank][fetch_addr] != job) begin
          report_error($sformatf("job %0d: bank word was overwritten by job %0d", job, bank_owner[fetch_bank][fetch_addr]));
        end
        fetch_step++;
        if (fetch_step == int'(header[5:0])) begin
          fetch_position++;
          fetch_step = 0;
        end
      end
      response_word = bank_word[fetch_bank][fetch_addr];
      response_extra = contention == 0 ? 0 : (contention > 3 ? 3 : int'(draw[31:30]));
      extra_histogram[response_extra]++;
      response_timer = 2 + response_extra;
    end
  end

  // Take reports
  always @(posedge core_clk) begin
    logic [31:0] draw;
    logic [63:0] expected;
    int job;
    if (core_rst_n && report_valid && report_ready) begin
      if (report_position >= accepted_count) begin
        report_error($sformatf("report with tag %02h and no job outstanding", report_tag));
      end else begin
        job = accepted_job[report_position];
        expected = report_file[1 + job];
        expected[47:32] = 16'(int'($signed(expected[47:32])) * job_scale[job]);
        if (report_tag !== expected[52:48] || report_metric !== expected[47:32] || report_bits !== expected[28:0]) begin
          report_error($sformatf("job %0d: report tag %02h metric %0d bits %08h, expected tag %02h metric %0d bits %08h",
            job, report_tag, $signed(report_metric), report_bits, expected[52:48], $signed(expected[47:32]), expected[28:0]));
        end
        // Time back-to-back part-1 candidates
        if (job_file[1 + job * JOB_STRIDE][5:0] == 6'd16 && back_to_back > 0) begin
          if (last_was_part1) begin
            part1_report_span += cycle - last_report_cycle;
            part1_reports++;
          end
          last_was_part1 = 1'b1;
        end else begin
          last_was_part1 = 1'b0;
        end
        last_report_cycle = cycle;
        report_position++;
        reports_taken++;
      end
    end
    draw = draw_report();
    if (report_hold > 0) report_hold--;
    if (stall_level > 0 && draw[31:22] == 10'd0) report_hold = 150 + int'(draw[21:14]);
    if (report_hold > 0) report_ready <= 1'b0;
    else if (stall_level == 0) report_ready <= 1'b1;
    else if (draw[7:0] < 8'd10) report_ready <= 1'b0;
    else if (!report_ready && draw[11:8] > 4'h3) report_ready <= 1'b0;
    else report_ready <= draw[12] | draw[13];
  end

  // Protocol checks
  always @(posedge core_clk) begin
    if (!core_rst_n) reset_edges++;
    else reset_edges = 0;

    // Nothing accepted or offered while in reset
    if (reset_edges >= 2) begin
      if (job_ready !== 1'b0) report_error("job_ready high during reset");
      if (report_valid !== 1'b0) report_error("report_valid high during reset");
      if (fetch_valid !== 1'b0) report_error("fetch_valid high during reset");
    end
    if (cycle > RESET_CYCLES && ($isunknown(job_ready) || $isunknown(report_valid) || $isunknown(fetch_valid))) begin
      report_error("unknown control output");
    end

    // Report held until taken
    if (core_rst_n && reset_edges == 0 && prior_valid && !prior_ready) begin
      if (!report_valid) report_error("report_valid fell before the report was taken");
      else if ({report_tag, report_metric, report_bits} !== prior_report) report_error("report changed while waiting");
    end
    prior_valid = report_valid && core_rst_n;
    prior_ready = report_ready;
    prior_report = {report_tag, report_metric, report_bits};
  end

  // Synchronous reset of the decoder for the given number of cycles. Drive it at the falling edge,
  // because Verilator makes a task's assignment at a rising edge visible to some samplers of that
  // edge and not to others.
  task automatic apply_reset(input int length);
    @(negedge core_clk);
    core_rst_n <= 1'b0;
    repeat (length) @(negedge core_clk);
    core_rst_n <= 1'b1;

    // Jobs in hand are lost with the reset
    fetch_position = accepted_count;
    report_position = accepted_count;
    fetch_step = 0;
    $display("reset for %0d cycles released at cycle %0d", length, cycle);
  endtask

  task automatic wait_all_reports();
    int waited;
    waited = 0;
    while ((next_job < job_count || report_position < accepted_count) && waited < WAIT_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= WAIT_LIMIT) report_error($sformatf("stuck: %0d of %0d jobs issued, %0d of %0d reports", next_job, job_count, report_position, accepted_count));
    repeat (400) @(posedge core_clk);
    if (report_valid) report_error("report offered after the last job");
  endtask

  task automatic load_cases();
    for (int i = 0; i < 1 + MAX_JOBS * JOB_STRIDE; i++) job_file[i] = {24{1'b1}};
    for (int i = 0; i < 1 + MAX_JOBS; i++) report_file[i] = {64{1'b1}};
    $readmemh("tests/cases/decoder_jobs.hex", job_file);
    $readmemh("tests/cases/decoder_reports.hex", report_file);
    if (job_file[0] == {24{1'b1}} || report_file[0] == {64{1'b1}}) begin
      $display("ERROR: tests/cases/decoder_jobs.hex or decoder_reports.hex missing");
      $display("BENCH FAIL (case files missing)");
      $finish;
    end
    job_count = int'(job_file[0]);
    if (job_count > MAX_JOBS || int'(report_file[0][31:0]) != job_count) begin
      $display("ERROR: %0d jobs against %0d reports", job_count, report_file[0][31:0]);
      $display("BENCH FAIL (case files disagree)");
      $finish;
    end
    $display("%0d decoder jobs loaded", job_count);
  endtask

  // Wait for a point of interest, then reset: mid-candidate, traceback, held report, report taken
  task automatic reset_at(input int point);
    int waited;
    logic [31:0] draw;
    waited = 0;
    draw = draw_test();
    repeat (int'(draw[9:0])) @(posedge core_clk);
    case (point)
      0: while (!(fetch_position < accepted_count && fetch_step == 8) && waited < WAIT_LIMIT) begin
        @(posedge core_clk);
        waited++;
      end
      1: while (!(report_position < fetch_position && fetch_position == accepted_count && fetch_step == 0) && waited < WAIT_LIMIT) begin
        @(posedge core_clk);
        waited++;
      end
      2: while (!(report_valid && !report_ready) && waited < WAIT_LIMIT) begin
        @(posedge core_clk);
        waited++;
      end
      3: while (!(report_valid && report_ready) && waited < WAIT_LIMIT) begin
        @(posedge core_clk);
        waited++;
      end
      default: begin
      end
    endcase
    if (waited >= WAIT_LIMIT) report_error($sformatf("reset point %0d never reached", point));
    $display("reset at point %0d, cycle %0d: %0d jobs accepted, %0d reported", point, cycle, accepted_count, reports_taken);
    apply_reset(RESET_CYCLES);
  endtask

  // Play every job once, with resets at chosen points when asked
  task automatic run_jobs(input int resets);
    int start;
    start = next_job;
    for (int r = 0; r < resets; r++) reset_at(r % 4);
    wait_all_reports();
    $display("%0d jobs from %0d: %0d accepted, %0d reports compared", job_count - start, start, accepted_count, reports_taken);
  endtask

  initial begin
    core_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    job_valid = 1'b0;
    job_bank = '0;
    job_base = '0;
    job_steps = '0;
    job_tag = '0;
    fetch_rvalid = 1'b0;
    fetch_rdata = '0;
    report_ready = 1'b0;
    cycle = 0;
    error_count = 0;
    accepted_count = 0;
    fetch_position = 0;
    fetch_step = 0;
    report_position = 0;
    next_job = 0;
    job_gap = 0;
    job_hold = 1'b1;
    reports_taken = 0;
    part1_reports = 0;
    part1_report_span = 0;
    last_report_cycle = 0;
    back_to_back = 0;
    last_was_part1 = 1'b0;
    response_timer = 0;
    for (int i = 0; i < 4; i++) extra_histogram[i] = 0;
    prior_valid = 1'b0;
    prior_ready = 1'b0;
    prior_report = '0;
    reset_edges = 0;
    report_hold = 0;
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < WORDS; w++) begin
        bank_word[b][w] = '0;
        bank_owner[b][w] = -1;
      end
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "plain";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_job = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    random_bank = 32'h85EB_CA6B ^ (seed * 32'h0001_0003 + 7);
    random_report = 32'hC2B2_AE35 ^ (seed * 32'h0003_0001 + 11);
    random_test = 32'h27D4_EB2F ^ (seed * 32'h0100_0001 + 13);
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period);
    load_cases();

    // Bank contention and stalls of each run
    contention = 0;
    stall_level = 0;
    relocate = 1'b0;
    scale_wanted = 1;
    case (test_name)
      "plain": back_to_back = 1;
      "contention", "reset": begin
        contention = 1;
        stall_level = 1;
        relocate = 1'b1;
      end
      "slow_bank": contention = 4;
      "scaled": begin
        contention = 1;
        stall_level = 1;
        relocate = 1'b1;
        scale_wanted = 2;
      end
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    // Reset longer than the minimum from an arbitrary start
    repeat (RESET_CYCLES + 4) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n <= 1'b1;
    @(posedge core_clk);
    job_hold = 1'b0;

    if (test_name == "reset") begin
      run_jobs(4);

      // Play the whole list once more after the resets
      next_job = 0;
      run_jobs(0);
    end else if (test_name == "scaled") begin
      int scaled_jobs;
      for (int scale = 2; scale <= 4; scale++) begin
        scale_wanted = scale;
        next_job = 0;
        run_jobs(0);
        scaled_jobs = 0;
        for (int j = 0; j < job_count; j++) begin
          if (job_scale[j] == scale) scaled_jobs++;
        end
        $display("%0d jobs with soft bits scaled by %0d", scaled_jobs, scale);
      end
    end else begin
      run_jobs(0);
    end

    $display("bank contention cycles 0/1/2/3: %0d %0d %0d %0d", extra_histogram[0], extra_histogram[1], extra_histogram[2], extra_histogram[3]);
    if (part1_reports > 0) begin
      $display("FIGURE part1_candidate_cycles %0d", part1_report_span / part1_reports);
    end
    if (reports_taken == 0) report_error("no report compared");
    if (error_count == 0) begin
      $display("%0d reports compared in %0d cycles", reports_taken, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  end

endmodule
