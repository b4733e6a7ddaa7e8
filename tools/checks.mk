# The project's own simulation checks in Poppy, included by the Makefile or run alone with make -f tools/checks.mk

ifndef checkpoint_netlist
include tools/tools.mk
endif
ifndef chain_definitions
include scripts/chains.mk
endif

FLOW_HOME ?= /opt/orfs/flow
POPPY ?= poppy
CHECK_BUILD ?= build/checks
CHECK_THREADS ?= 2
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES := $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)

.PHONY: scan-shift reset-x

# Scan shift through all 40 chains of the final netlists (SCAN_STAGE=6_place_detail for the placed ones), with the
# ports, lengths and polarities of the hand-off's chain definitions
SCAN_STAGE ?= 10_eco
SCAN_TOP_DB ?= build/hj_engine/$(SCAN_STAGE).odb
SCAN_PARTITION_DB ?= build/hj_partition/$(SCAN_STAGE).odb
SCAN_CHAIN_FILE ?= $(CHAIN_DIR)/hj_engine.chains
SCAN_BUILD := $(CHECK_BUILD)/scan_shift

scan-shift: $(SCAN_CHAIN_FILE)
	@for file in $(SCAN_TOP_DB) $(SCAN_PARTITION_DB) $(SCAN_CHAIN_FILE); do \
	  test -f $$file || { echo "scan-shift: FAIL, no $$file"; exit 1; }; \
	done
	mkdir -p $(SCAN_BUILD)
	$(call checkpoint_netlist,$(SCAN_TOP_DB),$(SCAN_BUILD)/hj_engine.v) > $(SCAN_BUILD)/netlist_hj_engine.log 2>&1
	$(call checkpoint_netlist,$(SCAN_PARTITION_DB),$(SCAN_BUILD)/hj_partition.v) > $(SCAN_BUILD)/netlist_hj_partition.log 2>&1
	@# The kit has Verilog of its RVT cells only; the LVT and SLVT cells share their function.
	for vt in L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CELL_MODEL_FILES) > $(SCAN_BUILD)/cells_$$vt.v; \
	done
	printf '%s\n' $(abspath tests/scan_shift_tb.sv $(SCAN_BUILD)/hj_engine.v $(SCAN_BUILD)/hj_partition.v \
	  $(sort $(wildcard models/*.v))) $(CELL_MODEL_FILES) $(CELL_MODEL_DIR)/empty.v \
	  $(abspath $(SCAN_BUILD)/cells_L.v $(SCAN_BUILD)/cells_SL.v) > $(SCAN_BUILD)/files.f
	$(POPPY) sim -f $(SCAN_BUILD)/files.f --top scan_shift_tb -nospecify +chains=$(abspath $(SCAN_CHAIN_FILE)) \
	  --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(SCAN_BUILD)/cache \
	  > $(SCAN_BUILD)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^(CHAIN|MISMATCH|SCAN)' $(SCAN_BUILD)/sim.log | grep -v 'errors 0$$'; \
	if [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_BUILD)/sim.log; then \
	  echo "scan-shift: pass"; \
	else \
	  echo "scan-shift: FAIL (exit $$status, see $(SCAN_BUILD)/sim.log)"; exit 1; \
	fi

# Four-state run of the RTL: control outputs and the registers behind the ports known after reset
RESET_X_BUILD := $(CHECK_BUILD)/reset_x
RESET_X_RTL ?= rtl/hj_pkg.sv $(filter-out rtl/hj_pkg.sv,$(sort $(wildcard rtl/*.sv)))

reset-x:
	mkdir -p $(RESET_X_BUILD)
	printf '%s\n' $(abspath $(RESET_X_RTL) $(sort $(wildcard models/*.v)) tests/reset_x_tb.sv) \
	  $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(RESET_X_BUILD)/files.f
	$(POPPY) sim -f $(RESET_X_BUILD)/files.f --top reset_x_tb --timescale 1ns/1ps --seed 1 \
	  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(RESET_X_BUILD)/cache \
	  > $(RESET_X_BUILD)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|TAP|rows|RESET)' $(RESET_X_BUILD)/sim.log; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(RESET_X_BUILD)/sim.log)" = "RESET X PASS" ]; then \
	  echo "reset-x: pass"; \
	else \
	  echo "reset-x: FAIL (exit $$status, see $(RESET_X_BUILD)/sim.log)"; exit 1; \
	fi
