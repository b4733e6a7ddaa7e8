# Command lines of the team's tools, included by the Makefile

# Synthesis of one level, with DESIGN, BUILD_DIR, LIB_DIR, PLATFORM_DIR, NUM_CORES and BLOCK_LIBS in the
# environment
SYNTHESIZE = gatesyn tools/synth.tcl

# Runs one layout script: $(LAYOUT) flow/STAGE.tcl
LAYOUT = LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -exit

# Writes a checkpoint's netlist: $(call checkpoint_netlist,CHECKPOINT,NETLIST)
checkpoint_netlist = CHECKPOINT=$(1) NETLIST=$(2) laypnr -exit scripts/checkpoint_netlist.tcl

# Equivalence of a netlist with the RTL, run in FOLDER, which must be a real path: the checker refuses paths
# through symbolic links and inputs in its own folder. The scan outputs are left out of both sides, because
# layout rewires them; scan_en is held at 0, which makes the scan flops plain ones. BOXES names modules that
# synthesis took as black boxes without a library view. A top with a job file of its own in tools/eqcheck
# (TOP.yaml) takes that one instead of job.yaml.
# $(call equivalence,TOP,NETLIST,SOURCES,LIBERTY,FOLDER,STAGES[,BOXES])
define equivalence
	rm -rf $(5)
	mkdir -p $(5)/in
	gatesyn ref --top $(1) $(addprefix --lib ,$(4)) $(addprefix --blackbox ,$(7)) --remove-port scan_out \
	  --findings $(5)/in/ref.findings -o $(5)/in/ref.v $(3) > $(5)/ref.log 2>&1
	python3 tools/eqcheck/drop_outputs.py $(2) $(5)/in/net.v $(1) scan_out
	cp -r $(6) $(5)/in/stages
	sed -e 's|@TOP@|$(1)|g' -e "s|@LIBERTY@|$(foreach lib,$(4),'$(lib)',)|" -e 's|,\]|]|' \
	  -e 's|@THREADS@|$(NUM_CORES)|' -e 's|@BUDGET@|$(EQUIVALENCE_BUDGET)|' \
	  $(firstword $(wildcard tools/eqcheck/$(1).yaml) tools/eqcheck/job.yaml) > $(5)/job.yaml
	cd $(5) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -n 3 run.log; exit $$status
endef
EQUIVALENCE_BUDGET = 1800

# Versions of the four tools
TOOL_VERSIONS = gatesyn --version && laypnr -version && poppy --version && eqcheck --version
