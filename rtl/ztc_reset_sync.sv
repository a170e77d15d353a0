// Reset synchronizer: asserts at once, releases two clock edges after the input rises, then optional plain stages.
module ztc_reset_sync #(
  parameter int PLAIN_STAGES = 0
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta     <= 1'b0;
      released <= 1'b0;
    end else begin
      meta     <= 1'b1;
      released <= meta;
    end
  end

  // PLAIN STAGES
  // They resample the asserting edge too, so the logic behind enters reset on
  // a clock edge and no flop or SRAM enable sees the pin's timing.
  if (PLAIN_STAGES == 0) begin : g_direct
    assign rst_n_out = released;
  end else begin : g_plain
    logic [PLAIN_STAGES-1:0] stage;

    always_ff @(posedge clk) begin
      stage[0] <= released;
      for (int i = 1; i < PLAIN_STAGES; i++) begin
        stage[i] <= stage[i-1];
      end
    end

    assign rst_n_out = stage[PLAIN_STAGES-1];
  end

endmodule
