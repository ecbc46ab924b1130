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
  ["M9", 18.280, 9.450], ["M9", 18.280, 14.050], ["M9", 18.280, 18.650], ["M9", 18.280, 85.400],
  ["M9", 18.280, 91.800], ["M9", 18.280, 98.200], ["M9", 18.280, 245.400], ["M9", 18.280, 251.800],
  ["M9", 18.280, 258.200], ["M9", 58.280, 45.400], ["M9", 58.280, 51.800], ["M9", 58.280, 58.200],
  ["M9", 58.280, 125.400], ["M9", 58.280, 131.800], ["M9", 58.280, 138.200], ["M9", 58.280, 205.400],
  ["M9", 58.280, 211.800], ["M9", 58.280, 218.200], ["M9", 58.280, 285.400], ["M9", 58.280, 291.800],
  ["M9", 58.280, 298.200], ["M9", 98.280, 9.450], ["M9", 98.280, 14.050], ["M9", 98.280, 18.650],
  ["M9", 98.280, 85.400], ["M9", 98.280, 91.800], ["M9", 98.280, 98.200], ["M9", 98.280, 165.400],
  ["M9", 98.280, 171.800], ["M9", 98.280, 178.200], ["M9", 98.280, 245.400], ["M9", 98.280, 251.800],
  ["M9", 98.280, 258.200], ["M9", 138.280, 45.400], ["M9", 138.280, 51.800], ["M9", 138.280, 58.200],
  ["M9", 138.280, 125.400], ["M9", 138.280, 131.800], ["M9", 138.280, 138.200], ["M9", 138.280, 205.400],
  ["M9", 138.280, 211.800], ["M9", 138.280, 218.200], ["M9", 138.280, 285.400], ["M9", 138.280, 291.800],
  ["M9", 138.280, 298.200], ["M9", 178.280, 9.450], ["M9", 178.280, 14.050], ["M9", 178.280, 18.650],
  ["M9", 178.280, 85.400], ["M9", 178.280, 91.800], ["M9", 178.280, 98.200], ["M9", 178.280, 165.400],
  ["M9", 178.280, 171.800], ["M9", 178.280, 178.200], ["M9", 178.280, 245.400], ["M9", 178.280, 251.800],
  ["M9", 178.280, 258.200], ["M9", 218.280, 45.400], ["M9", 218.280, 51.800], ["M9", 218.280, 58.200],
  ["M9", 218.280, 125.400], ["M9", 218.280, 131.800], ["M9", 218.280, 138.200], ["M9", 218.280, 205.400],
  ["M9", 218.280, 211.800], ["M9", 218.280, 218.200], ["M9", 218.280, 285.400], ["M9", 218.280, 291.800],
  ["M9", 218.280, 298.200], ["M9", 258.280, 9.450], ["M9", 258.280, 14.050], ["M9", 258.280, 18.650],
  ["M9", 258.280, 85.400], ["M9", 258.280, 91.800], ["M9", 258.280, 98.200], ["M9", 258.280, 165.400],
  ["M9", 258.280, 171.800], ["M9", 258.280, 178.200], ["M9", 258.280, 245.400], ["M9", 258.280, 251.800],
  ["M9", 258.280, 258.200], ["M9", 298.280, 45.400], ["M9", 298.280, 51.800], ["M9", 298.280, 58.200],
  ["M9", 298.280, 125.400], ["M9", 298.280, 131.800], ["M9", 298.280, 138.200], ["M9", 298.280, 205.400],
  ["M9", 298.280, 211.800], ["M9", 298.280, 218.200], ["M9", 298.280, 285.400], ["M9", 298.280, 291.800],
  ["M9", 298.280, 298.200], ["M9", 338.280, 9.450], ["M9", 338.280, 14.050], ["M9", 338.280, 18.650],
  ["M9", 338.280, 85.400], ["M9", 338.280, 91.800], ["M9", 338.280, 98.200], ["M9", 338.280, 165.400],
  ["M9", 338.280, 171.800], ["M9", 338.280, 178.200], ["M9", 338.280, 245.400], ["M9", 338.280, 251.800],
  ["M9", 338.280, 258.200], ["M9", 378.280, 45.400], ["M9", 378.280, 51.800], ["M9", 378.280, 58.200],
  ["M9", 378.280, 125.400], ["M9", 378.280, 131.800], ["M9", 378.280, 138.200], ["M9", 378.280, 205.400],
  ["M9", 378.280, 211.800], ["M9", 378.280, 218.200], ["M9", 378.280, 285.400], ["M9", 378.280, 291.800],
  ["M9", 378.280, 298.200], ["M9", 418.280, 9.450], ["M9", 418.280, 14.050], ["M9", 418.280, 18.650],
  ["M9", 418.280, 85.400], ["M9", 418.280, 91.800], ["M9", 418.280, 98.200], ["M9", 418.280, 165.400],
  ["M9", 418.280, 171.800], ["M9", 418.280, 178.200], ["M9", 418.280, 245.400], ["M9", 418.280, 251.800],
  ["M9", 418.280, 258.200],
]
sources.VSS = [
  ["M9", 23.080, 45.400], ["M9", 23.080, 51.800], ["M9", 23.080, 58.200], ["M9", 23.080, 125.400],
  ["M9", 23.080, 131.800], ["M9", 23.080, 138.200], ["M9", 23.080, 205.400], ["M9", 23.080, 211.800],
  ["M9", 23.080, 218.200], ["M9", 23.080, 284.950], ["M9", 23.080, 289.550], ["M9", 23.080, 294.150],
  ["M9", 63.080, 13.950], ["M9", 63.080, 16.550], ["M9", 63.080, 19.150], ["M9", 63.080, 85.400],
  ["M9", 63.080, 91.800], ["M9", 63.080, 98.200], ["M9", 63.080, 165.400], ["M9", 63.080, 171.800],
  ["M9", 63.080, 178.200], ["M9", 63.080, 245.400], ["M9", 63.080, 251.800], ["M9", 63.080, 258.200],
  ["M9", 103.080, 45.400], ["M9", 103.080, 51.800], ["M9", 103.080, 58.200], ["M9", 103.080, 125.400],
  ["M9", 103.080, 131.800], ["M9", 103.080, 138.200], ["M9", 103.080, 205.400], ["M9", 103.080, 211.800],
  ["M9", 103.080, 218.200], ["M9", 103.080, 284.950], ["M9", 103.080, 289.550], ["M9", 103.080, 294.150],
  ["M9", 143.080, 13.950], ["M9", 143.080, 16.550], ["M9", 143.080, 19.150], ["M9", 143.080, 85.400],
  ["M9", 143.080, 91.800], ["M9", 143.080, 98.200], ["M9", 143.080, 165.400], ["M9", 143.080, 171.800],
  ["M9", 143.080, 178.200], ["M9", 143.080, 245.400], ["M9", 143.080, 251.800], ["M9", 143.080, 258.200],
  ["M9", 183.080, 45.400], ["M9", 183.080, 51.800], ["M9", 183.080, 58.200], ["M9", 183.080, 125.400],
  ["M9", 183.080, 131.800], ["M9", 183.080, 138.200], ["M9", 183.080, 205.400], ["M9", 183.080, 211.800],
  ["M9", 183.080, 218.200], ["M9", 183.080, 284.950], ["M9", 183.080, 289.550], ["M9", 183.080, 294.150],
  ["M9", 223.080, 13.950], ["M9", 223.080, 16.550], ["M9", 223.080, 19.150], ["M9", 223.080, 85.400],
  ["M9", 223.080, 91.800], ["M9", 223.080, 98.200], ["M9", 223.080, 165.400], ["M9", 223.080, 171.800],
  ["M9", 223.080, 178.200], ["M9", 223.080, 245.400], ["M9", 223.080, 251.800], ["M9", 223.080, 258.200],
  ["M9", 263.080, 45.400], ["M9", 263.080, 51.800], ["M9", 263.080, 58.200], ["M9", 263.080, 125.400],
  ["M9", 263.080, 131.800], ["M9", 263.080, 138.200], ["M9", 263.080, 205.400], ["M9", 263.080, 211.800],
  ["M9", 263.080, 218.200], ["M9", 263.080, 284.950], ["M9", 263.080, 289.550], ["M9", 263.080, 294.150],
  ["M9", 303.080, 13.950], ["M9", 303.080, 16.550], ["M9", 303.080, 19.150], ["M9", 303.080, 85.400],
  ["M9", 303.080, 91.800], ["M9", 303.080, 98.200], ["M9", 303.080, 165.400], ["M9", 303.080, 171.800],
  ["M9", 303.080, 178.200], ["M9", 303.080, 245.400], ["M9", 303.080, 251.800], ["M9", 303.080, 258.200],
  ["M9", 343.080, 45.400], ["M9", 343.080, 51.800], ["M9", 343.080, 58.200], ["M9", 343.080, 125.400],
  ["M9", 343.080, 131.800], ["M9", 343.080, 138.200], ["M9", 343.080, 205.400], ["M9", 343.080, 211.800],
  ["M9", 343.080, 218.200], ["M9", 343.080, 284.950], ["M9", 343.080, 289.550], ["M9", 343.080, 294.150],
  ["M9", 383.080, 13.950], ["M9", 383.080, 16.550], ["M9", 383.080, 19.150], ["M9", 383.080, 85.400],
  ["M9", 383.080, 91.800], ["M9", 383.080, 98.200], ["M9", 383.080, 165.400], ["M9", 383.080, 171.800],
  ["M9", 383.080, 178.200], ["M9", 383.080, 245.400], ["M9", 383.080, 251.800], ["M9", 383.080, 258.200],
  ["M9", 423.080, 45.400], ["M9", 423.080, 51.800], ["M9", 423.080, 58.200], ["M9", 423.080, 125.400],
  ["M9", 423.080, 131.800], ["M9", 423.080, 138.200], ["M9", 423.080, 205.400], ["M9", 423.080, 211.800],
  ["M9", 423.080, 218.200], ["M9", 423.080, 284.950], ["M9", 423.080, 289.550], ["M9", 423.080, 294.150],
]
sources.VDDPHY = [
  ["M9", 18.280, 165.400], ["M9", 18.280, 171.800], ["M9", 18.280, 178.200],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and the RTL ties scan_out low"
