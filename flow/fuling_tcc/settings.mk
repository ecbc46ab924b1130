# Partition views: by default the partition's own, written at its finish, and with PART_STAGE=place (as in CI) an
# abstract and timing models that rules.mk writes from its placed database.
PART_STAGE ?= final
PART_VIEWS := $(if $(filter place,$(PART_STAGE)),build/fuling_tcc/part,build/tcc_part)
PART_LEF := $(PART_VIEWS)/tcc_part.lef
PART_LIB_SLOW := $(PART_VIEWS)/tcc_part_slow.lib
PART_LIB_FAST := $(PART_VIEWS)/tcc_part_fast.lib

# Sign-off's early checks read these views, the typical one too, until the partition's own are written at its finish.
EARLY_ARGS := -D part=$(PART_VIEWS)
EARLY_VIEWS := $(foreach corner,slow typical fast,$(PART_VIEWS)/tcc_part_$(corner).lib)

# macros
# The partition's SRAMs are read too, so that its RTL resolves while the partition itself stays a black box.
KIT_MACROS := fakeregfile_64x64 fakeram_256x64 fakeregfile_128x64 fakeram_256x128
MACRO_NAMES := $(KIT_MACROS) rx_phy tcc_part
MACRO_LEFS := $(foreach name,fakeregfile_64x64 fakeram_256x64,$(PLATFORM_DIR)/lef/$(name).lef)
MACRO_LEFS += views/rx_phy.lef $(PART_LEF)
# the kit SRAMs have typical views only, so every corner reads them
KIT_MACRO_LIBS := $(foreach name,$(KIT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
MACRO_LIBS_SLOW := $(KIT_MACRO_LIBS) views/rx_phy_SS.lib $(PART_LIB_SLOW)
MACRO_LIBS_FAST := $(KIT_MACRO_LIBS) views/rx_phy_FF.lib $(PART_LIB_FAST)

# cells left out of mapping and repair; DFFHQx4 has no scan twin
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# synth
# mapped as the partition is: ABC keeps the adders' form, and SLVT is left to timing repair
export SYNTH_CLOCK_PS := 1000
export SYNTH_ABC_SCRIPT := flow/synth.abc
export SYNTH_ABC_DONT_USE := *_ASAP7_75t_SL
export SYNTH_BLACKBOXES := $(MACRO_NAMES)
# memories (register arrays) mapped word by word, so that the delay lines' flops keep their RTL names
export SYNTH_MEMORY_WORDS := 1

# floorplan
# The die is a west column and a 2 x 2 array of partitions with channels between them, sized from the partition's
# abstract (or, before there is one, from its floorplan settings). The first synthesis gave 6,650 um2 of top cells,
# which with the PHY, the FIFO and the intensity banks (7,651 um2) fill 52% of the core outside the partition array
# when the column is 93 um wide and the array stands 2.16 um from the die's edges (87 um with wider bands north and
# south, below). The die's aspect ratio must stay within FLOOR_ASPECT.
export FLOOR_UTILIZATION := 52
export FLOOR_ASPECT := 1.45 1.55
PART_SIZE := $(or $(shell awk '/^ *SIZE /{print $$2, $$4; exit}' $(PART_LEF) 2>/dev/null),\
  $(wordlist 3,4,$(shell sed -n 's/^export FLOOR_DIE := //p' flow/tcc_part/settings.mk)))
export FLOOR_COLUMN := 87
export FLOOR_CHANNEL := 12
# FLOOR_EDGE is the east margin, from the partitions to the die's edge. FLOOR_EDGE_NS is the margin north and south
# of the array: a horizontal top wire from the west column to the vertical channel can pass a partition only there
# or in the horizontal channel, since the partitions obstruct M1 to M6 and M7 runs across them. With 2.16 um (a band
# of 0.98 um inside the core) 19 nets ran 170 to 183 um there on M2, or on M6 with M5 jogs, with no place for a
# repeater, and gave the slew misses and the worst setup paths (finish_7, finish_8). 4.32 um leaves a band of 3.24 um
# (12 rows, 4 of them outside the partitions' 2 um halos, for repeaters) and over 60 M6 tracks. The column gives up
# the area that the bands take (87 um for 93), so that the starting utilization stays near 52% and the aspect ratio
# above 1.45.
export FLOOR_EDGE := 2.16
export FLOOR_EDGE_NS := 4.32
export FLOOR_DIE := $(shell echo $(PART_SIZE) | awk '{ printf "0 0 %.3f %.3f", \
  $(FLOOR_COLUMN) + 2 * $$1 + $(FLOOR_CHANNEL) + $(FLOOR_EDGE), 2 * $$2 + $(FLOOR_CHANNEL) + 2 * $(FLOOR_EDGE_NS) }')
export FLOOR_CORE := $(shell echo $(FLOOR_DIE) | awk '{ printf "1.08 1.08 %.3f %.3f", $$3 - 1.08, $$4 - 1.08 }')
export FLOOR_HALO := 2
export FLOOR_PHY_HALO := 10
export FLOOR_BANK_CHANNEL := 10
export FLOOR_PINS_NORTH := clk pclk presetn apb_* rst_n rx_rst_n test_mode scan_en scan_in* scan_out*
# north ports placed above the partition pin that their net reaches (flow/fuling_tcc/floorplan.tcl)
export FLOOR_PINS_OVER_PARTITION := scan_in*
export FLOOR_CLOCK_PIN := clk
export FLOOR_PINS_EAST := pix_*
export FLOOR_MAX_LAYER := M7

# scan
export SCAN_CHAINS := 4
export SCAN_NOT_LAST := *meta*
export SCAN_CLOCK_ROOT := clk
export SCAN_SNAKE := columns

# pdn
export PDN_PIN_LAYER := M9
export PDN_BUMP_PITCH := 40
export PDN_BUMP_SIZE := 16

# place
export PLACE_DENSITY := 0.60
export PLACE_FREE_PORTS := scan_en
# test_mode's buffer at its pin, and test_mode free of its case analysis for electrical repair
# (flow/fuling_tcc/place_release.tcl)
export PLACE_PORT_BUFFER := BUFx4_ASAP7_75t_R
export PLACE_RELEASED_PORTS := test_mode
export PLACE_PIXEL_WIDTH := 30

# cts
# The partitions hang from a gate at the centre of the array, fed by a trunk from the clock pin. The top's register
# tree hangs from the same point through a delay line of as many stages as its registers need to see the clock when
# the partitions' registers do, within the tolerance. The partitions' own insertion delay comes from their slow view.
export CTS_CLOCK_PORT := clk
export CTS_WIRE_LAYER := M5
export CTS_BUFFERS := BUFx12_ASAP7_75t_L
export CTS_REGISTER_PATTERN := *DF*
export CTS_FREE_PORTS := scan_en
export CTS_MACRO_BUFFER_OFFSET := 3
export CTS_PARTITION_CLOCK_PIN := clk
export CTS_PARTITION_GATE := ICGx4_ASAP7_75t_R
export CTS_GATE := ICGx3_ASAP7_75t_R
export CTS_DELAY_BUFFER := BUFx4_ASAP7_75t_L
export CTS_MOUTH_BUFFER := BUFx4_ASAP7_75t_R
export CTS_DELAY_STAGES_MAX := 40
export CTS_BALANCE_TOLERANCE := 10
# the register tree's root in the column, this far west of the partitions, on a line of repeaters every 60 um from
# the centre
export CTS_COLUMN_ROOT_INSET := 8
export CTS_LINE_REPEATER_DISTANCE := 60
# the pixel port registers' branch: a repeater every 60 um along the channel, a leaf buffer for every 20 registers
export CTS_PIXEL_REPEATER_DISTANCE := 60
export CTS_PIXEL_GROUP := 20
export CTS_PARTITION_LATENCY := $(shell $(PYTHON) flow/view_latency.py $(PART_LIB_SLOW) clk 2>/dev/null)
export CTS_SETUP_MARGIN := 0
export CTS_HOLD_MARGIN := 10
export CTS_HOLD_BUFFER_PERCENT := 20
# Utilization counts the partitions as cells (85% after placement), so the top's limits sit above that.
export CTS_MAX_UTILIZATION := 95
# test clock muxes moved up the core tree so that their registers meet the core's mean arrival in shift
# (flow/fuling_tcc/test_clock_retap.tcl), unless already within the tolerance
export CTS_TEST_CLOCK_MUXES := u_pclk_mux.u_mux u_rx_clk_mux.u_mux
export CTS_TEST_CLOCK_PIN := B1
export CTS_TEST_CLOCK_BUFFER := BUFx12_ASAP7_75t_L
export CTS_TEST_CLOCK_TOLERANCE_PS := 20

# route
# Signals use M2 to M7, under the M8 and M9 mesh.
export ROUTE_SIGNAL_LAYERS := M2-M7
# repair at global route: slew, capacitance and hold; setup at the eco stage
export ROUTE_HOLD_MARGIN := 10
export ROUTE_HOLD_BUFFER_PERCENT := 10
export ROUTE_MAX_UTILIZATION := 95
export ROUTE_CLOCK_LAYERS := M5-M7
export ROUTE_ADJUSTMENTS := M2 0.5 M3 0.35 M4 0.25 M5 0.2 M6 0.2 M7 0.2
export ROUTE_FILL_CELLS := $(foreach vt,$(VT),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# eco
# Hold is repaired with a margin on the extracted database: flat timing at the top reads a block's hold a few ps
# worse than the block alone.
export ECO_HOLD_MARGIN := 10
export ECO_SETUP_MARGIN := 20
export ECO_HOLD_BUFFER_PERCENT := 10
export ECO_MAX_UTILIZATION := 95
export ECO_DELAY_BUFFER := BUFx2_ASAP7_75t_R
export ECO_DELAY_BUFFERS_MAX := 6

# finish
# The partitions' layout is merged from their own stream. The kit ships no layout for the fakeregfiles, and the PHY
# has an abstract only, so the merge allows those cells empty.
FINISH_GDS_BLOCKS := $(if $(filter place,$(PART_STAGE)),,$(PART_VIEWS)/final.gds)
export FINISH_GDS_ALLOW_EMPTY := fake.*|rx_phy
export FINISH_VIEW_CORNERS :=
# timing views: setup taken at 100 ps of input slew and hold at 10 ps, and max_transition 100 ps on each data
# input, which the level above must then meet (flow/finish_view.tcl)
export FINISH_VIEW_INPUT_SLEW_MAX_PS := 100
export FINISH_VIEW_INPUT_SLEW_MIN_PS := 10
# the finish stage reads the last round (flow/fuling_tcc/eco_final.tcl), which follows the fifth
# (flow/fuling_tcc/eco_slew.tcl), the fourth (flow/fuling_tcc/eco_skew.tcl), the third (flow/fuling_tcc/eco_wire.tcl)
# and the second (flow/fuling_tcc/eco_round.tcl) on the eco stage's database
FINISH_FROM := eco_final
# setup margin of that round (its own prefix, so that the eco stage's settings and stamp stay as they are)
export ECOROUND_SETUP_MARGIN := 40
# the third round: wires over ECOWIRE_DELAY_PS on paths within ECOWIRE_SLACK_PS of a miss at SS, and load pins over
# ECOWIRE_SLEW_PS (the kit's limit is 320 ps), split by ECOWIRE_BUFFER repeaters into pieces of about
# ECOWIRE_PIECE_PS and at most ECOWIRE_PIECE_UM, where the loads stand ECOWIRE_MIN_UM or more from the driver; setup
# then repaired to ECOWIRE_SETUP_MARGIN. Hold in shift comes first, in a session of its own (flow/eco_shift.tcl), to
# ECOWIRE_SHIFT_HOLD_MARGIN, and to ECOWIRE_SHIFT_PORT_MARGIN more on the input ports' paths: the port budgets count
# from the register nearest the mean clock arrival, and flat timing counts the partitions' registers into that mean
# and takes a reference 20.7 ps earlier than timing through the views (flat_2: apb_paddr[3] into
# u_apb_bridge.held_address[1] at FF in shift, -21.1 ps flat against -0.4 ps through the views). A margin of 30 ps
# on every shift path was tried and stopped: hold repair had not ended after 24 min.
# ECOWIRE_SPLIT = 0 lists the wires and splits none (flow/fuling_tcc/eco_wire.tcl gives the run that led to it); a wire
# whose repeater would stand more than ECOWIRE_MAX_SHIFT of a piece off its place is never split
export ECOWIRE_SPLIT := 0
export ECOWIRE_MAX_SHIFT := 0.25
export ECOWIRE_DELAY_PS := 40
export ECOWIRE_SLACK_PS := 60
export ECOWIRE_SLEW_PS := 250
export ECOWIRE_PIECE_PS := 30
export ECOWIRE_PIECE_UM := 90
export ECOWIRE_MIN_UM := 40
export ECOWIRE_BUFFER := BUFx12f_ASAP7_75t_R
export ECOWIRE_SETUP_MARGIN := 40
export ECOWIRE_SHIFT_HOLD_MARGIN := 10
export ECOWIRE_SHIFT_PORT_MARGIN := 25
# layers on which the top routes nothing over a partition (the abstract leaves its edge strips free on them)
export ECOWIRE_BLOCKED_MASTER := tcc_part
export ECOWIRE_BLOCKED_LAYERS := M1 M2 M3
# the fourth round (useful skew): registers that start a path with less than ECOSKEW_SLACK_PS of setup slack at SS
# are clocked no later than gives that path ECOSKEW_MARGIN_PS (aimed ECOSKEW_AIM_PS earlier still) and no earlier
# than leaves their inputs ECOSKEW_INPUT_MARGIN_PS; groups within ECOSKEW_CLUSTER_UM; a tap of the same clock tree
# within ECOSKEW_REACH_UM; chains of ECOSKEW_BUFFER cells, estimated at ECOSKEW_DELAY_PS a cell and
# ECOSKEW_WIRE_PS_PER_UM of wire before they are measured; setup repaired to ECOSKEW_SETUP_MARGIN afterwards. A
# register that ends a path from an input port under ECOSKEW_SLACK_PS is clocked later (the capture side). At 10 ps
# (eco_skew_3) ctl_shift[3], which slowed only in the reroute, was not moved; at 60 ps the whole control bus moves
# as one group, which passed once routed (experiment eco_skew_4: -29.3 ps against -44.0, the misses on the pixel side).
export ECOSKEW_SLACK_PS := 60
# The capture side is off (ECOSKEW_CAPTURE 0). In its first use (eco_skew_6) it hung the 85 pixel port registers on
# one BUFx12 at their centre, and sign-off's clock check read 65.9 ps of clock pin slew at TT there (limit 60) and a
# scan input of one of them missed hold by 4.0 ps at FF (signoff_10). Its window is not bounded by sign-off's port
# skew limit either (port registers within 50 ps of the mean clock arrival), which those registers already broke
# before the move (864 to 868 ps against a mean of about 780 ps at SS, eco_wire_3); the move added 3 ps. The pixel
# paths passed without it (+0.5 ps in flat timing, flat_5).
export ECOSKEW_CAPTURE := 0
# the pixel branch's delay line set again on the extracted wires, so that each pixel register stands within
# ECOSKEW_PIXEL_TOLERANCE_PS of the mean clock arrival (sign-off allows port registers 50 ps), and the hold buffers
# ahead of these ports' first cell taken out for hold repair to place again. The session measures midway between the
# early and late arrival; sign-off read those registers up to 26 ps later than that on finish_9 (845.7 ps against
# 815.5 to 819.2 ps in the edit session on eco_wire_3), so the tolerance is 15 ps
export ECOSKEW_PIXEL_TOLERANCE_PS := 15
export ECOSKEW_UNBUFFER_PORTS := pix_ready
export ECOSKEW_MARGIN_PS := 25
export ECOSKEW_AIM_PS := 10
export ECOSKEW_INPUT_MARGIN_PS := 60
export ECOSKEW_CLUSTER_UM := 30
export ECOSKEW_REACH_UM := 80
export ECOSKEW_BUFFER := BUFx12_ASAP7_75t_L
export ECOSKEW_DELAY_PS := 25
export ECOSKEW_WIRE_PS_PER_UM := 0.3
export ECOSKEW_SETUP_MARGIN := 40
# the same round closes the strips between a partition and the core's edge, where they are within ECOSKEW_STRIP_UM of
# it, on ECOSKEW_STRIP_LAYERS (horizontal top wires took M2 there)
export ECOSKEW_STRIP_UM := 3
export ECOSKEW_STRIP_LAYERS := M2 M3 M4
# ... reaching ECOSKEW_STRIP_INSET_UM into the partition, past the 1.08 um that its abstract leaves free
export ECOSKEW_STRIP_INSET_UM := 1.2
# the advance leaves a register whose outputs each drive one pin ECOSKEW_HOLD_MARGIN_PS of hold at FF; taps over
# ECOSKEW_TAP_SLEW_PS of slew at SS are not used
export ECOSKEW_HOLD_MARGIN_PS := 20
export ECOSKEW_TAP_SLEW_PS := 60
# the fifth round (flow/fuling_tcc/eco_slew.tcl), whose detailed route keeps the wires that it does not touch: each
# input pin over ECOSLEW_SPLIT_PS of slew at SS on the extracted wires (the limit is 320 ps) gets an
# ECOSLEW_SPLIT_CELL at the middle of its net's routed path; hold is repaired where it is under ECOSLEW_HOLD_MARGIN
# at FF; the nets of the cells within ECOSLEW_CLEAR_UM of a new cell are routed again with the changed nets. The
# detailed route (flow/fuling_tcc/eco_slew_route.tcl) is run at most ECOSLEW_ROUTE_ATTEMPTS times: an attempt that
# stops with DRT-1231 (a pin without an access point in the router's window) has that pin's net routed anew in the
# next one; when every attempt stopped so, or one stopped again at a pin whose net was already routed anew, every
# wire is routed anew. Three incremental attempts (15 to 20 min each)
# come before the full route: the full route moves every wire, and after it in fuling_tcc_eco_slew_8 four pins that
# had been under the split bound read up to 321.1 ps, which the last round, changing no wire, cannot mend.
export ECOSLEW_SPLIT_PS := 280
export ECOSLEW_SPLIT_CELL := BUFx12f_ASAP7_75t_L
export ECOSLEW_HOLD_MARGIN := 0
export ECOSLEW_CLEAR_UM := 1.0
export ECOSLEW_ROUTE_ATTEMPTS := 3
# the last round, with no wire changed (threshold swaps only): the registers that end pix_ready's paths under
# ECOFINAL_PIXEL_SLACK_PS take the super-low threshold, then the pixel branch's delay stages of ECOFINAL_PIXEL_CELL
# take ECOFINAL_PIXEL_SLOW one at a time while pix_ready's worst setup slack is under ECOFINAL_PIXEL_SLACK_PS and
# every pixel register stays within ECOFINAL_PIXEL_LIMIT_PS of the mean clock arrival; setup repaired by threshold
# swaps to ECOFINAL_SETUP_MARGIN (at most ECOFINAL_SETUP_ROUNDS rounds); a swap that leaves less than
# ECOFINAL_HOLD_MARGIN_PS of hold at FF is put back. On the fourth round's database of the build at 826ea18 one stage
# moved the pixel registers 7.2 ps later. Sign-off allows port registers 50 ps from the mean, and its clock check read
# the pixel registers' offset as the session measures it (signoff_11: 5.6 ps, the session 2.1 to 5.6 ps). Flat timing
# reads pix_ready's paths worse than the session, its reference taken from a mean that counts the partitions'
# registers: by 13.2 ps on finish_10 (flat_6: -9.5 ps against +3.7 ps), and by 30.8 ps after the fifth round (flat_10:
# -12.2 ps against +18.6 ps), which took wire8058's 315 um wire away from beside the clock root's and so made the top's
# registers 47.7 ps earlier in the session, and the mean over both levels 31.7 ps earlier. At 16 ps the round then left
# the end registers at the low threshold (eco_final_7); it aims at 45 ps.
export ECOFINAL_PIXEL_CELL := BUFx4_ASAP7_75t_L
export ECOFINAL_PIXEL_SLOW := BUFx4_ASAP7_75t_R
export ECOFINAL_PIXEL_SLACK_PS := 45
export ECOFINAL_PIXEL_LIMIT_PS := 45
# the partitions' clock branch: stages of its delay line to the super-low threshold, nearest the partition clock gate
# first (flow/fuling_tcc/eco_final.tcl, section 2a): flat timing read pix_ready's paths at -8.6 ps with their end
# registers at the super-low threshold (flat_11), and the partitions hold four fifths of the registers whose mean
# is the port budgets' reference there; the port groups of the partitions had +43.4 ps of setup or more (flat_9)
export ECOFINAL_PART_FAST_STAGES := 9
export ECOFINAL_SETUP_MARGIN := 10
export ECOFINAL_SETUP_ROUNDS := 10
# The hold margin of the round is 3 ps over the SDC's 10 ps of hold uncertainty: at 5 ps the fourth pixel stage stayed
# out at 4.6 ps of hold on pix_ready (eco_final_4), and flat timing then read pix_ready's paths at -6.4 ps (flat_7),
# about 7 ps short, which that stage gives (eco_final_1: +6.9 ps)
export ECOFINAL_HOLD_MARGIN_PS := 3
# the buffers on pix_ready's paths with less than ECOFINAL_PIXEL_HOLD_PS of hold take the regular threshold where the
# setup slack at their outputs is ECOFINAL_PIXEL_SLOW_COST_PS over ECOFINAL_PIXEL_SLACK_PS: sign-off read pix_ready
# into tile_pixels_done at -3.3 ps of hold at SS (signoff_15) where this session read more than 3 ps
export ECOFINAL_PIXEL_HOLD_PS := 15
export ECOFINAL_PIXEL_SLOW_COST_PS := 20
# the top's own edits on the routed database (flow/fuling_tcc/eco_edits.tcl): the test clock muxes moved in the tree,
# and clock pins whose slew at the slow corner is over ECO_CLOCK_SLEW_PS. The RTL gates the scan outputs with
# test_mode, so ECO_SCAN_OUT_GATE is left unset; the placement stage buffers test_mode at its pin.
export ECO_PORT_BUFFER := BUFx4_ASAP7_75t_R
export ECO_CLOCK_BUFFER := BUFx12_ASAP7_75t_L
export ECO_TEST_CLOCK_MUXES := u_pclk_mux.u_mux u_rx_clk_mux.u_mux
export ECO_TEST_CLOCK_PIN := B1
export ECO_TEST_CLOCK_TOLERANCE_PS := 20
export ECO_CLOCK_SLEW_PS := 50
export ECO_CLOCK_CLUSTER_UM := 30
export ECO_FREE_PORTS := scan_en
export ECO_SLEW_MARGIN := 20
# hold in shift with the port budgets, in a session of its own ahead of the eco stage (flow/eco_shift.tcl): the APB
# inputs into the registers behind the test clock mux missed hold by 115.2 ps at SS in shift in the second sign-off run
export ECO_SHIFT_FIRST := 1

# Thread counts, pinned for each stage, since the placer's and the routers' results depend on the count (from
# byte-identical inputs the top's placement read -26.7 ps at 4 threads, -51.5 ps at 6 and -90.9 ps at 12). With the
# count pinned, a stage repeats byte for byte only through flow/openroad.sh, which fixes the address-space layout and
# the environment (place_rep_2 and det_1: runs with a randomized layout differ even at one thread). The stages from
# placement on run at 12: the detailed routes of the route and eco stages took 51 and 47 min at 6 (finish_19's logs),
# and at 12 those of the later rounds took 25 to 30 min. The stamps do not hold the count: after changing one, clean
# the level.
$(OUT)/floorplan.odb: FLOW_THREADS := 2
$(addprefix $(OUT)/,scan.odb pdn.odb place.odb cts.odb grt.odb route.odb eco_shift.odb eco.odb): FLOW_THREADS := 12
$(addprefix $(OUT)/,eco_round.odb eco_wire.odb eco_skew.odb eco_slew.odb eco_final.odb final.odb): FLOW_THREADS := 12

