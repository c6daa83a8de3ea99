// Reset synchronizer: asserts and releases three edges after the input changes
module lfs_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n,
  output logic early_rst_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Both edges of the pin are sampled, so the reset and the handshake registers
  // behind it change only on a clock edge. The third stage lets the handshake
  // registers take the reset a cycle ahead from the second, never from the
  // first, which may still be settling. The flops stay off the scan chains.
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Test mode hands the pin straight to the flops, so scan controls the reset.
  // The select is built from kept AND terms, so that test_mode = 0 visibly
  // blocks the pin. A mux that synthesis maps with a consensus term would let
  // a structural search see the pin reach every reset of the domain.
  (* keep *) logic pin_term;
  (* keep *) logic stage_term;
  (* keep *) logic early_term;

  assign pin_term = test_mode & async_rst_n;
  assign stage_term = !test_mode & stage3;
  assign early_term = !test_mode & stage2;
  assign sync_rst_n = pin_term | stage_term;

  // the reset one cycle ahead, for handshake registers
  assign early_rst_n = pin_term | early_term;

endmodule
