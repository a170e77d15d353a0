// Testbench model of the two-flop synchronizer with the crossing wire's delay and random resolution.
`timescale 1ns/1ps

module ztc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The toggles and the reset levels reach their synchronizers over wires of their own, so the delay is chosen
  // by the instance name: +toggle_delay_ns for the request and acknowledge, +level_delay_ns for the reset levels.
  // A sample taken within +window_ps of a change of the delayed input resolves at random.
  real              delay_ns = 0.0;
  real              window_ns = 0.040;
  logic [WIDTH-1:0] arrived;
  logic [WIDTH-1:0] meta;
  realtime          changed [WIDTH];
  realtime          sampled = -1.0;
  longint unsigned  resolved_at_random = 0;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string name;
    int    window_ps;
    name = $sformatf("%m");
    if (contains(name, ".u_request_sync") || contains(name, ".u_acknowledge_sync")) begin
      void'($value$plusargs("toggle_delay_ns=%f", delay_ns));
    end else begin
      void'($value$plusargs("level_delay_ns=%f", delay_ns));
    end
    if ($value$plusargs("window_ps=%d", window_ps)) begin
      window_ns = 0.001 * window_ps;
    end
    for (int i = 0; i < WIDTH; i++) begin
      changed[i] = -1.0;
    end
  end

  // CROSSING WIRE
  task automatic deliver(input logic [WIDTH-1:0] value);
    #(delay_ns);
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i] !== arrived[i]) begin
        changed[i] = $realtime;
        // A change just after the edge violates hold, and the first flop may still settle either way.
        if (sampled >= 0.0 && $realtime - sampled < window_ns) begin
          meta[i] = 1'($urandom_range(1, 0));
          resolved_at_random++;
        end
      end
    end
    arrived = value;
  endtask

  initial begin
    arrived = d;
    forever begin
      @(d);
      fork
        deliver(d);
      join_none
    end
  end

  // FLOPS
  always @(posedge clk) begin
    q <= meta;
    sampled = $realtime;
    for (int i = 0; i < WIDTH; i++) begin
      if (changed[i] >= 0.0 && $realtime - changed[i] < window_ns) begin
        meta[i] = 1'($urandom_range(1, 0));
        resolved_at_random++;
      end else begin
        meta[i] = arrived[i];
      end
    end
  end

endmodule
