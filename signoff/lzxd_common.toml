# Tuncurry-LZXD sign-off settings that every configuration of the flat block lzxd shares

# Macros, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro_models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

# Ports that the interface fixes
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "responses are OKAY (00) or SLVERR (10) only, so bit 0 is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte address bits [1:0] are ignored"

[[allow]]
what = "unread_input"
names = ["s_axis_tkeep[0]"]
reason = "tkeep is contiguous from bit 0 with at least one byte, so bit 0 is always 1 and the byte count comes from bits 7 to 1"

# Reset pins
# Each reset pin reaches two chains in the clock generator: the two-flop synchronizer
# that carries both edges to the logic, and the port-mask synchronizer. rst_dec_n's
# entry differs between releases and stands in each release's configuration.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clkgen.u_sync_core.stage", "u_clkgen.u_port_core.stage", "u_clkgen.u_port_core.sync_reset_n"]
modes = ["func"]
reason = "the core reset pin is asynchronous and synchronized in the clock generator"

[[crossing]]
scheme = "reset"
from = ["rst_in_n"]
to = ["u_clkgen.u_sync_in.stage", "u_clkgen.u_port_in.stage", "u_clkgen.u_port_in.sync_reset_n"]
modes = ["func"]
reason = "the input reset pin is asynchronous and synchronized in the clock generator"

# Scan ports in func
# The specification gives the scan ports budgets in shift only. In func they carry no
# data (scan_en and test_mode are held at 0), and constraints/func.sdc times them on
# clk_core with a nominal 100 ps outside, so that the first flop of each chain keeps a
# constrained scan data pin.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_clk"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after placement"

# Supply feed points: the M8 to M9 vias under each 16 um pad, four a pad, with each rail's
# pads 40 um apart. Written by flow/scripts/pdn.tcl into 3_pdn_sources.txt.
[power]
sources.VDD = [
  ["M9", 20.792, 14.055], ["M9", 20.792, 6.055], ["M9", 12.792, 14.055], ["M9", 12.792, 6.055],
  ["M9", 20.792, 54.055], ["M9", 20.792, 46.055], ["M9", 12.792, 54.055], ["M9", 12.792, 46.055],
  ["M9", 20.792, 94.055], ["M9", 20.792, 86.055], ["M9", 12.792, 94.055], ["M9", 12.792, 86.055],
  ["M9", 20.792, 134.055], ["M9", 20.792, 126.055], ["M9", 12.792, 134.055], ["M9", 12.792, 126.055],
  ["M9", 60.792, 14.055], ["M9", 60.792, 6.055], ["M9", 52.792, 14.055], ["M9", 52.792, 6.055],
  ["M9", 60.792, 54.055], ["M9", 60.792, 46.055], ["M9", 52.792, 54.055], ["M9", 52.792, 46.055],
  ["M9", 60.792, 94.055], ["M9", 60.792, 86.055], ["M9", 52.792, 94.055], ["M9", 52.792, 86.055],
  ["M9", 60.792, 134.055], ["M9", 60.792, 126.055], ["M9", 52.792, 134.055], ["M9", 52.792, 126.055],
  ["M9", 100.792, 14.055], ["M9", 100.792, 6.055], ["M9", 92.792, 14.055], ["M9", 92.792, 6.055],
  ["M9", 100.792, 54.055], ["M9", 100.792, 46.055], ["M9", 92.792, 54.055], ["M9", 92.792, 46.055],
  ["M9", 100.792, 94.055], ["M9", 100.792, 86.055], ["M9", 92.792, 94.055], ["M9", 92.792, 86.055],
  ["M9", 100.792, 134.055], ["M9", 100.792, 126.055], ["M9", 92.792, 134.055], ["M9", 92.792, 126.055],
  ["M9", 140.792, 14.055], ["M9", 140.792, 6.055], ["M9", 132.792, 14.055], ["M9", 132.792, 6.055],
  ["M9", 140.792, 54.055], ["M9", 140.792, 46.055], ["M9", 132.792, 54.055], ["M9", 132.792, 46.055],
  ["M9", 140.792, 94.055], ["M9", 140.792, 86.055], ["M9", 132.792, 94.055], ["M9", 132.792, 86.055],
  ["M9", 140.792, 134.055], ["M9", 140.792, 126.055], ["M9", 132.792, 134.055], ["M9", 132.792, 126.055],
  ["M9", 180.792, 14.055], ["M9", 180.792, 6.055], ["M9", 172.792, 14.055], ["M9", 172.792, 6.055],
  ["M9", 180.792, 54.055], ["M9", 180.792, 46.055], ["M9", 172.792, 54.055], ["M9", 172.792, 46.055],
  ["M9", 180.792, 94.055], ["M9", 180.792, 86.055], ["M9", 172.792, 94.055], ["M9", 172.792, 86.055],
  ["M9", 180.792, 134.055], ["M9", 180.792, 126.055], ["M9", 172.792, 134.055], ["M9", 172.792, 126.055],
  ["M9", 220.792, 14.055], ["M9", 220.792, 6.055], ["M9", 212.792, 14.055], ["M9", 212.792, 6.055],
  ["M9", 220.792, 54.055], ["M9", 220.792, 46.055], ["M9", 212.792, 54.055], ["M9", 212.792, 46.055],
  ["M9", 220.792, 94.055], ["M9", 220.792, 86.055], ["M9", 212.792, 94.055], ["M9", 212.792, 86.055],
  ["M9", 220.792, 134.055], ["M9", 220.792, 126.055], ["M9", 212.792, 134.055], ["M9", 212.792, 126.055],
]
sources.VSS = [
  ["M9", 40.792, 34.055], ["M9", 40.792, 26.055], ["M9", 32.792, 34.055], ["M9", 32.792, 26.055],
  ["M9", 40.792, 74.055], ["M9", 40.792, 66.055], ["M9", 32.792, 74.055], ["M9", 32.792, 66.055],
  ["M9", 40.792, 114.055], ["M9", 40.792, 106.055], ["M9", 32.792, 114.055], ["M9", 32.792, 106.055],
  ["M9", 40.792, 154.055], ["M9", 40.792, 146.055], ["M9", 32.792, 154.055], ["M9", 32.792, 146.055],
  ["M9", 80.792, 34.055], ["M9", 80.792, 26.055], ["M9", 72.792, 34.055], ["M9", 72.792, 26.055],
  ["M9", 80.792, 74.055], ["M9", 80.792, 66.055], ["M9", 72.792, 74.055], ["M9", 72.792, 66.055],
  ["M9", 80.792, 114.055], ["M9", 80.792, 106.055], ["M9", 72.792, 114.055], ["M9", 72.792, 106.055],
  ["M9", 80.792, 154.055], ["M9", 80.792, 146.055], ["M9", 72.792, 154.055], ["M9", 72.792, 146.055],
  ["M9", 120.792, 34.055], ["M9", 120.792, 26.055], ["M9", 112.792, 34.055], ["M9", 112.792, 26.055],
  ["M9", 120.792, 74.055], ["M9", 120.792, 66.055], ["M9", 112.792, 74.055], ["M9", 112.792, 66.055],
  ["M9", 120.792, 114.055], ["M9", 120.792, 106.055], ["M9", 112.792, 114.055], ["M9", 112.792, 106.055],
  ["M9", 120.792, 154.055], ["M9", 120.792, 146.055], ["M9", 112.792, 154.055], ["M9", 112.792, 146.055],
  ["M9", 160.792, 34.055], ["M9", 160.792, 26.055], ["M9", 152.792, 34.055], ["M9", 152.792, 26.055],
  ["M9", 160.792, 74.055], ["M9", 160.792, 66.055], ["M9", 152.792, 74.055], ["M9", 152.792, 66.055],
  ["M9", 160.792, 114.055], ["M9", 160.792, 106.055], ["M9", 152.792, 114.055], ["M9", 152.792, 106.055],
  ["M9", 160.792, 154.055], ["M9", 160.792, 146.055], ["M9", 152.792, 154.055], ["M9", 152.792, 146.055],
  ["M9", 200.792, 34.055], ["M9", 200.792, 26.055], ["M9", 192.792, 34.055], ["M9", 192.792, 26.055],
  ["M9", 200.792, 74.055], ["M9", 200.792, 66.055], ["M9", 192.792, 74.055], ["M9", 192.792, 66.055],
  ["M9", 200.792, 114.055], ["M9", 200.792, 106.055], ["M9", 192.792, 114.055], ["M9", 192.792, 106.055],
  ["M9", 200.792, 154.055], ["M9", 200.792, 146.055], ["M9", 192.792, 154.055], ["M9", 192.792, 146.055],
  ["M9", 240.792, 34.055], ["M9", 240.792, 26.055], ["M9", 232.792, 34.055], ["M9", 232.792, 26.055],
  ["M9", 240.792, 74.055], ["M9", 240.792, 66.055], ["M9", 232.792, 74.055], ["M9", 232.792, 66.055],
  ["M9", 240.792, 114.055], ["M9", 240.792, 106.055], ["M9", 232.792, 114.055], ["M9", 232.792, 106.055],
  ["M9", 240.792, 154.055], ["M9", 240.792, 146.055], ["M9", 232.792, 154.055], ["M9", 232.792, 146.055],
]
