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

# power feed points for sign-off
# the top's grid stage writes them. the copies under signoff/ are what the
# sign-off configurations read, and check-sources fails when they are stale
.PHONY: sources check-sources
sources: $(TOP_BUILD)/3_pdn.odb
	cp $(TOP_BUILD)/power_sources.toml signoff/chest_top.sources.toml
	cp $(TOP_BUILD)/tile_power_sources.toml signoff/chest_tile.sources.toml

check-sources: $(TOP_BUILD)/3_pdn.odb
	cmp $(TOP_BUILD)/power_sources.toml signoff/chest_top.sources.toml
	cmp $(TOP_BUILD)/tile_power_sources.toml signoff/chest_tile.sources.toml

# targets that sign-off does not measure, on the final databases
.PHONY: check-slvt check-slvt-tile check-slvt-top check-utilization check-utilization-tile \
  check-utilization-top check-ir-total
check-slvt: check-slvt-tile check-slvt-top

check-slvt-tile: $(TILE_BUILD)/final.odb
	LEVEL=tile DB=$(TILE_BUILD)/final.odb $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_slvt.tcl

check-slvt-top: $(TOP_BUILD)/final.odb
	LEVEL=top DB=$(TOP_BUILD)/final.odb $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_slvt.tcl

check-utilization: check-utilization-tile check-utilization-top

check-utilization-tile: $(TILE_BUILD)/final.odb
	LEVEL=tile DB=$(TILE_BUILD)/final.odb $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_utilization.tcl

check-utilization-top: $(TOP_BUILD)/final.odb
	LEVEL=top DB=$(TOP_BUILD)/final.odb $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_utilization.tcl

check-ir-total:
	python3 scripts/check_ir_total.py build/signoff/chest_top build/signoff/chest_tile

# hand-off views and full sign-off
# make signoff builds both levels to GDS, runs the sign-off command on the
# tile and then the top, and then the project's own checks
.PHONY: handoff signoff
handoff: tile-handoff top-final top-gds

signoff:
	scripts/signoff.sh

# continuous integration
.PHONY: ci
ci:
	scripts/ci.sh

# scan shift simulation of both levels
.PHONY: scan-shift
scan-shift:
	scripts/scan_shift.sh

# four-state reset simulation
.PHONY: reset-x
reset-x:
	scripts/reset_x.sh
