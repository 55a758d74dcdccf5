TOP_BUILD ?= build/chest_top
TOP_VIEWS ?= build/chest_tile/views
TOP_TILE_LEF ?= $(TOP_VIEWS)/chest_tile.lef
TOP_TILE_LIB_SS ?= $(TOP_VIEWS)/chest_tile_ss.lib
TOP_TILE_LIB_FF ?= $(TOP_VIEWS)/chest_tile_ff.lib
TOP_RTL := $(sort $(wildcard rtl/*.sv))
TOP_SDC := constraints/chest_top.func.sdc
TOP_SYNTH_PERIOD ?= 1000
TOP_SYNTH_SCRIPT ?= flow/synth.tcl
TOP_SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
TOP_SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

TOP_PLACE := flow/platform.tcl flow/place.tcl flow/top/place.tcl $(TOP_SDC) $(TOP_TILE_LIB_SS)

TOP_ENV = DESIGN=chest_top BUILD=$(TOP_BUILD) SDC=$(TOP_SDC) MAX_LAYER=M7 \
  MACRO_LEFS="$(TOP_SRAM_LEFS) $(TOP_TILE_LEF)" \
  MACRO_LIBS_SS="$(TOP_SRAM_LIBS) $(TOP_TILE_LIB_SS)" \
  MACRO_LIBS_FF="$(TOP_SRAM_LIBS) $(TOP_TILE_LIB_FF)"

.PHONY: top-synth top-floorplan top-pdn top-scan top-gpl top-place top-report top-times

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-scan: $(TOP_BUILD)/4_scan.odb
top-gpl: $(TOP_BUILD)/5_1_gpl.odb
top-place: $(TOP_BUILD)/5_2_place.odb
top-report: $(TOP_BUILD)/reports/5_3_report.txt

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
	$(call stamp,$^,PLATFORM_DIR THREADS)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.sha
	$(call run,$(TOP_ENV) $(OPENROAD_RUN) flow/top/floorplan.tcl,$(TOP_BUILD)/logs/2_floorplan.log)

$(TOP_BUILD)/3_pdn.sha: flow/platform.tcl flow/top/pdn.tcl flow/top/bumps.tcl \
    $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$^,THREADS)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/3_pdn.sha
	$(call run,$(TOP_ENV) $(OPENROAD_RUN) flow/top/pdn.tcl,$(TOP_BUILD)/logs/3_pdn.log)

$(TOP_BUILD)/4_scan.sha: flow/platform.tcl flow/scan_swap.tcl $(TOP_SDC) $(TOP_BUILD)/3_pdn.odb FORCE
	$(call stamp,$^,THREADS)

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/4_scan.sha
	$(call run,$(TOP_ENV) SCAN_INPUT=3_pdn.odb $(OPENROAD_RUN) flow/scan_swap.tcl,$(TOP_BUILD)/logs/4_scan.log)

# placement
$(TOP_BUILD)/5_1_gpl.sha: $(TOP_PLACE) $(TOP_BUILD)/4_scan.odb FORCE
	$(call stamp,$^,THREADS)

$(TOP_BUILD)/5_1_gpl.odb: $(TOP_BUILD)/5_1_gpl.sha
	$(call run,$(TOP_ENV) PLACE_STEP=global PLACE_SETTINGS=flow/top/place.tcl \
	  $(OPENROAD_RUN) flow/place.tcl,$(TOP_BUILD)/logs/5_1_gpl.log)

$(TOP_BUILD)/5_2_place.sha: $(TOP_PLACE) $(TOP_BUILD)/5_1_gpl.odb FORCE
	$(call stamp,$^,THREADS)

$(TOP_BUILD)/5_2_place.odb: $(TOP_BUILD)/5_2_place.sha
	$(call run,$(TOP_ENV) PLACE_STEP=detail PLACE_SETTINGS=flow/top/place.tcl \
	  $(OPENROAD_RUN) flow/place.tcl,$(TOP_BUILD)/logs/5_2_place.log)

$(TOP_BUILD)/5_3_report.sha: flow/platform.tcl flow/top/report.tcl $(TOP_SDC) $(TOP_TILE_LIB_SS) \
    $(TOP_BUILD)/5_2_place.odb FORCE
	$(call stamp,$^,THREADS)

$(TOP_BUILD)/reports/5_3_report.txt: $(TOP_BUILD)/5_3_report.sha
	$(call run,$(TOP_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/top/report.tcl,$(TOP_BUILD)/logs/5_3_report.log)

top-times:
	@grep -H "^elapsed" $(TOP_BUILD)/logs/*.log
