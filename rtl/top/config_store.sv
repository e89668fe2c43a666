// Latest core configuration and the copy held by each carrier

module config_store (
  input  logic             clk,
  input  logic             rst_n,

  // Snapshot from the crossing
  input  logic             apply,
  input  logic [3:0]       snapshot_carrier_enable,
  input  logic [15:0]      snapshot_code_enable,
  input  logic [15:0]      snapshot_hrnti,
  input  logic [7:0]       snapshot_threshold,
  input  logic [14:0]      snapshot_floor,

  // Latest applied snapshot
  output logic             latest_valid,
  output logic [3:0]       latest_carrier_enable,
  output logic [15:0]      latest_code_enable,

  // Copy taken by each carrier as its subframe opens
  input  logic [3:0]       carrier_take,
  output logic [3:0][3:0]  carrier_code_enable,
  output logic [3:0][15:0] carrier_hrnti,
  output logic [3:0][7:0]  carrier_threshold,
  output logic [3:0][14:0] carrier_floor
);

  logic [15:0] latest_hrnti;
  logic [7:0]  latest_threshold;
  logic [14:0] latest_floor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latest_valid <= 1'b0;
    end else if (apply) begin
      latest_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (apply) begin
      latest_carrier_enable <= snapshot_carrier_enable;
      latest_code_enable <= snapshot_code_enable;
      latest_hrnti <= snapshot_hrnti;
      latest_threshold <= snapshot_threshold;
      latest_floor <= snapshot_floor;
    end
  end

  // Keep each carrier's copy until it takes the next one
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (carrier_take[c]) begin
        carrier_code_enable[c] <= latest_code_enable[4*c +: 4];
        carrier_hrnti[c] <= latest_hrnti;
        carrier_threshold[c] <= latest_threshold;
        carrier_floor[c] <= latest_floor;
      end
    end
  end

endmodule
