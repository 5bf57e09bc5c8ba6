// Reset synchronisers and pipeline

module reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic s_axi_aclk,
  input  logic s_axi_aresetn,
  output logic core_reset,
  output logic bank_reset_n,
  output logic axi_reset,
  output logic core_in_reset_axi
);

  localparam int STRETCH_CYCLES = 16;

  logic       core_reset_n_synced;
  logic       stretched_reset;
  logic [3:0] stretch_count;
  logic       core_reset_stage;
  logic       axi_reset_n_synced;

  // Synchronise core reset
  sync_cell u_core_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_reset_n_synced)
  );

  // Stretch core reset
  always_ff @(posedge clk) begin
    if (!core_reset_n_synced) begin
      stretched_reset <= 1'b1;
      stretch_count <= '0;
    end else if (stretched_reset) begin
      stretch_count <= stretch_count + 4'd1;
      if (stretch_count == 4'(STRETCH_CYCLES - 1)) begin
        stretched_reset <= 1'b0;
      end
    end
  end

  // Delay to the top and the banks
  // The banks get one stage here and one in the channel, so the top waits two stages.
  always_ff @(posedge clk) begin
    bank_reset_n <= !stretched_reset;
    core_reset_stage <= stretched_reset;
    core_reset <= core_reset_stage;
  end

  // Synchronise AXI reset
  sync_cell u_axi_sync (
    .clk      (s_axi_aclk),
    .data_in  (s_axi_aresetn),
    .data_out (axi_reset_n_synced)
  );

  // Register AXI side resets
  always_ff @(posedge s_axi_aclk) begin
    axi_reset <= !axi_reset_n_synced;
    core_in_reset_axi <= core_reset;
  end

endmodule
