// Registered copies of the stall compare, one per pipeline region.
module ztc_freeze #(
  parameter int COPIES = 16
) (
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              stall_next,
  output logic [COPIES-1:0] freeze
);

  // Each copy is placed in its own region and drives only that region's clock
  // gates and SRAM enables, so synthesis must keep the copies apart.
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        freeze[i] <= 1'b0;
      end else begin
        freeze[i] <= stall_next;
      end
    end
  end

endmodule
