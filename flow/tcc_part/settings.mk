# macros
MACRO_NAMES := fakeregfile_128x64 fakeram_256x128
MACRO_LEFS := $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
# the kit has typical views only, so every corner reads them
MACRO_LIBS_SLOW := $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
MACRO_LIBS_FAST := $(MACRO_LIBS_SLOW)

# cells left out of mapping and repair; DFFHQx4 has no scan twin
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# synth
# ABC maps the generic netlist as it stands, so that the adders keep their parallel prefix form; its own
# restructuring turned a 52-bit adder into a ripple carry 1.8 ns long. SLVT is left to timing repair.
export SYNTH_ABC_SCRIPT := flow/synth.abc
export SYNTH_ABC_DONT_USE := *_ASAP7_75t_SL
export SYNTH_BLACKBOXES := $(MACRO_NAMES)

# floorplan
# The first synthesis gave 4,124 um2 of cells, which with the macros' 7,865 um2 and the taps fill 52% of this core.
# The outline is shaped so that two copies side by side, a channel and the top's west column make a die of about
# 1.5:1 (doc/specification.rst, Floorplan).
export FLOOR_UTILIZATION := 52
export FLOOR_DIE := 0 0 170.1 141.48
export FLOOR_CORE := 1.08 1.08 169.02 140.4
export FLOOR_GATHER_WIDTH := 14
export FLOOR_PORT_BAND := 8
export FLOOR_TERM_CHANNEL := 8
export FLOOR_HALO := 2
export FLOOR_PINS_SOUTH := clk rst_n test_mode scan_en scan_in* scan_out* bc_* tl_*
export FLOOR_PINS_EAST := ctl_* res_*
export FLOOR_MAX_LAYER := M6

# scan
export SCAN_CHAINS := 4
export SCAN_NOT_LAST := *meta*
export SCAN_CLOCK_ROOT := clk
export SCAN_SNAKE := rows

# pdn
export PDN_PIN_LAYER := M6

# place
export PLACE_DENSITY := 0.60
export PLACE_FREE_PORTS := scan_en

# cts
# The clock enters at the port corner. Hold repair keeps a margin for flat timing at the top, which read the block's
# hold a few ps worse than alone, and for the SRAM inputs' hold.
export CTS_CLOCK_PORT := clk
export CTS_WIRE_LAYER := M5
export CTS_BUFFERS := BUFx12_ASAP7_75t_L
export CTS_REGISTER_PATTERN := *DF*
export CTS_FREE_PORTS := scan_en
export CTS_SETUP_MARGIN := 0
export CTS_HOLD_MARGIN := 15
export CTS_HOLD_BUFFER_PERCENT := 20
export CTS_MAX_UTILIZATION := 75
export CTS_MACRO_BUFFER_OFFSET := 3

# route
# Signals stay on M2 to M6, under the top's M7 straps. The adjustments keep M2 clear for pin access.
export ROUTE_SIGNAL_LAYERS := M2-M6
export ROUTE_CLOCK_LAYERS := M2-M6
export ROUTE_ADJUSTMENTS := M2 0.5 M3 0.35 M4 0.25 M5 0.2 M6 0.2
export ROUTE_FILL_CELLS := $(foreach vt,$(VT),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# eco
# Hold is repaired with a margin on the extracted database: flat timing at the top reads a block's hold a few ps
# worse than the block alone.
export ECO_HOLD_MARGIN := 10
export ECO_SETUP_MARGIN := 0
export ECO_HOLD_BUFFER_PERCENT := 10
export ECO_MAX_UTILIZATION := 80
export ECO_DELAY_BUFFER := BUFx2_ASAP7_75t_R
export ECO_DELAY_BUFFERS_MAX := 6
# scan enable free in functional mode, so that the scan inputs' hold is repaired; slew kept 20% below the limit
export ECO_FREE_PORTS := scan_en
export ECO_SLEW_MARGIN := 20

# finish
# The kit ships no layout for the fakeregfiles, so the stream merge allows those cells empty.
export FINISH_GDS_ALLOW_EMPTY := fake.*
export FINISH_VIEW_CORNERS := slow typical fast
# timing views: setup taken at 100 ps of input slew and hold at 10 ps, and max_transition 100 ps on each data
# input, which the level above must then meet (flow/finish_view.tcl)
export FINISH_VIEW_INPUT_SLEW_MAX_PS := 100
export FINISH_VIEW_INPUT_SLEW_MIN_PS := 10

# the final files come from the eco stage's database (hold in shift and at the scan inputs, slew with margin)
FINISH_FROM := eco

# Thread counts, pinned for each stage at those of the build of release 1.0 (its logs: 8 in every stage), since the
# placer's and the routers' results depend on the count (flow/fuling_tcc/settings.mk gives the top's runs, and
# flow/openroad.sh what else a stage needs to repeat). The stamps do not hold the count: after changing one, clean the
# level.
$(addprefix $(OUT)/,floorplan.odb scan.odb pdn.odb place.odb cts.odb route.odb eco_shift.odb eco.odb final.odb): FLOW_THREADS := 8

