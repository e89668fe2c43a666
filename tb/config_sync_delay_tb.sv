// Configuration crossing with wire delays
`timescale 1ns/1ps

// One crossing wire per bit, with a transport delay. A single-bit wire is a request or an
// acknowledge and gets +control_ps; the bits of a word get delays spread from +data_min_ps to
// +data_max_ps in a scrambled order, so that neighbouring bits arrive at different times.
module crossing_wire #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] a,
  output logic [WIDTH-1:0] y
);

  for (genvar i = 0; i < WIDTH; i++) begin : wire_bit
    real delay;

    initial begin
      int control_ps;
      int data_min_ps;
      int data_max_ps;
      if (!$value$plusargs("control_ps=%d", control_ps)) control_ps = 600;
      if (!$value$plusargs("data_min_ps=%d", data_min_ps)) data_min_ps = 50;
      if (!$value$plusargs("data_max_ps=%d", data_max_ps)) data_max_ps = 400;
      if (WIDTH == 1) begin
        delay = control_ps / 1000.0;
      end else begin
        delay = (data_min_ps + (data_max_ps - data_min_ps) * ((i * 17) % WIDTH) / (WIDTH - 1)) / 1000.0;
      end
    end

    always @(a[i]) y[i] <= #(delay) a[i];
  end

endmodule

module config_sync_delay_tb;

  localparam real CORE_PERIOD = 1.25;
  localparam real REG_PERIOD = 5.0;
  localparam int PHASES = 6;
  localparam int CORE_RESET_LENGTH = 20;
  localparam int REG_RESET_LENGTH = 8;

  localparam logic [15:0] ADDR_CARRIER_EN = 16'h0004;
  localparam logic [15:0] ADDR_CODE_EN = 16'h0008;
  localparam logic [15:0] ADDR_HRNTI = 16'h000C;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h0010;
  localparam logic [15:0] ADDR_FLOOR = 16'h0014;
  localparam logic [15:0] ADDR_APPLY = 16'h0018;

  // Snapshots as {CARRIER_EN, CODE_EN, HRNTI, THRESHOLD, FLOOR}, counts as {detect, crc_ok, crc_fail}
  localparam logic [58:0] SNAPSHOT_RESET = {4'h0, 16'h0000, 16'h0000, 8'h18, 15'h0100};
  localparam logic [58:0] SNAPSHOT_X = {4'hF, 16'hFFFF, 16'hBEEF, 8'h7F, 15'h7ABC};
  localparam logic [58:0] SNAPSHOT_Z = {4'hA, 16'h5A5A, 16'h4110, 8'h81, 15'h0543};
  localparam logic [47:0] COUNTS_OLD = {16'hA5C3, 16'h3C5A, 16'hFFFF};

  // Clocks and resets
  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;
  logic core_reset_n;
  logic reg_reset_n;
  real reg_next_rise;
  real reg_shift;

  // Register port
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // Between the register block and the crossing
  logic [3:0] shadow_carrier_enable;
  logic [15:0] shadow_code_enable;
  logic [15:0] shadow_hrnti;
  logic [7:0] shadow_threshold;
  logic [14:0] shadow_floor;
  logic apply_write;
  logic apply_request;
  logic apply_taken;
  logic transfer_busy;
  logic status_configured;
  logic [15:0] status_detect_count;
  logic [15:0] status_crc_ok_count;
  logic [15:0] status_crc_fail_count;

  // Core side
  logic [3:0] snapshot_carrier_enable;
  logic [15:0] snapshot_code_enable;
  logic [15:0] snapshot_hrnti;
  logic [7:0] snapshot_threshold;
  logic [14:0] snapshot_floor;
  logic snapshot_apply;
  logic [47:0] counts;
  bit load_counts;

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

  // Connect by name what the list leaves out, so that a port added later fails to elaborate if
  // the bench has no signal of its name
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
    .apply_request         (apply_request),
    .apply_taken           (apply_taken),
    .transfer_busy         (transfer_busy),
    .status_configured     (status_configured),
    .status_detect_count   (status_detect_count),
    .status_crc_ok_count   (status_crc_ok_count),
    .status_crc_fail_count (status_crc_fail_count),
    .*
  );

  config_sync u_config_sync (
    .reg_clk                 (reg_clk),
    .reg_rst_n               (reg_reset_n),
    .shadow_carrier_enable   (shadow_carrier_enable),
    .shadow_code_enable      (shadow_code_enable),
    .shadow_hrnti            (shadow_hrnti),
    .shadow_threshold        (shadow_threshold),
    .shadow_floor            (shadow_floor),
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
    .detect_count            (counts[47:32]),
    .crc_ok_count            (counts[31:16]),
    .crc_fail_count          (counts[15:0]),
    .*
  );

  // Generate clocks. reg_shift moves the next rising edge of reg_clk once.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 1'b0;
    reg_shift = 0.0;
    reg_next_rise = 0.05 + CORE_PERIOD / 2.0;
    forever begin
      #(reg_next_rise - $realtime) reg_clk = 1'b1;
      #(REG_PERIOD / 2.0) reg_clk = 1'b0;
      reg_next_rise = reg_next_rise + REG_PERIOD + reg_shift;
      reg_shift = 0.0;
    end
  end

  // Counters of the core, cleared by its reset
  always @(posedge core_clk) begin
    if (!core_reset_n) counts <= 48'h0;
    else if (load_counts) counts <= COUNTS_OLD;
  end

  // Results, and the trials that saw a torn copy or a mixed snapshot
  int errors;
  int torn_copies;
  int mixtures;
  int applies;
  int bad_trials;
  logic [47:0] last_copy;
  logic [58:0] last_applied;
  logic [58:0] allowed_old;
  logic [58:0] allowed_new;

  // Every status copy must be the old counts or the cleared ones
  always @(posedge reg_clk) begin
    logic [47:0] copy;
    copy = {status_detect_count, status_crc_ok_count, status_crc_fail_count};
    if (reg_reset_n === 1'b1 && copy !== last_copy) begin
      if (copy !== COUNTS_OLD && copy !== 48'h0) begin
        torn_copies++;
        if (torn_copies <= 10) $display("ERROR at %0.3f ns: status copy %h %h %h is neither the counts nor zero",
          $realtime, copy[47:32], copy[31:16], copy[15:0]);
      end
      last_copy = copy;
    end
  end

  // Every snapshot applied must be one of the two that the trial allows
  always @(posedge core_clk) begin
    logic [58:0] word;
    word = {snapshot_carrier_enable, snapshot_code_enable, snapshot_hrnti, snapshot_threshold, snapshot_floor};
    if (snapshot_apply === 1'b1) begin
      applies++;
      if (word !== allowed_old && word !== allowed_new) begin
        mixtures++;
        if (mixtures <= 10) $display("ERROR at %0.3f ns: applied CARRIER_EN %h CODE_EN %h HRNTI %h THRESHOLD %h FLOOR %h, expected %h or %h",
          $realtime, word[58:55], word[54:39], word[38:23], word[22:15], word[14:0], allowed_old, allowed_new);
      end
      last_applied = word;
    end
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  // One register transfer, back to back with the next
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] value);
    int waited;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 100);
    if (reg_ack !== 1'b1) fail($sformatf("register transfer to %04h not acknowledged", address));
    value = reg_rdata;
    reg_req <= 1'b0;
  endtask

  task automatic write_snapshot(input logic [58:0] word);
    logic [31:0] unused;
    access(1'b1, ADDR_CARRIER_EN, {28'h0, word[58:55]}, unused);
    access(1'b1, ADDR_CODE_EN, {16'h0, word[54:39]}, unused);
    access(1'b1, ADDR_HRNTI, {16'h0, word[38:23]}, unused);
    access(1'b1, ADDR_THRESHOLD, {24'h0, word[22:15]}, unused);
    access(1'b1, ADDR_FLOOR, {17'h0, word[14:0]}, unused);
    access(1'b1, ADDR_APPLY, 32'h1, unused);
  endtask

  // Read APPLY until the snapshot has been applied and its handshake has closed
  task automatic wait_applied();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      access(1'b0, ADDR_APPLY, 32'h0, value);
      polls++;
    end while (value[0] !== 1'b0 && polls < 200);
    if (value[0] !== 1'b0) fail("APPLY still pending after 200 reads");
  endtask

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    repeat (CORE_RESET_LENGTH) @(posedge core_clk);
    #(0.3);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset();
    reg_rst_n = 1'b0;
    repeat (REG_RESET_LENGTH) @(posedge reg_clk);
    #(0.7);
    reg_rst_n = 1'b1;
  endtask

  // Shift reg_clk so that its rising edges come this far after those of core_clk
  task automatic set_phase(input real offset);
    real current;
    @(posedge reg_clk);
    current = reg_next_rise - CORE_PERIOD / 2.0;
    current = current - CORE_PERIOD * $floor(current / CORE_PERIOD);
    reg_shift = offset - current;
    if (reg_shift < 0.0) reg_shift = reg_shift + CORE_PERIOD;
    repeat (2) @(posedge reg_clk);
  endtask

  // Core resets at walking times while the status copies run: each copy is the old counts or zero
  task automatic status_trials(input int trials);
    int waited;
    int seen;
    allowed_old = last_applied;
    allowed_new = last_applied;
    for (int trial = 0; trial < trials; trial++) begin
      wait (core_reset_n === 1'b1);
      @(posedge core_clk);
      load_counts <= 1'b1;
      @(posedge core_clk);
      load_counts <= 1'b0;
      waited = 0;
      while (last_copy !== COUNTS_OLD && waited < 100) begin
        @(posedge reg_clk);
        waited++;
      end
      if (last_copy !== COUNTS_OLD) fail("the counts never reached the register side");
      seen = torn_copies;
      @(posedge reg_clk);
      #(0.125 * (trial % 400));
      pulse_core_reset();
      waited = 0;
      while (last_copy !== 48'h0 && waited < 100) begin
        @(posedge reg_clk);
        waited++;
      end
      if (last_copy !== 48'h0) fail("the cleared counts never reached the register side");
      if (torn_copies != seen) bad_trials++;
    end
  endtask

  // Snapshot X waits at the core in reset. The core leaves reset and the register side is reset
  // at walking times around the core's first edge out of reset: the core applies X or the reset
  // values, and the reset values last.
  task automatic snapshot_reset_trials(input int trials);
    real first_edge;
    real release_time;
    real reset_time;
    int seen;
    for (int trial = 0; trial < trials; trial++) begin
      seen = mixtures;
      allowed_old = SNAPSHOT_RESET;
      allowed_new = SNAPSHOT_X;
      pulse_core_reset_hold();
      write_snapshot(SNAPSHOT_X);
      repeat (4) @(posedge reg_clk);

      // The core logic leaves reset at the fifth edge of core_clk after the release, and the
      // register logic takes its reset at the third edge of reg_clk after the fall
      @(posedge core_clk);
      release_time = $realtime + 20.3 + 0.25 * (trial / 20 % 20);
      first_edge = $realtime + CORE_PERIOD * ($floor((release_time - $realtime) / CORE_PERIOD) + 5.0);
      reset_time = first_edge - 3.0 * REG_PERIOD + 0.25 * (trial % 20) - 2.5;
      fork
        begin
          #(release_time - $realtime);
          core_rst_n = 1'b1;
        end
        begin
          #(reset_time - $realtime);
          pulse_reg_reset();
        end
      join
      wait_applied();
      repeat (4) @(posedge core_clk);
      if (last_applied !== SNAPSHOT_RESET) fail($sformatf("after a register reset the core keeps %h, not the reset values", last_applied));
      if (mixtures != seen) bad_trials++;
    end
  endtask

  task automatic pulse_core_reset_hold();
    core_rst_n = 1'b0;
    repeat (CORE_RESET_LENGTH) @(posedge core_clk);
  endtask

  // A register reset at walking times across a snapshot transfer with the core running
  task automatic snapshot_reg_trials(input int trials);
    int seen;
    for (int trial = 0; trial < trials; trial++) begin
      seen = mixtures;
      allowed_old = SNAPSHOT_RESET;
      allowed_new = SNAPSHOT_X;
      write_snapshot(SNAPSHOT_X);
      #(0.5 * (trial % 100));
      pulse_reg_reset();
      wait_applied();
      repeat (4) @(posedge core_clk);
      if (last_applied !== SNAPSHOT_RESET) fail($sformatf("after a register reset the core keeps %h, not the reset values", last_applied));
      if (mixtures != seen) bad_trials++;
    end
  endtask

  // A core reset at walking times across a snapshot transfer: the core applies the old or the
  // new snapshot, and the new one last
  task automatic snapshot_core_trials(input int trials);
    logic [58:0] word;
    int seen;
    int mixed;
    int waited;
    for (int trial = 0; trial < trials; trial++) begin
      mixed = mixtures;
      word = trial % 2 == 0 ? SNAPSHOT_X : SNAPSHOT_Z;
      allowed_old = last_applied;
      allowed_new = word;
      write_snapshot(word);
      #(0.5 * (trial % 100));
      pulse_core_reset();
      seen = applies;
      waited = 0;
      while (applies == seen && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
      wait_applied();
      repeat (4) @(posedge core_clk);
      if (last_applied !== word) fail($sformatf("after a core reset the core holds %h, not the last snapshot %h", last_applied, word));
      if (mixtures != mixed) bad_trials++;
    end

    // Return to the reset values for the next phase
    allowed_old = last_applied;
    allowed_new = SNAPSHOT_RESET;
    pulse_reg_reset();
    wait_applied();
    repeat (4) @(posedge core_clk);
  endtask

  initial begin
    int status_count;
    int snapshot_count;
    real offset;
    errors = 0;
    torn_copies = 0;
    mixtures = 0;
    applies = 0;
    last_copy = 48'h0;
    last_applied = SNAPSHOT_RESET;
    allowed_old = SNAPSHOT_RESET;
    allowed_new = SNAPSHOT_RESET;
    load_counts = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'h0;
    reg_wdata = 32'h0;
    if (!$value$plusargs("trials=%d", status_count)) status_count = 400;
    snapshot_count = status_count;
    $display("config_sync with delays: %0d trials a phase", status_count);

    // Start both domains from reset
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (CORE_RESET_LENGTH) @(posedge core_clk);
    repeat (REG_RESET_LENGTH) @(posedge reg_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_applied();

    for (int phase = 0; phase < PHASES; phase++) begin
      offset = 0.05 + CORE_PERIOD * phase / PHASES;
      set_phase(offset);
      $display("phase %0d: reg_clk rises %0.3f ns after core_clk", phase, offset);
      bad_trials = 0;
      status_trials(status_count);
      $display("  %0d core resets during status copies: %0d with a torn copy", status_count, bad_trials);
      bad_trials = 0;
      snapshot_reset_trials(snapshot_count);
      $display("  %0d register resets as the core leaves reset: %0d with a mixed snapshot", snapshot_count, bad_trials);
      bad_trials = 0;
      snapshot_reg_trials(snapshot_count / 4);
      $display("  %0d register resets during a snapshot: %0d with a mixed snapshot", snapshot_count / 4, bad_trials);
      bad_trials = 0;
      snapshot_core_trials(snapshot_count / 4);
      $display("  %0d core resets during a snapshot: %0d with a mixed snapshot", snapshot_count / 4, bad_trials);
    end

    $display("%0d torn copies, %0d mixed snapshots of %0d applied, %0d other errors", torn_copies, mixtures, applies, errors);
    errors = errors + torn_copies + mixtures;
    if (errors != 0) $fatal(1, "BENCH FAIL (%0d errors)", errors);
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(20_000_000.0);
    $fatal(1, "BENCH FAIL (watchdog)");
  end

endmodule
