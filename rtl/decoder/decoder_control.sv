// Step sequencer and job hand-over

module decoder_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_full,
  input  logic [5:0]  word_step,
  input  logic        word_last,
  input  logic [4:0]  held_tag,
  input  logic        held_ram,
  output logic        consume,
  output logic        select_valid,
  output logic [2:0]  select_cycle,
  output logic [2:0]  select_pair_bit,
  output logic        select_last,
  output logic        update_valid,
  output logic [2:0]  update_cycle,
  output logic [5:0]  update_step,
  output logic        update_ram,
  input  logic [13:0] zero_metric,
  input  logic [12:0] energy,
  output logic        done_valid,
  output logic [15:0] done_metric,
  output logic [4:0]  done_tag,
  output logic [5:0]  done_last_step,
  output logic        done_ram,
  input  logic        done_take
);

  logic [5:0]  select_step;
  logic        select_ram;
  logic        update_last;
  logic [4:0]  job_tag;
  logic [13:0] final_metric;
  logic        metric_pending;
  logic        capture;
  logic        finish;

  // Start a step when its word is present and the previous step has issued its last cycle
  assign consume = word_full & (!select_valid | select_cycle == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else if (consume) begin
      select_valid <= 1'b1;
    end else if (select_cycle == 3'd7) begin
      select_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_cycle <= 3'd0;
    end else if (consume) begin
      select_cycle <= 3'd0;
    end else if (select_valid) begin
      select_cycle <= select_cycle + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      select_step <= word_step;
      select_last <= word_last;
    end
  end

  // Take the job's tag and RAM with its first word
  always_ff @(posedge clk) begin
    if (consume && word_step == 6'd0) begin
      job_tag <= held_tag;
      select_ram <= held_ram;
    end
  end

  assign select_pair_bit = select_step[2:0];

  // Follow one cycle behind in the add-compare-select stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_cycle <= select_cycle;
    update_step <= select_step;
    update_last <= select_last;
    update_ram <= select_ram;
  end

  // Capture the zero-state metric; location 0 is updated in cycle 0 of a step
  assign capture = update_valid & update_last & update_cycle == 3'd0;
  assign finish = update_valid & update_last & update_cycle == 3'd7;

  always_ff @(posedge clk) begin
    if (capture) begin
      final_metric <= zero_metric;
      done_last_step <= update_step;
      done_ram <= update_ram;
      done_tag <= job_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      metric_pending <= 1'b0;
    end else begin
      metric_pending <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (metric_pending) begin
      done_metric <= {3'd0, energy} - {1'b0, final_metric, 1'b0};
    end
  end

  // Hand the finished job to traceback once its last word is being written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else if (finish) begin
      done_valid <= 1'b1;
    end else if (done_take) begin
      done_valid <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // The state is arbitrary until the first reset, so the check below starts after it
  bit reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the hand-over cannot overrun
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && finish) begin
      assert (!done_valid);
    end
  end
`endif

endmodule
