TILE := chest_tile
TILE_BUILD ?= build/$(TILE)
TILE_RTL := $(addprefix rtl/,chest_tile.sv chest_despread.sv chest_tap_window.sv chest_xbar.sv \
  chest_mac_lane.sv chest_est_pack.sv chest_clock_gate.sv)
TILE_KEEP := chest_despread chest_tap_window chest_xbar chest_mac_lane chest_est_pack
TILE_SDC := constraints/$(TILE).func.sdc
TILE_PERIOD := 1000
TILE_LAYER := M6
TILE_VIEW_SOURCE ?= final

# thread count, fixed because placement and routing results depend on it
TILE_THREADS ?= 8
TILE_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(TILE_THREADS)

TILE_ENV = DESIGN=$(TILE) BUILD=$(TILE_BUILD) SDC=$(TILE_SDC) MAX_LAYER=$(TILE_LAYER) THREADS=$(TILE_THREADS)
TILE_PLATFORM := flow/platform.tcl
TILE_PLACE := $(TILE_PLATFORM) flow/place.tcl flow/scan_stitch.tcl flow/tile/place.tcl $(TILE_SDC)
TILE_CTS := $(TILE_PLATFORM) flow/cts.tcl flow/tile/cts.tcl $(TILE_SDC)
TILE_GRT := $(TILE_PLATFORM) flow/global_route.tcl flow/tile/route.tcl $(TILE_SDC)
TILE_ECO := $(TILE_PLATFORM) flow/eco.tcl flow/tile/eco.tcl $(TILE_SDC)

.PHONY: tile-synth tile-floorplan tile-pdn tile-scan tile-gpl tile-place tile-cts tile-grt tile-route \
  tile-eco tile-final tile-gds tile-views tile-lef tile-times
tile-synth: $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-pdn: $(TILE_BUILD)/3_pdn.odb
tile-scan: $(TILE_BUILD)/4_scan.odb
tile-gpl: $(TILE_BUILD)/5_1_gpl.odb
tile-place: $(TILE_BUILD)/5_2_place.odb
tile-cts: $(TILE_BUILD)/6_cts.odb $(TILE_BUILD)/reports/6_cts_ss.txt $(TILE_BUILD)/reports/6_cts_ff.txt
tile-grt: $(TILE_BUILD)/7_1_grt.odb
tile-route: $(TILE_BUILD)/7_2_route.odb
tile-eco: $(TILE_BUILD)/8_eco.odb
tile-final: $(TILE_BUILD)/final.odb $(TILE_BUILD)/reports/final_ss.txt $(TILE_BUILD)/reports/final_ff.txt
tile-gds: $(TILE_BUILD)/final.gds
tile-lef: $(TILE_BUILD)/views/$(TILE).lef
tile-views: $(TILE_BUILD)/views/$(TILE).lef $(TILE_BUILD)/views/$(TILE)_ss.lib \
  $(TILE_BUILD)/views/$(TILE)_tt.lib $(TILE_BUILD)/views/$(TILE)_ff.lib
tile-handoff: tile-views $(TILE_BUILD)/views/$(TILE).gds

# synthesis
$(TILE_BUILD)/1_synth.sha: flow/synth.tcl $(TILE_RTL) FORCE
	$(call stamp,$^,TILE_RTL TILE_KEEP TILE_PERIOD PLATFORM_DIR)
$(TILE_BUILD)/1_synth.v: $(TILE_BUILD)/1_synth.sha
	$(call run,$(TILE_ENV) RTL="$(TILE_RTL)" SYNTH_KEEP="$(TILE_KEEP)" SYNTH_PERIOD=$(TILE_PERIOD) \
	  $(YOSYS_RUN) flow/synth.tcl,$(TILE_BUILD)/logs/1_synth.log)

# floorplan, pins and fences
$(TILE_BUILD)/2_floorplan.sha: $(TILE_PLATFORM) flow/tile/floorplan.tcl flow/tile/pins.tcl \
  flow/tile/regions.tcl $(TILE_SDC) $(TILE_BUILD)/1_synth.v FORCE
	$(call stamp,$^,TILE_LAYER PLATFORM_DIR TILE_THREADS)
$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/2_floorplan.sha
	$(call run,$(TILE_ENV) $(TILE_RUN) flow/tile/floorplan.tcl,$(TILE_BUILD)/logs/2_floorplan.log)

# power grid
$(TILE_BUILD)/3_pdn.sha: $(TILE_PLATFORM) flow/tile/pdn.tcl $(TILE_SDC) $(TILE_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$^,TILE_LAYER TILE_THREADS)
$(TILE_BUILD)/3_pdn.odb: $(TILE_BUILD)/3_pdn.sha
	$(call run,$(TILE_ENV) $(TILE_RUN) flow/tile/pdn.tcl,$(TILE_BUILD)/logs/3_pdn.log)

# scan flops
$(TILE_BUILD)/4_scan.sha: $(TILE_PLATFORM) flow/scan_swap.tcl $(TILE_SDC) $(TILE_BUILD)/3_pdn.odb FORCE
	$(call stamp,$^,TILE_LAYER TILE_THREADS)
$(TILE_BUILD)/4_scan.odb: $(TILE_BUILD)/4_scan.sha
	$(call run,$(TILE_ENV) SCAN_INPUT=3_pdn.odb $(TILE_RUN) flow/scan_swap.tcl,$(TILE_BUILD)/logs/4_scan.log)

# placement
$(TILE_BUILD)/5_1_gpl.sha: $(TILE_PLACE) $(TILE_BUILD)/4_scan.odb FORCE
	$(call stamp,$^,TILE_LAYER TILE_THREADS)
$(TILE_BUILD)/5_1_gpl.odb: $(TILE_BUILD)/5_1_gpl.sha
	$(call run,$(TILE_ENV) PLACE_STEP=global PLACE_SETTINGS=flow/tile/place.tcl SCAN_STITCH=flow/scan_stitch.tcl \
	  $(TILE_RUN) flow/place.tcl,$(TILE_BUILD)/logs/5_1_gpl.log)

$(TILE_BUILD)/5_2_place.sha: $(TILE_PLACE) $(TILE_BUILD)/5_1_gpl.odb FORCE
	$(call stamp,$^,TILE_LAYER TILE_THREADS)
$(TILE_BUILD)/5_2_place.odb: $(TILE_BUILD)/5_2_place.sha
	$(call run,$(TILE_ENV) PLACE_STEP=detail PLACE_SETTINGS=flow/tile/place.tcl \
	  $(TILE_RUN) flow/place.tcl,$(TILE_BUILD)/logs/5_2_place.log)

# clock tree
# the tree and its repair see SS and FF together. each corner is then
# reported in a session of its own
$(TILE_BUILD)/6_cts.sha: $(TILE_CTS) $(TILE_BUILD)/5_2_place.odb FORCE
	$(call stamp,$^,TILE_LAYER TILE_THREADS)
$(TILE_BUILD)/6_cts.odb: $(TILE_BUILD)/6_cts.sha
	$(call run,$(TILE_ENV) CORNERS="SS FF" CTS_SETTINGS=flow/tile/cts.tcl \
	  $(TILE_RUN) flow/cts.tcl,$(TILE_BUILD)/logs/6_cts.log)
$(TILE_BUILD)/reports/6_cts_ss.txt: flow/report.tcl $(TILE_BUILD)/6_cts.odb
	$(call run,$(TILE_ENV) CORNERS=SS REPORT_STAGE=6_cts $(TILE_RUN) flow/report.tcl,$(TILE_BUILD)/logs/6_cts_ss.log)
$(TILE_BUILD)/reports/6_cts_ff.txt: flow/report.tcl $(TILE_BUILD)/6_cts.odb
	$(call run,$(TILE_ENV) CORNERS=FF REPORT_STAGE=6_cts $(TILE_RUN) flow/report.tcl,$(TILE_BUILD)/logs/6_cts_ff.log)

# routing
# global route and its repair see SS and FF together
$(TILE_BUILD)/7_1_grt.sha: $(TILE_GRT) $(TILE_BUILD)/6_cts.odb FORCE
	$(call stamp,$^,TILE_LAYER TILE_THREADS)
$(TILE_BUILD)/7_1_grt.odb: $(TILE_BUILD)/7_1_grt.sha
	$(call run,$(TILE_ENV) CORNERS="SS FF" ROUTE_SETTINGS=flow/tile/route.tcl \
	  $(TILE_RUN) flow/global_route.tcl,$(TILE_BUILD)/logs/7_1_grt.log)

$(TILE_BUILD)/7_2_route.sha: $(TILE_PLATFORM) flow/detail_route.tcl flow/tile/route.tcl $(TILE_BUILD)/7_1_grt.odb FORCE
	$(call stamp,$^,TILE_LAYER TILE_THREADS)
$(TILE_BUILD)/7_2_route.odb: $(TILE_BUILD)/7_2_route.sha
	$(call run,$(TILE_ENV) ROUTE_SETTINGS=flow/tile/route.tcl \
	  $(TILE_RUN) flow/detail_route.tcl,$(TILE_BUILD)/logs/7_2_route.log)

$(TILE_BUILD)/7_3_fill.sha: $(TILE_PLATFORM) flow/fill.tcl $(TILE_BUILD)/7_2_route.odb FORCE
	$(call stamp,$^,TILE_THREADS)
$(TILE_BUILD)/7_3_fill.odb: $(TILE_BUILD)/7_3_fill.sha
	$(call run,$(TILE_ENV) $(TILE_RUN) flow/fill.tcl,$(TILE_BUILD)/logs/7_3_fill.log)

# parasitics of the routed database
$(TILE_BUILD)/7_4_extract.sha: $(TILE_PLATFORM) flow/extract.tcl flow/spef_date.py $(TILE_BUILD)/7_3_fill.odb FORCE
	$(call stamp,$^,TILE_THREADS)
$(TILE_BUILD)/7_3_fill.spef: $(TILE_BUILD)/7_4_extract.sha
	$(call run,$(TILE_ENV) $(TILE_RUN) flow/extract.tcl,$(TILE_BUILD)/logs/7_4_extract.log)

# repair on the routed database
$(TILE_BUILD)/8_eco.sha: $(TILE_ECO) $(TILE_BUILD)/7_3_fill.odb $(TILE_BUILD)/7_3_fill.spef FORCE
	$(call stamp,$^,TILE_LAYER TILE_THREADS)
$(TILE_BUILD)/8_eco.odb: $(TILE_BUILD)/8_eco.sha
	$(call run,$(TILE_ENV) CORNERS="SS FF" ECO_SETTINGS=flow/tile/eco.tcl \
	  $(TILE_RUN) flow/eco.tcl,$(TILE_BUILD)/logs/8_eco.log)

# final database, netlist, parasitics and GDS
$(TILE_BUILD)/final.sha: $(TILE_PLATFORM) flow/final.tcl flow/spef_date.py $(TILE_SDC) $(TILE_BUILD)/8_eco.odb FORCE
	$(call stamp,$^,TILE_THREADS)
$(TILE_BUILD)/final.odb: $(TILE_BUILD)/final.sha
	$(call run,$(TILE_ENV) $(TILE_RUN) flow/final.tcl,$(TILE_BUILD)/logs/final.log)
$(TILE_BUILD)/final.spef: $(TILE_BUILD)/final.odb ;
$(TILE_BUILD)/reports/final_ss.txt: flow/report.tcl $(TILE_BUILD)/final.odb
	$(call run,$(TILE_ENV) CORNERS=SS REPORT_STAGE=final $(TILE_RUN) flow/report.tcl,$(TILE_BUILD)/logs/final_ss.log)
$(TILE_BUILD)/reports/final_ff.txt: flow/report.tcl $(TILE_BUILD)/final.odb
	$(call run,$(TILE_ENV) CORNERS=FF REPORT_STAGE=final $(TILE_RUN) flow/report.tcl,$(TILE_BUILD)/logs/final_ff.log)
$(TILE_BUILD)/final.gds: flow/gds.sh $(TILE_BUILD)/final.odb
	$(call run,flow/gds.sh $(TILE_BUILD) $(TILE),$(TILE_BUILD)/logs/gds.log)

# views for the top
# each view is written in a session of its own with one corner loaded, since
# with several corners the fast view gets the slow clock-to-output
$(TILE_BUILD)/views.sha: $(TILE_PLATFORM) flow/views.tcl $(TILE_SDC) $(TILE_BUILD)/$(TILE_VIEW_SOURCE).odb FORCE
	$(call stamp,$^,TILE_VIEW_SOURCE TILE_THREADS)
$(TILE_BUILD)/views/$(TILE).lef: $(TILE_BUILD)/views.sha
	$(call run,$(TILE_ENV) VIEW=lef VIEW_SOURCE=$(TILE_VIEW_SOURCE) $(TILE_RUN) flow/views.tcl,$(TILE_BUILD)/logs/views_lef.log)
$(TILE_BUILD)/views/$(TILE)_ss.lib: $(TILE_BUILD)/views.sha
	$(call run,$(TILE_ENV) VIEW=lib CORNERS=SS VIEW_SOURCE=$(TILE_VIEW_SOURCE) $(TILE_RUN) flow/views.tcl,$(TILE_BUILD)/logs/views_ss.log)
$(TILE_BUILD)/views/$(TILE)_tt.lib: $(TILE_BUILD)/views.sha
	$(call run,$(TILE_ENV) VIEW=lib CORNERS=TT VIEW_SOURCE=$(TILE_VIEW_SOURCE) $(TILE_RUN) flow/views.tcl,$(TILE_BUILD)/logs/views_tt.log)
$(TILE_BUILD)/views/$(TILE)_ff.lib: $(TILE_BUILD)/views.sha
	$(call run,$(TILE_ENV) VIEW=lib CORNERS=FF VIEW_SOURCE=$(TILE_VIEW_SOURCE) $(TILE_RUN) flow/views.tcl,$(TILE_BUILD)/logs/views_ff.log)

$(TILE_BUILD)/views/$(TILE).gds: $(TILE_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

tile-times:
	@grep -H "^elapsed" $(TILE_BUILD)/logs/*.log

.PHONY: tile-clean
tile-clean:
	rm -rf $(TILE_BUILD)
