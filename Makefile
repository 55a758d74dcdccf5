include flow/common.mk
include flow/tile.mk
include flow/top.mk

.DEFAULT_GOAL := tile-place

# floorplan and scan targets
# each level is checked on the database of its CHECK_STAGE, as unplaced before
# global placement (which only the top may be) and as not yet legalized after it
TILE_CHECK_STAGE ?= 5_2_place
TOP_CHECK_STAGE ?= 5_2_place
placement_of = $(if $(filter 5_1_%,$(1)),global,$(if $(filter 5_% 6_% 7_% 8_% final,$(1)),legal,none))

.PHONY: check-floorplan check-floorplan-tile check-floorplan-top
check-floorplan: check-floorplan-tile check-floorplan-top

check-floorplan-tile: $(TILE_BUILD)/$(TILE_CHECK_STAGE).odb
	LEVEL=tile PLACEMENT=$(call placement_of,$(TILE_CHECK_STAGE)) DB=$< MAX_LAYER=$(TILE_LAYER) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

check-floorplan-top: $(TOP_BUILD)/$(TOP_CHECK_STAGE).odb
	LEVEL=top PLACEMENT=$(call placement_of,$(TOP_CHECK_STAGE)) DB=$< MAX_LAYER=M7 \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

# the chain check on a copy of the tile with broken chains, where it must fail
# on the three chains that the case breaks and the flop that it drops, and on
# nothing else
SCAN_FAULT := build/faults/scan_chain_broken
.PHONY: check-floorplan-fault
check-floorplan-fault: $(TILE_BUILD)/$(TILE_CHECK_STAGE).odb
	DB=$< FAULT_DB=$(SCAN_FAULT).odb $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  tests/cases/scan_chain_broken.tcl
	LEVEL=tile PLACEMENT=$(call placement_of,$(TILE_CHECK_STAGE)) DB=$(SCAN_FAULT).odb MAX_LAYER=$(TILE_LAYER) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl > $(SCAN_FAULT).txt; \
	  status=$$?; grep -E "^(FAIL|PASS:)" $(SCAN_FAULT).txt; test $$status -eq 1
	test "$$(sed -n 's/^FAIL  \([^ ]*\) .*/\1/p' $(SCAN_FAULT).txt | xargs)" = \
	  "scan_chain[1] scan_chain[2] scan_chain[3] scan_chain_cover"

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

# total static drop of both levels, read from their sign-off runs
IR_TOP ?= build/signoff/chest_top
IR_TILE ?= build/signoff/chest_tile

check-ir-total:
	python3 scripts/check_ir_total.py $(IR_TOP) $(IR_TILE) --tile-sources signoff/chest_tile.sources.toml \
	  --tile-design designs/chest_tile.json

# flat timing and clock tree across the levels
# both read the netlists and parasitics of the levels' sign-off runs, in one
# session for each mode and corner
FLAT_TOP ?= build/signoff/chest_top
FLAT_TILE ?= build/signoff/chest_tile
FLAT_BUILD ?= build/flat
STA ?= sta
FLAT_ENV = TOP_OUT=$(FLAT_TOP) TILE_OUT=$(FLAT_TILE)
STA_RUN = $(STA) -no_init -no_splash -exit -threads $(THREADS)
FLAT_TIMING_RUNS := $(addprefix flat-timing-,func-ss func-ff shift-ss shift-ff)
CLOCK_TREE_RUNS := $(addprefix check-clock-tree-,ss ff)

.PHONY: flat-timing check-clock-tree $(FLAT_TIMING_RUNS) $(CLOCK_TREE_RUNS)
flat-timing: $(FLAT_TIMING_RUNS)
check-clock-tree: $(CLOCK_TREE_RUNS)

$(FLAT_TIMING_RUNS): flat-timing-%:
	$(call run,$(FLAT_ENV) MODE=$(firstword $(subst -, ,$*)) CORNER=$(lastword $(subst -, ,$*)) \
	  REPORT=$(FLAT_BUILD)/flat_timing_$(subst -,_,$*).txt $(STA_RUN) scripts/flat_timing.tcl,$(FLAT_BUILD)/logs/flat_timing_$(subst -,_,$*).log)
	@grep -E "^(PASS|FAIL) " $(FLAT_BUILD)/flat_timing_$(subst -,_,$*).txt

$(CLOCK_TREE_RUNS): check-clock-tree-%:
	$(call run,$(FLAT_ENV) CORNER=$* REPORT=$(FLAT_BUILD)/clock_tree_$*.txt $(STA_RUN) scripts/check_clock_tree.tcl,$(FLAT_BUILD)/logs/clock_tree_$*.log)
	@grep -E "^(PASS|FAIL) |^ +(core|fft)_clk " $(FLAT_BUILD)/clock_tree_$*.txt

# the tile's views against its flat timing, over the paths through each
# tile's pins in func mode
VIEWS_VS_FLAT_RUNS := $(addprefix views-vs-flat-,ss ff)
.PHONY: views-vs-flat $(VIEWS_VS_FLAT_RUNS)
views-vs-flat: $(VIEWS_VS_FLAT_RUNS)

$(VIEWS_VS_FLAT_RUNS): views-vs-flat-%:
	$(call run,$(FLAT_ENV) CORNER=$* REPORT=$(FLAT_BUILD)/boundary_flat_$*.txt $(STA_RUN) scripts/boundary_slack.tcl,$(FLAT_BUILD)/logs/boundary_flat_$*.log)
	$(call run,$(FLAT_ENV) CORNER=$* TILE_VIEW=$(TOP_VIEWS)/chest_tile_$*.lib REPORT=$(FLAT_BUILD)/boundary_views_$*.txt \
	  $(STA_RUN) scripts/boundary_slack.tcl,$(FLAT_BUILD)/logs/boundary_views_$*.log)
	@python3 scripts/compare_boundary.py $(FLAT_BUILD)/boundary_flat_$*.txt $(FLAT_BUILD)/boundary_views_$*.txt

# hold cells of the top
# each chain of hold cells on the global-route database is classed by the pins
# that it feeds, and each class's endpoints are timed at FF on the clock tree
# stage's database before repair
HOLD_BUILD ?= build/hold_cells
HOLD_RUN = $(TOP_ENV) TABLE=$(HOLD_BUILD)/chains.tsv $(TOP_RUN) scripts/hold_cells.tcl

.PHONY: hold-cells
hold-cells: $(TOP_BUILD)/7_1_grt.odb $(TOP_BUILD)/6_cts.odb $(TOP_BUILD)/6_cts_tree.odb
	$(call run,PART=cells DB=$(TOP_BUILD)/7_1_grt.odb CTS_DB=$(TOP_BUILD)/6_cts.odb $(HOLD_RUN),$(HOLD_BUILD)/logs/cells.log)
	$(call run,PART=need CORNERS=FF BEFORE_DB=6_cts_tree.odb NEED=$(HOLD_BUILD)/need.tsv $(HOLD_RUN),$(HOLD_BUILD)/logs/need.log)
	python3 scripts/hold_classes.py $(HOLD_BUILD)/chains.tsv $(HOLD_BUILD)/need.tsv | tee $(HOLD_BUILD)/classes.rst

# hold slack of the global-route estimate against the extraction, endpoint by
# endpoint at FF, on the top's routed database, from which the hold margins of
# the top's global route are set
CORRELATION_RUN = $(TOP_ENV) CORNERS=FF STAGE_DB=7_3_fill.odb $(TOP_RUN) scripts/hold_correlation.tcl

.PHONY: hold-correlation
hold-correlation: $(TOP_BUILD)/7_3_fill.odb $(TOP_BUILD)/7_3_fill.spef
	$(call run,PARASITICS=estimate SLACKS=$(HOLD_BUILD)/estimate.tsv $(CORRELATION_RUN),$(HOLD_BUILD)/logs/estimate.log)
	$(call run,PARASITICS=extracted SPEF=$(TOP_BUILD)/7_3_fill.spef SLACKS=$(HOLD_BUILD)/extracted.tsv \
	  $(CORRELATION_RUN),$(HOLD_BUILD)/logs/extracted.log)
	python3 scripts/hold_correlation.py $(HOLD_BUILD)/estimate.tsv $(HOLD_BUILD)/extracted.tsv | tee $(HOLD_BUILD)/correlation.txt

# the router on the top's saved routed databases
# route-markers: the router's own rule check, with no change made, on the
# database saved by the detailed route and on the final one, its markers
# counted by rule and layer. route-incremental: a detailed route on the
# saved database, as a metal ECO would start; with MARKERS_DESTROY set to a
# marker file, the wires of the nets that it names are routed again.
# route-edit: the same route after one repeater on the net with the worst
# slew, its result saved under MARKERS_BUILD. none writes a stage database,
# so their thread count is free (MARKERS_THREADS)
MARKERS_BUILD ?= build/route_markers
MARKERS_THREADS ?= 8
MARKERS_DESTROY ?=
MARKERS_RUN = $(TOP_ENV) THREADS=$(MARKERS_THREADS) LAYERS=M2-M7 \
  $(OPENROAD) -no_init -no_splash -exit -threads $(MARKERS_THREADS) scripts/route_markers.tcl

.PHONY: route-markers route-incremental route-edit
route-markers: $(TOP_BUILD)/7_2_route.odb $(TOP_BUILD)/final.odb
	$(call run,PART=check DB=$(TOP_BUILD)/7_2_route.odb REPORT=$(MARKERS_BUILD)/7_2_route.rpt \
	  $(MARKERS_RUN),$(MARKERS_BUILD)/logs/check_7_2_route.log)
	$(call run,PART=check DB=$(TOP_BUILD)/final.odb REPORT=$(MARKERS_BUILD)/final.rpt \
	  $(MARKERS_RUN),$(MARKERS_BUILD)/logs/check_final.log)
	python3 scripts/route_markers.py --tile $$(sed -n 's/^check tile: \(.*\) um$$/\1/p' \
	  $(MARKERS_BUILD)/logs/check_final.log) $(MARKERS_BUILD)/7_2_route.rpt $(MARKERS_BUILD)/final.rpt

route-incremental: $(TOP_BUILD)/final.odb
	$(call run,PART=incremental DB=$(TOP_BUILD)/final.odb REPORT=$(MARKERS_BUILD)/incremental.rpt \
	  DESTROY=$(MARKERS_DESTROY) $(MARKERS_RUN),$(MARKERS_BUILD)/logs/incremental.log)
	@grep -E "^signal and clock nets|^detailed route|^wires destroyed|^non-default rule" $(MARKERS_BUILD)/logs/incremental.log
	python3 scripts/route_markers.py $(MARKERS_BUILD)/incremental.rpt

route-edit: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef
	@rm -f $(MARKERS_BUILD)/edit.rpt*
	$(call run,PART=edit DB=$(TOP_BUILD)/final.odb SPEF=$(TOP_BUILD)/final.spef REPORT=$(MARKERS_BUILD)/edit.rpt \
	  RESULT=$(MARKERS_BUILD)/edit DESTROY=$(MARKERS_DESTROY) $(MARKERS_RUN),$(MARKERS_BUILD)/logs/edit.log)
	@grep -E "^edit:|Number of violations|^signal and clock nets|^detailed route|^wires destroyed|^non-default rule|^elapsed" \
	  $(MARKERS_BUILD)/logs/edit.log
	python3 scripts/route_markers.py $(MARKERS_BUILD)/edit.rpt

# hand-off
# each level's files from its final database are gathered under
# build/handoff/LEVEL with their checksums
HANDOFF_BUILD ?= build/handoff
handoff_files = $(addprefix $(1),.gds .lef _ss.lib _tt.lib _ff.lib .v .spef .func.sdc .shift.sdc)

# hand-off constraints
# the modes' port delays count from the mean clock arrival, which only a
# session with the sign-off procedures can find. each mode is therefore written
# with its reference pins resolved on the final netlist and SPEF at SS, TT and
# FF, with the clocks propagated as at_mean_arrival sets them once the tree is
# built, and a plain sta session must then read it on the hand-off netlist
HANDOFF_SDC_SCRIPTS := flow/platform.tcl scripts/handoff_sdc.tcl scripts/check_handoff_sdc.tcl
handoff_tile_lib = $(if $(filter chest_top,$(1)),$(TOP_TILE_LIB_SS))

define check_sdc
	$(call run,DESIGN=$(1) NETLIST=$(2) SDC=$(3) MACRO_LIBS="$(call handoff_tile_lib,$(1))" \
	  $(STA_RUN) scripts/check_handoff_sdc.tcl,$(HANDOFF_BUILD)/logs/check_$(notdir $(basename $(3))).log)
	@grep "^PASS " $(HANDOFF_BUILD)/logs/check_$(notdir $(basename $(3))).log
endef

define resolve_sdc
	$(call run,$(3) THREADS=$(THREADS) SDC=constraints/$(1).$(4).sdc OUTPUT=$(@D)/$(1).$(4).sdc \
	  $(OPENROAD_RUN) scripts/handoff_sdc.tcl,$(HANDOFF_BUILD)/logs/$(1).$(4).log)
	$(call check_sdc,$(1),$(@D)/$(1).v,$(@D)/$(1).$(4).sdc)
endef

define gather
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(2)/final.gds $(@D)/$(1).gds
	cp $(addprefix $(2)/views/$(1),.lef _ss.lib _tt.lib _ff.lib) $(@D)
	cp $(2)/final.v $(@D)/$(1).v
	cp $(2)/final.spef $(@D)/$(1).spef
	$(call resolve_sdc,$(1),$(2),$(3),func)
	$(call resolve_sdc,$(1),$(2),$(3),shift)
	cd $(@D) && sha256sum $(call handoff_files,$(1)) > SHA256SUMS
endef

.PHONY: handoff
handoff: tile-handoff top-final top-gds $(HANDOFF_BUILD)/$(TILE)/SHA256SUMS \
  $(HANDOFF_BUILD)/chest_top/SHA256SUMS

# the tile's views must come from its final database too, and not from an
# earlier stage that TILE_VIEW_SOURCE may name
$(HANDOFF_BUILD)/$(TILE)/SHA256SUMS: $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.gds $(TILE_BUILD)/final.spef flow/spef_date.py \
  $(addprefix $(TILE_BUILD)/views/$(TILE),.lef _ss.lib _tt.lib _ff.lib) $(addprefix constraints/$(TILE),.func.sdc .shift.sdc) \
  $(HANDOFF_SDC_SCRIPTS)
	@test "$(TILE_VIEW_SOURCE)" = final || { echo "tile views from $(TILE_VIEW_SOURCE), not final"; exit 1; }
	$(call gather,$(TILE),$(TILE_BUILD),$(TILE_ENV))

$(HANDOFF_BUILD)/chest_top/SHA256SUMS: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.spef flow/spef_date.py \
  $(addprefix $(TOP_BUILD)/views/chest_top,.lef _ss.lib _tt.lib _ff.lib) $(addprefix constraints/chest_top,.func.sdc .shift.sdc) \
  $(HANDOFF_SDC_SCRIPTS) $(TOP_TILE_LEF) $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_TT) $(TOP_TILE_LIB_FF)
	$(call gather,chest_top,$(TOP_BUILD),$(TOP_ENV))

# the gathered constraints read again, without gathering
HANDOFF_SDC_CHECKS := $(foreach level,$(TILE) chest_top,$(addprefix check-handoff-sdc-$(level).,func shift))
.PHONY: check-handoff-sdc $(HANDOFF_SDC_CHECKS)
check-handoff-sdc: $(HANDOFF_SDC_CHECKS)

$(HANDOFF_SDC_CHECKS): check-handoff-sdc-%: scripts/check_handoff_sdc.tcl
	$(call check_sdc,$(basename $*),$(HANDOFF_BUILD)/$(basename $*)/$(basename $*).v,$(HANDOFF_BUILD)/$(basename $*)/$*.sdc)

# full sign-off
# make signoff builds both levels to GDS, runs the sign-off command on the
# tile and then the top, and then the project's own checks
.PHONY: signoff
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

# power virus activity at RTL, over its power window only
# the first run prints the window and each SRAM's access rate. the simulator
# cannot pause a dump, so each format comes from a second run with the same seed
# that starts its dump at the window's start and ends the run at its end
VERILATOR ?= verilator
VIRUS_BUILD ?= build/virus
VIRUS_SEED ?= 1
VIRUS_SOURCES = tests/reset_x/ICGx1_ASAP7_75t_R.sv models/fakeram_256x64.sv models/fakeregfile_128x64.sv \
  $(sort $(wildcard rtl/*.sv)) tb/chest_model_pkg.sv tb/chest_tb.sv tb/chest_activity.sv
VIRUS_RUN = +verilator+seed+$(VIRUS_SEED) +seed=$(VIRUS_SEED) +test=virus +period_ns=1
TRACE_vcd = --trace
TRACE_saif = --trace-saif

# -O0 because Verilator 5.046 stops in V3Localize with an internal error when it
# traces the design under this bench with its optimizations on
$(VIRUS_BUILD)/vcd/bench $(VIRUS_BUILD)/saif/bench: $(VIRUS_BUILD)/%/bench: $(VIRUS_SOURCES) tb/chest_activity.vlt
	$(call run,$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O0 \
	  $(TRACE_$*) --top-module chest_tb --x-initial unique --x-assign unique --build-jobs $(THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(VIRUS_BUILD)/$*/obj -o ../bench \
	  tb/chest_activity.vlt $(VIRUS_SOURCES),$(VIRUS_BUILD)/logs/build_$*.log)

# Verilator counts a SAIF file's duration and T0 from time 0, so the time before
# the window is taken out of both. A net that is high at the window's start
# still carries one toggle too many, since the count starts from a low state.
.PHONY: virus-activity
virus-activity: $(VIRUS_BUILD)/vcd/bench $(VIRUS_BUILD)/saif/bench
	$(VIRUS_BUILD)/vcd/bench $(VIRUS_RUN) +access > $(VIRUS_BUILD)/virus.log 2>&1 || true
	@grep -q "^BENCH PASS" $(VIRUS_BUILD)/virus.log || { tail -n 20 $(VIRUS_BUILD)/virus.log; echo "FAIL virus-activity: the virus run did not pass"; exit 1; }
	@from=$$(awk '$$2 == "virus_start_ns" { print $$3 }' $(VIRUS_BUILD)/virus.log); \
	to=$$(awk '$$2 == "virus_end_ns" { print $$3 }' $(VIRUS_BUILD)/virus.log); \
	if [ -z "$$from" ] || [ -z "$$to" ]; then echo "FAIL virus-activity: no window in $(VIRUS_BUILD)/virus.log"; exit 1; fi; \
	for format in vcd saif; do \
	  $(VIRUS_BUILD)/$$format/bench $(VIRUS_RUN) +activity_from_ns=$$from +activity_to_ns=$$to \
	    +activity_file=$(VIRUS_BUILD)/window.$$format > $(VIRUS_BUILD)/$$format.log 2>&1; \
	  grep -q "^activity from $$from ns to $$to ns" $(VIRUS_BUILD)/$$format.log \
	    || { tail -n 20 $(VIRUS_BUILD)/$$format.log; echo "FAIL virus-activity: no $$format dump"; exit 1; }; \
	  if [ "$$(grep '^occasion 0 trailer' $(VIRUS_BUILD)/$$format.log)" != "$$(grep '^occasion 0 trailer' $(VIRUS_BUILD)/virus.log)" ]; then \
	    echo "FAIL virus-activity: the $$format run differs from the virus run"; exit 1; fi; \
	done; \
	mv $(VIRUS_BUILD)/window.vcd $(VIRUS_BUILD)/virus.vcd; \
	grep -q "^(TIMESCALE 1ps)" $(VIRUS_BUILD)/window.saif || { echo "FAIL virus-activity: SAIF time unit is not 1 ps"; exit 1; }; \
	awk -v offset=$$(( from * 1000 )) ' \
	  /^\(DURATION [0-9]+\)/ { $$0 = "(DURATION " ($$2 + 0 - offset) ")" } \
	  match($$0, /\(T0 [0-9]+\)/) { low = substr($$0, RSTART + 4, RLENGTH - 5) - offset; if (low < 0) exit 1; \
	    $$0 = substr($$0, 1, RSTART - 1) "(T0 " low ")" substr($$0, RSTART + RLENGTH) } \
	  { print }' $(VIRUS_BUILD)/window.saif > $(VIRUS_BUILD)/virus.saif \
	  || { echo "FAIL virus-activity: a net's T0 is shorter than the time before the window"; exit 1; }; \
	rm $(VIRUS_BUILD)/window.saif; \
	echo "window $$from ns to $$to ns"
	@grep "^FIGURE virus_access_" $(VIRUS_BUILD)/virus.log
	@ls -l $(VIRUS_BUILD)/virus.vcd $(VIRUS_BUILD)/virus.saif

