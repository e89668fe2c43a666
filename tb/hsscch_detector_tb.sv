// HS-SCCH detector testbench
`timescale 1ns/1ps

module hsscch_detector_tb;

  localparam int CARRIERS = 4;
  localparam int SCAN_CHAINS = 16;
  localparam int STIM_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 1024;
  localparam int QUEUE_DEPTH = 8192;
  localparam int CORE_RESET_MIN = 16;
  localparam int REG_RESET_MIN = 8;
  localparam int DECISION_LIMIT = 1024;
  localparam int QUIET_CYCLES = 2000;
  localparam int WAIT_LIMIT = 400000;

  // A counter read after a register reset: 4 edges to release the register side, 3 for the next
  // status copy to land, 2 for the read itself and 1 for where the pin rises in its cycle
  localparam int COUNTER_RETURN_CYCLES = 10;

  // Reads of STATUS that complete at this rising edge of reg_clk after core_rst_n falls, or later,
  // must show bit 1 at 0 until the core has applied its snapshot again
  localparam int STATUS_CLEAR_CYCLES = 6;

  // Reset synchronizer (two clearing flops, two plain flops) plus the output register.
  // Outputs must be quiet from this many clock edges after the reset pin falls.
  localparam int RESET_QUIET_EDGES = 4;

  // Stimulus opcodes
  localparam logic [3:0] OP_END = 4'h0;
  localparam logic [3:0] OP_SOFT = 4'h1;
  localparam logic [3:0] OP_SYNC = 4'h2;
  localparam logic [3:0] OP_IDLE = 4'h3;
  localparam logic [3:0] OP_STROBE = 4'h4;
  localparam logic [3:0] OP_REG_WRITE = 4'h5;
  localparam logic [3:0] OP_REG_CHECK = 4'h6;
  localparam logic [3:0] OP_WAIT_APPLIED = 4'h7;
  localparam logic [3:0] OP_RESET_CORE = 4'h8;
  localparam logic [3:0] OP_RESET_REG = 4'h9;
  localparam logic [3:0] OP_WAIT_RESULTS = 4'hA;
  localparam logic [3:0] OP_MARK = 4'hB;
  localparam logic [3:0] OP_STROBE_OFFER = 4'hC;
  localparam logic [3:0] OP_READY_HOLD = 4'hD;

  // Register host operations
  localparam logic [1:0] HOST_READ = 2'd0;
  localparam logic [1:0] HOST_WRITE = 2'd1;
  localparam logic [1:0] HOST_CHECK = 2'd2;
  localparam logic [1:0] HOST_WAIT_APPLIED = 2'd3;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CARRIER_EN = 16'h0004;
  localparam logic [15:0] ADDR_CODE_EN = 16'h0008;
  localparam logic [15:0] ADDR_HRNTI = 16'h000C;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h0010;
  localparam logic [15:0] ADDR_FLOOR = 16'h0014;
  localparam logic [15:0] ADDR_APPLY = 16'h0018;
  localparam logic [15:0] ADDR_STATUS = 16'h001C;
  localparam logic [15:0] ADDR_COUNT_DETECT = 16'h0020;
  localparam logic [15:0] ADDR_COUNT_CRC_FAIL = 16'h0028;
  localparam logic [31:0] ID_VALUE = 32'h5343_4431;

  // Sweeps around the configuration crossing
  localparam int SWEEP_NONE = 0;
  localparam int SWEEP_APPLY = 1;
  localparam int SWEEP_CORE_RESET = 2;
  localparam int SWEEP_REG_RESET = 3;

  // Variants of a case derived in the bench: a second code carrying a copy of the first one's
  // transfers (a tie, which the lower code wins at a threshold of 1.0), the carrier disabled, or
  // every carrier moved up by a number of places (carriers are independent, so only their
  // numbers in the result words change), or no part-2 transfer on one carrier. Without part 2
  // the next subframe's first part-1 transfer closes part 2 with an incomplete result, and the
  // last subframe has none. Counter and result counts are then adjusted as at the end of the case.
  localparam int VARIANT_NONE = 0;
  localparam int VARIANT_TIE = 1;
  localparam int VARIANT_CARRIER_OFF = 2;
  localparam int VARIANT_ROTATE = 3;
  localparam int VARIANT_NO_PART2 = 4;

  // What is pushed ahead while a reset is held, so that it waits at the port as the reset ends
  localparam int AHEAD_NONE = 0;
  localparam int AHEAD_SOFT = 1;
  localparam int AHEAD_SOFT_PAST_WAITS = 2;
  localparam int AHEAD_REGISTERS = 3;
  localparam int AHEAD_ID_CHECK = 4;

  // Clocks and resets
  real core_period;
  real reg_period;
  real reg_phase;
  real reg_shift_requested;
  real reg_shift_applied;
  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;

  // Ports
  logic [CARRIERS-1:0] soft_valid;
  wire [CARRIERS-1:0] soft_ready;
  logic [13:0] soft_data [CARRIERS];
  logic [1:0] soft_code [CARRIERS];
  logic [CARRIERS-1:0] soft_part;
  wire result_valid;
  logic result_ready;
  wire [31:0] result_data;
  logic slot_strobe;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire [SCAN_CHAINS-1:0] scan_out;

  hsscch_detector dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .soft0_valid(soft_valid[0]),
    .soft0_ready(soft_ready[0]),
    .soft0_data(soft_data[0]),
    .soft0_code(soft_code[0]),
    .soft0_part(soft_part[0]),
    .soft1_valid(soft_valid[1]),
    .soft1_ready(soft_ready[1]),
    .soft1_data(soft_data[1]),
    .soft1_code(soft_code[1]),
    .soft1_part(soft_part[1]),
    .soft2_valid(soft_valid[2]),
    .soft2_ready(soft_ready[2]),
    .soft2_data(soft_data[2]),
    .soft2_code(soft_code[2]),
    .soft2_part(soft_part[2]),
    .soft3_valid(soft_valid[3]),
    .soft3_ready(soft_ready[3]),
    .soft3_data(soft_data[3]),
    .soft3_code(soft_code[3]),
    .soft3_part(soft_part[3]),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .slot_strobe(slot_strobe),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bank access measurement, built in only by tb/bank_access.sh
`ifdef BANK_ACCESS
  bank_access u_bank_access ();
`endif

  // Run settings
  string test_name;
  int seed;
  int stall_level;
  bit measure_enabled;
  int error_count;
  int error_limit;
  longint cycle;
  longint reg_cycle;

  // Random streams, one per process
  logic [31:0] random_test;
  logic [31:0] random_soft;
  logic [31:0] random_result;
  logic [31:0] random_reg;

  function automatic logic [31:0] shuffle(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] draw_test();
    random_test = shuffle(random_test);
    return random_test;
  endfunction

  function automatic logic [31:0] draw_soft();
    random_soft = shuffle(random_soft);
    return random_soft;
  endfunction

  function automatic logic [31:0] draw_result();
    random_result = shuffle(random_result);
    return random_result;
  endfunction

  function automatic logic [31:0] draw_reg();
    random_reg = shuffle(random_reg);
    return random_reg;
  endfunction

  // Pick an idle gap: mostly short, sometimes long enough to fill a queue
  function automatic int pick_gap(input logic [31:0] draw, input int level);
    if (level == 0) return 0;
    if (draw[7:0] < 8'd150) return 0;
    if (draw[7:0] < 8'd225) return 1 + int'(draw[9:8]);
    if (draw[7:0] < 8'd253) return 4 + int'(draw[13:10]);
    return 50 + int'(draw[18:12]);
  endfunction

  task automatic report_error(input string text);
    error_count++;
    $display("ERROR at cycle %0d: %s", cycle, text);
    if (error_count == error_limit) begin
      $display("BENCH FAIL (%0d errors, stopped)", error_count);
      $finish;
    end
  endtask

  // Generate clocks
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.25;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 1'b0;
    reg_period = 5.0;
    reg_shift_requested = 0.0;
    reg_shift_applied = 0.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    reg_phase = 0.137 + 0.29 * (seed % 16);
    #(reg_phase);
    forever begin
      #(reg_period / 2.0);
      reg_clk = 1'b1;
      #(reg_period / 2.0 + (reg_shift_requested - reg_shift_applied));
      reg_shift_applied = reg_shift_requested;
      reg_clk = 1'b0;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  // Watchdog
  initial begin
    #(4_000_000.0);
    $display("ERROR: watchdog expired at %0t", $time);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // Case data
  logic [63:0] stim [STIM_DEPTH];
  logic [39:0] expect_file [EXPECT_DEPTH];
  logic [31:0] expect_word [CARRIERS][EXPECT_DEPTH];
  logic expect_optional [CARRIERS][EXPECT_DEPTH];
  int expect_count [CARRIERS];
  int expect_next [CARRIERS];
  int results_received;

  // Soft-bit queues, one per carrier: {code, part, data}
  logic [16:0] soft_queue [CARRIERS][QUEUE_DEPTH];
  int soft_head [CARRIERS];
  int soft_tail [CARRIERS];
  int soft_gap [CARRIERS];
  bit soft_flush;
  bit flush_in_reset;
  bit reg_pulse_request = 1'b0;
  int reg_pulse_delay;
  int reg_pulse_length;
  bit result_hold;
  bit case_hold;
  bit [CARRIERS-1:0] offer_active;
  longint soft_accepted;
  longint last_part1_cycle;
  longint carrier_part1_cycle [CARRIERS];

  // Register queue: {operation, address, data}
  logic [49:0] reg_queue [QUEUE_DEPTH];
  int reg_head;
  int reg_tail;
  bit reg_busy;
  int reg_gap;
  int reg_polls;
  bit reg_flush;
  logic [31:0] reg_read_value;
  int reg_reads_done;

  // Last reads with the reg_clk edge count before their completion edge
  localparam int READ_LOG_DEPTH = 64;
  logic [31:0] read_log_value [READ_LOG_DEPTH];
  logic [15:0] read_log_address [READ_LOG_DEPTH];
  longint read_log_cycle [READ_LOG_DEPTH];
  bit read_log_core_low [READ_LOG_DEPTH];

  // Part-1 decision measurement
  bit measure_armed;
  int measure_part1_seen;
  longint decision_cycles;

  // Sweep hooks used by the dispatcher at the set-up APPLY
  int sweep_mode;
  int sweep_offset;
  logic [31:0] hrnti_written;
  bit apply_hooked;
  bit abort_case;
  bit case_running;
  int stim_pc;
  int variant;
  int copy_from;
  int copy_to;
  int variant_removed;
  int variant_ok_change;
  int variant_fail_change;
  int ahead_core;
  int ahead_reg;
  bit ignore_checks;

  // Reset observation
  int core_low_edges;
  int core_high_edges;
  int reg_low_edges;
  int reg_high_edges;
  bit core_fell;
  bit reg_fell;
  bit core_reset_acted;
  int core_watch;
  int reg_watch;
  bit reg_reset_acted;
  logic prior_valid;
  logic prior_ready;
  logic [31:0] prior_data;
  logic prior_req;
  logic prior_ack;
  longint core_fall_reg_cycle;
  longint core_rise_reg_cycle;
  bit ready_since_release;

  // Report how soon the first access follows each reset
  always @(posedge core_clk) begin
    if (core_watch > 0) begin
      if (soft_valid != '0) begin
        $display("first transfer offered in cycle %0d after the core reset", core_watch);
        core_watch = 0;
      end else begin
        core_watch++;
      end
    end
  end

  always @(posedge reg_clk) begin
    if (reg_watch > 0) begin
      if (reg_req) begin
        $display("first register access in cycle %0d after the register reset", reg_watch);
        reg_watch = 0;
      end else begin
        reg_watch++;
      end
    end
  end

  // Drive the soft-bit ports
  always @(posedge core_clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      logic [31:0] junk;
      bit taken;
      if (offer_active[c]) continue;
      taken = soft_valid[c] && soft_ready[c];
      if (taken) begin
        soft_accepted++;
        if (!soft_part[c]) begin
          last_part1_cycle = cycle;
          carrier_part1_cycle[c] = cycle;
        end
        soft_head[c]++;
      end
      if (soft_flush) begin
        soft_head[c] = soft_tail[c];
        soft_gap[c] = 0;
      end
      // Withdraw an offer now and then, which the despreader may do
      if (soft_valid[c] && !taken && !soft_flush && stall_level > 0) begin
        junk = draw_soft();
        if (junk[5:0] == 6'd0) begin
          soft_valid[c] <= 1'b0;
          soft_gap[c] = 1 + int'(junk[8:6]);
          continue;
        end
      end
      if ((!soft_valid[c] || taken) && !soft_flush && soft_gap[c] == 0 && soft_head[c] < soft_tail[c]) begin
        soft_valid[c] <= 1'b1;
        soft_code[c] <= soft_queue[c][soft_head[c]][16:15];
        soft_part[c] <= soft_queue[c][soft_head[c]][14];
        soft_data[c] <= soft_queue[c][soft_head[c]][13:0];
        soft_gap[c] = pick_gap(draw_soft(), stall_level);
      end else if (!soft_valid[c] || taken || soft_flush) begin
        junk = draw_soft();
        soft_valid[c] <= 1'b0;
        soft_code[c] <= junk[1:0];
        soft_part[c] <= junk[2];
        soft_data[c] <= junk[29:16];
        if (soft_gap[c] > 0) soft_gap[c]--;
      end
    end
  end

  // Take result words
  always @(posedge core_clk) begin
    logic [31:0] draw;
    if (result_valid && result_ready && core_reset_acted) check_result(result_data);
    draw = draw_result();
    if (result_hold || case_hold || !core_reset_acted) begin
      result_ready <= 1'b0;
    end else if (stall_level == 0) begin
      result_ready <= 1'b1;
    end else if (draw[31:28] == 4'hF) begin
      result_ready <= 1'b0;
    end else if (!result_ready && draw[27:24] > 4'h2) begin
      result_ready <= 1'b0;
    end else begin
      result_ready <= draw[0] | draw[1];
    end
  end

  task automatic check_result(input logic [31:0] word);
    int c;
    int position;
    c = int'(word[29:28]);
    results_received++;
    // Time each subframe's last part-1 result from its last part-1 transfer
    if (measure_enabled && word[31:30] == 2'b01) begin
      measure_part1_seen++;
      if (measure_part1_seen % CARRIERS == 0) begin
        longint first;
        longint last;
        longint taken;
        first = carrier_part1_cycle[0];
        last = carrier_part1_cycle[0];
        for (int k = 1; k < CARRIERS; k++) begin
          if (carrier_part1_cycle[k] < first) first = carrier_part1_cycle[k];
          if (carrier_part1_cycle[k] > last) last = carrier_part1_cycle[k];
        end
        taken = cycle - last_part1_cycle;
        $display("subframe %0d: last part-1 transfers of the carriers within %0d cycles, decision after %0d cycles%0s",
          measure_part1_seen / CARRIERS, last - first, taken, measure_armed ? " (marked subframe)" : ".");
        if (taken > decision_cycles) decision_cycles = taken;
        measure_armed = 1'b0;
        if (taken > longint'(DECISION_LIMIT)) report_error($sformatf("part-1 decision took %0d cycles, limit %0d", taken, DECISION_LIMIT));
      end
    end
    position = expect_next[c];
    while (position < expect_count[c] && expect_optional[c][position] && expect_word[c][position] != word) position++;
    if (position >= expect_count[c]) begin
      report_error($sformatf("unexpected result %08h on carrier %0d", word, c));
    end else if (expect_word[c][position] != word) begin
      report_error($sformatf("carrier %0d result %0d: expected %08h, got %08h", c, position, expect_word[c][position], word));
      position++;
    end else begin
      $display("result %08h carrier %0d entry %0d at cycle %0d", word, c, position, cycle);
      position++;
    end
    expect_next[c] = position;
  endtask

  function automatic bit results_complete();
    for (int c = 0; c < CARRIERS; c++) begin
      for (int i = expect_next[c]; i < expect_count[c]; i++) begin
        if (!expect_optional[c][i]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int required_received();
    int total;
    total = 0;
    for (int c = 0; c < CARRIERS; c++) begin
      for (int i = 0; i < expect_next[c]; i++) begin
        if (!expect_optional[c][i]) total++;
      end
    end
    return total;
  endfunction

  // Mark every outstanding word optional, for words in flight at an unplanned reset
  task automatic expect_outstanding_optional();
    for (int c = 0; c < CARRIERS; c++) begin
      for (int i = expect_next[c]; i < expect_count[c]; i++) expect_optional[c][i] = 1'b1;
    end
  endtask

  task automatic expect_nothing();
    for (int c = 0; c < CARRIERS; c++) begin
      expect_count[c] = 0;
      expect_next[c] = 0;
    end
  endtask

  // Register host
  always @(posedge reg_clk) begin
    logic [1:0] operation;
    logic [31:0] junk;
    if (reg_flush) begin
      reg_req <= 1'b0;
      reg_busy = 1'b0;
      reg_head = reg_tail;
    end else begin
      if (reg_busy && reg_req && reg_ack) begin
        operation = reg_queue[reg_head][49:48];
        reg_busy = 1'b0;
        if (operation == HOST_READ) begin
          reg_read_value = reg_rdata;
          reg_reads_done++;
          read_log_value[reg_reads_done % READ_LOG_DEPTH] = reg_rdata;
          read_log_address[reg_reads_done % READ_LOG_DEPTH] = reg_queue[reg_head][47:32];
          read_log_cycle[reg_reads_done % READ_LOG_DEPTH] = reg_cycle;
          read_log_core_low[reg_reads_done % READ_LOG_DEPTH] = !core_rst_n;
        end
        if (operation == HOST_CHECK && reg_rdata !== reg_queue[reg_head][31:0]) begin
          report_error($sformatf("register %04h read %08h, expected %08h", reg_queue[reg_head][47:32], reg_rdata, reg_queue[reg_head][31:0]));
        end
        if (operation == HOST_WAIT_APPLIED && reg_rdata[0]) begin
          reg_polls++;
          if (reg_polls > 2000) begin
            report_error("APPLY still pending after 2000 polls");
            reg_head++;
          end
        end else begin
          reg_polls = 0;
          reg_head++;
        end
      end
      if (!reg_busy) begin
        if (reg_gap > 0) reg_gap--;
        if (reg_gap == 0 && reg_head < reg_tail) begin
          reg_req <= 1'b1;
          reg_write <= reg_queue[reg_head][49:48] == HOST_WRITE;
          reg_addr <= reg_queue[reg_head][47:32];
          reg_wdata <= reg_queue[reg_head][31:0];
          reg_busy = 1'b1;
          reg_gap = pick_gap(draw_reg(), stall_level);
        end else begin
          junk = draw_reg();
          reg_req <= 1'b0;
          reg_write <= junk[0];
          reg_addr <= junk[31:16];
          reg_wdata <= draw_reg();
        end
      end
    end
  end

  task automatic push_soft(input int c, input logic [1:0] code, input logic part, input logic [13:0] data);
    if (soft_tail[c] >= QUEUE_DEPTH) begin
      report_error("soft-bit queue overflow");
    end else begin
      soft_queue[c][soft_tail[c]] = {code, part, data};
      soft_tail[c]++;
    end
  endtask

  task automatic push_reg(input logic [1:0] operation, input logic [15:0] address, input logic [31:0] data);
    if (reg_tail >= QUEUE_DEPTH) begin
      report_error("register queue overflow");
    end else begin
      reg_queue[reg_tail] = {operation, address, data};
      reg_tail++;
    end
  endtask

  function automatic bit soft_idle();
    for (int c = 0; c < CARRIERS; c++) begin
      if (soft_head[c] < soft_tail[c] || soft_valid[c]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit reg_idle();
    return reg_head >= reg_tail && !reg_busy;
  endfunction

  task automatic wait_sync(input string where);
    int waited;
    waited = 0;
    while (!(soft_idle() && reg_idle()) && !abort_case) begin
      @(posedge core_clk);
      waited++;
      if (waited == WAIT_LIMIT) begin
        report_error($sformatf("%s: transfers not accepted after %0d cycles (queues %0d %0d %0d %0d, register %0d)", where, WAIT_LIMIT,
          soft_tail[0] - soft_head[0], soft_tail[1] - soft_head[1], soft_tail[2] - soft_head[2], soft_tail[3] - soft_head[3], reg_tail - reg_head));
        abort_case = 1'b1;
      end
    end
  endtask

  task automatic wait_reg_idle();
    int waited;
    waited = 0;
    while (!reg_idle()) begin
      @(posedge reg_clk);
      waited++;
      if (waited == WAIT_LIMIT / 4) begin
        report_error("register queue stuck");
        return;
      end
    end
  endtask

  task automatic wait_results(input string where);
    int waited;
    waited = 0;
    while (!results_complete() && !abort_case) begin
      @(posedge core_clk);
      waited++;
      if (waited == WAIT_LIMIT) begin
        for (int c = 0; c < CARRIERS; c++) begin
          if (expect_next[c] < expect_count[c]) report_error($sformatf("%s: carrier %0d still waits for result %0d (%08h)", where, c, expect_next[c], expect_word[c][expect_next[c]]));
        end
        abort_case = 1'b1;
      end
    end
  endtask

  // Wait until this many required words of the case have arrived
  task automatic wait_required(input int required);
    int waited;
    waited = 0;
    while (required_received() < required && !abort_case) begin
      @(posedge core_clk);
      waited++;
      if (waited == WAIT_LIMIT) begin
        report_error($sformatf("WAIT_RESULTS: %0d of %0d required words after %0d cycles", required_received(), required, WAIT_LIMIT));
        abort_case = 1'b1;
      end
    end
  endtask

  // Push what follows the reset while the reset is still held, once the ports have gone quiet
  task automatic push_ahead_core(input int mode);
    while (stim_pc < STIM_DEPTH) begin
      if (stim[stim_pc][63:60] == OP_SOFT) begin
        push_soft(int'(stim[stim_pc][57:56]), stim[stim_pc][53:52], stim[stim_pc][48], stim[stim_pc][13:0]);
      end else if (!(mode == AHEAD_SOFT_PAST_WAITS && (stim[stim_pc][63:60] == OP_SYNC || stim[stim_pc][63:60] == OP_WAIT_APPLIED))) begin
        break;
      end
      stim_pc++;
    end
  endtask

  task automatic push_ahead_reg(input int mode);
    if (mode == AHEAD_ID_CHECK) begin
      push_reg(HOST_CHECK, ADDR_ID, ID_VALUE);
      push_reg(HOST_CHECK, ADDR_CARRIER_EN, 32'h0);
      return;
    end
    while (stim_pc < STIM_DEPTH) begin
      case (stim[stim_pc][63:60])
        OP_REG_WRITE: push_reg(HOST_WRITE, stim[stim_pc][47:32], stim[stim_pc][31:0]);
        OP_REG_CHECK: push_reg(HOST_CHECK, stim[stim_pc][47:32], stim[stim_pc][31:0]);
        OP_WAIT_APPLIED: push_reg(HOST_WAIT_APPLIED, ADDR_STATUS, 32'h0);
        default: return;
      endcase
      stim_pc++;
    end
  endtask

  // Resets: the pin moves at a random point inside a cycle
  task automatic pulse_core_reset(input int length);
    logic [31:0] draw;
    draw = draw_test();
    @(posedge core_clk);
    #(core_period * (0.05 + 0.9 * real'(draw[7:0]) / 256.0));
    core_rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= length; edge_count++) begin
      @(posedge core_clk);
      if (edge_count == length - 2 && ahead_core != AHEAD_NONE) begin
        push_ahead_core(ahead_core);
        ahead_core = AHEAD_NONE;
      end
    end
    #(core_period * (0.05 + 0.9 * real'(draw[15:8]) / 256.0));
    core_rst_n = 1'b1;
    core_watch = 1;
    $display("core reset for %0d cycles released at cycle %0d", length, cycle);
  endtask

  task automatic pulse_reg_reset(input int length);
    logic [31:0] draw;
    draw = draw_test();
    @(posedge reg_clk);
    #(reg_period * (0.05 + 0.9 * real'(draw[7:0]) / 256.0));
    reg_rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= length; edge_count++) begin
      @(posedge reg_clk);
      if (edge_count == length - 2 && ahead_reg != AHEAD_NONE) begin
        push_ahead_reg(ahead_reg);
        ahead_reg = AHEAD_NONE;
      end
      if (edge_count == length - 2 && flush_in_reset) begin
        soft_flush = 1'b1;
        reg_flush = 1'b1;
      end
      if (edge_count == length - 1 && flush_in_reset) begin
        soft_flush = 1'b0;
        reg_flush = 1'b0;
        flush_in_reset = 1'b0;
      end
    end
    #(reg_period * (0.05 + 0.9 * real'(draw[15:8]) / 256.0));
    reg_rst_n = 1'b1;
    reg_watch = 1;
    $display("register reset for %0d cycles released at cycle %0d", length, cycle);
  endtask

  // Both resets, overlapping, from wherever the design happens to be. The register reset runs
  // in its own process, started through reg_pulse_request.
  task automatic pulse_both_resets(input int core_length, input int reg_length, input int stagger);
    reg_pulse_delay = stagger;
    reg_pulse_length = reg_length;
    reg_pulse_request = 1'b1;
    pulse_core_reset(core_length);
    wait (!reg_pulse_request);
  endtask

  initial begin
    forever begin
      wait (reg_pulse_request);
      repeat (reg_pulse_delay) @(posedge core_clk);
      pulse_reg_reset(reg_pulse_length);
      reg_pulse_request = 1'b0;
    end
  end

  // Stop taking results long enough to fill the result queue
  task automatic hold_results(input int start, input int length);
    repeat (start) @(posedge core_clk);
    $display("result_ready held low for %0d cycles from cycle %0d", length, cycle);
    result_hold = 1'b1;
    repeat (length) @(posedge core_clk);
    result_hold = 1'b0;
  endtask

  task automatic strobe_pulse();
    @(posedge core_clk);
    slot_strobe <= 1'b1;
    @(posedge core_clk);
    slot_strobe <= 1'b0;
  endtask

  // Offer a transfer in a cycle whose softN_ready is 0, with slot_strobe high in that cycle alone,
  // and go on offering it in the next cycle. The signals change a fifth of a cycle after the edge,
  // once ready is known.
  task automatic strobe_offer(input int c, input logic [1:0] code, input logic part, input logic [13:0] data);
    int waited;
    bit taken;
    longint strobe_cycle;
    offer_active[c] = 1'b1;
    waited = 0;
    do begin
      @(posedge core_clk);
      #(core_period * 0.2);
      waited++;
    end while (soft_ready[c] !== 1'b0 && waited < 100);
    if (soft_ready[c] !== 1'b0) report_error($sformatf("strobe offer: soft%0d_ready never 0", c));
    slot_strobe = 1'b1;
    soft_valid[c] = 1'b1;
    soft_code[c] = code;
    soft_part[c] = part;
    soft_data[c] = data;

    // Keep the strobe for one cycle and the offer for one more
    @(posedge core_clk);
    strobe_cycle = cycle;
    #(core_period * 0.2);
    slot_strobe = 1'b0;
    $display("strobe offer at cycle %0d: carrier %0d code %0d part %0d, ready %0d in the strobe cycle and %0d in the next",
      strobe_cycle, c, code, int'(part) + 1, 0, soft_ready[c]);

    // Withdraw a part-1 offer after the next edge, keep a part-2 offer until taken
    waited = 0;
    do begin
      @(posedge core_clk);
      taken = soft_valid[c] && soft_ready[c];
      waited++;
      #(core_period * 0.2);
    end while (!taken && part && waited < WAIT_LIMIT);
    if (taken) begin
      soft_accepted++;
      $display("strobe offer taken %0d cycles after the strobe edge", waited);
    end else if (part) begin
      report_error("strobe offer: part-2 transfer never taken");
    end else begin
      $display("strobe offer withdrawn, not taken");
    end
    soft_valid[c] = 1'b0;
    offer_active[c] = 1'b0;
  endtask

  task automatic load_case(input string name);
    int total;
    int position;
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = {64{1'b1}};
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_file[i] = {40{1'b1}};
    $readmemh({"tests/cases/top_", name, ".stim.hex"}, stim);
    $readmemh({"tests/cases/top_", name, ".expect.hex"}, expect_file);
    if (stim[0] == {64{1'b1}} || expect_file[0] == {40{1'b1}}) begin
      report_error($sformatf("case %s: tests/cases/top_%s.stim.hex or .expect.hex missing or empty", name, name));
      $display("BENCH FAIL (case files missing)");
      $finish;
    end
    total = int'(expect_file[0][31:0]);
    position = 5;
    for (int c = 0; c < CARRIERS; c++) begin
      expect_count[c] = int'(expect_file[1 + c][31:0]);
      expect_next[c] = 0;
      for (int i = 0; i < expect_count[c]; i++) begin
        expect_word[c][i] = expect_file[position][31:0];
        expect_optional[c][i] = expect_file[position][32];
        position++;
      end
    end
    if (position - 5 != total) report_error($sformatf("case %s: expect file counts disagree (%0d against %0d)", name, position - 5, total));
    $display("case %s: %0d expected words (%0d %0d %0d %0d)", name, total, expect_count[0], expect_count[1], expect_count[2], expect_count[3]);
  endtask

  // Step the stimulus of the loaded case
  task automatic play_case(input string name, input int quiet_cycles);
    logic [63:0] entry;
    bit done;
    // Skip the entry count that leads the file
    stim_pc = stim[0][63:60] == OP_END && stim[0][59:0] != 0 ? 1 : 0;
    done = 1'b0;
    apply_hooked = 1'b0;
    case_running = 1'b1;
    while (!done && !abort_case) begin
      if (stim_pc >= STIM_DEPTH) begin
        report_error($sformatf("case %s: no END entry", name));
        break;
      end
      entry = stim[stim_pc];
      stim_pc++;
      case (entry[63:60])
        OP_END: begin
          wait_sync("END");
          wait_results("END");
          repeat (quiet_cycles) begin
            if (!abort_case) @(posedge core_clk);
          end
          done = 1'b1;
        end
        OP_SOFT: begin
          if (variant == VARIANT_ROTATE) entry[57:56] = 2'(int'(entry[57:56]) + copy_to);
          if (!(variant == VARIANT_NO_PART2 && int'(entry[57:56]) == copy_to && entry[48])) push_soft(int'(entry[57:56]), entry[53:52], entry[48], entry[13:0]);
          if (variant == VARIANT_TIE && int'(entry[53:52]) == copy_from) push_soft(int'(entry[57:56]), 2'(copy_to), entry[48], entry[13:0]);
        end
        OP_SYNC: wait_sync("SYNC");
        OP_IDLE: begin
          for (longint i = 0; i < longint'(entry[31:0]) && !abort_case; i++) @(posedge core_clk);
        end
        OP_STROBE: begin
          wait_sync("STROBE");
          strobe_pulse();
        end
        OP_REG_WRITE: begin
          begin
            if (variant == VARIANT_TIE && entry[47:32] == ADDR_CODE_EN) entry[31:0] = entry[31:0] | (((entry[31:0] >> copy_from) & 32'h1111) << copy_to);
            if (variant == VARIANT_TIE && entry[47:32] == ADDR_THRESHOLD) entry[31:0] = 32'h10;
            if (variant == VARIANT_CARRIER_OFF && entry[47:32] == ADDR_CARRIER_EN) entry[31:0] = 32'h0;
            if (variant == VARIANT_ROTATE) entry[31:0] = rotate_field(entry[47:32], entry[31:0]);
            if (entry[47:32] == ADDR_HRNTI) hrnti_written = entry[31:0];
            if (entry[47:32] == ADDR_APPLY && !apply_hooked && sweep_mode != SWEEP_NONE) begin
              apply_hooked = 1'b1;
              sweep_apply();
            end else begin
              push_reg(HOST_WRITE, entry[47:32], entry[31:0]);
            end
          end
        end
        OP_REG_CHECK: begin
          if (variant == VARIANT_CARRIER_OFF && entry[47:32] >= 16'h0020 && entry[47:32] <= 16'h0028) entry[31:0] = 32'h0;
          if (variant == VARIANT_ROTATE) entry[31:0] = rotate_field(entry[47:32], entry[31:0]);
          if (variant == VARIANT_NO_PART2 && entry[47:32] == 16'h0024) entry[31:0] = 32'(int'(entry[31:0]) + variant_ok_change);
          if (variant == VARIANT_NO_PART2 && entry[47:32] == 16'h0028) entry[31:0] = 32'(int'(entry[31:0]) + variant_fail_change);
          if (!ignore_checks) push_reg(HOST_CHECK, entry[47:32], entry[31:0]);
        end
        OP_WAIT_APPLIED: begin
          push_reg(HOST_WAIT_APPLIED, ADDR_STATUS, 32'h0);
        end
        OP_RESET_CORE: begin
          wait_sync("RESET_CORE");
          repeat (int'(entry[47:32])) @(posedge core_clk);
          ahead_core = AHEAD_SOFT;
          pulse_core_reset(int'(entry[31:0]));
        end
        OP_RESET_REG: begin
          wait_sync("RESET_REG");
          repeat (int'(entry[47:32])) @(posedge core_clk);
          ahead_reg = AHEAD_REGISTERS;
          pulse_reg_reset(int'(entry[31:0]));
        end
        OP_WAIT_RESULTS: begin
          if (!ignore_checks && variant != VARIANT_CARRIER_OFF) wait_required(int'(entry[31:0]) - variant_removed);
        end
        OP_MARK: begin
          $display("MARK %0d at cycle %0d", entry[31:0], cycle);
          if (entry[31:0] == 32'd1) measure_armed = 1'b1;
        end
        OP_STROBE_OFFER: begin
          wait_sync("STROBE_OFFER");
          if (variant == VARIANT_ROTATE) entry[57:56] = 2'(int'(entry[57:56]) + copy_to);
          strobe_offer(int'(entry[57:56]), entry[53:52], entry[48], entry[13:0]);
        end
        OP_READY_HOLD: begin
          case_hold = entry[0];
          $display("result_ready %0s at cycle %0d", entry[0] ? "held at 0" : "released", cycle);
        end
        default: begin
          report_error($sformatf("case %s: unknown opcode %h at entry %0d", name, entry[63:60], stim_pc - 1));
          done = 1'b1;
        end
      endcase
    end
    case_hold = 1'b0;
    case_running = 1'b0;
  endtask

  // Configuration-crossing sweeps, entered at the case's first APPLY
  task automatic sweep_apply();
    case (sweep_mode)
      SWEEP_APPLY: begin
        // Send a snapshot with a wrong H-RNTI, then rewrite H-RNTI and APPLY while it crosses
        push_reg(HOST_WRITE, ADDR_HRNTI, ~hrnti_written & 32'h0000_FFFF);
        push_reg(HOST_WRITE, ADDR_APPLY, 32'h1);
        wait_reg_idle();
        repeat (sweep_offset) @(posedge reg_clk);
        push_reg(HOST_WRITE, ADDR_HRNTI, hrnti_written);
        push_reg(HOST_WRITE, ADDR_APPLY, 32'h1);
      end
      SWEEP_CORE_RESET: begin
        push_reg(HOST_WRITE, ADDR_APPLY, 32'h1);
        wait_reg_idle();
        repeat (sweep_offset) @(posedge core_clk);
        ahead_core = AHEAD_SOFT_PAST_WAITS;
        pulse_core_reset(CORE_RESET_MIN);
      end
      SWEEP_REG_RESET: begin
        push_reg(HOST_WRITE, ADDR_APPLY, 32'h1);
        wait_reg_idle();
        repeat (sweep_offset) @(posedge core_clk);
        ahead_reg = AHEAD_ID_CHECK;
        pulse_reg_reset(REG_RESET_MIN);
      end
      default: push_reg(HOST_WRITE, ADDR_APPLY, 32'h1);
    endcase
  endtask

  // Drop what a case that was broken off by an error left queued, so that the next case still runs
  task automatic recover_from_abort();
    if (!abort_case) return;
    $display("the case before was broken off, its queued transfers are dropped");
    abort_case = 1'b0;
    flush_in_reset = 1'b1;
    pulse_both_resets(CORE_RESET_MIN, REG_RESET_MIN, 0);
  endtask

  // Reset both domains and check the first register access after it
  task automatic fresh_start();
    ahead_reg = AHEAD_ID_CHECK;
    pulse_both_resets(CORE_RESET_MIN, REG_RESET_MIN, int'(draw_test() % 8));
    push_reg(HOST_CHECK, ADDR_ID | 16'h3, ID_VALUE);
    push_reg(HOST_CHECK, ADDR_THRESHOLD | 16'h1, 32'h18);
    push_reg(HOST_CHECK, ADDR_FLOOR | 16'h2, 32'h100);
    wait_reg_idle();
  endtask

  task automatic run_case(input string name, input int quiet_cycles);
    $display("case %s: start at cycle %0d", name, cycle);
    recover_from_abort();
    fresh_start();
    load_case(name);
    play_case(name, quiet_cycles);
    $display("case %s: done at cycle %0d (%0d transfers, %0d results so far)", name, cycle, soft_accepted, results_received);
  endtask

  // Move the carrier enables and code enables up by copy_to carriers
  function automatic logic [31:0] rotate_field(input logic [15:0] address, input logic [31:0] value);
    logic [7:0] carriers;
    logic [31:0] codes;
    if ((address & 16'hFFFC) == ADDR_CARRIER_EN) begin
      carriers = {value[3:0], value[3:0]} << copy_to;
      return {28'h0, carriers[7:4]};
    end
    if ((address & 16'hFFFC) == ADDR_CODE_EN) begin
      codes = {value[15:0], value[15:0]} << (4 * copy_to);
      return {16'h0, codes[31:16]};
    end
    return value;
  endfunction

  task automatic rotate_expected(input int places);
    logic [31:0] words [CARRIERS][EXPECT_DEPTH];
    logic optional [CARRIERS][EXPECT_DEPTH];
    int counts [CARRIERS];
    int moved;
    for (int c = 0; c < CARRIERS; c++) begin
      counts[c] = expect_count[c];
      for (int i = 0; i < expect_count[c]; i++) begin
        words[c][i] = expect_word[c][i];
        optional[c][i] = expect_optional[c][i];
      end
    end
    for (int c = 0; c < CARRIERS; c++) begin
      moved = (c + places) % CARRIERS;
      expect_count[moved] = counts[c];
      expect_next[moved] = 0;
      for (int i = 0; i < counts[c]; i++) begin
        expect_word[moved][i] = words[c][i];
        expect_word[moved][i][29:28] = 2'(moved);
        expect_optional[moved][i] = optional[c][i];
      end
    end
  endtask

  // Turn the carrier's part-2 results into incomplete ones where a later subframe closes them,
  // and drop those that nothing closes
  task automatic drop_part2_expected(input int c);
    int kept;
    bit closed;
    logic [31:0] word;
    kept = 0;
    for (int i = 0; i < expect_count[c]; i++) begin
      word = expect_word[c][i];
      if (word[31:30] == 2'b10 && !expect_optional[c][i]) begin
        closed = 1'b0;
        for (int later = i + 1; later < expect_count[c]; later++) begin
          if (expect_word[c][later][31:30] == 2'b01) closed = 1'b1;
        end
        if (word[27]) variant_ok_change--;
        else variant_fail_change--;
        if (!closed) begin
          variant_removed++;
          continue;
        end
        word = {2'b10, word[29:28], 1'b0, word[26:25], 13'h0, 1'b1, 11'h0};
        variant_fail_change++;
      end
      expect_word[c][kept] = word;
      expect_optional[c][kept] = expect_optional[c][i];
      kept++;
    end
    expect_count[c] = kept;
  endtask

  // Play a variant of a case with the expected words adjusted to it
  task automatic run_variant(input string name, input int kind, input int from_code, input int to_code);
    case (kind)
      VARIANT_TIE: $display("case %s: code %0d copied to code %0d", name, from_code, to_code);
      VARIANT_CARRIER_OFF: $display("case %s: carriers disabled", name);
      VARIANT_NO_PART2: $display("case %s: no part-2 transfer on carrier %0d", name, to_code);
      default: $display("case %s: carriers moved up by %0d", name, to_code);
    endcase
    recover_from_abort();
    fresh_start();
    load_case(name);
    variant = kind;
    copy_from = from_code;
    copy_to = to_code;
    if (kind == VARIANT_CARRIER_OFF) expect_nothing();
    if (kind == VARIANT_ROTATE) rotate_expected(to_code);
    if (kind == VARIANT_NO_PART2) drop_part2_expected(to_code);
    for (int c = 0; c < CARRIERS; c++) begin
      for (int i = 0; i < expect_count[c]; i++) begin
        if (kind == VARIANT_TIE && to_code < from_code && int'(expect_word[c][i][26:25]) == from_code && (expect_word[c][i][31:30] == 2'b10 || expect_word[c][i][27])) begin
          expect_word[c][i][26:25] = 2'(to_code);
        end
      end
    end
    play_case(name, 300);
    variant = VARIANT_NONE;
    variant_removed = 0;
    variant_ok_change = 0;
    variant_fail_change = 0;
  endtask

  // Play a case and break it off with both resets at a random cycle
  task automatic run_interrupted(input string name);
    int delay;
    int stagger;
    int core_length;
    int reg_length;
    logic [31:0] draw;
    draw = draw_test();
    delay = 300 + int'(draw[12:0]);
    stagger = int'(draw[15:13]);
    core_length = CORE_RESET_MIN + int'(draw[19:16]);
    reg_length = REG_RESET_MIN + int'(draw[21:20]);
    $display("case %s: start, both resets after %0d cycles", name, delay);
    fresh_start();
    load_case(name);
    fork
      play_case(name, 0);
    join_none
    repeat (delay) @(posedge core_clk);
    abort_case = 1'b1;
    expect_outstanding_optional();

    // Drop what the aborted case still had queued while the register domain is in reset
    flush_in_reset = 1'b1;
    pulse_both_resets(core_length, reg_length, stagger);
    wait (!case_running);
    abort_case = 1'b0;
    $display("case %s: broken off at cycle %0d", name, cycle);
  endtask

  // Crossing sweep: the case's set-up APPLY at each offset into a running crossing
  task automatic run_sweep(input string name, input int mode, input int first, input int last, input int phases);
    for (int phase = 0; phase < phases; phase++) begin
      for (int offset = first; offset <= last; offset++) begin
        $display("sweep %0d: offset %0d phase %0d", mode, offset, phase);
        sweep_mode = mode;
        sweep_offset = offset;
        fresh_start();
        load_case(name);
        if (mode == SWEEP_REG_RESET) begin
          // The reset reloads the defaults, so every transfer of this pass must be dropped
          expect_nothing();
          ignore_checks = 1'b1;
          play_case(name, 200);
          ignore_checks = 1'b0;
          sweep_mode = SWEEP_NONE;
          load_case(name);
          play_case(name, 200);
        end else begin
          play_case(name, 200);
        end
        sweep_mode = SWEEP_NONE;
      end
      reg_shift_requested = reg_shift_requested + core_period / real'(phases);
    end
  endtask

  // Read one register through the host queue
  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    int done;
    int waited;
    done = reg_reads_done;
    push_reg(HOST_READ, address, 32'h0);
    waited = 0;
    while (reg_reads_done == done && waited < WAIT_LIMIT / 4) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_reads_done == done) report_error($sformatf("read of register %04h never completed", address));
    value = reg_read_value;
  endtask

  // A register reset leaves the counters alone, so COUNT_DETECT must show its value again within
  // COUNTER_RETURN_CYCLES reg_clk cycles after the reset ends. The resets start at every core_clk
  // offset across a few rounds of the status copy, so that some land in each of its phases.
  task automatic check_counters_after_reg_reset(input int offsets);
    logic [31:0] value;
    logic [31:0] read_back;
    longint released;
    int cycles;
    int worst;
    int stall_saved;

    // Read without host gaps, which would hide the delay
    stall_saved = stall_level;
    stall_level = 0;
    worst = 0;
    read_register(ADDR_COUNT_DETECT, value);
    $display("counter reads after register resets: COUNT_DETECT is %0d", value);
    if (value == 32'h0) report_error("COUNT_DETECT is 0, so a reset to 0 cannot be told from the count");
    for (int offset = 0; offset < offsets; offset++) begin
      repeat (offset) @(posedge core_clk);
      pulse_reg_reset(REG_RESET_MIN);
      released = reg_cycle;
      do begin
        read_register(ADDR_COUNT_DETECT, read_back);
      end while (read_back != value && reg_cycle - released <= longint'(4 * COUNTER_RETURN_CYCLES));
      cycles = int'(reg_cycle - released);
      if (cycles > worst) worst = cycles;
      if (read_back != value) begin
        report_error($sformatf("COUNT_DETECT reads %0d, not %0d, %0d cycles after a register reset", read_back, value, cycles));
      end else if (cycles > COUNTER_RETURN_CYCLES) begin
        report_error($sformatf("COUNT_DETECT took %0d reg_clk cycles to return after a register reset, limit %0d", cycles, COUNTER_RETURN_CYCLES));
      end
    end
    $display("counter reads after %0d register resets: value back within %0d reg_clk cycles at worst", offsets, worst);
    stall_level = stall_saved;
  endtask

  // Read STATUS back to back through core resets of several lengths. Bit 1 must read 1 before the
  // reset, 0 from STATUS_CLEAR_CYCLES reg_clk edges after the fall until softN_ready shows that the
  // core has applied again, and 1 once the core has sent its status after that. During the reset
  // every eighth read is of COUNT_DETECT, which must keep the count of before.
  task automatic check_status_through_core_resets();
    int lengths [4] = '{400, 100, 40, 16};
    logic [31:0] value;
    logic [31:0] count;
    int stall_saved;
    int pushed;
    int processed;
    int reads;
    int edges;
    int late_ones;
    int cleared_reads;
    int first_late;
    int back_edges;
    bit applied;
    bit configured;

    stall_saved = stall_level;
    stall_level = 0;
    read_register(ADDR_COUNT_DETECT, count);
    $display("STATUS through core resets: COUNT_DETECT is %0d before them", count);
    foreach (lengths[k]) begin
      read_register(ADDR_STATUS, value);
      if (value[1] !== 1'b1) report_error($sformatf("STATUS reads %0h before a core reset, the core is not configured", value));

      // Start the reset, keep two reads queued and judge each as it completes
      core_fall_reg_cycle = -1;
      fork
        pulse_core_reset(lengths[k]);
      join_none
      pushed = 0;
      processed = reg_reads_done;
      reads = 0;
      edges = 0;
      late_ones = 0;
      cleared_reads = 0;
      first_late = 0;
      back_edges = 0;
      applied = 1'b0;
      configured = 1'b0;
      while (!(configured && edges > back_edges + 40) && edges < 2000) begin
        while (reg_tail - reg_head < 2) begin
          push_reg(HOST_READ, core_fall_reg_cycle >= 0 && !core_rst_n && pushed % 8 == 7 ? ADDR_COUNT_DETECT : ADDR_STATUS, 32'h0);
          pushed++;
        end
        @(posedge reg_clk);
        while (processed < reg_reads_done) begin
          processed++;
          reads++;
          value = read_log_value[processed % READ_LOG_DEPTH];
          if (read_log_address[processed % READ_LOG_DEPTH] == ADDR_COUNT_DETECT) begin
            if (value !== count) report_error($sformatf("COUNT_DETECT reads %0d during a core reset, %0d before it", value, count));
            continue;
          end
          if (core_fall_reg_cycle < 0 || read_log_cycle[processed % READ_LOG_DEPTH] < core_fall_reg_cycle) continue;
          edges = int'(read_log_cycle[processed % READ_LOG_DEPTH] + 1 - core_fall_reg_cycle);
          if (core_rst_n && ready_since_release) applied = 1'b1;
          if (!applied && edges >= STATUS_CLEAR_CYCLES && value[1]) begin
            late_ones++;
            if (first_late == 0) first_late = edges;
          end else if (!applied && edges >= STATUS_CLEAR_CYCLES) begin
            cleared_reads++;
          end
          if (applied && value[1]) begin
            if (!configured) back_edges = edges;
            configured = 1'b1;
          end else if (configured && !value[1]) begin
            report_error($sformatf("STATUS [1] fell to 0 again %0d reg_clk edges after a core reset fell", edges));
          end
        end
      end
      wait_reg_idle();

      $display("core reset of %0d cycles: %0d reads, %0d of STATUS with bit 1 at 0 before the core applied, bit 1 back at 1 after %0d reg_clk edges",
        lengths[k], reads, cleared_reads, back_edges);
      if (late_ones > 0) report_error($sformatf("core reset of %0d cycles: STATUS [1] read 1 in %0d reads from edge %0d after the fall, before the core had applied",
        lengths[k], late_ones, first_late));
      if (!configured) report_error($sformatf("core reset of %0d cycles: STATUS [1] never read 1 again", lengths[k]));
      count = 32'h0;
    end
    stall_level = stall_saved;
  endtask

  // An APPLY written while the core is held in reset cannot be applied before the reset ends, so
  // APPLY [0] and STATUS [0] must read 1 in every read that completes while core_rst_n is still
  // low, and the flag must clear once the core has left the reset and applied the snapshot. The
  // bound for the clear is that of an APPLY write (40 reg_clk cycles), counted from the rise of
  // core_rst_n, where the transfer that waited can first complete.
  task automatic check_apply_through_core_reset();
    localparam int LENGTH = 400;
    localparam int CLEAR_CYCLES = 40;
    localparam int MIN_READS = 16;
    logic [31:0] value;
    int stall_saved;
    int pushed;
    int processed;
    int judged;
    int zeros;
    int cycles;
    bit cleared;

    stall_saved = stall_level;
    stall_level = 0;
    wait_reg_idle();
    read_register(ADDR_STATUS, value);
    if (value[1:0] !== 2'b10) report_error($sformatf("STATUS reads %0h before the APPLY in core reset, not configured and idle", value));

    // Write APPLY once the core's reset has acted (two core_clk edges after the fall)
    core_rise_reg_cycle = -1;
    fork
      pulse_core_reset(LENGTH);
    join_none
    wait (!core_rst_n);
    repeat (2) @(posedge reg_clk);
    push_reg(HOST_WRITE, ADDR_APPLY, 32'h1);

    // Read APPLY and STATUS in turn, two reads queued, until the reset ends and every queued read
    // has completed
    pushed = 0;
    processed = reg_reads_done;
    judged = 0;
    zeros = 0;
    while (!core_rst_n || !reg_idle()) begin
      while (!core_rst_n && reg_tail - reg_head < 2) begin
        push_reg(HOST_READ, pushed % 2 == 0 ? ADDR_APPLY : ADDR_STATUS, 32'h0);
        pushed++;
      end
      @(posedge reg_clk);
      while (processed < reg_reads_done) begin
        processed++;
        if (!read_log_core_low[processed % READ_LOG_DEPTH]) continue;
        judged++;
        if (read_log_value[processed % READ_LOG_DEPTH][0] !== 1'b1) begin
          zeros++;
          if (zeros <= 3) report_error($sformatf("register %04h reads %08h while the core is in reset after an APPLY, pending bit not 1",
            read_log_address[processed % READ_LOG_DEPTH], read_log_value[processed % READ_LOG_DEPTH]));
        end
      end
    end
    if (judged < MIN_READS) report_error($sformatf("APPLY in core reset: only %0d reads completed during the reset", judged));

    // Then STATUS must show the snapshot applied: bit 0 at 0 and bit 1 at 1
    cleared = 1'b0;
    cycles = 0;
    while (!cleared && cycles <= 4 * CLEAR_CYCLES) begin
      read_register(ADDR_STATUS, value);
      cycles = int'(reg_cycle - core_rise_reg_cycle);
      cleared = value[1:0] == 2'b10;
    end
    if (!cleared) report_error($sformatf("APPLY in core reset: STATUS reads %0h %0d reg_clk cycles after the reset", value, cycles));
    else if (cycles > CLEAR_CYCLES) report_error($sformatf("APPLY in core reset: pending cleared %0d reg_clk cycles after the reset, limit %0d", cycles, CLEAR_CYCLES));
    $display("APPLY in core reset of %0d cycles: %0d reads during the reset with bit 0 at 1, %0d at 0; STATUS %0h %0d reg_clk cycles after the reset",
      LENGTH, judged - zeros, zeros, value, cycles);
    stall_level = stall_saved;
  endtask

  always @(posedge core_rst_n) core_rise_reg_cycle = reg_cycle;

  // Protocol checks on the core side
  always @(negedge core_rst_n) begin
    core_fell = 1'b1;
    core_fall_reg_cycle = reg_cycle;
  end

  // Note when softN_ready first rises after a core reset, which shows that the core has applied
  always @(posedge core_clk) begin
    if (!core_rst_n) ready_since_release = 1'b0;
    else if (soft_ready != '0) ready_since_release = 1'b1;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end

    // Ports accept and offer nothing during core reset
    if (core_low_edges >= RESET_QUIET_EDGES) begin
      if (soft_ready !== 4'b0) report_error($sformatf("soft ready %b during core reset", soft_ready));
      if (result_valid !== 1'b0) report_error("result_valid high during core reset");
    end

    // Control outputs are known once reset has acted
    if (core_low_edges >= RESET_QUIET_EDGES) core_reset_acted = 1'b1;
    if (core_reset_acted && ($isunknown(soft_ready) || $isunknown(result_valid))) report_error("unknown ready or valid on the core side");

    // Result word held until taken
    if (prior_valid && !prior_ready && core_rst_n && !core_fell) begin
      if (!result_valid) report_error("result_valid fell before the word was taken");
      else if (result_data !== prior_data) report_error($sformatf("result_data changed from %08h to %08h while waiting", prior_data, result_data));
    end
    if (core_rst_n) core_fell = 1'b0;
    prior_valid = result_valid;
    prior_ready = result_ready;
    prior_data = result_data;
  end

  // Protocol checks on the register port
  always @(negedge reg_rst_n) reg_fell = 1'b1;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_low_edges++;
      reg_high_edges = 0;
    end else begin
      reg_low_edges = 0;
      reg_high_edges++;
    end

    if (reg_low_edges >= RESET_QUIET_EDGES && reg_ack !== 1'b0) report_error("reg_ack high during register reset");
    if (reg_low_edges >= RESET_QUIET_EDGES) reg_reset_acted = 1'b1;
    if (reg_reset_acted && $isunknown(reg_ack)) report_error("reg_ack unknown");

    // One ack per request, exactly one cycle after the request is seen
    if (reg_rst_n && !reg_fell) begin
      if (prior_ack && reg_ack) report_error("reg_ack high for two cycles");
      if (reg_ack && !prior_req) report_error("reg_ack without a request");
      if (reg_high_edges > RESET_QUIET_EDGES + 2 && prior_req && !prior_ack && !reg_ack) report_error("reg_ack late");
    end
    if (reg_rst_n) reg_fell = 1'b0;
    prior_req = reg_req;
    prior_ack = reg_ack;
  end

  // Run selection
  initial begin
    string cases_text;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    soft_valid = '0;
    soft_part = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      soft_data[c] = '0;
      soft_code[c] = '0;
      soft_head[c] = 0;
      soft_tail[c] = 0;
      soft_gap[c] = 0;
      expect_count[c] = 0;
      expect_next[c] = 0;
    end
    result_ready = 1'b0;
    slot_strobe = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    reg_cycle = 0;
    error_count = 0;
    results_received = 0;
    soft_accepted = 0;
    last_part1_cycle = 0;
    measure_armed = 1'b0;
    measure_enabled = 1'b0;
    measure_part1_seen = 0;
    for (int c = 0; c < CARRIERS; c++) carrier_part1_cycle[c] = 0;
    decision_cycles = -1;
    sweep_mode = SWEEP_NONE;
    sweep_offset = 0;
    hrnti_written = 0;
    abort_case = 1'b0;
    case_running = 1'b0;
    stim_pc = 0;
    variant = VARIANT_NONE;
    copy_from = 0;
    copy_to = 0;
    variant_removed = 0;
    variant_ok_change = 0;
    variant_fail_change = 0;
    ahead_core = AHEAD_NONE;
    ahead_reg = AHEAD_NONE;
    soft_flush = 1'b0;
    flush_in_reset = 1'b0;
    result_hold = 1'b0;
    case_hold = 1'b0;
    reg_flush = 1'b0;
    reg_head = 0;
    reg_tail = 0;
    reg_busy = 1'b0;
    reg_gap = 0;
    reg_polls = 0;
    reg_read_value = '0;
    reg_reads_done = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    reg_low_edges = 0;
    reg_high_edges = 0;
    core_fell = 1'b0;
    reg_fell = 1'b0;
    core_reset_acted = 1'b0;
    core_watch = 0;
    reg_watch = 0;
    reg_reset_acted = 1'b0;
    prior_valid = 1'b0;
    prior_ready = 1'b0;
    prior_data = '0;
    prior_req = 1'b0;
    prior_ack = 1'b0;
    ignore_checks = 1'b0;
    offer_active = '0;
    core_fall_reg_cycle = -1;
    ready_since_release = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("errors=%d", error_limit)) error_limit = 20;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_test = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    random_soft = 32'h85EB_CA6B ^ (seed * 32'h0001_0003 + 7);
    random_result = 32'hC2B2_AE35 ^ (seed * 32'h0003_0001 + 11);
    random_reg = 32'h27D4_EB2F ^ (seed * 32'h0100_0001 + 13);
    stall_level = 0;
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period);

    // Power-on reset of both domains from an arbitrary start
    repeat (3) @(posedge core_clk);
    pulse_both_resets(CORE_RESET_MIN + 4, REG_RESET_MIN + 2, 1);

    // Select the bank access run apart, because Icarus reads no string plusarg
    if ($test$plusargs("test=bank_access")) begin
`ifdef BANK_ACCESS
      u_bank_access.measure();
      error_count += u_bank_access.errors;
`else
      report_error("bank_access needs the bench built with BANK_ACCESS defined");
`endif
    end else case (test_name)
      "workload": begin
        measure_enabled = 1'b1;
        run_case("workload", QUIET_CYCLES);
        if (decision_cycles < 0) report_error("part-1 decision latency was not measured");
        else $display("FIGURE part1_decision_cycles %0d", decision_cycles);
      end
      "stalls": begin
        stall_level = 1;
        fork
          hold_results(2500, 3000);
        join_none
        if (seed % 2 == 1) begin
          run_case("workload", 500);
          run_case("low_snr", QUIET_CYCLES);
        end else begin
          run_case("low_snr", 500);
          run_case("r2_config", 500);
          run_case("workload", QUIET_CYCLES);
        end
      end
      "review": begin
        stall_level = seed % 2 == 0 ? 1 : 0;
        run_case("smoke", 300);
        run_case("silent_code", 300);
        run_case("r8_floor", 300);
        run_case("lone_candidate", 300);
        run_case("r3_close", 300);
        run_case("part2_close", 300);
        run_case("near_ties", 300);
        run_case("noise_metrics", 300);
        run_case("strobe_close", 300);
        run_variant("smoke", VARIANT_TIE, 1, 0);
        run_variant("smoke", VARIANT_TIE, 1, 3);
        run_variant("smoke", VARIANT_CARRIER_OFF, 0, 0);
        run_variant("r3_close", VARIANT_ROTATE, 0, seed % 2 == 1 ? 1 : 3);
        run_variant("part2_close", VARIANT_ROTATE, 0, 2);
        run_variant("r3_close", VARIANT_NO_PART2, 0, 2);
        run_case("late_part1", 300);
        run_variant("late_part1", VARIANT_ROTATE, 0, seed % 2 == 1 ? 3 : 2);
        run_case("apply_queue", 300);
        run_case("snapshot_part2", 300);
        run_case("close_snapshot", 300);
        run_case("close_strobes", 300);
      end
      "config": begin
        stall_level = 1;
        run_case("r2_config", 300);
        run_variant("r2_config", VARIANT_ROTATE, 0, 2);
      end
      "core_reset": begin
        stall_level = seed % 2 == 0 ? 1 : 0;
        run_case("core_reset", QUIET_CYCLES);
        check_status_through_core_resets();
        check_apply_through_core_reset();
      end
      "reg_reset": begin
        stall_level = seed % 2 == 0 ? 1 : 0;
        run_case("reg_reset", QUIET_CYCLES);
        check_counters_after_reg_reset(48);
      end
      "both_resets": begin
        stall_level = 1;
        run_interrupted("workload");
        run_case("smoke", 300);
        run_interrupted("low_snr");
        run_case("smoke", 300);
        run_interrupted("workload");
        run_case("low_snr", QUIET_CYCLES);
      end
      "crossing": begin
        run_sweep("smoke", SWEEP_APPLY, 0, 11, 4);
        for (int phase = 0; phase < 4; phase++) begin
          run_case("apply_queue", 300);
          reg_shift_requested = reg_shift_requested + core_period / 4.0;
        end
      end
      "reset_crossing": begin
        run_sweep("smoke", SWEEP_CORE_RESET, 0, 31, 1);
        run_sweep("smoke", SWEEP_REG_RESET, 0, 31, 1);
      end
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    if (error_count == 0) begin
      $display("%0d transfers, %0d results, %0d core cycles", soft_accepted, results_received, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  end

endmodule
