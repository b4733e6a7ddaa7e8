# Bourree-HJ build, by level and stage, and the checks on each stage's results
#
# Every layout stage runs flow/STAGE.tcl in the router, with this environment:
#   DESIGN          hj_partition or hj_engine
#   BUILD_DIR       build/DESIGN, where each stage reads the checkpoint before it and writes its own
#   PLATFORM_DIR    $(FLOW_HOME)/platforms/asap7
#   LIB_DIR         build/lib, the kit's cell libraries decompressed (LVT, RVT and SLVT at SS, TT and FF)
#   SDC_FILES       constraints/DESIGN.sdc
#   SIGNOFF_MODE    func unless given; the constraints read it
#   NUM_CORES       6 for the partition and 10 for the top in layout (LAYOUT_THREADS_*), 4 elsewhere
#   CORNER          SS, TT or FF, for abstract only
# Constraints also read PORT_DRIVERS (0 leaves out the ports' driving cells, for timing views) and, at the top,
# PARTITION_CORNERS (the number of corners of the partition's views, 3 unless given; 1 derates them as typical
# only).
#
# Stages and what they leave in BUILD_DIR:
#   synth           synth.v, synth/ (reports), synth_stages/ (for the equivalence check)
#   floorplan       1_floorplan.odb and .def
#   pdn             2_pdn.odb
#   scan_swap       3_scan_swap.odb
#   place_global    4_place_global.odb and .def
#   scan_stitch     5_scan_stitch.odb and .def
#   place_detail    6_place_detail.odb and .def
#   cts             7_cts.odb and .def
#   route_global    8_route_global.odb
#   route_detail    9_route.odb, .def, .v and .spef
#   eco             10_eco.odb, .def, .v and .spef: the last timing repairs on the routed database
#   finish          final.def, final.v and final.gds
#   views           views/hj_partition.lef and views/hj_partition_slow, _typical and _fast.lib, from the routed
#                   partition (partition only)
#   abstract        the same views from the placed partition, for an early start of the top (partition only)
# A stage runs again only when the content of its inputs changes: each result depends on a hash file that is
# rewritten only when the hash of the inputs differs.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Make 4.4 takes a missing hash file that is named here only as a target for an intermediate file, looks through
# it to FORCE and remakes every stage behind it although no hash changed. No file is intermediate for that reason.
# An older make has no .NOTINTERMEDIATE and keeps its intermediate files through .SECONDARY.
ifneq ($(filter notintermediate,$(.FEATURES)),)
.NOTINTERMEDIATE:
else
.SECONDARY:
endif

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := build/lib
NUM_CORES := 4
SIGNOFF_MODE ?= func
MODES := func shift capture bist
LEVELS := hj_partition hj_engine
STAGES := floorplan pdn scan_swap place_global scan_stitch place_detail cts route_global route_detail eco finish

include tools/tools.mk
-include tools/sim.mk
include tools/checks.mk
include scripts/chains.mk

.PHONY: all synth $(STAGES) views abstract check check-sdc equivalence early lint versions ci clean FORCE
all: $(addsuffix -finish,$(LEVELS))

# Cell libraries
LIB_STAMP := $(LIB_DIR)/.decompressed
$(LIB_STAMP):
	mkdir -p $(LIB_DIR)
	for file in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_{SS,TT,FF}_nldm_2[12]*.lib*; do \
	  name=$$(basename $$file .gz); \
	  case $$file in *.gz) gzip -dc $$file > $(LIB_DIR)/$$name ;; *) cp $$file $(LIB_DIR)/$$name ;; esac; \
	done
	touch $@

# Sources of a level, from its design file when there is one
rtl_files = $(if $(wildcard designs/$(1).json),$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json),\
  rtl/hj_pkg.sv $(filter-out rtl/hj_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# The partition's views for the top: the laid-out ones, else none (synthesis then takes it as a black box)
view_dir := build/hj_partition/views
partition_views := $(view_dir)/hj_partition.lef $(addprefix $(view_dir)/hj_partition_,slow.lib typical.lib fast.lib)
block_views = $(if $(filter hj_engine,$(1)),$(partition_views))
block_slow_view = $(if $(filter hj_engine,$(1)),$(wildcard $(view_dir)/hj_partition_slow.lib))

# Layout runs use a fixed thread count for each level, so that they repeat exactly.
LAYOUT_THREADS_hj_partition := 6
LAYOUT_THREADS_hj_engine := 10
# The ECO's build folder holds a layout of hj_engine.
level_design = $(if $(filter hj_engine_eco1,$(1)),hj_engine,$(1))
level_env = DESIGN=$(call level_design,$(1)) BUILD_DIR=build/$(1) PLATFORM_DIR=$(PLATFORM_DIR) LIB_DIR=$(LIB_DIR) \
  SDC_FILES=constraints/$(call level_design,$(1)).sdc SIGNOFF_MODE=$(SIGNOFF_MODE) \
  NUM_CORES=$(LAYOUT_THREADS_$(call level_design,$(1)))

sdc_files = $(wildcard constraints/common.sdc constraints/$(1).sdc)
stage_scripts = $(addprefix flow/,$(addsuffix .tcl,$(STAGES) views abstract))
flow_shared = $(filter-out $(stage_scripts),$(sort $(wildcard flow/*.tcl flow/*.py))) $(wildcard flow/$(1).vars) \
  $(wildcard tools/layout_hooks.tcl)

# $(call stamp,FILES,WORDS) writes the target only when the hash of the files and words differs from its own.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

FORCE:

# Synthesis
build/%/synth.hash: FORCE
	$(call stamp,tools/synth.tcl $(call rtl_files,$*) $(wildcard designs/$*.json) $(call sdc_files,$*) \
	  $(call block_slow_view,$*),$(SIGNOFF_MODE))

build/%/synth.v: build/%/synth.hash | $(LIB_STAMP)
	$(call level_env,$*) BLOCK_LIBS="$(call block_slow_view,$*)" $(SYNTHESIZE) 2>&1 | tee build/$*/synth.log
	cat build/$*/synth/cells.txt

# Layout stages: $(call stage,STAGE,RESULT,PREVIOUS RESULT)
# $(call stage_hash,STAGE,RESULT,PREVIOUS RESULT[,FIRST]) makes FIRST before the previous result.
define stage_hash
build/%/$(2).hash: $(4) build/%/$(3) FORCE
	$$(call stamp,build/$$*/$(3) flow/$(1).tcl $$(call flow_shared,$$*) $$(call sdc_files,$$*) $$(wildcard $$(call block_views,$$*)),\
	  $$(SIGNOFF_MODE))
endef

define stage
$(call stage_hash,$(1),$(2),$(3))

build/%/$(2): build/%/$(2).hash | $$(LIB_STAMP)
	$$(call level_env,$$*) $$(LAYOUT) flow/$(1).tcl 2>&1 | tee build/$$*/$(1).log
endef
$(eval $(call stage,floorplan,1_floorplan.odb,synth.v))
$(eval $(call stage,pdn,2_pdn.odb,1_floorplan.odb))
$(eval $(call stage,scan_swap,3_scan_swap.odb,2_pdn.odb))
$(eval $(call stage,place_global,4_place_global.odb,3_scan_swap.odb))
$(eval $(call stage,scan_stitch,5_scan_stitch.odb,4_place_global.odb))
$(eval $(call stage,place_detail,6_place_detail.odb,5_scan_stitch.odb))
$(eval $(call stage,cts,7_cts.odb,6_place_detail.odb))
$(eval $(call stage,route_global,8_route_global.odb,7_cts.odb))
$(eval $(call stage,route_detail,9_route.odb,8_route_global.odb))
$(eval $(call stage,eco,10_eco.odb,9_route.odb))
$(eval $(call stage,finish,final.def,10_eco.odb))

# The top is laid out around the partition's views, and its GDS takes in the partition's.
$(foreach stage,1_floorplan 2_pdn 3_scan_swap 4_place_global 5_scan_stitch 6_place_detail 7_cts 8_route_global \
  9_route 10_eco final,$(eval build/hj_engine/$(stage).$(if $(filter final,$(stage)),def,odb).hash: $(call block_views,hj_engine)))
build/hj_engine/final.def.hash: build/hj_partition/final.def

# The top's synthesis takes in the partition's slow view only where it already stands, so the top's layout makes
# the views before the netlist. Synthesis alone (the checks) still takes the partition as a black box.
$(eval build/hj_engine/1_floorplan.odb.hash: $(call stage_hash,floorplan,1_floorplan.odb,synth.v,$(partition_views)))

# Partition views for the top, one corner a session
build/hj_partition/views.hash: build/hj_partition/10_eco.odb FORCE
	$(call stamp,$< flow/views.tcl $(call flow_shared,hj_partition) $(call sdc_files,hj_partition),$(SIGNOFF_MODE))

$(view_dir)/hj_partition_%.lib: build/hj_partition/views.hash | $(LIB_STAMP)
	$(call level_env,hj_partition) CORNER=$(corner_$*) $(LAYOUT) flow/views.tcl 2>&1 | \
	  tee build/hj_partition/views_$*.log
corner_slow := SS
corner_typical := TT
corner_fast := FF

$(view_dir)/hj_partition.lef: $(view_dir)/hj_partition_slow.lib

# Early views from the placed partition write over the routed ones, so the routed ones are then made again.
.PHONY: hj_partition-abstract
hj_partition-abstract: build/hj_partition/6_place_detail.odb | $(LIB_STAMP)
	for corner in SS TT FF; do \
	  $(call level_env,hj_partition) CORNER=$$corner $(LAYOUT) flow/abstract.tcl 2>&1 | \
	    tee build/hj_partition/abstract_$$corner.log || exit 1; \
	done
	rm -f build/hj_partition/views.hash
abstract: hj_partition-abstract

# Targets by level and stage
stage_results := synth:synth.v floorplan:1_floorplan.odb pdn:2_pdn.odb scan_swap:3_scan_swap.odb \
  place_global:4_place_global.odb scan_stitch:5_scan_stitch.odb place_detail:6_place_detail.odb cts:7_cts.odb \
  route_global:8_route_global.odb route_detail:9_route.odb eco:10_eco.odb finish:final.def
$(foreach level,$(LEVELS),$(foreach pair,$(stage_results),\
  $(eval .PHONY: $(level)-$(word 1,$(subst :, ,$(pair))))\
  $(eval $(level)-$(word 1,$(subst :, ,$(pair))): build/$(level)/$(word 2,$(subst :, ,$(pair))))))
$(foreach pair,$(stage_results),$(eval $(word 1,$(subst :, ,$(pair))): \
  $(addsuffix -$(word 1,$(subst :, ,$(pair))),$(LEVELS))))

.PHONY: hj_partition-views
hj_partition-views: $(partition_views)
views: hj_partition-views

# Checks
# Constraints on the synthesized netlist, in every mode. The top is read with the partition's laid-out view as
# it stands, or else with one written from the partition's synthesized netlist.
build/hj_partition/synth_ss.lib: build/hj_partition/synth.v
	DESIGN=hj_partition NETLIST=$< VIEW=$@ LIB_DIR=$(LIB_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  sta -no_init -no_splash -exit scripts/timing_view.tcl > build/hj_partition/synth_view.log 2>&1

check_view = $(if $(filter hj_engine,$(1)),$(or $(wildcard $(view_dir)/hj_partition_slow.lib),build/hj_partition/synth_ss.lib))
check_corners = $(if $(filter build/hj_partition/synth_ss.lib,$(call check_view,$(1))),1,3)

.PHONY: $(addsuffix -check-sdc,$(LEVELS))
hj_partition-check-sdc: build/hj_partition/synth.v
hj_engine-check-sdc: build/hj_engine/synth.v $(if $(wildcard $(view_dir)/hj_partition_slow.lib),,build/hj_partition/synth_ss.lib)
$(addsuffix -check-sdc,$(LEVELS)): %-check-sdc: | $(LIB_STAMP)
	for mode in $(MODES); do \
	  DESIGN=$* NETLIST=build/$*/synth.v SIGNOFF_MODE=$$mode UNSTITCHED=1 BLOCK_LIBS="$(call check_view,$*)" \
	  PARTITION_CORNERS=$(call check_corners,$*) \
	  ENDPOINTS=build/$*/untimed_$$mode.txt LIB_DIR=$(LIB_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  sta -no_init -no_splash -exit scripts/check_sdc.tcl > build/$*/check_sdc_$$mode.log 2>&1; \
	  status=$$?; tail -n 1 build/$*/check_sdc_$$mode.log; \
	  if [ $$status -ne 0 ]; then grep -v '^Warning 1212' build/$*/check_sdc_$$mode.log | tail -n 20; exit 1; fi; \
	done
	@# An endpoint may stand untimed in one mode, as the streams do in shift, but not in every mode.
	@untimed=$$(cat $(foreach mode,$(MODES),build/$*/untimed_$(mode).txt) | sort | uniq -c | \
	  awk '$$1 == $(words $(MODES)) {print $$2}'); \
	if [ -n "$$untimed" ]; then echo "endpoints untimed in every mode:"; echo "$$untimed" | head -n 20; exit 1; fi
check-sdc: $(addsuffix -check-sdc,$(LEVELS))

# Equivalence of a level's netlist with its RTL, in the build folder's real path
liberty_ss = $(sort $(wildcard $(realpath $(LIB_DIR))/asap7sc7p5t_*_LVT_SS_nldm_*.lib \
  $(realpath $(LIB_DIR))/asap7sc7p5t_*_RVT_SS_nldm_*.lib)) \
  $(addprefix $(realpath $(PLATFORM_DIR))/lib/NLDM/,$(addsuffix .lib,fakeram_256x128 fakeram_256x64 \
  fakeregfile_128x64 fakeregfile_64x64))

.PHONY: hj_partition-equivalence hj_partition-equivalence-placed hj_engine-equivalence
hj_partition-equivalence: build/hj_partition/synth.v
	$(call equivalence,hj_partition,$<,$(call rtl_files,hj_partition),$(liberty_ss),$(realpath build)/hj_partition/equivalence,build/hj_partition/synth_stages)

build/%/4_place_global.v: build/%/4_place_global.odb
	$(call checkpoint_netlist,$<,$@) > build/$*/checkpoint_netlist.log 2>&1

hj_partition-equivalence-placed: build/hj_partition/4_place_global.v
	$(call equivalence,hj_partition,$<,$(call rtl_files,hj_partition),$(liberty_ss),$(realpath build)/hj_partition/equivalence_placed,build/hj_partition/synth_stages)

# The top reads the partition as synthesis did: from its slow view where there is one, else as a black box.
# Either way the four partitions are compared at their pins.
engine_view = $(call block_slow_view,hj_engine)
engine_sources = $(if $(engine_view),$(filter-out rtl/hj_partition.sv,$(call rtl_files,hj_engine)),$(call rtl_files,hj_engine))

hj_engine-equivalence: build/hj_engine/synth.v
	$(call equivalence,hj_engine,$<,$(engine_sources),$(liberty_ss) $(realpath $(engine_view)),$(realpath build)/hj_engine/equivalence,build/hj_engine/synth_stages,$(if $(engine_view),,hj_partition))

equivalence: hj_partition-equivalence hj_engine-equivalence

# Constraints and taps before routing: the partition placed and stitched, so that the exceptions on its scan
# outputs have paths to match, and the synthesized top
.PHONY: hj_partition-early hj_engine-early
hj_partition-early: build/hj_partition/5_scan_stitch.odb
	signoff run -j $(NUM_CORES) signoff/hj_partition.toml --early build/hj_partition/5_scan_stitch.def
hj_engine-early: build/hj_engine/synth.v
	signoff run -j $(NUM_CORES) signoff/hj_engine.toml --early $<
early: hj_partition-early hj_engine-early

# RTL lint of each level, with the macros' simulation models and the kit's model of its clock gate
.PHONY: $(addsuffix -lint,$(LEVELS))
$(addsuffix -lint,$(LEVELS)): %-lint:
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module $* scripts/lint.vlt $(call rtl_files,$*) \
	  $(wildcard models/*.v) -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
lint: $(addsuffix -lint,$(LEVELS))

check: lint check-sdc equivalence

# The sign-off command's function checks: the bench on the RTL, its coverage and its mutants
.PHONY: function
function:
	signoff run -j $(NUM_CORES) signoff/hj_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# Own checks of the floorplan and scan targets and of the cell, hold-buffer and channel targets, on a level's final
# layout as it is handed over (make signoff), and on its placed layout for CI
.PHONY: $(addsuffix -floorplan-check,$(LEVELS)) $(addsuffix -targets,$(LEVELS))
$(addsuffix -floorplan-check,$(LEVELS)): %-floorplan-check: build/%/final.def
	$(call level_env,$*) CHECK_DEF=$< CHECK_CHAINS=build/$*/scan_chains.txt openroad -exit -no_init scripts/check_floorplan.tcl
$(addsuffix -targets,$(LEVELS)): %-targets: build/%/final.def
	scripts/check_targets.sh $<

.PHONY: $(addsuffix -placed-floorplan-check,$(LEVELS)) $(addsuffix -placed-targets,$(LEVELS))
$(addsuffix -placed-floorplan-check,$(LEVELS)): %-placed-floorplan-check: build/%/6_place_detail.odb
	$(call level_env,$*) CHECK_DEF=build/$*/6_place_detail.def CHECK_CHAINS=build/$*/scan_chains.txt \
	  openroad -exit -no_init scripts/check_floorplan.tcl
$(addsuffix -placed-targets,$(LEVELS)): %-placed-targets: build/%/6_place_detail.odb
	scripts/check_targets.sh build/$*/6_place_detail.def

# Flat timing of the routed top with its partitions, every mode at SS and FF, with the clk skew across both levels,
# on the netlists and parasitics of both levels' last whole sign-off runs. FLAT_TOP names the top's run
# (hj_engine_eco1 for the ECO).
FLAT_TOP ?= hj_engine
.PHONY: flat-timing
flat-timing: | $(LIB_STAMP)
	@failed=0; \
	for mode in $(MODES); do for corner in SS FF; do \
	  SIGNOFF_MODE=$$mode CORNER=$$corner LIB_DIR=$(LIB_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  TOP_NETLIST=build/signoff/$(FLAT_TOP)/layout/final.v TOP_SPEF=build/signoff/$(FLAT_TOP)/parasitics/$$corner.spef \
	  PARTITION_NETLIST=build/signoff/hj_partition/layout/final.v \
	  PARTITION_SPEF=build/signoff/hj_partition/parasitics/$$corner.spef \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl > build/$(FLAT_TOP)/flat_$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep -E '^flat ' build/$(FLAT_TOP)/flat_$${mode}_$$corner.log || { echo "flat $$mode $$corner: FAIL, no result"; failed=1; }; \
	done; done; \
	exit $$failed

# The ECO's last timing of each level against its last whole sign-off run, setup and hold by mode and corner
.PHONY: timing-correlation
timing-correlation:
	@for level in $(LEVELS); do \
	  echo "$$level"; \
	  python3 scripts/timing_correlation.py build/$$level/10_eco.rpt build/signoff/$$level/report.json || exit 1; \
	done

# Static drop at the design point, on the power table of each level's last whole sign-off run
.PHONY: ir-design-point $(addprefix ir-design-point-,$(LEVELS))
ir-design-point: $(addprefix ir-design-point-,$(LEVELS))
$(addprefix ir-design-point-,$(LEVELS)): ir-design-point-%: build/%/10_eco.odb | $(LIB_STAMP)
	$(call level_env,$*) $(LAYOUT) scripts/ir_design_point.tcl 2>&1 | tee build/$*/ir_design_point.log; \
	  exit $${PIPESTATUS[0]}

# The top's bump feed points for the sign-off drop analysis, from its final database (committed)
.PHONY: bump-sources
bump-sources: build/hj_engine/10_eco.odb | $(LIB_STAMP)
	$(call level_env,hj_engine) DB=$< BUMPS_TOML=signoff/hj_engine.bumps.toml $(LAYOUT) scripts/bump_sources.tcl

# Whole sign-off: both levels and the ECO to GDS, the sign-off command on each, then the project's own checks.
# The partition and its views are made first, so that the top's and the ECO's synthesis read the partition's
# slow view. SIGNOFF_ARGS passes options to the sign-off
# command: --release for the release run, --record to renew runs/signoff.csv. SIGNOFF_THREADS sets its thread
# count alone, since synthesis also reads NUM_CORES.
SIGNOFF_ARGS ?=
SIGNOFF_THREADS ?= $(NUM_CORES)
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory build/hj_partition/final.def hj_partition-views
	$(MAKE) --no-print-directory build/hj_engine/final.def $(ECO1_DIR)/final.def
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) signoff/hj_partition.toml
	@# The top and the ECO each read the partition's run alone, so they run side by side.
	@mkdir -p build/signoff
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) signoff/hj_engine.toml > build/signoff/hj_engine.log 2>&1 & \
	  top=$$!; \
	  signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) signoff/$(ECO1).toml > build/signoff/$(ECO1).log 2>&1; \
	  eco=$$?; wait $$top; top_status=$$?; \
	  tail -n 2 build/signoff/hj_engine.log build/signoff/$(ECO1).log; \
	  [ $$top_status -eq 0 ] && [ $$eco -eq 0 ]
	$(MAKE) --no-print-directory flat-timing ir-design-point scan-shift reset-x $(addsuffix -targets,$(LEVELS)) \
	  $(addsuffix -floorplan-check,$(LEVELS)) timing-correlation
	$(MAKE) --no-print-directory $(ECO1)-checks

versions:
	@$(TOOL_VERSIONS)

# The test document's BIST steps against the bench's sequence
.PHONY: test-doc
test-doc:
	python3 scripts/bist_steps.py --check doc/test.rst

CI_CHECKS += lint test-doc check-sdc function hj_partition-equivalence hj_partition-place_global \
  hj_partition-equivalence-placed early hj_engine-equivalence hj_partition-placed-floorplan-check \
  hj_partition-placed-targets reset-x \
  hj_engine_eco1-lint hj_engine_eco1-ci-function hj_engine_eco1-equivalence
ci test:
	scripts/run_checks.sh $(CI_CHECKS)

clean:
	rm -rf build/hj_partition build/hj_engine build/ci

# Functional ECO 1 on the released top
include eco/eco1.mk

# Hand-off views of both levels and the ECO (make handoff)
include scripts/handoff.mk
