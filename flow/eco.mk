# functional ECO on the top
# the change's RTL and bench are patches in eco/, applied to a copy of rtl/,
# tb/ and models/ under ECO_BUILD/source. the base is the top that top.mk
# builds from rtl/ as it stands, and the ECO's stages run on its final
# database
ECO_BUILD ?= build/chest_top_eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_RTL_PATCH := eco/cfg_tag_rtl.patch
ECO_BENCH_PATCH := eco/cfg_tag_bench.patch
ECO_CHANGED := eco/cfg_tag.changed
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))
ECO_THREADS ?= 8
ECO_ROUTE_THREADS ?= 14
ECO_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(ECO_THREADS)
ECO_ENV = DESIGN=chest_top BUILD=$(ECO_BUILD) SDC=$(TOP_SDC) MAX_LAYER=M7 THREADS=$(ECO_THREADS) \
  MACRO_LEFS="$(TOP_SRAM_LEFS) $(TOP_TILE_LEF)" \
  MACRO_LIBS_SS="$(TOP_SRAM_LIBS) $(TOP_TILE_LIB_SS)" \
  MACRO_LIBS_TT="$(TOP_SRAM_LIBS) $(TOP_TILE_LIB_TT)" \
  MACRO_LIBS_FF="$(TOP_SRAM_LIBS) $(TOP_TILE_LIB_FF)"
ECO_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_SRAM_LEFS) $(TOP_TILE_LEF)

.PHONY: eco-source eco-base eco-synth eco-patch eco-place eco-route eco-final eco-gds eco-views

eco-source: $(ECO_SOURCE)/applied
eco-synth: $(ECO_BUILD)/1_synth.v
eco-patch: $(ECO_BUILD)/2_patch.odb
eco-place: $(ECO_BUILD)/6_repair.odb
eco-route: $(ECO_BUILD)/7_2_route.odb
eco-final: $(ECO_BUILD)/final.odb $(ECO_BUILD)/reports/final_ss.txt $(ECO_BUILD)/reports/final_ff.txt
eco-gds: $(ECO_BUILD)/final.gds

# sources
$(ECO_BUILD)/source.sha: $(TOP_RTL) $(wildcard tb/*) $(wildcard models/*) $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) FORCE
	$(call stamp,$^)
$(ECO_SOURCE)/applied: $(ECO_BUILD)/source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb models $(ECO_SOURCE)
	cd $(ECO_SOURCE) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_RTL_PATCH) \
	  && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_BENCH_PATCH)
	touch $@
$(ECO_RTL): $(ECO_SOURCE)/applied ;

# the base
# the top that top.mk builds must be release 1.1's, which eco/base.sha256
# names by the checksums of its final database and DEF
eco-base: $(TOP_BUILD)/final.odb
	cd $(TOP_BUILD) && sha256sum -c $(CURDIR)/eco/base.sha256

# synthesis of the new RTL, as the base's
$(ECO_BUILD)/1_synth.sha: $(ECO_SOURCE)/applied $(TOP_SYNTH_SCRIPT) $(TOP_TILE_LIB_SS) FORCE
	$(call stamp,$(ECO_RTL) $(TOP_SYNTH_SCRIPT) $(TOP_TILE_LIB_SS),TOP_SYNTH_PERIOD PLATFORM_DIR)
$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.sha
	$(call run,$(ECO_ENV) RTL="$(ECO_RTL)" MACRO_LIBS="$(TOP_SRAM_LIBS) $(TOP_TILE_LIB_SS)" \
	  SYNTH_BLACKBOXES=chest_tile SYNTH_KEEP= SYNTH_PERIOD=$(TOP_SYNTH_PERIOD) \
	  $(YOSYS_RUN) $(TOP_SYNTH_SCRIPT),$(ECO_BUILD)/logs/1_synth.log)

# cones of the new and changed registers
$(ECO_BUILD)/cones.sha: flow/eco/cones.py $(ECO_CHANGED) $(TOP_BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v $(ECO_LEFS) FORCE
	$(call stamp,$^)
$(ECO_BUILD)/cones.txt: $(ECO_BUILD)/cones.sha
	$(call run,python3 flow/eco/cones.py --lef $(ECO_LEFS) --base $(TOP_BUILD)/1_synth.v \
	  --new $(ECO_BUILD)/1_synth.v --changed $(ECO_CHANGED) --output $@,$(ECO_BUILD)/logs/cones.log)

# patch, placement, clock, scan and repair, each on the stage before
$(ECO_BUILD)/2_patch.sha: flow/platform.tcl flow/eco/patch.tcl $(ECO_BUILD)/cones.txt $(TOP_BUILD)/final.odb FORCE
	$(call stamp,$^,ECO_THREADS)
$(ECO_BUILD)/2_patch.odb: $(ECO_BUILD)/2_patch.sha
	$(call run,$(ECO_ENV) BASE_DB=$(TOP_BUILD)/final.odb CONES=$(ECO_BUILD)/cones.txt \
	  $(ECO_RUN) flow/eco/patch.tcl,$(ECO_BUILD)/logs/2_patch.log)

$(ECO_BUILD)/3_place.sha: flow/platform.tcl flow/eco/place.tcl $(ECO_BUILD)/2_patch.odb FORCE
	$(call stamp,$^,ECO_THREADS)
$(ECO_BUILD)/3_place.odb: $(ECO_BUILD)/3_place.sha
	$(call run,$(ECO_ENV) $(ECO_RUN) flow/eco/place.tcl,$(ECO_BUILD)/logs/3_place.log)

$(ECO_BUILD)/4_clock.sha: flow/platform.tcl flow/eco/clock.tcl $(ECO_BUILD)/3_place.odb FORCE
	$(call stamp,$^,ECO_THREADS)
$(ECO_BUILD)/4_clock.odb: $(ECO_BUILD)/4_clock.sha
	$(call run,$(ECO_ENV) $(ECO_RUN) flow/eco/clock.tcl,$(ECO_BUILD)/logs/4_clock.log)

$(ECO_BUILD)/5_scan.sha: flow/platform.tcl flow/eco/scan.tcl $(ECO_BUILD)/4_clock.odb $(TOP_BUILD)/reports/scan_chains.txt FORCE
	$(call stamp,$^,ECO_THREADS)
$(ECO_BUILD)/5_scan.odb: $(ECO_BUILD)/5_scan.sha
	$(call run,$(ECO_ENV) BASE_CHAINS=$(TOP_BUILD)/reports/scan_chains.txt \
	  $(ECO_RUN) flow/eco/scan.tcl,$(ECO_BUILD)/logs/5_scan.log)

$(ECO_BUILD)/6_repair.sha: flow/platform.tcl flow/eco/repair.tcl flow/top/layer_rc.tcl $(TOP_SDC) \
    $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_FF) $(ECO_BUILD)/5_scan.odb FORCE
	$(call stamp,$^,ECO_THREADS)
$(ECO_BUILD)/6_repair.odb: $(ECO_BUILD)/6_repair.sha
	$(call run,$(ECO_ENV) CORNERS="SS FF" $(ECO_RUN) flow/eco/repair.tcl,$(ECO_BUILD)/logs/6_repair.log)

# routing of the touched nets, then the base's fill, extraction, threshold
# swaps and final stages
$(ECO_BUILD)/7_2_route.sha: flow/platform.tcl flow/eco/route.tcl flow/top/route.tcl $(ECO_BUILD)/6_repair.odb FORCE
	$(call stamp,$^,ECO_ROUTE_THREADS)
$(ECO_BUILD)/7_2_route.odb: $(ECO_BUILD)/7_2_route.sha
	$(call run,$(ECO_ENV) THREADS=$(ECO_ROUTE_THREADS) CORNERS=SS \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(ECO_ROUTE_THREADS) flow/eco/route.tcl,$(ECO_BUILD)/logs/7_2_route.log)

$(ECO_BUILD)/7_3_fill.sha: flow/platform.tcl flow/fill.tcl $(ECO_BUILD)/7_2_route.odb FORCE
	$(call stamp,$^,ECO_THREADS)
$(ECO_BUILD)/7_3_fill.odb: $(ECO_BUILD)/7_3_fill.sha
	$(call run,$(ECO_ENV) $(ECO_RUN) flow/fill.tcl,$(ECO_BUILD)/logs/7_3_fill.log)

$(ECO_BUILD)/7_4_extract.sha: flow/platform.tcl flow/extract.tcl flow/spef_date.py $(ECO_BUILD)/7_3_fill.odb FORCE
	$(call stamp,$^,ECO_THREADS)
$(ECO_BUILD)/7_3_fill.spef: $(ECO_BUILD)/7_4_extract.sha
	$(call run,$(ECO_ENV) $(ECO_RUN) flow/extract.tcl,$(ECO_BUILD)/logs/7_4_extract.log)

$(ECO_BUILD)/8_eco.sha: $(TOP_ECO) $(ECO_BUILD)/7_3_fill.odb $(ECO_BUILD)/7_3_fill.spef FORCE
	$(call stamp,$^,ECO_THREADS)
$(ECO_BUILD)/8_eco.odb: $(ECO_BUILD)/8_eco.sha
	$(call run,$(ECO_ENV) CORNERS="SS FF" $(ECO_RUN) flow/top/eco.tcl,$(ECO_BUILD)/logs/8_eco.log)

$(ECO_BUILD)/final.sha: flow/platform.tcl flow/final.tcl flow/spef_date.py $(TOP_SDC) $(ECO_BUILD)/8_eco.odb FORCE
	$(call stamp,$^,ECO_THREADS)
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.sha
	$(call run,$(ECO_ENV) $(ECO_RUN) flow/final.tcl,$(ECO_BUILD)/logs/final.log)
$(ECO_BUILD)/final.spef: $(ECO_BUILD)/final.odb ;
$(ECO_BUILD)/reports/final_ss.txt: flow/report.tcl $(ECO_BUILD)/final.odb
	$(call run,$(ECO_ENV) CORNERS=SS REPORT_STAGE=final $(ECO_RUN) flow/report.tcl,$(ECO_BUILD)/logs/final_ss.log)
$(ECO_BUILD)/reports/final_ff.txt: flow/report.tcl $(ECO_BUILD)/final.odb
	$(call run,$(ECO_ENV) CORNERS=FF REPORT_STAGE=final $(ECO_RUN) flow/report.tcl,$(ECO_BUILD)/logs/final_ff.log)
$(ECO_BUILD)/final.gds: flow/gds.sh $(ECO_BUILD)/final.odb $(TOP_VIEWS)/chest_tile.gds
	$(call run,MACRO_LEFS="$(TOP_SRAM_LEFS) $(TOP_TILE_LEF)" flow/gds.sh $(ECO_BUILD) chest_top \
	  $(TOP_VIEWS)/chest_tile.gds,$(ECO_BUILD)/logs/gds.log)

eco-times:
	@grep -H "^elapsed" $(ECO_BUILD)/logs/*.log

# exceptions of the ECO's frozen check
# the patch stage writes them. the copy under signoff/ is what the sign-off
# configuration reads, and check-eco-frozen fails when it is stale
.PHONY: eco-frozen check-eco-frozen
eco-frozen: $(ECO_BUILD)/2_patch.odb
	cp $(ECO_BUILD)/reports/frozen.toml signoff/chest_top_eco.frozen.toml

check-eco-frozen: $(ECO_BUILD)/2_patch.odb
	cmp $(ECO_BUILD)/reports/frozen.toml signoff/chest_top_eco.frozen.toml

# views and hand-off of the patched top, written as the base's
.PHONY: eco-views eco-handoff
eco-views: $(ECO_BUILD)/views/chest_top.lef $(ECO_BUILD)/views/chest_top_ss.lib \
  $(ECO_BUILD)/views/chest_top_tt.lib $(ECO_BUILD)/views/chest_top_ff.lib

$(ECO_BUILD)/views.sha: flow/platform.tcl flow/views.tcl $(TOP_SDC) $(ECO_BUILD)/final.odb $(TOP_SRAM_LEFS) \
    $(TOP_SRAM_LIBS) $(TOP_TILE_LEF) $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_TT) $(TOP_TILE_LIB_FF) FORCE
	$(call stamp,$^ $(ECO_BUILD)/final.spef,ECO_THREADS)
$(ECO_BUILD)/views/chest_top.lef: $(ECO_BUILD)/views.sha
	$(call run,$(ECO_ENV) VIEW=lef VIEW_SOURCE=final $(ECO_RUN) flow/views.tcl,$(ECO_BUILD)/logs/views_lef.log)
$(ECO_BUILD)/views/chest_top_ss.lib: $(ECO_BUILD)/views.sha
	$(call run,$(ECO_ENV) VIEW=lib CORNERS=SS VIEW_SOURCE=final $(ECO_RUN) flow/views.tcl,$(ECO_BUILD)/logs/views_ss.log)
$(ECO_BUILD)/views/chest_top_tt.lib: $(ECO_BUILD)/views.sha
	$(call run,$(ECO_ENV) VIEW=lib CORNERS=TT VIEW_SOURCE=final $(ECO_RUN) flow/views.tcl,$(ECO_BUILD)/logs/views_tt.log)
$(ECO_BUILD)/views/chest_top_ff.lib: $(ECO_BUILD)/views.sha
	$(call run,$(ECO_ENV) VIEW=lib CORNERS=FF VIEW_SOURCE=final $(ECO_RUN) flow/views.tcl,$(ECO_BUILD)/logs/views_ff.log)

eco-handoff: eco-final eco-gds $(HANDOFF_BUILD)/chest_top_eco/SHA256SUMS

$(HANDOFF_BUILD)/chest_top_eco/SHA256SUMS: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.spef \
  flow/spef_date.py $(addprefix $(ECO_BUILD)/views/chest_top,.lef _ss.lib _tt.lib _ff.lib) \
  $(addprefix constraints/chest_top,.func.sdc .shift.sdc) $(HANDOFF_SDC_SCRIPTS) $(TOP_TILE_LEF) $(TOP_TILE_LIB_SS) \
  $(TOP_TILE_LIB_TT) $(TOP_TILE_LIB_FF)
	$(call gather,chest_top,$(ECO_BUILD),$(ECO_ENV))

# the project's own checks on the patched top
.PHONY: eco-checks check-floorplan-eco check-slvt-eco check-utilization-eco
eco-checks: check-floorplan-eco check-slvt-eco check-utilization-eco

check-floorplan-eco: $(ECO_BUILD)/final.odb
	LEVEL=top PLACEMENT=legal DB=$< MAX_LAYER=M7 \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

check-slvt-eco: $(ECO_BUILD)/final.odb
	LEVEL=top DB=$< $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_slvt.tcl

check-utilization-eco: $(ECO_BUILD)/final.odb
	LEVEL=top DB=$< $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_utilization.tcl
