// Configuration and status crossing between reg_clk and core_clk

module config_sync (
  // Register side
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic [3:0]  shadow_carrier_enable,
  input  logic [15:0] shadow_code_enable,
  input  logic [15:0] shadow_hrnti,
  input  logic [7:0]  shadow_threshold,
  input  logic [14:0] shadow_floor,
  input  logic        apply_write,
  input  logic        apply_request,
  output logic        apply_taken,
  output logic        transfer_busy,
  output logic        status_configured,
  output logic [15:0] status_detect_count,
  output logic [15:0] status_crc_ok_count,
  output logic [15:0] status_crc_fail_count,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [3:0]  snapshot_carrier_enable,
  output logic [15:0] snapshot_code_enable,
  output logic [15:0] snapshot_hrnti,
  output logic [7:0]  snapshot_threshold,
  output logic [14:0] snapshot_floor,
  output logic        snapshot_apply,
  input  logic [15:0] detect_count,
  input  logic [15:0] crc_ok_count,
  input  logic [15:0] crc_fail_count
);

  localparam int SNAPSHOT_BITS = 59;
  localparam int STATUS_BITS = 49;

  localparam logic [SNAPSHOT_BITS-1:0] SNAPSHOT_RESET = {4'h0, 16'h0000, 16'h0000, 8'h18, 15'h0100};

  // Snapshot sender, register side
  logic                     snapshot_request;
  logic                     snapshot_release;
  logic [SNAPSHOT_BITS-1:0] snapshot_queued;
  logic [SNAPSHOT_BITS-1:0] snapshot_held;
  logic                     snapshot_ack_synced;
  logic                     resend_synced;
  logic                     snapshot_start;

  // Snapshot receiver, core side
  logic                     snapshot_request_synced;
  logic                     snapshot_request_seen;
  logic [SNAPSHOT_BITS-1:0] snapshot_capture;
  logic                     snapshot_check1;
  logic                     snapshot_check2;
  logic                     snapshot_ack;
  logic                     resend_request;
  logic                     configured;

  // Status sender, core side
  logic                     status_request;
  logic                     status_release;
  logic [STATUS_BITS-1:0]   status_held;
  logic                     status_ack_synced;
  logic                     status_start;

  // Status receiver, register side
  logic                     status_request_synced;
  logic                     status_request_seen;
  logic [STATUS_BITS-1:0]   status_capture;
  logic                     status_check1;
  logic                     status_check2;
  logic                     status_ack;
  logic                     core_rst_n_synced;

  // Synchronizers
  sync_cell u_snapshot_request_sync (
    .clk (core_clk),
    .d   (snapshot_request),
    .q   (snapshot_request_synced)
  );

  sync_cell u_snapshot_ack_sync (
    .clk (reg_clk),
    .d   (snapshot_ack),
    .q   (snapshot_ack_synced)
  );

  sync_cell u_resend_sync (
    .clk (reg_clk),
    .d   (resend_request),
    .q   (resend_synced)
  );

  sync_cell u_status_request_sync (
    .clk (reg_clk),
    .d   (status_request),
    .q   (status_request_synced)
  );

  sync_cell u_status_ack_sync (
    .clk (core_clk),
    .d   (status_ack),
    .q   (status_ack_synced)
  );

  sync_cell u_core_rst_n_sync (
    .clk (reg_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_synced)
  );

  // Start a snapshot once the previous handshake has fully closed
  assign snapshot_start = reg_rst_n & ~snapshot_request & ~snapshot_release & ~snapshot_ack_synced & (apply_request | resend_synced);
  assign apply_taken = snapshot_start & apply_request;
  assign transfer_busy = snapshot_request | snapshot_release;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      snapshot_request <= 1'b0;
      snapshot_release <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_request && snapshot_ack_synced) begin
      snapshot_request <= 1'b0;
      snapshot_release <= 1'b1;
    end else if (snapshot_release && !snapshot_ack_synced) begin
      snapshot_release <= 1'b0;
    end
  end

  // Keep the shadow values of the newest APPLY write. A reset queues the reset values.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      snapshot_queued <= SNAPSHOT_RESET;
    end else if (apply_write) begin
      snapshot_queued <= {shadow_carrier_enable, shadow_code_enable, shadow_hrnti, shadow_threshold, shadow_floor};
    end
  end

  // Load the queued values as the transfer starts. A resend keeps the last ones sent.
  // The reset leaves the held word alone, because the core may be capturing it.
  always_ff @(posedge reg_clk) begin
    if (apply_taken) begin
      snapshot_held <= snapshot_queued;
    end
  end

  // Capture on the request edge, apply two cycles later if still requested
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snapshot_request_seen <= 1'b0;
    end else begin
      snapshot_request_seen <= snapshot_request_synced;
    end
  end

  always_ff @(posedge core_clk) begin
    if (snapshot_request_synced && !snapshot_request_seen && !snapshot_check1 && !snapshot_check2 && !snapshot_ack) begin
      snapshot_capture <= snapshot_held;
    end
  end

  assign snapshot_apply = snapshot_check2 & snapshot_request_synced;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snapshot_check1 <= 1'b0;
      snapshot_check2 <= 1'b0;
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_check1 <= snapshot_request_synced & ~snapshot_request_seen & ~snapshot_check1 & ~snapshot_check2 & ~snapshot_ack;
      snapshot_check2 <= snapshot_check1 & snapshot_request_synced;
      if (snapshot_apply) begin
        snapshot_ack <= 1'b1;
      end else if (!snapshot_request_synced) begin
        snapshot_ack <= 1'b0;
      end
    end
  end

  assign snapshot_carrier_enable = snapshot_capture[58:55];
  assign snapshot_code_enable = snapshot_capture[54:39];
  assign snapshot_hrnti = snapshot_capture[38:23];
  assign snapshot_threshold = snapshot_capture[22:15];
  assign snapshot_floor = snapshot_capture[14:0];

  // Ask for the last applied snapshot until one arrives after a core reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      configured <= 1'b0;
      resend_request <= 1'b0;
    end else begin
      if (snapshot_apply) begin
        configured <= 1'b1;
      end
      resend_request <= ~configured & ~snapshot_apply;
    end
  end

  // Send the core status whenever the previous handshake has closed
  assign status_start = core_rst_n & ~status_request & ~status_release & ~status_ack_synced;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_request <= 1'b0;
      status_release <= 1'b0;
    end else if (status_start) begin
      status_request <= 1'b1;
    end else if (status_request && status_ack_synced) begin
      status_request <= 1'b0;
      status_release <= 1'b1;
    end else if (status_release && !status_ack_synced) begin
      status_release <= 1'b0;
    end
  end

  // Load the status as the request rises. The reset leaves it alone, because the register
  // side may be capturing it.
  always_ff @(posedge core_clk) begin
    if (status_start) begin
      status_held <= {configured, detect_count, crc_ok_count, crc_fail_count};
    end
  end

  // Receive the status with the same capture rule
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      status_request_seen <= 1'b0;
    end else begin
      status_request_seen <= status_request_synced;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (status_request_synced && !status_request_seen && !status_check1 && !status_check2 && !status_ack) begin
      status_capture <= status_held;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      status_check1 <= 1'b0;
      status_check2 <= 1'b0;
      status_ack <= 1'b0;
    end else begin
      status_check1 <= status_request_synced & ~status_request_seen & ~status_check1 & ~status_check2 & ~status_ack;
      status_check2 <= status_check1 & status_request_synced;
      if (status_check2 && status_request_synced) begin
        status_ack <= 1'b1;
      end else if (!status_request_synced) begin
        status_ack <= 1'b0;
      end
    end
  end

  // Clear the configured flag while the core is in reset, which sends no status
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n || !core_rst_n_synced) begin
      status_configured <= 1'b0;
    end else if (status_check2 && status_request_synced) begin
      status_configured <= status_capture[48];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      status_detect_count <= 16'h0000;
      status_crc_ok_count <= 16'h0000;
      status_crc_fail_count <= 16'h0000;
    end else if (status_check2 && status_request_synced) begin
      status_detect_count <= status_capture[47:32];
      status_crc_ok_count <= status_capture[31:16];
      status_crc_fail_count <= status_capture[15:0];
    end
  end

endmodule
