// Survivor gather and RAM pair

module survivor_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         update_valid,
  input  logic [2:0]   update_cycle,
  input  logic [5:0]   update_step,
  input  logic         update_ram,
  input  logic [31:0]  decision,
  input  logic         read_valid,
  input  logic         read_ram,
  input  logic [5:0]   read_step,
  output logic [255:0] read_word
);

  logic [255:0]       gather;
  logic [1:0]         chip_enable;
  logic [1:0]         write_enable;
  logic [1:0][5:0]    address;
  logic [1:0][255:0]  read_data;

  // Shift in 32 decisions a cycle; the eight cycles of a step are always consecutive
  always_ff @(posedge clk) begin
    gather <= {decision, gather[255:32]};
  end

  // Write the word after the last cycle of a step, else serve traceback
  always_ff @(posedge clk) begin
    for (int ram = 0; ram < 2; ram++) begin
      if (!rst_n) begin
        chip_enable[ram] <= 1'b0;
        write_enable[ram] <= 1'b0;
      end else begin
        chip_enable[ram] <= (update_valid & update_cycle == 3'd7 & update_ram == ram[0]) | (read_valid & read_ram == ram[0]);
        write_enable[ram] <= update_valid & update_cycle == 3'd7 & update_ram == ram[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int ram = 0; ram < 2; ram++) begin
      if (update_valid && update_cycle == 3'd7 && update_ram == ram[0]) begin
        address[ram] <= update_step;
      end else begin
        address[ram] <= read_step;
      end
    end
  end

  for (genvar ram = 0; ram < 2; ram++) begin : g_ram
    survivor_ram u_ram (
      .clk          (clk),
      .chip_enable  (chip_enable[ram]),
      .write_enable (write_enable[ram]),
      .address      (address[ram]),
      .write_data   (gather),
      .read_data    (read_data[ram])
    );
  end

  assign read_word = read_data[read_ram];

`ifndef SYNTHESIS
  // The state is arbitrary until the first reset, so the check below starts after it
  bit reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that a RAM is never written and read together
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && update_valid && update_cycle == 3'd7 && read_valid) begin
      assert (update_ram != read_ram);
    end
  end
`endif

endmodule
