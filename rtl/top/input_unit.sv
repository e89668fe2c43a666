// Soft-bit input unit of one carrier

module input_unit (
  input  logic        clk,
  input  logic        rst_n,

  // Soft-bit port
  input  logic        soft_valid,
  output logic        soft_ready,
  input  logic [13:0] soft_data,
  input  logic [1:0]  soft_code,
  input  logic        soft_part,
  input  logic        slot_strobe,

  // Configuration
  input  logic        latest_valid,
  input  logic        latest_carrier_enable,
  input  logic [3:0]  latest_code_enable,
  output logic        config_take,
  input  logic [3:0]  code_enable,
  input  logic [15:0] hrnti,

  // Part-1 close and decision
  output logic        close_valid,
  output logic [3:0]  close_complete,
  input  logic        decision_valid,
  input  logic        decision_detected,
  input  logic [1:0]  decision_code,

  // Part-2 close and result
  output logic        part2_close_request,
  output logic [1:0]  part2_code,
  input  logic        part2_queued,

  // Bank writes
  output logic        write_valid,
  output logic        write_part,
  output logic [5:0]  write_address,
  output logic [20:0] write_data,
  input  logic        write_grant,

  // Complete candidates
  output logic        complete_valid,
  output logic        complete_part,
  output logic [1:0]  complete_code
);

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    OPEN1 = 3'd1,
    WAIT1 = 3'd2,
    OPEN2 = 3'd3,
    WAIT2 = 3'd4
  } state_t;

  typedef struct packed {
    logic [5:0] step;
    logic [2:0] words;
    logic [1:0] offset_a;
    logic [1:0] field_a;
    logic [1:0] offset_b;
    logic [1:0] field_b;
  } layout_t;

  typedef struct packed {
    logic [6:0] soft_a;
    logic [6:0] soft_b;
    logic [1:0] code;
    logic       part;
    logic [5:0] index;
  } transfer_t;

  localparam logic [5:0] PART1_LAST = 6'd19;
  localparam logic [5:0] PART2_LAST = 6'd39;

  // Subframe state
  state_t           state;
  state_t           state_next;
  logic [1:0]       strobe_count;
  logic [3:0][5:0]  transfer_count;

  // Port holding register
  logic             held_valid;
  logic [13:0]      held_data;
  logic [1:0]       held_code;
  logic             held_part;
  logic [5:0]       held_count;
  logic             held_process;
  logic             held_drop;
  logic             held_free;
  logic             close_now;
  logic             part2_closing;
  logic [3:0]       complete_next;
  logic             all_complete;
  logic             opens_subframe;
  logic             strobe_close;
  logic [2:0]       strobe_total;
  logic             strobe_counting;
  logic [1:0]       mask_pair;
  logic [6:0]       soft_a;
  logic [6:0]       soft_b;

  // Transfer queue, two entries of up to four words each
  transfer_t [1:0]  queue;
  logic             queue_read;
  logic             queue_write;
  logic [1:0]       queue_count;
  transfer_t        head;
  layout_t          layout;
  logic [1:0]       word_index;
  logic             head_done;
  logic             emit;
  logic [5:0]       base_address;
  logic [20:0]      word;
  logic [13:0]      carry;
  logic             carry_open;
  logic [13:0]      carry_next;

  // Open fields of the next step per code (fields 0 and 1 only)
  logic [3:0][13:0] accumulator;

  // Write word register
  logic             word_valid;
  logic             word_last;
  logic [1:0]       word_code;

  // Look up the layout of a transfer: first open step, steps completed, offset and field of each soft bit.
  // The rows follow the punctured positions of 3GPP TS 25.212, section 4.6.
  function automatic layout_t layout_of(input logic part, input logic [5:0] index);
    layout_t row;
    case ({part, index})
      {1'b0, 6'd0}  : row = {6'd0, 3'd1, 2'd0, 2'd2, 2'd1, 2'd1};
      {1'b0, 6'd1}  : row = {6'd1, 3'd1, 2'd0, 2'd2, 2'd1, 2'd0};
      {1'b0, 6'd2}  : row = {6'd2, 3'd1, 2'd0, 2'd2, 2'd1, 2'd0};
      {1'b0, 6'd3}  : row = {6'd3, 3'd1, 2'd0, 2'd1, 2'd0, 2'd2};
      {1'b0, 6'd4}  : row = {6'd4, 3'd0, 2'd0, 2'd0, 2'd0, 2'd1};
      {1'b0, 6'd5}  : row = {6'd4, 3'd1, 2'd0, 2'd2, 2'd1, 2'd0};
      {1'b0, 6'd6}  : row = {6'd5, 3'd1, 2'd0, 2'd1, 2'd0, 2'd2};
      {1'b0, 6'd7}  : row = {6'd6, 3'd0, 2'd0, 2'd0, 2'd0, 2'd1};
      {1'b0, 6'd8}  : row = {6'd6, 3'd1, 2'd0, 2'd2, 2'd1, 2'd0};
      {1'b0, 6'd9}  : row = {6'd7, 3'd1, 2'd0, 2'd1, 2'd0, 2'd2};
      {1'b0, 6'd10} : row = {6'd8, 3'd0, 2'd0, 2'd0, 2'd0, 2'd1};
      {1'b0, 6'd11} : row = {6'd8, 3'd1, 2'd0, 2'd2, 2'd1, 2'd0};
      {1'b0, 6'd12} : row = {6'd9, 3'd1, 2'd0, 2'd1, 2'd0, 2'd2};
      {1'b0, 6'd13} : row = {6'd10, 3'd0, 2'd0, 2'd0, 2'd0, 2'd1};
      {1'b0, 6'd14} : row = {6'd10, 3'd1, 2'd0, 2'd2, 2'd1, 2'd0};
      {1'b0, 6'd15} : row = {6'd11, 3'd1, 2'd0, 2'd1, 2'd0, 2'd2};
      {1'b0, 6'd16} : row = {6'd12, 3'd0, 2'd0, 2'd0, 2'd0, 2'd1};
      {1'b0, 6'd17} : row = {6'd12, 3'd1, 2'd0, 2'd2, 2'd1, 2'd0};
      {1'b0, 6'd18} : row = {6'd13, 3'd1, 2'd0, 2'd1, 2'd1, 2'd0};
      {1'b0, 6'd19} : row = {6'd14, 3'd2, 2'd0, 2'd1, 2'd1, 2'd0};
      {1'b1, 6'd0}  : row = {6'd0, 3'd3, 2'd2, 2'd2, 2'd3, 2'd0};
      {1'b1, 6'd1}  : row = {6'd3, 3'd2, 2'd0, 2'd1, 2'd1, 2'd0};
      {1'b1, 6'd2}  : row = {6'd5, 3'd0, 2'd0, 2'd0, 2'd0, 2'd1};
      {1'b1, 6'd3}  : row = {6'd5, 3'd1, 2'd0, 2'd2, 2'd1, 2'd0};
      {1'b1, 6'd4}  : row = {6'd6, 3'd1, 2'd0, 2'd1, 2'd0, 2'd2};
      {1'b1, 6'd5}  : row = {6'd7, 3'd1, 2'd0, 2'd0, 2'd0, 2'd1};
      {1'b1, 6'd6}  : row = {6'd8, 3'd0, 2'd0, 2'd0, 2'd0, 2'd1};
      {1'b1, 6'd7}  : row = {6'd8, 3'd1, 2'd0, 2'd2, 2'd1, 2'd0};
      {1'b1, 6'd8}  : row = {6'd9, 3'd1, 2'd0, 2'd1, 2'd0, 2'd2};
      {1'b1, 6'd9}  : row = {6'd10, 3'd0, 2'd0, 2'd0, 2'd0, 2'd1};
      {1'b1, 6'd10} : row = {6'd10, 3'd1, 2'd0, 2'd2, 2'd1, 2'd0};
      {1'b1, 6'd11} : row = {6'd11, 3'd1, 2'd0, 2'd1, 2'd0, 2'd2};
      {1'b1, 6'd12} : row = {6'd12, 3'd0, 2'd0, 2'd0, 2'd0, 2'd1};
      {1'b1, 6'd13} : row = {6'd12, 3'd1, 2'd0, 2'd2, 2'd1, 2'd0};
      {1'b1, 6'd14} : row = {6'd13, 3'd1, 2'd0, 2'd1, 2'd1, 2'd0};
      {1'b1, 6'd15} : row = {6'd14, 3'd1, 2'd0, 2'd1, 2'd0, 2'd2};
      {1'b1, 6'd16} : row = {6'd15, 3'd1, 2'd0, 2'd0, 2'd0, 2'd1};
      {1'b1, 6'd17} : row = {6'd16, 3'd0, 2'd0, 2'd0, 2'd0, 2'd1};
      {1'b1, 6'd18} : row = {6'd16, 3'd1, 2'd0, 2'd2, 2'd1, 2'd0};
      {1'b1, 6'd19} : row = {6'd17, 3'd1, 2'd0, 2'd1, 2'd1, 2'd0};
      {1'b1, 6'd20} : row = {6'd18, 3'd1, 2'd0, 2'd1, 2'd1, 2'd0};
      {1'b1, 6'd21} : row = {6'd19, 3'd1, 2'd0, 2'd1, 2'd1, 2'd0};
      {1'b1, 6'd22} : row = {6'd20, 3'd1, 2'd0, 2'd1, 2'd0, 2'd2};
      {1'b1, 6'd23} : row = {6'd21, 3'd1, 2'd0, 2'd0, 2'd0, 2'd1};
      {1'b1, 6'd24} : row = {6'd22, 3'd1, 2'd0, 2'd0, 2'd0, 2'd1};
      {1'b1, 6'd25} : row = {6'd23, 3'd0, 2'd0, 2'd0, 2'd0, 2'd1};
      {1'b1, 6'd26} : row = {6'd23, 3'd1, 2'd0, 2'd2, 2'd1, 2'd0};
      {1'b1, 6'd27} : row = {6'd24, 3'd1, 2'd0, 2'd1, 2'd0, 2'd2};
      {1'b1, 6'd28} : row = {6'd25, 3'd0, 2'd0, 2'd0, 2'd0, 2'd1};
      {1'b1, 6'd29} : row = {6'd25, 3'd1, 2'd0, 2'd2, 2'd1, 2'd0};
      {1'b1, 6'd30} : row = {6'd26, 3'd1, 2'd0, 2'd1, 2'd0, 2'd2};
      {1'b1, 6'd31} : row = {6'd27, 3'd0, 2'd0, 2'd0, 2'd0, 2'd1};
      {1'b1, 6'd32} : row = {6'd27, 3'd1, 2'd0, 2'd2, 2'd1, 2'd0};
      {1'b1, 6'd33} : row = {6'd28, 3'd1, 2'd0, 2'd1, 2'd0, 2'd2};
      {1'b1, 6'd34} : row = {6'd29, 3'd0, 2'd0, 2'd0, 2'd0, 2'd1};
      {1'b1, 6'd35} : row = {6'd29, 3'd1, 2'd0, 2'd2, 2'd1, 2'd0};
      {1'b1, 6'd36} : row = {6'd30, 3'd1, 2'd0, 2'd1, 2'd0, 2'd2};
      {1'b1, 6'd37} : row = {6'd31, 3'd1, 2'd0, 2'd0, 2'd0, 2'd1};
      {1'b1, 6'd38} : row = {6'd32, 3'd1, 2'd0, 2'd0, 2'd0, 2'd1};
      {1'b1, 6'd39} : row = {6'd33, 3'd4, 2'd0, 2'd0, 2'd1, 2'd0};
      default:        row = {6'd0, 3'd0, 2'd0, 2'd0, 2'd0, 2'd0};
    endcase
    return row;
  endfunction

  // Place a soft bit in its field of a bank word
  function automatic logic [20:0] place(input logic [6:0] value, input logic [1:0] field);
    logic [20:0] placed;
    case (field)
      2'd0:    placed = {14'h0000, value};
      2'd1:    placed = {7'h00, value, 7'h00};
      default: placed = {value, 14'h0000};
    endcase
    return placed;
  endfunction

  // Port holding register, loaded only while ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (soft_ready) begin
      held_valid <= soft_valid;
    end else if (held_process || held_drop) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (soft_ready) begin
      held_data <= soft_data;
      held_code <= soft_code;
      held_part <= soft_part;
    end
  end

  assign held_count = transfer_count[held_code];

  // Track completion of the enabled codes
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      complete_next[k] = (transfer_count[k] == PART1_LAST + 6'd1);
      if (held_process && held_code == k[1:0] && held_count == PART1_LAST) begin
        complete_next[k] = 1'b1;
      end
    end
  end

  assign all_complete = &(~code_enable | complete_next);
  // Count strobes from the cycle a part-1 transfer that may open a subframe is held.
  // A strobe in the cycle of the transfer's acceptance counts as later than the transfer.
  assign strobe_total = {1'b0, strobe_count} + {2'b00, slot_strobe};
  assign strobe_counting = (state == OPEN1) | (held_valid & ~held_part & (state != WAIT1));
  assign strobe_close = (strobe_total >= 3'd2);

  // Open a subframe only with a part-1 transfer that the latest snapshot would keep
  assign opens_subframe = ~held_part & latest_carrier_enable & latest_code_enable[held_code];

  // Decide what happens to the held transfer.
  // A new subframe waits until the words of the last one are written.
  always_comb begin
    state_next = state;
    held_process = 1'b0;
    held_drop = 1'b0;
    config_take = 1'b0;
    close_now = 1'b0;
    part2_closing = 1'b0;
    case (state)
      IDLE: begin
        if (held_valid && opens_subframe && queue_count == 2'd0 && !word_valid) begin
          config_take = 1'b1;
          state_next = OPEN1;
        end else if (held_valid && !opens_subframe) begin
          held_drop = 1'b1;
        end
      end
      OPEN1: begin
        if (held_valid && held_part) begin
          close_now = 1'b1;
        end else if (held_valid && code_enable[held_code] && held_count <= PART1_LAST) begin
          held_process = 1'b1;
        end else if (held_valid) begin
          held_drop = 1'b1;
        end
        if (all_complete || strobe_close) begin
          close_now = 1'b1;
        end
        if (close_now) begin
          state_next = WAIT1;
        end
      end
      WAIT1: begin
        // Drop a part-1 transfer taken as part 1 closed. The strobe is registered, so ready
        // can still be 1 in the cycle after a strobe closes part 1.
        if (held_valid && !held_part) begin
          held_drop = 1'b1;
        end
        if (decision_valid && decision_detected) begin
          state_next = OPEN2;
        end else if (decision_valid) begin
          state_next = IDLE;
        end
      end
      // A part-1 transfer that either snapshot enables closes part 2, so that a new code set
      // never leaves it open. Once the close is requested it is kept until the result is
      // queued, whatever snapshot lands in between.
      OPEN2: begin
        if (held_valid && held_part && held_code == part2_code && held_count <= PART2_LAST) begin
          held_process = 1'b1;
          if (held_count == PART2_LAST) begin
            state_next = WAIT2;
          end
        end else if (held_valid && !held_part && (code_enable[held_code] || opens_subframe || part2_close_request)) begin
          part2_closing = 1'b1;
          if (part2_queued) begin
            state_next = IDLE;
          end
        end else if (held_valid) begin
          held_drop = 1'b1;
        end
      end
      WAIT2: begin
        if (held_valid && !opens_subframe) begin
          held_drop = 1'b1;
        end
        if (part2_queued) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Subframe state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      strobe_count <= 2'd0;
      close_valid <= 1'b0;
      close_complete <= 4'h0;
      part2_close_request <= 1'b0;
      part2_code <= 2'd0;
    end else begin
      state <= state_next;
      close_valid <= close_now;
      if (close_now) begin
        close_complete <= complete_next & code_enable;
      end
      part2_close_request <= part2_closing & ~part2_queued;
      if (!strobe_counting) begin
        strobe_count <= 2'd0;
      end else if (strobe_total >= 3'd2) begin
        strobe_count <= 2'd2;
      end else begin
        strobe_count <= strobe_total[1:0];
      end
      if (state == WAIT1 && decision_valid) begin
        part2_code <= decision_code;
      end
    end
  end

  // Count transfers per code
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_count <= '0;
    end else if (config_take) begin
      transfer_count <= '0;
    end else if (state == WAIT1 && decision_valid && decision_detected) begin
      transfer_count[decision_code] <= 6'd0;
    end else if (held_process) begin
      transfer_count[held_code] <= held_count + 6'd1;
    end
  end

  // Saturate and unmask the two soft bits
  mask_generator u_mask_generator (
    .hrnti     (hrnti),
    .index     (held_count[4:0]),
    .mask_pair (mask_pair)
  );

  always_comb begin
    soft_a = (held_data[6:0] == 7'h40) ? 7'h41 : held_data[6:0];
    soft_b = (held_data[13:7] == 7'h40) ? 7'h41 : held_data[13:7];
    if (!held_part && mask_pair[0]) begin
      soft_a = ~soft_a + 7'd1;
    end
    if (!held_part && mask_pair[1]) begin
      soft_b = ~soft_b + 7'd1;
    end
  end

  // Queue the unmasked transfer
  always_ff @(posedge clk) begin
    if (held_process) begin
      queue[queue_write] <= {soft_a, soft_b, held_code, held_part, held_count};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= 1'b0;
      queue_write <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (held_process) begin
        queue_write <= ~queue_write;
      end
      if (head_done) begin
        queue_read <= ~queue_read;
      end
      queue_count <= queue_count + {1'b0, held_process} - {1'b0, head_done};
    end
  end

  // Build the words of the head transfer one at a time
  assign head = queue[queue_read];
  assign layout = layout_of(head.part, head.index);
  assign base_address = head.part ? 6'd0 : {head.code, 4'h0};
  assign carry = (word_index == 2'd0) ? accumulator[head.code] : 14'h0000;

  always_comb begin
    word = {7'h00, carry};
    if (layout.offset_a == word_index) begin
      word = word | place(head.soft_a, layout.field_a);
    end
    if (layout.offset_b == word_index) begin
      word = word | place(head.soft_b, layout.field_b);
    end
  end

  assign carry_open = (layout.words != 3'd4) & (layout.offset_b == layout.words[1:0]);
  assign carry_next = !carry_open ? 14'h0000 : (layout.field_b == 2'd0) ? {7'h00, head.soft_b} : {head.soft_b, 7'h00};

  // Emit into a free word register. A transfer that completes no step only updates its code.
  assign emit = (queue_count != 2'd0) & (layout.words != 3'd0) & ~word_valid;
  assign head_done = (queue_count != 2'd0) & ((layout.words == 3'd0) | (emit & ({1'b0, word_index} == layout.words - 3'd1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= 2'd0;
    end else if (head_done) begin
      word_index <= 2'd0;
    end else if (emit) begin
      word_index <= word_index + 2'd1;
    end
  end

  // Keep the open fields of the next step once the transfer is done.
  // Only soft bit b is ever left open.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (config_take) begin
      accumulator <= '0;
    end else if (state == WAIT1 && decision_valid && decision_detected) begin
      accumulator[decision_code] <= 14'h0000;
    end else if (head_done && layout.words == 3'd0) begin
      accumulator[head.code] <= word[13:0];
    end else if (head_done) begin
      accumulator[head.code] <= carry_next;
    end
  end

  // Offer the word until granted. The next word waits a cycle so that the grant stays out of the queue logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (emit) begin
      word_valid <= 1'b1;
    end else if (write_grant) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      write_part <= head.part;
      write_address <= base_address + layout.step + {4'h0, word_index};
      write_data <= word;
      word_last <= (head.index == (head.part ? PART2_LAST : PART1_LAST)) & ({1'b0, word_index} == layout.words - 3'd1);
      word_code <= head.code;
    end
  end

  assign write_valid = word_valid;

  // Report a candidate once its last word is granted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_valid <= 1'b0;
    end else begin
      complete_valid <= word_valid & write_grant & word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && write_grant) begin
      complete_part <= write_part;
      complete_code <= word_code;
    end
  end

  // Raise ready every second cycle at most, with a free queue entry beyond the held transfer
  assign held_free = ~held_valid | held_process | held_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_ready <= 1'b0;
    end else begin
      soft_ready <= latest_valid & ~soft_ready & held_free & ((queue_count + {1'b0, held_process}) <= 2'd1) & (state_next != WAIT1);
    end
  end

endmodule
