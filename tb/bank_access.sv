// Bank access measurement

`ifdef GATE_LEVEL
  `define DECODER_WORD(decoder) {decoder.\word_data[20] , decoder.\word_data[19] , decoder.\word_data[18] , \
    decoder.\word_data[17] , decoder.\word_data[16] , decoder.\word_data[15] , decoder.\word_data[14] , \
    decoder.\word_data[13] , decoder.\word_data[12] , decoder.\word_data[11] , decoder.\word_data[10] , \
    decoder.\word_data[9] , decoder.\word_data[8] , decoder.\word_data[7] , decoder.\word_data[6] , \
    decoder.\word_data[5] , decoder.\word_data[4] , decoder.\word_data[3] , decoder.\word_data[2] , \
    decoder.\word_data[1] , decoder.\word_data[0] }
`else
  `define DECODER_WORD(decoder) decoder.word_data
`endif

module bank_access;

  localparam int DECODERS = 3;
  localparam int BANKS = 8;
  localparam int WORDS = 64;
  localparam int ACCESS_LIMIT = 4;
  localparam int ARRIVAL_LIMIT = 64;
  localparam int JOB_LIMIT = 3000;

  wire clk = hsscch_detector_tb.core_clk;

  // Decoder ports and branch-metric input registers, seen from outside each decoder
  wire [DECODERS-1:0] fetch_valid = {hsscch_detector_tb.dut.u_decoder2.fetch_valid,
    hsscch_detector_tb.dut.u_decoder1.fetch_valid, hsscch_detector_tb.dut.u_decoder0.fetch_valid};
  wire [3*DECODERS-1:0] fetch_bank = {hsscch_detector_tb.dut.u_decoder2.fetch_bank,
    hsscch_detector_tb.dut.u_decoder1.fetch_bank, hsscch_detector_tb.dut.u_decoder0.fetch_bank};
  wire [6*DECODERS-1:0] fetch_addr = {hsscch_detector_tb.dut.u_decoder2.fetch_addr,
    hsscch_detector_tb.dut.u_decoder1.fetch_addr, hsscch_detector_tb.dut.u_decoder0.fetch_addr};
  wire [DECODERS-1:0] fetch_rvalid = {hsscch_detector_tb.dut.u_decoder2.fetch_rvalid,
    hsscch_detector_tb.dut.u_decoder1.fetch_rvalid, hsscch_detector_tb.dut.u_decoder0.fetch_rvalid};
  wire [DECODERS-1:0] job_ready = {hsscch_detector_tb.dut.u_decoder2.job_ready,
    hsscch_detector_tb.dut.u_decoder1.job_ready, hsscch_detector_tb.dut.u_decoder0.job_ready};
  wire [DECODERS-1:0] report_valid = {hsscch_detector_tb.dut.u_decoder2.report_valid,
    hsscch_detector_tb.dut.u_decoder1.report_valid, hsscch_detector_tb.dut.u_decoder0.report_valid};
  wire [DECODERS-1:0] report_ready = {hsscch_detector_tb.dut.u_decoder2.report_ready,
    hsscch_detector_tb.dut.u_decoder1.report_ready, hsscch_detector_tb.dut.u_decoder0.report_ready};
  wire [DECODERS-1:0] word_full = {hsscch_detector_tb.dut.u_decoder2.word_full,
    hsscch_detector_tb.dut.u_decoder1.word_full, hsscch_detector_tb.dut.u_decoder0.word_full};
  wire [21*DECODERS-1:0] word_data = {`DECODER_WORD(hsscch_detector_tb.dut.u_decoder2),
    `DECODER_WORD(hsscch_detector_tb.dut.u_decoder1), `DECODER_WORD(hsscch_detector_tb.dut.u_decoder0)};

  // Job offered to each decoder, forced onto its job ports. Icarus follows a forced variable
  // only when the whole variable is named, so each decoder has its own valid bit.
  logic offer_valid0;
  logic offer_valid1;
  logic offer_valid2;
  logic [2:0] offer_bank;
  logic [5:0] offer_base;
  logic [5:0] offer_steps;
  logic [4:0] offer_tag;

  int errors;
  bit measuring;
  int active_decoder;
  int active_bank;
  longint edges;

  // Fetch in flight per decoder
  bit pending [DECODERS];
  longint request_edge [DECODERS];
  logic [20:0] expected [DECODERS];
  bit full_before [DECODERS];
  logic [20:0] word_before [DECODERS];

  // Results per decoder and bank
  int worst [DECODERS][BANKS];
  int best [DECODERS][BANKS];
  int fetches [DECODERS][BANKS];

  task automatic fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: bank access: %s", edges, text);
  endtask

  function automatic logic [20:0] pattern(input int bank, input int address);
    return 21'((bank * WORDS + address) * 40503 + 12345);
  endfunction

  // Load every bank from outside, since only the read path is measured
  task automatic fill_banks();
    for (int a = 0; a < WORDS; a++) begin
`ifdef GATE_LEVEL
      hsscch_detector_tb.dut.\g_bank[0].u_soft_bank.u_bank_ram.u_ram .mem[a] = pattern(0, a);
      hsscch_detector_tb.dut.\g_bank[1].u_soft_bank.u_bank_ram.u_ram .mem[a] = pattern(1, a);
      hsscch_detector_tb.dut.\g_bank[2].u_soft_bank.u_bank_ram.u_ram .mem[a] = pattern(2, a);
      hsscch_detector_tb.dut.\g_bank[3].u_soft_bank.u_bank_ram.u_ram .mem[a] = pattern(3, a);
      hsscch_detector_tb.dut.\g_bank[4].u_soft_bank.u_bank_ram.u_ram .mem[a] = pattern(4, a);
      hsscch_detector_tb.dut.\g_bank[5].u_soft_bank.u_bank_ram.u_ram .mem[a] = pattern(5, a);
      hsscch_detector_tb.dut.\g_bank[6].u_soft_bank.u_bank_ram.u_ram .mem[a] = pattern(6, a);
      hsscch_detector_tb.dut.\g_bank[7].u_soft_bank.u_bank_ram.u_ram .mem[a] = pattern(7, a);
`else
      hsscch_detector_tb.dut.g_bank[0].u_soft_bank.u_bank_ram.u_ram.mem[a] = pattern(0, a);
      hsscch_detector_tb.dut.g_bank[1].u_soft_bank.u_bank_ram.u_ram.mem[a] = pattern(1, a);
      hsscch_detector_tb.dut.g_bank[2].u_soft_bank.u_bank_ram.u_ram.mem[a] = pattern(2, a);
      hsscch_detector_tb.dut.g_bank[3].u_soft_bank.u_bank_ram.u_ram.mem[a] = pattern(3, a);
      hsscch_detector_tb.dut.g_bank[4].u_soft_bank.u_bank_ram.u_ram.mem[a] = pattern(4, a);
      hsscch_detector_tb.dut.g_bank[5].u_soft_bank.u_bank_ram.u_ram.mem[a] = pattern(5, a);
      hsscch_detector_tb.dut.g_bank[6].u_soft_bank.u_bank_ram.u_ram.mem[a] = pattern(6, a);
      hsscch_detector_tb.dut.g_bank[7].u_soft_bank.u_bank_ram.u_ram.mem[a] = pattern(7, a);
`endif
    end
  endtask

  always @(posedge clk) edges++;

  // Watch every decoder between clock edges, after its registers have settled
  always @(negedge clk) begin
    for (int d = 0; d < DECODERS; d++) begin
      logic [20:0] word;
      int bank;
      int address;
      int cycles;
      word = word_data[21*d +: 21];
      if (measuring) begin
        // Word loaded into the input register
        if (pending[d] && word_full[d] && (!full_before[d] || word !== word_before[d])) begin
          cycles = int'(edges - request_edge[d]);
          pending[d] = 1'b0;
          if (word !== expected[d]) fail($sformatf("decoder %0d got %06h from bank %0d, expected %06h", d, word, active_bank, expected[d]));
          if (cycles > worst[d][active_bank]) worst[d][active_bank] = cycles;
          if (cycles < best[d][active_bank]) best[d][active_bank] = cycles;
          fetches[d][active_bank]++;
        end

        // Fetch register loaded at the last edge
        if (fetch_valid[d] === 1'b1) begin
          bank = int'(fetch_bank[3*d +: 3]);
          address = int'(fetch_addr[6*d +: 6]);
          if (d != active_decoder) fail($sformatf("decoder %0d fetched while decoder %0d was measured", d, active_decoder));
          if (bank != active_bank) fail($sformatf("decoder %0d fetched from bank %0d during a job on bank %0d", d, bank, active_bank));
          if (pending[d]) fail($sformatf("decoder %0d fetched again before its word arrived", d));
          pending[d] = 1'b1;
          request_edge[d] = edges;
          expected[d] = pattern(bank, address);
        end else if (fetch_valid[d] !== 1'b0) begin
          fail($sformatf("decoder %0d fetch_valid is %b", d, fetch_valid[d]));
        end

        if (pending[d] && edges - request_edge[d] > ARRIVAL_LIMIT) begin
          fail($sformatf("decoder %0d: no word %0d cycles after its fetch", d, ARRIVAL_LIMIT));
          pending[d] = 1'b0;
        end
      end
      full_before[d] = word_full[d];
      word_before[d] = word;
    end
  end

  task automatic offer(input int d, input logic valid);
    case (d)
      0: offer_valid0 = valid;
      1: offer_valid1 = valid;
      default: offer_valid2 = valid;
    endcase
  endtask

  // Hand one job to decoder d on bank b and wait until its report has been taken
  task automatic run_job(input int d, input int b);
    int waited;
    int code;
    code = (d + b) % 4;
    active_decoder = d;
    active_bank = b;
    offer_bank = 3'(b);
    // Give every bank a part-1 job. The code selector takes part-1 reports without a result while
    // no subframe is closed, and the CRC checker would turn a part-2 report into a result word.
    offer_tag = {1'b0, 2'(b / 2), 2'(code)};
    offer_base = 6'(16 * code);
    offer_steps = 6'd16;

    waited = 0;
    while (job_ready[d] !== 1'b1 && waited < JOB_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (job_ready[d] !== 1'b1) fail($sformatf("decoder %0d: job_ready is %b", d, job_ready[d]));
    offer(d, 1'b1);
    @(negedge clk);
    offer(d, 1'b0);

    waited = 0;
    while (!(report_valid[d] === 1'b1 && report_ready[d] === 1'b1) && waited < JOB_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= JOB_LIMIT) fail($sformatf("decoder %0d: no report from the job on bank %0d", d, b));
    repeat (8) @(negedge clk);
    if (pending[d]) fail($sformatf("decoder %0d: a fetch on bank %0d is still open", d, b));
    if (fetches[d][b] != int'(offer_steps)) fail($sformatf("decoder %0d bank %0d: %0d words for a job of %0d steps", d, b, fetches[d][b], offer_steps));
  endtask

  task automatic measure();
    errors = 0;
    offer_valid0 = 1'b0;
    offer_valid1 = 1'b0;
    offer_valid2 = 1'b0;
    offer_bank = '0;
    offer_base = '0;
    offer_steps = '0;
    offer_tag = '0;
    for (int d = 0; d < DECODERS; d++) begin
      pending[d] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        worst[d][b] = 0;
        best[d][b] = 1000;
        fetches[d][b] = 0;
      end
    end

    // Take over the job ports from the scheduler
    force hsscch_detector_tb.dut.u_decoder0.job_valid = offer_valid0;
    force hsscch_detector_tb.dut.u_decoder1.job_valid = offer_valid1;
    force hsscch_detector_tb.dut.u_decoder2.job_valid = offer_valid2;
    force hsscch_detector_tb.dut.u_decoder0.job_bank = offer_bank;
    force hsscch_detector_tb.dut.u_decoder1.job_bank = offer_bank;
    force hsscch_detector_tb.dut.u_decoder2.job_bank = offer_bank;
    force hsscch_detector_tb.dut.u_decoder0.job_base = offer_base;
    force hsscch_detector_tb.dut.u_decoder1.job_base = offer_base;
    force hsscch_detector_tb.dut.u_decoder2.job_base = offer_base;
    force hsscch_detector_tb.dut.u_decoder0.job_steps = offer_steps;
    force hsscch_detector_tb.dut.u_decoder1.job_steps = offer_steps;
    force hsscch_detector_tb.dut.u_decoder2.job_steps = offer_steps;
    force hsscch_detector_tb.dut.u_decoder0.job_tag = offer_tag;
    force hsscch_detector_tb.dut.u_decoder1.job_tag = offer_tag;
    force hsscch_detector_tb.dut.u_decoder2.job_tag = offer_tag;

    fill_banks();
    $display("bank access: %0d banks filled, one job per decoder and bank, each alone", BANKS);
    @(negedge clk);
    measuring = 1'b1;
    for (int d = 0; d < DECODERS; d++) begin
      for (int b = 0; b < BANKS; b++) begin
        run_job(d, b);
        $display("bank access: decoder %0d bank %0d: %0d fetches, %0d to %0d cycles", d, b, fetches[d][b], best[d][b], worst[d][b]);
        $fflush();
      end
    end
    measuring = 1'b0;

    release hsscch_detector_tb.dut.u_decoder0.job_valid;
    release hsscch_detector_tb.dut.u_decoder1.job_valid;
    release hsscch_detector_tb.dut.u_decoder2.job_valid;
    release hsscch_detector_tb.dut.u_decoder0.job_bank;
    release hsscch_detector_tb.dut.u_decoder1.job_bank;
    release hsscch_detector_tb.dut.u_decoder2.job_bank;
    release hsscch_detector_tb.dut.u_decoder0.job_base;
    release hsscch_detector_tb.dut.u_decoder1.job_base;
    release hsscch_detector_tb.dut.u_decoder2.job_base;
    release hsscch_detector_tb.dut.u_decoder0.job_steps;
    release hsscch_detector_tb.dut.u_decoder1.job_steps;
    release hsscch_detector_tb.dut.u_decoder2.job_steps;
    release hsscch_detector_tb.dut.u_decoder0.job_tag;
    release hsscch_detector_tb.dut.u_decoder1.job_tag;
    release hsscch_detector_tb.dut.u_decoder2.job_tag;

    // Print the table, worst case of each pair
    $display("access latency in core_clk cycles, fetch register to branch-metric input register");
    $display("");
    $display("======= ==== ======");
    $display("decoder bank cycles");
    $display("======= ==== ======");
    for (int d = 0; d < DECODERS; d++) begin
      for (int b = 0; b < BANKS; b++) begin
        $display("%-7d %-4d %0d", d, b, worst[d][b]);
      end
    end
    $display("======= ==== ======");
    $display("");
    for (int d = 0; d < DECODERS; d++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (worst[d][b] > ACCESS_LIMIT) fail($sformatf("decoder %0d to bank %0d takes %0d cycles, limit %0d", d, b, worst[d][b], ACCESS_LIMIT));
      end
    end
    if (errors == 0) $display("BANK ACCESS PASS");
    else $display("BANK ACCESS FAIL (%0d errors)", errors);
  endtask

endmodule
