// Path metrics in place with their read and write networks

module path_metric_store (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  select_valid,
  input  logic [2:0]            select_cycle,
  input  logic [2:0]            select_pair_bit,
  input  logic                  select_last,
  input  logic [15:0][1:0][13:0] acs_result,
  output logic [15:0][13:0]     operand_a,
  output logic [15:0][13:0]     operand_b
);

  // Bit 13 is stored inverted so that the start value 8192 of every state but 0 is stored as zero
  localparam logic [13:0] BIAS = 14'h2000;

  logic [3:0]       even_field;
  logic [3:0]       odd_field;
  logic [15:0]      touched;
  logic [15:0]      load_low_next;
  logic [15:0]      load_high_next;
  logic [15:0]      keep_low_next;
  logic [15:0]      keep_high_next;
  logic [15:0]      read_a_next;
  logic [15:0]      read_b_next;
  logic [15:0]      load_low;
  logic [15:0]      load_high;
  logic [15:0]      keep_low;
  logic [15:0]      keep_high;
  logic [3:0][15:0] read_a;
  logic [3:0][15:0] read_b;
  logic             preset_zero;
  logic [13:0]      metric [256];

  function automatic logic [3:0] insert_bit(input logic [2:0] value, input logic [1:0] position, input logic bit_value);
    case (position)
      2'd0: insert_bit = {value, bit_value};
      2'd1: insert_bit = {value[2:1], bit_value, value[0]};
      2'd2: insert_bit = {value[2], bit_value, value[1:0]};
      default: insert_bit = {bit_value, value};
    endcase
  endfunction

  // Location L pairs with L ^ (1 << p) at pair bit p. For p = 0 to 3 butterfly L[7:4] takes the
  // pair in the cycle given by L[3:0] without bit p, and for p = 4 to 7 butterfly L[3:0] takes it in
  // the cycle given by L[7:4] without bit p - 4. Unit A holds the member whose nibble has even parity,
  // so each operand selects from 8 locations of its butterfly's row and 8 of its column.
  // Locate this cycle's pair within the nibble
  always_comb begin
    even_field = insert_bit(select_cycle, select_pair_bit[1:0], ^select_cycle);
    odd_field = even_field ^ (4'd1 << select_pair_bit[1:0]);
    for (int field = 0; field < 16; field++) begin
      touched[field] = select_valid & (4'(field) == even_field | 4'(field) == odd_field);
    end
    // Preset instead of loading in a job's last step, so that the next job starts without a gap
    load_low_next = touched & {16{!select_pair_bit[2] & !select_last}};
    load_high_next = touched & {16{select_pair_bit[2] & !select_last}};
    keep_low_next = ~(touched & {16{!select_pair_bit[2]}});
    keep_high_next = ~(touched & {16{select_pair_bit[2]}});
    read_a_next = 16'd1 << {select_pair_bit[2], even_field[3:1]};
    read_b_next = 16'd1 << {select_pair_bit[2], odd_field[3:1]};
  end

  // Register the network controls; reset presets every metric
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_low <= 16'd0;
      load_high <= 16'd0;
      keep_low <= 16'd0;
      keep_high <= 16'd0;
      preset_zero <= 1'b1;
    end else begin
      load_low <= load_low_next;
      load_high <= load_high_next;
      keep_low <= keep_low_next;
      keep_high <= keep_high_next;
      preset_zero <= select_valid & select_last & select_cycle == 3'd0;
    end
  end

  // Register the read selects once for each group of four butterflies. A single register fans out
  // to 224 multiplexer inputs, which cost the add-compare-select loop about 250 ps at the slow
  // corner. Each copy is a module instance of its own, so that synthesis keeps the copies apart.
  for (genvar group = 0; group < 4; group++) begin : g_select
    read_select u_read_select (
      .clk         (clk),
      .read_a_next (read_a_next),
      .read_b_next (read_b_next),
      .read_a      (read_a[group]),
      .read_b      (read_b[group])
    );
  end

  // Write network: butterfly L[7:4] writes L in pair bits 0 to 3, butterfly L[3:0] in pair bits 4 to 7
  for (genvar location = 0; location < 256; location++) begin : g_location
    localparam int ROW = location / 16;
    localparam int COLUMN = location % 16;
    logic [13:0] from_row;
    logic [13:0] from_column;
    logic [13:0] next_value;
    assign from_row = acs_result[ROW][^COLUMN[3:0]] ^ BIAS;
    assign from_column = acs_result[COLUMN][^ROW[3:0]] ^ BIAS;
    assign next_value = ({14{load_low[COLUMN]}} & from_row) | ({14{load_high[ROW]}} & from_column) | ({14{keep_low[COLUMN] & keep_high[ROW]}} & metric[location]);
    if (location == 0) begin : g_zero
      always_ff @(posedge clk) begin
        metric[location] <= {next_value[13] | preset_zero, next_value[12:0]};
      end
    end else begin : g_other
      always_ff @(posedge clk) begin
        metric[location] <= next_value;
      end
    end
  end

  // Read network: eight even and eight odd locations of the row and of the column of each butterfly
  for (genvar butterfly = 0; butterfly < 16; butterfly++) begin : g_read
    logic [15:0][13:0] source_a;
    logic [15:0][13:0] source_b;
    for (genvar index = 0; index < 8; index++) begin : g_index
      localparam int EVEN = index * 2 + (^index[2:0]);
      localparam int ODD = index * 2 + 1 - (^index[2:0]);
      assign source_a[index] = metric[butterfly * 16 + EVEN];
      assign source_a[index + 8] = metric[EVEN * 16 + butterfly];
      assign source_b[index] = metric[butterfly * 16 + ODD];
      assign source_b[index + 8] = metric[ODD * 16 + butterfly];
    end
    always_comb begin
      operand_a[butterfly] = 14'd0;
      operand_b[butterfly] = 14'd0;
      for (int index = 0; index < 16; index++) begin
        operand_a[butterfly] = operand_a[butterfly] | ({14{read_a[butterfly / 4][index]}} & source_a[index]);
        operand_b[butterfly] = operand_b[butterfly] | ({14{read_b[butterfly / 4][index]}} & source_b[index]);
      end
      operand_a[butterfly] = operand_a[butterfly] ^ BIAS;
      operand_b[butterfly] = operand_b[butterfly] ^ BIAS;
    end
  end

endmodule
