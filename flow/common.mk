PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
YOSYS ?= yosys
OPENROAD ?= openroad

export FLOW_HOME PLATFORM_DIR THREADS

.PHONY: FORCE
FORCE:

# content stamps
# $(call stamp,FILES,VARIABLES) rewrites $@ only when the hash of the files'
# contents and the variables' values changes, so a stage that depends on the
# stamp is redone on a change of content and never on a change of date
define stamp
	@mkdir -p $(@D)
	@{ $(foreach v,$(2),echo '$(v)=$($(v))';) sha256sum $(filter-out FORCE,$(1)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F) changed"; fi
endef

# stage runs
# $(call run,COMMAND,LOG) keeps the tool's output in the log, appends the run
# time and prints the end of the log on a failure
define run
	@mkdir -p $(@D) $(dir $(2))
	@echo "$(notdir $(basename $(2)))"
	@start=$$(date +%s); ( $(1) ) > $(2) 2>&1; status=$$?; \
	  echo "elapsed $$(( $$(date +%s) - start )) s" >> $(2); \
	  if [ $$status -ne 0 ]; then tail -n 40 $(2); echo "failed, see $(2)"; exit $$status; fi
endef

YOSYS_RUN = $(YOSYS) -c
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
