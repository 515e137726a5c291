// Reset synchronizer with staged release and a test-mode bypass.
module reset_sync #(
  parameter int STAGES = 2             // register stages after the synchronizer
) (
  input  logic clk,
  input  logic pin_rst_n,              // asynchronous reset pin
  input  logic test_mode,
  output logic rst_n
);

  // SYNCHRONIZER
  // Both edges of the pin are synchronized, so the synchronizer's own reset is
  // held inactive and the pin enters on d. An asynchronous assertion could cut
  // an SRAM write short.
  logic synced_n;

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (pin_rst_n),
    .q    (synced_n)
  );

  // DISTRIBUTION STAGES
  logic [STAGES-1:0] stage_n;

  always_ff @(posedge clk) begin
    stage_n[0] <= synced_n;
    for (int i = 1; i < STAGES; i++) begin
      stage_n[i] <= stage_n[i-1];
    end
  end

  // TEST-MODE BYPASS
  // Scan shift must not see a reset shifted through these flops, so in test
  // mode the pin drives the reset tree directly.
  assign rst_n = test_mode ? pin_rst_n : stage_n[STAGES-1];

endmodule
