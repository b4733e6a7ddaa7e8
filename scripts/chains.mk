# Scan chain definitions of both levels for the hand-off, written to build/handoff/chains (make chains)

ifndef chain_definitions

FLOW_HOME ?= /opt/orfs/flow
CHAIN_DIR ?= build/handoff/chains
CHAIN_TOP_NETLIST ?= build/hj_engine/final.v
CHAIN_PARTITION_NETLIST ?= build/hj_partition/final.v
CHAIN_TOP_LIST ?= build/hj_engine/scan_chains.txt
CHAIN_PARTITION_LIST ?= build/hj_partition/scan_chains.txt
chain_definitions := $(CHAIN_DIR)/hj_partition.chains $(CHAIN_DIR)/hj_engine.chains

.PHONY: chains
chains: $(chain_definitions)

# The netlists and lists are plain files here, so that asking for the definitions never starts a layout stage.
$(chain_definitions) &: scripts/chain_definitions.py $(CHAIN_TOP_NETLIST) $(CHAIN_PARTITION_NETLIST) \
  $(CHAIN_TOP_LIST) $(CHAIN_PARTITION_LIST)
	python3 scripts/chain_definitions.py --top-netlist $(CHAIN_TOP_NETLIST) --top-chains $(CHAIN_TOP_LIST) \
	  --partition-netlist $(CHAIN_PARTITION_NETLIST) --partition-chains $(CHAIN_PARTITION_LIST) \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --out $(CHAIN_DIR)

endif
