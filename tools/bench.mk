# Testbench rules: the simulator (poppy) and Verilator, outside sign-off

FLOW_HOME ?= /opt/orfs/flow
BENCH_BUILD ?= build/bench
BENCH_THREADS ?= 2
BENCH_SEED ?= 1
BENCH_PERIOD_NS ?= 1

# design.json holds the file lists and the runs
BENCH_JSON = python3 -c 'import json, shlex; d = json.load(open("design.json")); print($(1))'
BENCH_RTL := $(shell $(call BENCH_JSON," ".join(d["files"])))
BENCH_TB := $(shell $(call BENCH_JSON," ".join(d["bench"]["files"])))
BENCH_TOP := $(shell $(call BENCH_JSON,d["bench"]["top"]))
BENCH_RUNS := $(shell $(call BENCH_JSON," ".join(shlex.quote(run) for run in d["bench"]["plusargs"])))

# kit cell models for the clock gates and clock muxes
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_CELL_LIBRARIES := \
  $(BENCH_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(BENCH_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(BENCH_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

BENCH_VERILATOR_FLAGS := --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-UNOPTFLAT --top-module $(BENCH_TOP) \
  --Mdir $(BENCH_BUILD)/verilator -j $(BENCH_THREADS) -o bench

.PHONY: bench-verilate bench-sim

# Every run must end in BENCH PASS. A run that crashes, times out or ends
# otherwise fails, and make stops after reporting every run.
bench-verilate:
	@mkdir -p $(BENCH_BUILD)/verilator $(BENCH_BUILD)/logs
	@echo "bench-verilate: building $(BENCH_TOP)"
	@verilator $(BENCH_VERILATOR_FLAGS) $(BENCH_RTL) $(addprefix -v ,$(BENCH_CELL_LIBRARIES)) $(BENCH_TB) \
	  > $(BENCH_BUILD)/verilator/build.log 2>&1 || (tail -20 $(BENCH_BUILD)/verilator/build.log; exit 1)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -c 'a-zA-Z0-9_=\n' '_'); \
	  log=$(BENCH_BUILD)/logs/verilator_$$name.log; \
	  timeout 300 $(BENCH_BUILD)/verilator/bench $$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^SIGNOFF ' -e '^$$' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "bench-verilate: $$run passed"; \
	  else \
	    echo "bench-verilate: $$run FAILED: $$last"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

bench-sim:
	@mkdir -p $(BENCH_BUILD)/poppy $(BENCH_BUILD)/logs
	@printf -- '-v %s\n' $(BENCH_CELL_LIBRARIES) > $(BENCH_BUILD)/poppy/files.f
	@printf '%s\n' $(BENCH_RTL) $(BENCH_TB) >> $(BENCH_BUILD)/poppy/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -c 'a-zA-Z0-9_=\n' '_'); \
	  log=$(BENCH_BUILD)/logs/poppy_$$name.log; \
	  echo "bench-sim: running $$run"; \
	  timeout 900 poppy sim --timescale 1ns/1ps --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
	    --cache $(BENCH_BUILD)/poppy/cache --seed $(BENCH_SEED) -f $(BENCH_BUILD)/poppy/files.f --top $(BENCH_TOP) \
	    $$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v -e '^FIGURE ' -e '^SIGNOFF ' -e '^$$' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "bench-sim: $$run passed"; \
	  else \
	    echo "bench-sim: $$run FAILED (exit $$status): $$last"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
