// One side's view of the other side's reset, for the two crossing channels.
module ztc_reset_watch (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_down,       // other clock
  input  logic peer_watch,      // other clock
  output logic down,            // own reset, held until the other side has seen it
  output logic watch,           // other side seen in reset, and a few cycles after
  output logic peer_in_reset,
  output logic rx_blind,        // receivers follow the toggles without acting
  output logic tx_hold,         // senders start nothing
  output logic link_up          // both sides usable again
);

  logic       peer_saw_down;
  logic [1:0] after_reset;
  logic       tx_hold_q;

  // PEER LEVELS
  ztc_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk (clk),
    .d   ({peer_down, peer_watch}),
    .q   ({peer_in_reset, peer_saw_down})
  );

  // OWN AND PEER RESET STATE
  // A reset of a few core cycles is shorter than a ring cycle, so down stays
  // set until the other side reports that it has seen it.
  always_ff @(posedge clk) begin
    down        <= !rst_n || (down && !peer_saw_down);
    after_reset <= {after_reset[0], peer_in_reset};
    watch       <= peer_in_reset || (after_reset != 2'b00);
    tx_hold_q   <= tx_hold;
  end

  // A receiver also waits while the other side still watches this side's
  // reset, so a toggle launched before that side saw the reset is absorbed.
  assign rx_blind = !rst_n || down || watch || peer_in_reset || peer_saw_down;
  assign tx_hold  = rx_blind;
  assign link_up  = tx_hold_q && !tx_hold;

endmodule
