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
# (flow/fuling_tcc/pdn_pins.tcl, reports/bump_sources.toml) for this floorplan; the floorplan check compares the two.
[power]
sources.VDD = [
  ["M9", 21.280, 7.290], ["M9", 21.280, 11.890], ["M9", 21.280, 16.490], ["M9", 21.280, 83.240],
  ["M9", 21.280, 89.640], ["M9", 21.280, 96.040], ["M9", 21.280, 243.240], ["M9", 21.280, 249.640],
  ["M9", 21.280, 256.040], ["M9", 61.280, 43.240], ["M9", 61.280, 49.640], ["M9", 61.280, 56.040],
  ["M9", 61.280, 123.240], ["M9", 61.280, 129.640], ["M9", 61.280, 136.040], ["M9", 61.280, 203.240],
  ["M9", 61.280, 209.640], ["M9", 61.280, 216.040], ["M9", 61.280, 283.240], ["M9", 61.280, 289.640],
  ["M9", 61.280, 296.040], ["M9", 101.280, 7.290], ["M9", 101.280, 11.890], ["M9", 101.280, 16.490],
  ["M9", 101.280, 83.240], ["M9", 101.280, 89.640], ["M9", 101.280, 96.040], ["M9", 101.280, 163.240],
  ["M9", 101.280, 169.640], ["M9", 101.280, 176.040], ["M9", 101.280, 243.240], ["M9", 101.280, 249.640],
  ["M9", 101.280, 256.040], ["M9", 141.280, 43.240], ["M9", 141.280, 49.640], ["M9", 141.280, 56.040],
  ["M9", 141.280, 123.240], ["M9", 141.280, 129.640], ["M9", 141.280, 136.040], ["M9", 141.280, 203.240],
  ["M9", 141.280, 209.640], ["M9", 141.280, 216.040], ["M9", 141.280, 283.240], ["M9", 141.280, 289.640],
  ["M9", 141.280, 296.040], ["M9", 181.280, 7.290], ["M9", 181.280, 11.890], ["M9", 181.280, 16.490],
  ["M9", 181.280, 83.240], ["M9", 181.280, 89.640], ["M9", 181.280, 96.040], ["M9", 181.280, 163.240],
  ["M9", 181.280, 169.640], ["M9", 181.280, 176.040], ["M9", 181.280, 243.240], ["M9", 181.280, 249.640],
  ["M9", 181.280, 256.040], ["M9", 221.280, 43.240], ["M9", 221.280, 49.640], ["M9", 221.280, 56.040],
  ["M9", 221.280, 123.240], ["M9", 221.280, 129.640], ["M9", 221.280, 136.040], ["M9", 221.280, 203.240],
  ["M9", 221.280, 209.640], ["M9", 221.280, 216.040], ["M9", 221.280, 283.240], ["M9", 221.280, 289.640],
  ["M9", 221.280, 296.040], ["M9", 261.280, 7.290], ["M9", 261.280, 11.890], ["M9", 261.280, 16.490],
  ["M9", 261.280, 83.240], ["M9", 261.280, 89.640], ["M9", 261.280, 96.040], ["M9", 261.280, 163.240],
  ["M9", 261.280, 169.640], ["M9", 261.280, 176.040], ["M9", 261.280, 243.240], ["M9", 261.280, 249.640],
  ["M9", 261.280, 256.040], ["M9", 301.280, 43.240], ["M9", 301.280, 49.640], ["M9", 301.280, 56.040],
  ["M9", 301.280, 123.240], ["M9", 301.280, 129.640], ["M9", 301.280, 136.040], ["M9", 301.280, 203.240],
  ["M9", 301.280, 209.640], ["M9", 301.280, 216.040], ["M9", 301.280, 283.240], ["M9", 301.280, 289.640],
  ["M9", 301.280, 296.040], ["M9", 341.280, 7.290], ["M9", 341.280, 11.890], ["M9", 341.280, 16.490],
  ["M9", 341.280, 83.240], ["M9", 341.280, 89.640], ["M9", 341.280, 96.040], ["M9", 341.280, 163.240],
  ["M9", 341.280, 169.640], ["M9", 341.280, 176.040], ["M9", 341.280, 243.240], ["M9", 341.280, 249.640],
  ["M9", 341.280, 256.040], ["M9", 381.280, 43.240], ["M9", 381.280, 49.640], ["M9", 381.280, 56.040],
  ["M9", 381.280, 123.240], ["M9", 381.280, 129.640], ["M9", 381.280, 136.040], ["M9", 381.280, 203.240],
  ["M9", 381.280, 209.640], ["M9", 381.280, 216.040], ["M9", 381.280, 283.240], ["M9", 381.280, 289.640],
  ["M9", 381.280, 296.040], ["M9", 421.280, 7.290], ["M9", 421.280, 11.890], ["M9", 421.280, 16.490],
  ["M9", 421.280, 83.240], ["M9", 421.280, 89.640], ["M9", 421.280, 96.040], ["M9", 421.280, 163.240],
  ["M9", 421.280, 169.640], ["M9", 421.280, 176.040], ["M9", 421.280, 243.240], ["M9", 421.280, 249.640],
  ["M9", 421.280, 256.040],
]
sources.VSS = [
  ["M9", 26.080, 43.240], ["M9", 26.080, 49.640], ["M9", 26.080, 56.040], ["M9", 26.080, 123.240],
  ["M9", 26.080, 129.640], ["M9", 26.080, 136.040], ["M9", 26.080, 203.240], ["M9", 26.080, 209.640],
  ["M9", 26.080, 216.040], ["M9", 26.080, 282.790], ["M9", 26.080, 287.390], ["M9", 26.080, 291.990],
  ["M9", 66.080, 11.790], ["M9", 66.080, 14.390], ["M9", 66.080, 16.990], ["M9", 66.080, 83.240],
  ["M9", 66.080, 89.640], ["M9", 66.080, 96.040], ["M9", 66.080, 163.240], ["M9", 66.080, 169.640],
  ["M9", 66.080, 176.040], ["M9", 66.080, 243.240], ["M9", 66.080, 249.640], ["M9", 66.080, 256.040],
  ["M9", 106.080, 43.240], ["M9", 106.080, 49.640], ["M9", 106.080, 56.040], ["M9", 106.080, 123.240],
  ["M9", 106.080, 129.640], ["M9", 106.080, 136.040], ["M9", 106.080, 203.240], ["M9", 106.080, 209.640],
  ["M9", 106.080, 216.040], ["M9", 106.080, 282.790], ["M9", 106.080, 287.390], ["M9", 106.080, 291.990],
  ["M9", 146.080, 11.790], ["M9", 146.080, 14.390], ["M9", 146.080, 16.990], ["M9", 146.080, 83.240],
  ["M9", 146.080, 89.640], ["M9", 146.080, 96.040], ["M9", 146.080, 163.240], ["M9", 146.080, 169.640],
  ["M9", 146.080, 176.040], ["M9", 146.080, 243.240], ["M9", 146.080, 249.640], ["M9", 146.080, 256.040],
  ["M9", 186.080, 43.240], ["M9", 186.080, 49.640], ["M9", 186.080, 56.040], ["M9", 186.080, 123.240],
  ["M9", 186.080, 129.640], ["M9", 186.080, 136.040], ["M9", 186.080, 203.240], ["M9", 186.080, 209.640],
  ["M9", 186.080, 216.040], ["M9", 186.080, 282.790], ["M9", 186.080, 287.390], ["M9", 186.080, 291.990],
  ["M9", 226.080, 11.790], ["M9", 226.080, 14.390], ["M9", 226.080, 16.990], ["M9", 226.080, 83.240],
  ["M9", 226.080, 89.640], ["M9", 226.080, 96.040], ["M9", 226.080, 163.240], ["M9", 226.080, 169.640],
  ["M9", 226.080, 176.040], ["M9", 226.080, 243.240], ["M9", 226.080, 249.640], ["M9", 226.080, 256.040],
  ["M9", 266.080, 43.240], ["M9", 266.080, 49.640], ["M9", 266.080, 56.040], ["M9", 266.080, 123.240],
  ["M9", 266.080, 129.640], ["M9", 266.080, 136.040], ["M9", 266.080, 203.240], ["M9", 266.080, 209.640],
  ["M9", 266.080, 216.040], ["M9", 266.080, 282.790], ["M9", 266.080, 287.390], ["M9", 266.080, 291.990],
  ["M9", 306.080, 11.790], ["M9", 306.080, 14.390], ["M9", 306.080, 16.990], ["M9", 306.080, 83.240],
  ["M9", 306.080, 89.640], ["M9", 306.080, 96.040], ["M9", 306.080, 163.240], ["M9", 306.080, 169.640],
  ["M9", 306.080, 176.040], ["M9", 306.080, 243.240], ["M9", 306.080, 249.640], ["M9", 306.080, 256.040],
  ["M9", 346.080, 43.240], ["M9", 346.080, 49.640], ["M9", 346.080, 56.040], ["M9", 346.080, 123.240],
  ["M9", 346.080, 129.640], ["M9", 346.080, 136.040], ["M9", 346.080, 203.240], ["M9", 346.080, 209.640],
  ["M9", 346.080, 216.040], ["M9", 346.080, 282.790], ["M9", 346.080, 287.390], ["M9", 346.080, 291.990],
  ["M9", 386.080, 11.790], ["M9", 386.080, 14.390], ["M9", 386.080, 16.990], ["M9", 386.080, 83.240],
  ["M9", 386.080, 89.640], ["M9", 386.080, 96.040], ["M9", 386.080, 163.240], ["M9", 386.080, 169.640],
  ["M9", 386.080, 176.040], ["M9", 386.080, 243.240], ["M9", 386.080, 249.640], ["M9", 386.080, 256.040],
  ["M9", 426.080, 43.240], ["M9", 426.080, 49.640], ["M9", 426.080, 56.040], ["M9", 426.080, 123.240],
  ["M9", 426.080, 129.640], ["M9", 426.080, 136.040], ["M9", 426.080, 203.240], ["M9", 426.080, 209.640],
  ["M9", 426.080, 216.040], ["M9", 426.080, 282.790], ["M9", 426.080, 287.390], ["M9", 426.080, 291.990],
]
sources.VDDPHY = [
  ["M9", 21.280, 163.240], ["M9", 21.280, 169.640], ["M9", 21.280, 176.040],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and the RTL ties scan_out low"
