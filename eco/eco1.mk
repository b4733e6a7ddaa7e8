# Functional ECO 1 on the released top: the MISSES counter at 0x058, added to the routed database of hj_engine

ECO1 := hj_engine_eco1
ECO1_DIR := build/$(ECO1)
ECO1_SOURCES := $(ECO1_DIR)/src
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

.PHONY: $(ECO1)-sources $(ECO1)-lint $(ECO1)-function

# Patched copies of the frozen RTL and bench
$(ECO1_DIR)/src.hash: FORCE
	$(call stamp,$(ECO1_PATCHES) $(sort $(wildcard rtl/*.sv tb/*)),sources)

$(ECO1_SOURCES)/.patched: $(ECO1_DIR)/src.hash
	rm -rf $(ECO1_SOURCES)
	mkdir -p $(ECO1_SOURCES)
	cp -r rtl tb $(ECO1_SOURCES)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SOURCES) < $$patch || exit 1; done
	touch $@

$(ECO1)-sources: $(ECO1_SOURCES)/.patched

$(ECO1)-lint: $(ECO1_SOURCES)/.patched
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module hj_engine scripts/lint.vlt \
	  $(call rtl_files,$(ECO1)) $(wildcard models/*.v) \
	  -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The sign-off command's function checks on the patched RTL and bench
$(ECO1)-function: $(ECO1_SOURCES)/.patched
	signoff run -j $(NUM_CORES) signoff/$(ECO1).toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/$(ECO1)-function
