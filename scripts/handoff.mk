# Hand-off views of both levels and of the ECO'd top from their final databases, and their read-back
# (make handoff, make hj_engine_eco1-handoff). The ECO's views are named after hj_engine, its cell.
# Include it at the end of the Makefile: the rules below take level_env, sdc_files, LIB_STAMP and the corner
# names from it as they are read.

HANDOFF_DIR := build/handoff
handoff_corners := slow typical fast
handoff_modes := func shift capture bist
# The timer reads back each mode at the slow corner and the functional mode at every corner.
handoff_timing_runs := func:SS func:TT func:FF shift:SS capture:SS bist:SS

handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(call level_design,$(1)),.odb .gds .v .lef \
  $(foreach corner,$(handoff_corners),_$(corner).lib _$(corner).spef) $(foreach mode,$(handoff_modes),_$(mode).sdc))
handoff_partition_libs = $(if $(filter hj_engine,$(call level_design,$(1))),\
  $(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/hj_partition/hj_partition_$(corner).lib))

# The finish stage writes the GDS and the netlist beside its DEF.
build/%/final.gds build/%/final.v: build/%/final.def ;

# $(call handoff_level,LEVEL)
define handoff_level
$(HANDOFF_DIR)/$(1)/$(call level_design,$(1)).odb: build/$(1)/10_eco.odb
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(call level_design,$(1)).gds: build/$(1)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(call level_design,$(1)).v: build/$(1)/final.v
	mkdir -p $$(@D)
	cp $$< $$@

# SPEF and Liberty of one corner a session, the LEF with the slow one
$(HANDOFF_DIR)/$(1)/$(call level_design,$(1))_%.lib: build/$(1)/10_eco.odb scripts/handoff.tcl flow/extract.tcl $(call sdc_files,$(call level_design,$(1))) \
  $(call handoff_partition_libs,$(1)) | $(LIB_STAMP)
	mkdir -p $$(@D)
	$(call level_env,$(1)) HANDOFF_STEP=corner CORNER=$$(corner_$$*) HANDOFF_DIR=$$(@D) \
	  PARTITION_VIEWS=$(HANDOFF_DIR)/hj_partition $(LAYOUT) scripts/handoff.tcl 2>&1 | tee $$(@D)/corner_$$*.log
$(HANDOFF_DIR)/$(1)/$(call level_design,$(1))_%.spef: $(HANDOFF_DIR)/$(1)/$(call level_design,$(1))_%.lib ;
$(HANDOFF_DIR)/$(1)/$(call level_design,$(1)).lef: $(HANDOFF_DIR)/$(1)/$(call level_design,$(1))_slow.lib ;

# Constraints of each mode, with the port budgets from the slow corner's extraction
$(HANDOFF_DIR)/$(1)/$(call level_design,$(1))_%.sdc: $(HANDOFF_DIR)/$(1)/$(call level_design,$(1))_slow.spef $(call handoff_partition_libs,$(1)) \
  | $(LIB_STAMP)
	$(call level_env,$(1)) SIGNOFF_MODE=$$* HANDOFF_STEP=mode HANDOFF_DIR=$$(@D) \
	  PARTITION_VIEWS=$(HANDOFF_DIR)/hj_partition $(LAYOUT) scripts/handoff.tcl 2>&1 | tee $$(@D)/mode_$$*.log

# Each view read once by what takes it in: the database, LEF and Liberty by the router, the netlist, SPEF, SDC
# and the partition's Liberty by the timer, the GDS by KLayout. Every step runs, and the log keeps one
# verdict line for each.
$(HANDOFF_DIR)/$(1)/readback.log: $(call handoff_views,$(1)) $(if $(filter hj_engine,$(call level_design,$(1))),$(call handoff_views,hj_partition)) \
  scripts/handoff.tcl scripts/handoff_timing.tcl scripts/handoff_gds.py | $(LIB_STAMP)
	@failed=0; \
	$(call level_env,$(1)) HANDOFF_STEP=readback HANDOFF_DIR=$$(@D) $(LAYOUT) scripts/handoff.tcl \
	  > $$(@D)/readback_router.log 2>&1 || failed=1; \
	for run in $(handoff_timing_runs); do \
	  mode=$$$${run%:*}; corner=$$$${run#*:}; \
	  DESIGN=$(call level_design,$(1)) HANDOFF_DIR=$$(@D) PARTITION_VIEWS=$(HANDOFF_DIR)/hj_partition CORNER=$$$$corner \
	  SIGNOFF_MODE=$$$$mode LIB_DIR=$(LIB_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  sta -no_init -no_splash -exit scripts/handoff_timing.tcl > $$(@D)/readback_timing_$$$${mode}_$$$$corner.log 2>&1 \
	    || failed=1; \
	done; \
	python3 scripts/handoff_gds.py $(call level_design,$(1)) $$(@D)/$(call level_design,$(1)).gds \
	  $$(@D)/$(call level_design,$(1)).lef \
	  $(if $(filter hj_engine,$(call level_design,$(1))),hj_partition=$(HANDOFF_DIR)/hj_partition/hj_partition.lef) \
	  > $$(@D)/readback_gds.log 2>&1 || failed=1; \
	for log in $$(@D)/readback_router.log $$(@D)/readback_timing_*.log $$(@D)/readback_gds.log; do \
	  grep -h '^readback .*: \(pass\|FAIL\)' $$$$log || { echo "readback $(1): FAIL, no verdict in $$$$log"; failed=1; }; \
	done > $$@.new; \
	cat $$@.new; \
	if [ $$$$failed -ne 0 ] || grep -q FAIL $$@.new; then rm -f $$@.new; exit 1; fi; \
	mv $$@.new $$@

.PHONY: $(1)-handoff
$(1)-handoff: $(HANDOFF_DIR)/$(1)/readback.log
endef
$(foreach level,$(LEVELS) $(ECO1),$(eval $(call handoff_level,$(level))))

# The top's port arcs through its own Liberty view against flat timing of both levels, at the slow corner
$(HANDOFF_DIR)/hj_engine/port_arcs_SS.log: $(call handoff_views,hj_engine) $(call handoff_views,hj_partition) \
  scripts/port_timing.tcl scripts/compare_port_arcs.tcl | $(LIB_STAMP)
	PORT_VIEW=flat CORNER=SS LIB_DIR=$(LIB_DIR) PLATFORM_DIR=$(PLATFORM_DIR) OUTPUT=$(@D)/port_slack_flat_SS.txt \
	  TOP_NETLIST=$(@D)/hj_engine.v TOP_SPEF=$(@D)/hj_engine_slow.spef \
	  PARTITION_NETLIST=$(HANDOFF_DIR)/hj_partition/hj_partition.v \
	  PARTITION_SPEF=$(HANDOFF_DIR)/hj_partition/hj_partition_slow.spef \
	  sta -no_init -no_splash -exit scripts/port_timing.tcl > $(@D)/port_timing_flat_SS.log 2>&1
	PORT_VIEW=model CORNER=SS LIB_DIR=$(LIB_DIR) PLATFORM_DIR=$(PLATFORM_DIR) OUTPUT=$(@D)/port_slack_view_SS.txt \
	  TOP_LIB=$(@D)/hj_engine_slow.lib \
	  sta -no_init -no_splash -exit scripts/port_timing.tcl > $(@D)/port_timing_view_SS.log 2>&1
	tclsh scripts/compare_port_arcs.tcl $(@D)/port_slack_flat_SS.txt $(@D)/port_slack_view_SS.txt > $@.new; \
	  status=$$?; cat $@.new; if [ $$status -ne 0 ]; then rm -f $@.new; exit 1; fi; mv $@.new $@

hj_engine-handoff: $(HANDOFF_DIR)/hj_engine/port_arcs_SS.log

.PHONY: handoff
handoff: $(addsuffix -handoff,$(LEVELS))
	@cat $(addprefix $(HANDOFF_DIR)/,$(addsuffix /readback.log,$(LEVELS))) $(HANDOFF_DIR)/hj_engine/port_arcs_SS.log \
	  > $(HANDOFF_DIR)/readback.txt
	@echo "hand-off views in $(HANDOFF_DIR); read-back in $(HANDOFF_DIR)/readback.txt"
