include flow/common.mk
include flow/tile.mk
include flow/top.mk

.DEFAULT_GOAL := tile-place

# floorplan and scan targets of the placed levels
.PHONY: check-floorplan check-floorplan-tile check-floorplan-top
check-floorplan: check-floorplan-tile check-floorplan-top

check-floorplan-tile: $(TILE_BUILD)/5_2_place.odb
	LEVEL=tile DB=$(TILE_BUILD)/5_2_place.odb MAX_LAYER=$(TILE_LAYER) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

check-floorplan-top: $(TOP_BUILD)/5_2_place.odb
	LEVEL=top DB=$(TOP_BUILD)/5_2_place.odb MAX_LAYER=M7 \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

# continuous integration
.PHONY: ci
ci:
	scripts/ci.sh

# four-state reset simulation
.PHONY: reset-x
reset-x:
	scripts/reset_x.sh
