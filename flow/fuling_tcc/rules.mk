# partition views for the top: abstract and timing model at each corner, from the partition's database
PART_DB ?= build/tcc_part/place.odb
PART_SRAM_LIBS = $(foreach name,fakeregfile_128x64 fakeram_256x128,$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
PART_LIBS_slow = $(call kit_libs,SS) $(PART_SRAM_LIBS)
PART_LIBS_typical = $(call kit_libs,TT) $(PART_SRAM_LIBS)
PART_LIBS_fast = $(call kit_libs,FF) $(PART_SRAM_LIBS)

.PHONY: part-views phy-views
part-views: $(foreach corner,slow typical fast,$(PART_VIEWS)/tcc_part_$(corner).lib)

$(PART_VIEWS)/tcc_part_%.lib: $(PART_DB) flow/fuling_tcc/part_views.tcl
	@mkdir -p $(@D) $(OUT)/logs
	PART_CORNER=$* PART_LIBS="$(PART_LIBS_$*)" PART_DB=$< PART_VIEWS=$(PART_VIEWS) \
	  $(OPENROAD) -log $(OUT)/logs/part_views_$*.log flow/fuling_tcc/part_views.tcl

$(PART_VIEWS)/tcc_part.lef: $(PART_VIEWS)/tcc_part_slow.lib

# PHY views, generated from the data sheet figures
phy-views:
	$(PYTHON) views/rx_phy_views.py views
