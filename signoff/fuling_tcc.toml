include = "signoff/fuling_tcc.limits.toml"
design = "designs/fuling_tcc.json"
patience = 3

[vars]
build = "build/fuling_tcc"
part = "build/tcc_part"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fuling_tcc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fuling_tcc.shift.sdc"]

# Port budgets beside the specification's: the scan ports in functional mode, and every port in shift, where each
# keeps half the period outside. All ports have the same driver and load.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# partitions
[[macro]]
name = "tcc_part"
lef = "$part/tcc_part.lef"
gds = "$part/final.gds"
lib = { slow = "$part/tcc_part_slow.lib", typical = "$part/tcc_part_typical.lib", fast = "$part/tcc_part_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

# receive PHY
[[macro]]
name = "rx_phy"
lef = "views/rx_phy.lef"
lib = { slow = "views/rx_phy_SS.lib", typical = "views/rx_phy_TT.lib", fast = "views/rx_phy_FF.lib" }
model = ["tb/rx_phy_model.sv"]

# top-level SRAMs
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn", "rx_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, asserted at once and released through a two-flop reset synchronizer in each domain that they reset; the core reset level also passes a two-flop synchronizer into pclk as data for the APB end of the bridge"

[[crossing]]
scheme = "reset"
from = ["rx_enable*"]
modes = ["func"]
reason = "RX_EN is static configuration that holds the receive domain in reset, asserted at once and released through the receive reset synchronizers in rx_clk and clk"

# receive FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.u_write_gray_sync.d*"]
reason = "Gray-coded write pointer into clk, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.read_gray*"]
reason = "Gray-coded read pointer into rx_clk, one bit changing at a time"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.tags*"]
reason = "tag flops of a FIFO entry, read on clk only once the write pointer that covers the entry has been synchronized"

# APB bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request*"]
reason = "request toggle into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge*"]
reason = "acknowledge toggle into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_*"]
reason = "write flag, address and data held in pclk from the request toggle until the acknowledge returns, read on clk after the request has been synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_*"]
reason = "response flag and read data held in clk from before the acknowledge toggle until the next request, read on pclk after the acknowledge has been synchronized"

# PHY_CFG reaches only the PHY's cfg pins, which its Liberty leaves untimed, so it is no crossing here. It changes only
# while RX_EN is 0, when the receive domain is held in reset.

# test modes
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn", "rx_rst_n"]
modes = ["shift"]
reason = "in shift the reset synchronizer outputs are forced inactive by test_mode, so the raw resets reach their flops only as scan data"

# APB inputs that the register block does not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "the registers are 32-bit words, so the byte offset apb_paddr[1:0] selects nothing; an access starts on apb_psel, in its setup phase or in its access phase when first seen there (rtl/top/apb_regs.sv), so apb_penable is not needed to find it"

# Supply sources: three points on the M9 strap under each 16 um bump of the 40 um array, as written by the grid stage
# (flow/fuling_tcc/pdn_pins.tcl, reports/bump_sources.toml) for this floorplan.
[power]
sources.VDD = [
  ["M9", 14.822, 17.840], ["M9", 14.822, 22.320], ["M9", 14.822, 26.800], ["M9", 14.822, 253.520],
  ["M9", 14.822, 259.920], ["M9", 14.822, 266.320], ["M9", 54.822, 53.520], ["M9", 54.822, 59.920],
  ["M9", 54.822, 66.320], ["M9", 54.822, 133.520], ["M9", 54.822, 139.920], ["M9", 54.822, 146.320],
  ["M9", 54.822, 213.520], ["M9", 54.822, 219.920], ["M9", 54.822, 226.320], ["M9", 94.822, 17.840],
  ["M9", 94.822, 22.320], ["M9", 94.822, 26.800], ["M9", 94.822, 93.520], ["M9", 94.822, 99.920],
  ["M9", 94.822, 106.320], ["M9", 94.822, 173.520], ["M9", 94.822, 179.920], ["M9", 94.822, 186.320],
  ["M9", 94.822, 253.520], ["M9", 94.822, 259.920], ["M9", 94.822, 266.320], ["M9", 134.822, 53.520],
  ["M9", 134.822, 59.920], ["M9", 134.822, 66.320], ["M9", 134.822, 133.520], ["M9", 134.822, 139.920],
  ["M9", 134.822, 146.320], ["M9", 134.822, 213.520], ["M9", 134.822, 219.920], ["M9", 134.822, 226.320],
  ["M9", 174.822, 17.840], ["M9", 174.822, 22.320], ["M9", 174.822, 26.800], ["M9", 174.822, 93.520],
  ["M9", 174.822, 99.920], ["M9", 174.822, 106.320], ["M9", 174.822, 173.520], ["M9", 174.822, 179.920],
  ["M9", 174.822, 186.320], ["M9", 174.822, 253.520], ["M9", 174.822, 259.920], ["M9", 174.822, 266.320],
  ["M9", 214.822, 53.520], ["M9", 214.822, 59.920], ["M9", 214.822, 66.320], ["M9", 214.822, 133.520],
  ["M9", 214.822, 139.920], ["M9", 214.822, 146.320], ["M9", 214.822, 213.520], ["M9", 214.822, 219.920],
  ["M9", 214.822, 226.320], ["M9", 254.822, 17.840], ["M9", 254.822, 22.320], ["M9", 254.822, 26.800],
  ["M9", 254.822, 93.520], ["M9", 254.822, 99.920], ["M9", 254.822, 106.320], ["M9", 254.822, 173.520],
  ["M9", 254.822, 179.920], ["M9", 254.822, 186.320], ["M9", 254.822, 253.520], ["M9", 254.822, 259.920],
  ["M9", 254.822, 266.320], ["M9", 294.822, 53.520], ["M9", 294.822, 59.920], ["M9", 294.822, 66.320],
  ["M9", 294.822, 133.520], ["M9", 294.822, 139.920], ["M9", 294.822, 146.320], ["M9", 294.822, 213.520],
  ["M9", 294.822, 219.920], ["M9", 294.822, 226.320], ["M9", 334.822, 17.840], ["M9", 334.822, 22.320],
  ["M9", 334.822, 26.800], ["M9", 334.822, 93.520], ["M9", 334.822, 99.920], ["M9", 334.822, 106.320],
  ["M9", 334.822, 173.520], ["M9", 334.822, 179.920], ["M9", 334.822, 186.320], ["M9", 334.822, 253.520],
  ["M9", 334.822, 259.920], ["M9", 334.822, 266.320], ["M9", 374.822, 53.520], ["M9", 374.822, 59.920],
  ["M9", 374.822, 66.320], ["M9", 374.822, 133.520], ["M9", 374.822, 139.920], ["M9", 374.822, 146.320],
  ["M9", 374.822, 213.520], ["M9", 374.822, 219.920], ["M9", 374.822, 226.320], ["M9", 414.822, 17.840],
  ["M9", 414.822, 22.320], ["M9", 414.822, 26.800], ["M9", 414.822, 93.520], ["M9", 414.822, 99.920],
  ["M9", 414.822, 106.320], ["M9", 414.822, 173.520], ["M9", 414.822, 179.920], ["M9", 414.822, 186.320],
  ["M9", 414.822, 253.520], ["M9", 414.822, 259.920], ["M9", 414.822, 266.320], ["M9", 454.822, 53.520],
  ["M9", 454.822, 59.920], ["M9", 454.822, 66.320], ["M9", 454.822, 133.520], ["M9", 454.822, 139.920],
  ["M9", 454.822, 146.320], ["M9", 454.822, 213.520], ["M9", 454.822, 219.920], ["M9", 454.822, 226.320],
]
sources.VSS = [
  ["M9", 19.622, 53.520], ["M9", 19.622, 59.920], ["M9", 19.622, 66.320], ["M9", 19.622, 133.520],
  ["M9", 19.622, 139.920], ["M9", 19.622, 146.320], ["M9", 19.622, 213.520], ["M9", 19.622, 219.920],
  ["M9", 19.622, 226.320], ["M9", 59.622, 22.160], ["M9", 59.622, 24.720], ["M9", 59.622, 27.280],
  ["M9", 59.622, 93.520], ["M9", 59.622, 99.920], ["M9", 59.622, 106.320], ["M9", 59.622, 173.520],
  ["M9", 59.622, 179.920], ["M9", 59.622, 186.320], ["M9", 59.622, 253.040], ["M9", 59.622, 257.520],
  ["M9", 59.622, 262.000], ["M9", 99.622, 53.520], ["M9", 99.622, 59.920], ["M9", 99.622, 66.320],
  ["M9", 99.622, 133.520], ["M9", 99.622, 139.920], ["M9", 99.622, 146.320], ["M9", 99.622, 213.520],
  ["M9", 99.622, 219.920], ["M9", 99.622, 226.320], ["M9", 139.622, 22.160], ["M9", 139.622, 24.720],
  ["M9", 139.622, 27.280], ["M9", 139.622, 93.520], ["M9", 139.622, 99.920], ["M9", 139.622, 106.320],
  ["M9", 139.622, 173.520], ["M9", 139.622, 179.920], ["M9", 139.622, 186.320], ["M9", 139.622, 253.040],
  ["M9", 139.622, 257.520], ["M9", 139.622, 262.000], ["M9", 179.622, 53.520], ["M9", 179.622, 59.920],
  ["M9", 179.622, 66.320], ["M9", 179.622, 133.520], ["M9", 179.622, 139.920], ["M9", 179.622, 146.320],
  ["M9", 179.622, 213.520], ["M9", 179.622, 219.920], ["M9", 179.622, 226.320], ["M9", 219.622, 22.160],
  ["M9", 219.622, 24.720], ["M9", 219.622, 27.280], ["M9", 219.622, 93.520], ["M9", 219.622, 99.920],
  ["M9", 219.622, 106.320], ["M9", 219.622, 173.520], ["M9", 219.622, 179.920], ["M9", 219.622, 186.320],
  ["M9", 219.622, 253.040], ["M9", 219.622, 257.520], ["M9", 219.622, 262.000], ["M9", 259.622, 53.520],
  ["M9", 259.622, 59.920], ["M9", 259.622, 66.320], ["M9", 259.622, 133.520], ["M9", 259.622, 139.920],
  ["M9", 259.622, 146.320], ["M9", 259.622, 213.520], ["M9", 259.622, 219.920], ["M9", 259.622, 226.320],
  ["M9", 299.622, 22.160], ["M9", 299.622, 24.720], ["M9", 299.622, 27.280], ["M9", 299.622, 93.520],
  ["M9", 299.622, 99.920], ["M9", 299.622, 106.320], ["M9", 299.622, 173.520], ["M9", 299.622, 179.920],
  ["M9", 299.622, 186.320], ["M9", 299.622, 253.040], ["M9", 299.622, 257.520], ["M9", 299.622, 262.000],
  ["M9", 339.622, 53.520], ["M9", 339.622, 59.920], ["M9", 339.622, 66.320], ["M9", 339.622, 133.520],
  ["M9", 339.622, 139.920], ["M9", 339.622, 146.320], ["M9", 339.622, 213.520], ["M9", 339.622, 219.920],
  ["M9", 339.622, 226.320], ["M9", 379.622, 22.160], ["M9", 379.622, 24.720], ["M9", 379.622, 27.280],
  ["M9", 379.622, 93.520], ["M9", 379.622, 99.920], ["M9", 379.622, 106.320], ["M9", 379.622, 173.520],
  ["M9", 379.622, 179.920], ["M9", 379.622, 186.320], ["M9", 379.622, 253.040], ["M9", 379.622, 257.520],
  ["M9", 379.622, 262.000], ["M9", 419.622, 53.520], ["M9", 419.622, 59.920], ["M9", 419.622, 66.320],
  ["M9", 419.622, 133.520], ["M9", 419.622, 139.920], ["M9", 419.622, 146.320], ["M9", 419.622, 213.520],
  ["M9", 419.622, 219.920], ["M9", 419.622, 226.320], ["M9", 459.622, 22.160], ["M9", 459.622, 24.720],
  ["M9", 459.622, 27.280], ["M9", 459.622, 93.520], ["M9", 459.622, 99.920], ["M9", 459.622, 106.320],
  ["M9", 459.622, 173.520], ["M9", 459.622, 179.920], ["M9", 459.622, 186.320], ["M9", 459.622, 253.040],
  ["M9", 459.622, 257.520], ["M9", 459.622, 262.000],
]
sources.VDDPHY = [
  ["M9", 14.822, 95.457], ["M9", 14.822, 100.996], ["M9", 14.822, 106.535], ["M9", 14.822, 172.695],
  ["M9", 14.822, 175.796], ["M9", 14.822, 178.897],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and the RTL ties scan_out low"
