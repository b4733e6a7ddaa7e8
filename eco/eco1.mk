# Functional ECO 1 on the released top: the MISSES counter at 0x058, added to the routed database of hj_engine

ECO1 := hj_engine_eco1
ECO1_DIR := build/$(ECO1)
ECO1_SOURCES := $(ECO1_DIR)/src
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

.PHONY: $(ECO1)-sources $(ECO1)-lint $(ECO1)-function $(ECO1)-ci-function

# Patched copies of the frozen RTL and bench
$(ECO1_DIR)/src.hash: FORCE
	$(call stamp,eco/eco1.mk $(ECO1_PATCHES) $(sort $(wildcard rtl/*.sv tb/* constraints/*.sdc)) designs/hj_engine.json,sources)

$(ECO1_SOURCES)/.patched: $(ECO1_DIR)/src.hash
	rm -rf $(ECO1_SOURCES)
	mkdir -p $(ECO1_SOURCES)
	cp -r rtl tb constraints $(ECO1_SOURCES)/
	mkdir -p $(ECO1_SOURCES)/designs
	cp designs/hj_engine.json $(ECO1_SOURCES)/designs/
	ln -s $(abspath tools) $(ECO1_SOURCES)/tools
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SOURCES) < $$patch || exit 1; done
	touch $@

$(ECO1)-sources: $(ECO1_SOURCES)/.patched

$(ECO1)-lint: $(ECO1_SOURCES)/.patched
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module hj_engine scripts/lint.vlt \
	  $(call rtl_files,$(ECO1)) $(wildcard models/*.v) \
	  -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The sign-off command's function checks on the patched RTL and bench, all of them and those that CI runs
$(ECO1)-function: $(ECO1_SOURCES)/.patched
	signoff run -j $(NUM_CORES) signoff/$(ECO1).toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/$(ECO1)-function

$(ECO1)-ci-function: $(ECO1_SOURCES)/.patched
	signoff run -j $(NUM_CORES) signoff/$(ECO1).toml --only lock,design,bench --out build/signoff/$(ECO1)-ci

# Synthesis of the patched RTL: the released synthesis script, run unchanged in the patched copy, whose design
# description and constraints are the released ones. The partition comes from its slow view where there is one,
# as for the released top. Its netlist is the reference of the ECO's equivalence checks, and the source of the
# new registers' logic.
$(ECO1_DIR)/synth.hash: $(ECO1_SOURCES)/.patched FORCE
	$(call stamp,tools/synth.tcl $(call rtl_files,$(ECO1)) $(call block_slow_view,hj_engine),$(SIGNOFF_MODE))

$(ECO1_DIR)/synth.v: $(ECO1_DIR)/synth.hash | $(LIB_STAMP)
	cd $(ECO1_SOURCES) && DESIGN=hj_engine BUILD_DIR=$(abspath $(ECO1_DIR)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  LIB_DIR=$(abspath $(LIB_DIR)) SDC_FILES=constraints/hj_engine.sdc SIGNOFF_MODE=$(SIGNOFF_MODE) \
	  NUM_CORES=$(NUM_CORES) BLOCK_LIBS="$(abspath $(call block_slow_view,hj_engine))" \
	  $(SYNTHESIZE) 2>&1 | tee $(abspath $(ECO1_DIR))/synth.log
	cat $(ECO1_DIR)/synth/cells.txt

.PHONY: $(ECO1)-synth
$(ECO1)-synth: $(ECO1_DIR)/synth.v

# Layout: the released top's routed database and chain list are the start. eco/insert.tcl adds the new cells
# and routes them globally; the released detailed route, ECO and finish scripts then run unchanged on the result.
ECO1_START_DB := build/hj_engine/10_eco.odb
ECO1_START_CHAINS := build/hj_engine/scan_chains.txt
eco1_env = $(call level_env,$(ECO1))

# The views come ahead of the patched RTL's synthesis, which then reads the partition's slow view.
$(ECO1_DIR)/eco1_cones.txt: eco/cones.py $(partition_views) $(ECO1_DIR)/synth.v build/hj_engine/synth.v | $(LIB_STAMP)
	python3 eco/cones.py --old build/hj_engine/synth.v --new $(ECO1_DIR)/synth.v --lib-dir $(LIB_DIR) \
	  --only '^u_return\.evt_miss' --out $@

build/hj_engine/8_route_global_congestion.rpt: build/hj_engine/8_route_global.odb ;

$(ECO1_DIR)/8_route_global.odb.hash: $(ECO1_DIR)/eco1_cones.txt $(ECO1_START_DB) $(ECO1_START_CHAINS) \
  build/hj_engine/8_route_global_congestion.rpt $(partition_views) FORCE
	$(call stamp,$(filter-out FORCE,$^) eco/insert.tcl $(call flow_shared,hj_engine) $(call sdc_files,hj_engine),\
	  $(SIGNOFF_MODE))

$(ECO1_DIR)/8_route_global.odb: $(ECO1_DIR)/8_route_global.odb.hash | $(LIB_STAMP)
	$(eco1_env) START_DB=$(ECO1_START_DB) START_CHAINS=$(ECO1_START_CHAINS) $(LAYOUT) eco/insert.tcl 2>&1 | \
	  tee $(ECO1_DIR)/insert.log

# $(call eco1_stage,STAGE,RESULT,PREVIOUS RESULT)
define eco1_stage
$(ECO1_DIR)/$(2).hash: $(ECO1_DIR)/$(3) $(partition_views) FORCE
	$$(call stamp,$$< flow/$(1).tcl $$(call flow_shared,hj_engine) $$(call sdc_files,hj_engine) $(partition_views),\
	  $$(SIGNOFF_MODE))

$(ECO1_DIR)/$(2): $(ECO1_DIR)/$(2).hash | $$(LIB_STAMP)
	$$(eco1_env) $$(LAYOUT) flow/$(1).tcl 2>&1 | tee $(ECO1_DIR)/$(1).log
endef
$(eval $(call eco1_stage,route_detail,9_route.odb,8_route_global.odb))
$(eval $(call eco1_stage,eco,10_eco.odb,9_route.odb))
$(eval $(call eco1_stage,finish,final.def,10_eco.odb))
$(ECO1_DIR)/final.def.hash: build/hj_partition/final.def

.PHONY: $(ECO1) $(ECO1)-insert $(ECO1)-route_detail $(ECO1)-eco
$(ECO1): $(ECO1_DIR)/final.def
$(ECO1)-insert: $(ECO1_DIR)/8_route_global.odb
$(ECO1)-route_detail: $(ECO1_DIR)/9_route.odb
$(ECO1)-eco: $(ECO1_DIR)/10_eco.odb

# Own checks on the ECO'd top, as on the released one
ECO1_CHECKS := build/checks/$(ECO1)
ECO1_CHAINS := build/handoff/$(ECO1)/chains
eco1_chain_vars = CHAIN_DIR=$(ECO1_CHAINS) CHAIN_TOP_NETLIST=$(ECO1_DIR)/final.v CHAIN_TOP_LIST=$(ECO1_DIR)/scan_chains.txt

.PHONY: $(ECO1)-chains $(ECO1)-flat-timing $(ECO1)-ir-design-point $(ECO1)-scan-shift $(ECO1)-reset-x \
  $(ECO1)-targets $(ECO1)-floorplan-check $(ECO1)-timing-correlation $(ECO1)-checks
$(ECO1)-chains: $(ECO1_DIR)/final.def
	$(MAKE) --no-print-directory chains $(eco1_chain_vars)

$(ECO1)-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP=$(ECO1)

$(ECO1)-ir-design-point: $(ECO1_DIR)/10_eco.odb | $(LIB_STAMP)
	$(eco1_env) POWER_TSV=build/signoff/$(ECO1)/power/instances.tsv $(LAYOUT) scripts/ir_design_point.tcl 2>&1 | \
	  tee $(ECO1_DIR)/ir_design_point.log; exit $${PIPESTATUS[0]}

$(ECO1)-scan-shift: $(ECO1)-chains
	$(MAKE) --no-print-directory scan-shift $(eco1_chain_vars) SCAN_TOP_DB=$(ECO1_DIR)/10_eco.odb \
	  SCAN_CHAIN_FILE=$(ECO1_CHAINS)/hj_engine.chains CHECK_BUILD=$(ECO1_CHECKS)

$(ECO1)-reset-x: $(ECO1_SOURCES)/.patched
	$(MAKE) --no-print-directory reset-x RESET_X_RTL="$(call rtl_files,$(ECO1))" CHECK_BUILD=$(ECO1_CHECKS)

$(ECO1)-targets: $(ECO1_DIR)/final.def
	scripts/check_targets.sh $<

$(ECO1)-floorplan-check: $(ECO1_DIR)/final.def
	$(call level_env,hj_engine) CHECK_DEF=$< CHECK_CHAINS=$(ECO1_DIR)/scan_chains.txt \
	  openroad -exit -no_init scripts/check_floorplan.tcl

$(ECO1)-timing-correlation:
	python3 scripts/timing_correlation.py $(ECO1_DIR)/10_eco.rpt build/signoff/$(ECO1)/report.json

$(ECO1)-checks: $(ECO1)-flat-timing $(ECO1)-ir-design-point $(ECO1)-scan-shift $(ECO1)-reset-x $(ECO1)-targets \
  $(ECO1)-floorplan-check $(ECO1)-timing-correlation

# The patched RTL's synthesis proved equal to the patched RTL, as the released top's is (make hj_engine-equivalence)
eco1_sources = $(if $(engine_view),$(filter-out %/hj_partition.sv,$(call rtl_files,$(ECO1))),$(call rtl_files,$(ECO1)))

.PHONY: $(ECO1)-equivalence
$(ECO1)-equivalence: $(ECO1_DIR)/synth.v
	$(call equivalence,hj_engine,$<,$(eco1_sources),$(liberty_ss) $(realpath $(engine_view)),$(realpath build)/$(ECO1)/equivalence,$(ECO1_DIR)/synth_stages,$(if $(engine_view),,hj_partition))

# Pictures of the new cells, the whole top and the counter's region (runs/hj_engine_eco1_*.png)
.PHONY: $(ECO1)-picture
$(ECO1)-picture: $(ECO1_DIR)/final.def
	$(eco1_env) PICTURE_DEF=$< PICTURE_PNG=$(ECO1_DIR)/eco1.png PICTURE_BOXES=$(ECO1_DIR)/eco1_boxes.txt \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit eco/picture.tcl
