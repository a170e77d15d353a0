# The modes are in each grade's configuration, since each sets core_clk's period.

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs; each asserts at once and is released through the reset synchronizer of its own clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers stay off the scan chains, so in shift the resets reach them exactly as in functional mode"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_control.u_to_core.request",
  "u_control.u_to_core.acknowledge",
  "u_control.u_to_ring.request",
  "u_control.u_to_ring.acknowledge",
  "u_control.u_core_watch.down",
  "u_control.u_core_watch.watch",
  "u_control.u_ring_watch.down",
  "u_control.u_ring_watch.watch",
]
reason = "request and acknowledge toggles of the two channels, and each side's reset state as seen by the other, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_to_core.held_data", "u_control.u_to_ring.held_data"]
reason = "a channel's index and value are held from the request toggle until its acknowledge, and the receiver takes them only after the synchronized toggle"
