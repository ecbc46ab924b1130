# macros
MACRO_NAMES := fakeregfile_128x64 fakeram_256x128
MACRO_LEFS := $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
# the kit has typical views only, so every corner reads them
MACRO_LIBS_SLOW := $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
MACRO_LIBS_FAST := $(MACRO_LIBS_SLOW)

# cells left out of mapping and repair; DFFHQx4 has no scan twin
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# synth
export SYNTH_CLOCK_PS := 1000
export SYNTH_BLACKBOXES := $(MACRO_NAMES)

# floorplan
# The first synthesis gave 3,658 um2 of cells and the macros take 7,865 um2, which fill 52% of this core. Its width
# holds the term banks, the spectrum groups and a column of cells between them.
export FLOOR_UTILIZATION := 52
export FLOOR_DIE := 0 0 174.42 131.76
export FLOOR_CORE := 1.08 1.08 173.34 130.68
export FLOOR_HALO := 2
export FLOOR_PINS_SOUTH := clk rst_n test_mode scan_en scan_in* scan_out* bc_* tl_*
export FLOOR_PINS_EAST := ctl_* res_*
export FLOOR_MAX_LAYER := M6

# scan
export SCAN_CHAINS := 4
export SCAN_NOT_LAST := *meta*

# pdn
export PDN_PIN_LAYER := M6

# place
export PLACE_DENSITY := 0.60
