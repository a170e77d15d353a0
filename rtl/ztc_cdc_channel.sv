// Crossing of one held data word behind a toggle request and acknowledge, both sides.
module ztc_cdc_channel #(
  parameter int WIDTH = 40
) (
  // SENDING SIDE
  input  logic             tx_clk,
  input  logic             tx_rst_n,
  input  logic             tx_peer_in_reset,
  input  logic             tx_hold,
  input  logic             tx_valid,
  input  logic [WIDTH-1:0] tx_data,
  output logic             tx_ready,

  // RECEIVING SIDE
  input  logic             rx_clk,
  input  logic             rx_blind,
  output logic             rx_valid,
  output logic [WIDTH-1:0] rx_data
);

  logic             request;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             request_seen;
  logic             request_stable;
  logic             request_late;
  logic [WIDTH-1:0] held_data;

  // SENDER
  // The request toggle keeps its value through a reset of its own side, so the
  // receiver never sees a change that nobody sent. It clears only when both
  // sides are in reset.
  ztc_sync u_acknowledge_sync (
    .clk (tx_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign tx_ready = (request == acknowledge_seen) && !tx_hold;

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      if (tx_peer_in_reset) begin
        request <= 1'b0;
      end
    end else if (tx_valid && tx_ready) begin
      request <= !request;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (tx_valid && tx_ready) begin
      held_data <= tx_data;
    end
  end

  // RECEIVER
  // Two extra stages let the sender's reset level, which changes no later than
  // the toggle but may cross up to one core cycle later and resolve a cycle
  // late, reach rx_blind before the toggle is acted on.
  ztc_sync u_request_sync (
    .clk (rx_clk),
    .d   (request),
    .q   (request_seen)
  );

  always_ff @(posedge rx_clk) begin
    request_stable <= request_seen;
    request_late   <= request_stable;
    acknowledge    <= request_late;
  end

  assign rx_valid = (request_late != acknowledge) && !rx_blind;
  assign rx_data  = held_data;

endmodule
