TOP_BUILD ?= build/chest_top
TOP_VIEWS ?= build/chest_tile/views
TOP_TILE_LEF ?= $(TOP_VIEWS)/chest_tile.lef
TOP_TILE_LIB_SS ?= $(TOP_VIEWS)/chest_tile_ss.lib
TOP_TILE_LIB_TT ?= $(TOP_VIEWS)/chest_tile_tt.lib
TOP_TILE_LIB_FF ?= $(TOP_VIEWS)/chest_tile_ff.lib
TOP_RTL := $(sort $(wildcard rtl/*.sv))
TOP_SDC := constraints/chest_top.func.sdc
TOP_SYNTH_PERIOD ?= 1000
TOP_SYNTH_SCRIPT ?= flow/synth.tcl
TOP_SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
TOP_SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# the scan chains that placement stitches, as CLOCK:FIRST-LAST groups of scan_in
# indices (flow/scan_stitch.tcl)
TOP_SCAN_CHAINS := core_clk:16-19 fft_clk:20-21
TOP_PLACE := flow/platform.tcl flow/place.tcl flow/top/place.tcl flow/top/layer_rc.tcl $(TOP_SDC) $(TOP_TILE_LIB_SS)

# thread counts, fixed because placement and routing results depend on them.
# detailed routing, most of the top's run time, takes more threads than the
# other stages, which share the machine with the tile's runs
TOP_THREADS ?= 8
TOP_ROUTE_THREADS ?= 14
TOP_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(TOP_THREADS)

TOP_ENV = DESIGN=chest_top BUILD=$(TOP_BUILD) SDC=$(TOP_SDC) MAX_LAYER=M7 THREADS=$(TOP_THREADS) \
  MACRO_LEFS="$(TOP_SRAM_LEFS) $(TOP_TILE_LEF)" \
  MACRO_LIBS_SS="$(TOP_SRAM_LIBS) $(TOP_TILE_LIB_SS)" \
  MACRO_LIBS_TT="$(TOP_SRAM_LIBS) $(TOP_TILE_LIB_TT)" \
  MACRO_LIBS_FF="$(TOP_SRAM_LIBS) $(TOP_TILE_LIB_FF)"

TOP_TILE_REPORT ?= build/chest_tile/reports/$(TILE_VIEW_SOURCE)_ss.txt
TOP_TILE_REPORT_FF ?= build/chest_tile/reports/$(TILE_VIEW_SOURCE)_ff.txt
TOP_CTS := flow/platform.tcl flow/top/cts.tcl flow/scan_stitch.tcl flow/top/layer_rc.tcl flow/top/clock_rc.tcl $(TOP_SDC) $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_FF) $(TOP_TILE_REPORT) \
  $(TOP_TILE_REPORT_FF)
TOP_CTS_REPAIR := flow/platform.tcl flow/top/cts_repair.tcl flow/top/layer_rc.tcl flow/top/clock_rc.tcl $(TOP_SDC) $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_FF)
TOP_GRT := flow/platform.tcl flow/global_route.tcl flow/top/route.tcl flow/top/layer_rc.tcl $(TOP_SDC) $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_FF)
TOP_ECO := flow/platform.tcl flow/top/eco.tcl flow/top/layer_rc.tcl $(TOP_SDC) $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_FF)

.PHONY: top-synth top-floorplan top-pdn top-scan top-gpl top-place top-report top-times \
  top-cts top-grt top-route top-eco top-final top-gds

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-scan: $(TOP_BUILD)/4_scan.odb
top-gpl: $(TOP_BUILD)/5_1_gpl.odb
top-place: $(TOP_BUILD)/5_2_place.odb
top-report: $(TOP_BUILD)/reports/5_3_report.txt
top-cts: $(TOP_BUILD)/6_cts.odb $(TOP_BUILD)/reports/6_cts_ss.txt $(TOP_BUILD)/reports/6_cts_ff.txt
top-grt: $(TOP_BUILD)/7_1_grt.odb
top-route: $(TOP_BUILD)/7_2_route.odb
top-eco: $(TOP_BUILD)/8_eco.odb
top-final: $(TOP_BUILD)/final.odb $(TOP_BUILD)/reports/final_ss.txt $(TOP_BUILD)/reports/final_ff.txt
top-gds: $(TOP_BUILD)/final.gds

# synthesis
# The tile is a hardened block: its RTL is read as a black box and its timing
# comes from the tile's Liberty view. The SRAMs are the kit's macros.
$(TOP_BUILD)/1_synth.sha: $(TOP_RTL) $(TOP_SYNTH_SCRIPT) $(TOP_TILE_LIB_SS) FORCE
	$(call stamp,$^,TOP_RTL TOP_SYNTH_PERIOD PLATFORM_DIR)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.sha
	$(call run,$(TOP_ENV) RTL="$(TOP_RTL)" MACRO_LIBS="$(TOP_SRAM_LIBS) $(TOP_TILE_LIB_SS)" \
	  SYNTH_BLACKBOXES=chest_tile SYNTH_KEEP= SYNTH_PERIOD=$(TOP_SYNTH_PERIOD) \
	  $(YOSYS_RUN) $(TOP_SYNTH_SCRIPT),$(TOP_BUILD)/logs/1_synth.log)

# floorplan, grid and scan
$(TOP_BUILD)/2_floorplan.sha: flow/platform.tcl flow/top/floorplan.tcl $(TOP_BUILD)/1_synth.v \
    $(TOP_TILE_LEF) $(TOP_SDC) FORCE
	$(call stamp,$^,PLATFORM_DIR TOP_THREADS)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.sha
	$(call run,$(TOP_ENV) $(TOP_RUN) flow/top/floorplan.tcl,$(TOP_BUILD)/logs/2_floorplan.log)

$(TOP_BUILD)/3_pdn.sha: flow/platform.tcl flow/top/pdn.tcl flow/top/bumps.tcl flow/top/tile_sources.tcl \
    $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$^,TOP_THREADS)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/3_pdn.sha
	$(call run,$(TOP_ENV) $(TOP_RUN) flow/top/pdn.tcl,$(TOP_BUILD)/logs/3_pdn.log)

$(TOP_BUILD)/4_scan.sha: flow/platform.tcl flow/scan_swap.tcl $(TOP_SDC) $(TOP_BUILD)/3_pdn.odb FORCE
	$(call stamp,$^,TOP_THREADS)

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/4_scan.sha
	$(call run,$(TOP_ENV) SCAN_INPUT=3_pdn.odb $(TOP_RUN) flow/scan_swap.tcl,$(TOP_BUILD)/logs/4_scan.log)

# placement
$(TOP_BUILD)/5_1_gpl.sha: $(TOP_PLACE) flow/scan_stitch.tcl $(TOP_BUILD)/4_scan.odb FORCE
	$(call stamp,$^,TOP_THREADS TOP_SCAN_CHAINS)

$(TOP_BUILD)/5_1_gpl.odb: $(TOP_BUILD)/5_1_gpl.sha
	$(call run,$(TOP_ENV) PLACE_STEP=global PLACE_SETTINGS=flow/top/place.tcl SCAN_STITCH=flow/scan_stitch.tcl \
	  SCAN_CHAINS="$(TOP_SCAN_CHAINS)" $(TOP_RUN) flow/place.tcl,$(TOP_BUILD)/logs/5_1_gpl.log)

$(TOP_BUILD)/5_2_place.sha: $(TOP_PLACE) $(TOP_BUILD)/5_1_gpl.odb FORCE
	$(call stamp,$^,TOP_THREADS)

$(TOP_BUILD)/5_2_place.odb: $(TOP_BUILD)/5_2_place.sha
	$(call run,$(TOP_ENV) PLACE_STEP=detail PLACE_SETTINGS=flow/top/place.tcl \
	  $(TOP_RUN) flow/place.tcl,$(TOP_BUILD)/logs/5_2_place.log)

$(TOP_BUILD)/5_3_report.sha: flow/platform.tcl flow/top/report.tcl $(TOP_SDC) $(TOP_TILE_LIB_SS) \
    $(TOP_BUILD)/5_2_place.odb FORCE
	$(call stamp,$^,TOP_THREADS)

$(TOP_BUILD)/reports/5_3_report.txt: $(TOP_BUILD)/5_3_report.sha
	$(call run,$(TOP_ENV) QT_QPA_PLATFORM=offscreen $(TOP_RUN) flow/top/report.tcl,$(TOP_BUILD)/logs/5_3_report.log)

# clock tree
# trunk, taps and the register trees are built with SS and FF loaded, the
# chains are stitched again along the tree, and timing is repaired in a
# session of its own. each corner is then reported in a session of its own
$(TOP_BUILD)/6_cts_tree.sha: $(TOP_CTS) $(TOP_BUILD)/5_2_place.odb FORCE
	$(call stamp,$^,TOP_THREADS TOP_SCAN_CHAINS)
$(TOP_BUILD)/6_cts_tree.odb: $(TOP_BUILD)/6_cts_tree.sha
	$(call run,$(TOP_ENV) CORNERS="SS FF" TILE_REPORT=$(TOP_TILE_REPORT) TILE_REPORT_FF=$(TOP_TILE_REPORT_FF) \
	  SCAN_CHAINS="$(TOP_SCAN_CHAINS)" \
	  $(TOP_RUN) flow/top/cts.tcl,$(TOP_BUILD)/logs/6_cts_tree.log)
$(TOP_BUILD)/6_cts.sha: $(TOP_CTS_REPAIR) $(TOP_BUILD)/6_cts_tree.odb FORCE
	$(call stamp,$^,TOP_THREADS)
$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/6_cts.sha
	$(call run,$(TOP_ENV) CORNERS="SS FF" $(TOP_RUN) flow/top/cts_repair.tcl,$(TOP_BUILD)/logs/6_cts.log)
$(TOP_BUILD)/reports/6_cts_ss.txt: flow/report.tcl $(TOP_BUILD)/6_cts.odb
	$(call run,$(TOP_ENV) CORNERS=SS REPORT_STAGE=6_cts $(TOP_RUN) flow/report.tcl,$(TOP_BUILD)/logs/6_cts_ss.log)
$(TOP_BUILD)/reports/6_cts_ff.txt: flow/report.tcl $(TOP_BUILD)/6_cts.odb
	$(call run,$(TOP_ENV) CORNERS=FF REPORT_STAGE=6_cts $(TOP_RUN) flow/report.tcl,$(TOP_BUILD)/logs/6_cts_ff.log)

# routing
$(TOP_BUILD)/7_1_grt.sha: $(TOP_GRT) $(TOP_BUILD)/6_cts.odb FORCE
	$(call stamp,$^,TOP_THREADS)
$(TOP_BUILD)/7_1_grt.odb: $(TOP_BUILD)/7_1_grt.sha
	$(call run,$(TOP_ENV) CORNERS="SS FF" ROUTE_SETTINGS=flow/top/route.tcl \
	  $(TOP_RUN) flow/global_route.tcl,$(TOP_BUILD)/logs/7_1_grt.log)

# repeaters on long M2 runs, then the detailed route
$(TOP_BUILD)/7_2_route.sha: flow/platform.tcl flow/top/detail_route.tcl flow/top/route.tcl flow/top/layer_rc.tcl \
    $(TOP_SDC) $(TOP_TILE_LIB_SS) $(TOP_BUILD)/7_1_grt.odb FORCE
	$(call stamp,$^,TOP_ROUTE_THREADS)
$(TOP_BUILD)/7_2_route.odb: $(TOP_BUILD)/7_2_route.sha
	$(call run,$(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) CORNERS=SS ROUTE_SETTINGS=flow/top/route.tcl \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(TOP_ROUTE_THREADS) flow/top/detail_route.tcl,$(TOP_BUILD)/logs/7_2_route.log)

$(TOP_BUILD)/7_3_fill.sha: flow/platform.tcl flow/fill.tcl $(TOP_BUILD)/7_2_route.odb FORCE
	$(call stamp,$^,TOP_THREADS)
$(TOP_BUILD)/7_3_fill.odb: $(TOP_BUILD)/7_3_fill.sha
	$(call run,$(TOP_ENV) $(TOP_RUN) flow/fill.tcl,$(TOP_BUILD)/logs/7_3_fill.log)

# parasitics of the routed database
$(TOP_BUILD)/7_4_extract.sha: flow/platform.tcl flow/extract.tcl flow/spef_date.py $(TOP_BUILD)/7_3_fill.odb FORCE
	$(call stamp,$^,TOP_THREADS)
$(TOP_BUILD)/7_3_fill.spef: $(TOP_BUILD)/7_4_extract.sha
	$(call run,$(TOP_ENV) $(TOP_RUN) flow/extract.tcl,$(TOP_BUILD)/logs/7_4_extract.log)

# repair on the routed database, by threshold swaps that leave every wire as
# it is
$(TOP_BUILD)/8_eco.sha: $(TOP_ECO) $(TOP_BUILD)/7_3_fill.odb $(TOP_BUILD)/7_3_fill.spef FORCE
	$(call stamp,$^,TOP_THREADS)
$(TOP_BUILD)/8_eco.odb: $(TOP_BUILD)/8_eco.sha
	$(call run,$(TOP_ENV) CORNERS="SS FF" $(TOP_RUN) flow/top/eco.tcl,$(TOP_BUILD)/logs/8_eco.log)

# final database, netlist, parasitics and GDS
$(TOP_BUILD)/final.sha: flow/platform.tcl flow/final.tcl flow/spef_date.py $(TOP_SDC) $(TOP_BUILD)/8_eco.odb FORCE
	$(call stamp,$^,TOP_THREADS)
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.sha
	$(call run,$(TOP_ENV) $(TOP_RUN) flow/final.tcl,$(TOP_BUILD)/logs/final.log)
$(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb ;
$(TOP_BUILD)/reports/final_ss.txt: flow/report.tcl $(TOP_BUILD)/final.odb
	$(call run,$(TOP_ENV) CORNERS=SS REPORT_STAGE=final $(TOP_RUN) flow/report.tcl,$(TOP_BUILD)/logs/final_ss.log)
$(TOP_BUILD)/reports/final_ff.txt: flow/report.tcl $(TOP_BUILD)/final.odb
	$(call run,$(TOP_ENV) CORNERS=FF REPORT_STAGE=final $(TOP_RUN) flow/report.tcl,$(TOP_BUILD)/logs/final_ff.log)
$(TOP_BUILD)/final.gds: flow/gds.sh $(TOP_BUILD)/final.odb $(TOP_VIEWS)/chest_tile.gds
	$(call run,MACRO_LEFS="$(TOP_SRAM_LEFS) $(TOP_TILE_LEF)" flow/gds.sh $(TOP_BUILD) chest_top \
	  $(TOP_VIEWS)/chest_tile.gds,$(TOP_BUILD)/logs/gds.log)

# views for the chip
# written like the tile's, one corner a session, from the final database and
# its parasitics. the SRAMs have a typical Liberty only, which every corner reads
.PHONY: top-views
top-views: $(TOP_BUILD)/views/chest_top.lef $(TOP_BUILD)/views/chest_top_ss.lib \
  $(TOP_BUILD)/views/chest_top_tt.lib $(TOP_BUILD)/views/chest_top_ff.lib

$(TOP_BUILD)/views.sha: flow/platform.tcl flow/views.tcl $(TOP_SDC) $(TOP_BUILD)/final.odb $(TOP_SRAM_LEFS) \
    $(TOP_SRAM_LIBS) $(TOP_TILE_LEF) $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_TT) $(TOP_TILE_LIB_FF) FORCE
	$(call stamp,$^ $(TOP_BUILD)/final.spef,TOP_THREADS)
$(TOP_BUILD)/views/chest_top.lef: $(TOP_BUILD)/views.sha
	$(call run,$(TOP_ENV) VIEW=lef VIEW_SOURCE=final $(TOP_RUN) flow/views.tcl,$(TOP_BUILD)/logs/views_lef.log)
$(TOP_BUILD)/views/chest_top_ss.lib: $(TOP_BUILD)/views.sha
	$(call run,$(TOP_ENV) VIEW=lib CORNERS=SS VIEW_SOURCE=final $(TOP_RUN) flow/views.tcl,$(TOP_BUILD)/logs/views_ss.log)
$(TOP_BUILD)/views/chest_top_tt.lib: $(TOP_BUILD)/views.sha
	$(call run,$(TOP_ENV) VIEW=lib CORNERS=TT VIEW_SOURCE=final $(TOP_RUN) flow/views.tcl,$(TOP_BUILD)/logs/views_tt.log)
$(TOP_BUILD)/views/chest_top_ff.lib: $(TOP_BUILD)/views.sha
	$(call run,$(TOP_ENV) VIEW=lib CORNERS=FF VIEW_SOURCE=final $(TOP_RUN) flow/views.tcl,$(TOP_BUILD)/logs/views_ff.log)

top-times:
	@grep -H "^elapsed" $(TOP_BUILD)/logs/*.log
