# rst_dec_n in releases 1.0 to 2.1: the two-flop synchronizer that carries both edges
# to the logic, and the AXI4-Lite port-mask synchronizer with asynchronous assertion and a
# two-flop release
[[crossing]]
scheme = "reset"
from = ["rst_dec_n"]
to = ["u_clkgen.u_sync_dec.stage", "u_clkgen.u_port_dec.stage", "u_clkgen.u_port_dec.sync_reset_n"]
modes = ["func"]
reason = "the decode reset pin is asynchronous and synchronized in the clock generator"
