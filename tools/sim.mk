# Testbench runs in Poppy, included by the top Makefile and run from the repository root

POPPY ?= poppy
SIM_BUILD ?= build/bench
SIM_THREADS ?= 2
BENCH_PERIOD_NS ?= 1.0

# The RTL instantiates the kit's clock gate, whose model is read from the kit at run time.
BENCH_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

BENCH_RTL = rtl/hj_pkg.sv $(filter-out rtl/hj_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_FILES = $(BENCH_RTL) $(sort $(wildcard models/*.v)) tb/hj_ref_model.sv tb/hj_engine_tb.sv

BENCH_RUNS = workload latency multimatch residual full_buckets backpressure apb resets bist bist_fault bist_saturate tap_toggle

# plusargs of each run, the same as the sign-off configuration's
bench_args_workload = +test=workload +seed=1
bench_args_latency = +test=latency +seed=2
bench_args_multimatch = +test=multimatch +seed=3
bench_args_residual = +test=residual +seed=4
bench_args_full_buckets = +test=full_buckets +seed=5
bench_args_backpressure = +test=backpressure +seed=6
bench_args_apb = +test=apb +seed=7
bench_args_resets = +test=resets +seed=8
bench_args_bist = +test=bist +seed=9
bench_args_bist_fault = +test=bist_fault +seed=10 +stuck0=u_part1.g_slot[0].u_key_ram,17,5,1 +stuck1=u_part1.g_slot[0].u_payload_ram,17,9,1 +stuck2=g_lane[2].u_ram,5,33,0 +stuck3=u_part0.g_slot[3].u_key_ram,2,68,1
bench_args_bist_saturate = +test=bist_saturate +seed=11 +stuck0=u_key_ram,-1,3,1 +stuck1=u_staging.g_lane[1].u_ram,64,1,1 +stuck2=u_part3.g_slot[0].u_key_ram,0,0,1 +stuck3=u_queue.g_lane[1].u_ram,32,2,0 +tie_top +tie_partitions +saturation_cycle
bench_args_tap_toggle = +test=tap_toggle +seed=12 +stuck0=u_part0.g_slot[0].u_key_ram,3,40,1 +stuck1=u_part0.g_slot[1].u_payload_ram,150,12,0 +stuck2=u_part0.g_slot[1].u_payload_ram,50,10,1

.PHONY: bench bench-one bench-files

bench-files:
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' $(abspath $(BENCH_FILES)) $(BENCH_CELL_MODELS) > $(SIM_BUILD)/bench.f
	@for f in $$(cat $(SIM_BUILD)/bench.f); do test -f "$$f" || { echo "bench: missing $$f"; exit 1; }; done

# A run passes only when the simulator exits 0 and its last line is BENCH PASS.
bench-one: bench-files
	@test -n "$(bench_args_$(TEST))" || { echo "bench: unknown run '$(TEST)', one of: $(BENCH_RUNS)"; exit 2; }
	@$(POPPY) sim -f $(SIM_BUILD)/bench.f --top hj_engine_tb --timescale 1ns/1ps \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_BUILD)/cache \
	  --seed $(word 2,$(subst =, ,$(filter +seed=%,$(bench_args_$(TEST))))) \
	  $(foreach arg,$(bench_args_$(TEST)),'$(arg)') +period_ns=$(BENCH_PERIOD_NS) \
	  > $(SIM_BUILD)/$(TEST).log 2>&1; \
	status=$$?; \
	grep -E '^(FIGURE|CHECK|FAIL)' $(SIM_BUILD)/$(TEST).log; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SIM_BUILD)/$(TEST).log)" = "BENCH PASS" ]; then \
	  echo "bench $(TEST): pass"; \
	else \
	  echo "bench $(TEST): FAIL (exit $$status, see $(SIM_BUILD)/$(TEST).log)"; exit 1; \
	fi

bench: bench-files
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory bench-one TEST=$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench: failed runs:$$failed"; exit 1; fi; \
	echo "bench: all $(words $(BENCH_RUNS)) runs pass"
