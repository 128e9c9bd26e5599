# Sokolov-DLL build

FLOW_DIR ?= build/flow
SIGNOFF_DIR ?= build/signoff_ci
THREADS ?= 6
# Every stage that changes the layout runs at this count, so that a rebuild repeats exactly
override FLOW_THREADS := 4
MAX_STARTS ?= 2
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CONFIG := signoff/sokolov_dll.toml

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SDC_FILES := $(wildcard constraints/*.sdc)

.PHONY: all synth units floorplan place cts route eco final views signoff timing final-timing equivalence early check-floorplan lock-bench ci clean picture

all: place

$(FLOW_DIR):
	mkdir -p $@

synth: $(FLOW_DIR)/1_synth.v

units: $(FLOW_DIR)/units_$(MAX_STARTS).txt

floorplan: $(FLOW_DIR)/2_floorplan.odb

place: $(FLOW_DIR)/3_place.odb

cts: $(FLOW_DIR)/4_cts.odb

route: $(FLOW_DIR)/5_route.odb

eco: $(FLOW_DIR)/5_eco.odb

final: $(FLOW_DIR)/6_final.odb

# Hand-off views: GDS, abstract, timing views and parasitics of three corners, scan-inserted netlist,
# constraints of the three modes, pin orders and scan chains
views: $(addprefix $(FLOW_DIR)/views/sokolov_dll,.gds .lef .v $(foreach corner,slow typical fast,_$(corner).lib _$(corner).spef) \
  _func.sdc _shift.sdc _capture.sdc) $(addprefix $(FLOW_DIR)/views/,pins_phy.csv pins_fabric.csv pins_test.csv scan_chains.csv)

timing: $(FLOW_DIR)/timing_func.txt $(FLOW_DIR)/timing_capture.txt

final-timing: $(foreach mode,func shift capture,$(foreach corner,slow fast,$(FLOW_DIR)/final_timing_$(mode)_$(corner).txt))

equivalence: $(FLOW_DIR)/equivalence.pass

early: $(FLOW_DIR)/3_place.def
	signoff run $(CONFIG) -j $(THREADS) --early $(FLOW_DIR)/3_place.def

check-floorplan: $(FLOW_DIR)/3_place.def
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/3_place.def --floorplan-def $(FLOW_DIR)/2_floorplan.def --settings flow/settings.tcl

lock-bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)

# What CI runs on every landing; mutants run since the bench passes. The equivalence check and the early sign-off
# run side by side, since together they take most of the time.
ci:
	@test -n "$(RTL_FILES)" || (echo "ci: design.json lists no RTL files"; exit 1)
	$(MAKE) lock-bench
	$(MAKE) unit-tests
	$(MAKE) place
	$(MAKE) timing
	$(MAKE) check-floorplan
	$(MAKE) -j2 equivalence early

# Whole sign-off of the routed block, then the project's own checks. Each
# runs even if the other fails, and the target fails if either does.
# SIGNOFF_ARGS adds options to the run, such as --record to renew runs/signoff.csv
SIGNOFF_THREADS ?= 4
SIGNOFF_ARGS ?=
signoff: views
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# Rate bench, outside sign-off and CI: one run per figure at each MAX_STARTS.
# A run gives "<run name>:<traffic>:<cycles from an UpdateFC's END on pipe_tx to the partner's first use of it>:<target>",
# with the target in dwords per lclk cycle and given to one decimal.
RATES_BUILD ?= build/rates
RATES_THREADS ?= 2
RATES_STARTS ?= 2 3
RATES_RUNS ?= tx_reads:reads:16:8.0 rx_two_classes:two_classes:16:8.0 rx_three_classes:three_classes:16:8.0 \
  rx_two_classes_fast:two_classes:10:8.0 rx_posted_writes:posted_writes:16:8.0
RATES_BENCH := $(wildcard tb/macros/*.v) tests/bench/sokolov_dll_rates_tb.sv
RATES_CELLS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v)

.PHONY: rates

$(RATES_BUILD)/starts%/rates: $(RTL_FILES) $(RATES_BENCH)
	@mkdir -p $(@D)
	@echo "rates: building the bench at MAX_STARTS $*"
	@verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-UNOPTFLAT --top-module sokolov_dll_rates_tb -GMAX_STARTS=$* \
	  --Mdir $(@D) -j $(RATES_THREADS) -o rates $(RTL_FILES) $(addprefix -v ,$(RATES_CELLS)) $(RATES_BENCH) \
	  > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

# A MISS is printed but does not fail the target, because each miss is listed
# with its figure in the pending list. The target fails only when a run
# crashes, hangs, reports a bench error or ends without a figure and a
# verdict that agree.
rates: $(foreach starts,$(RATES_STARTS),$(RATES_BUILD)/starts$(starts)/rates)
	@mkdir -p $(RATES_BUILD)/logs
	@failed=0; \
	for starts in $(RATES_STARTS); do \
	  for run in $(RATES_RUNS); do \
	    set -- $$(echo $$run | tr ':' ' '); \
	    figure=$$1_starts$$starts; \
	    log=$(RATES_BUILD)/logs/$$figure.log; \
	    echo "rates: running $$figure"; \
	    timeout 300 $(RATES_BUILD)/starts$$starts/rates +figure=$$figure +traffic=$$2 +fc_delay=$$3 +target=$$4 > $$log 2>&1; \
	    status=$$?; \
	    grep -e '^FIGURE ' -e '^RATES ' $$log | sed 's/^/  /'; \
	    value=$$(sed -n "s/^FIGURE $${figure}_dwords_per_cycle \([0-9][0-9.]*\)$$/\1/p" $$log); \
	    last=$$(grep -m1 '^RATES ERROR' $$log || grep -v -e '^- ' -e '^$$' $$log | tail -1); \
	    verdict=$$(awk -v value="$$value" -v target=$$4 'BEGIN { print (value + 0 >= target - 0.05) ? "PASS" : "MISS" }'); \
	    if [ $$status -eq 0 ] && [ -n "$$value" ] \
	       && [ "$$last" = "RATES $$verdict $${figure}_dwords_per_cycle target $$4 measured $$value" ]; then \
	      echo "rates: $$figure $$verdict, target $$4, measured $$value dwords per cycle"; \
	    else \
	      echo "rates: $$figure FAILED (exit $$status): $$last"; failed=1; \
	    fi; \
	  done; \
	done; \
	test $$failed -eq 0

clean:
	rm -rf $(FLOW_DIR) $(SIGNOFF_DIR)

include tools/flow.mk
-include model/model.mk
-include tools/sim.mk
-include tools/unit.mk
-include tools/bench.mk
-include scripts/checks.mk
-include scripts/clock_budget.mk
-include tools/checks.mk

# Picture of the placed layout
$(FLOW_DIR)/3_place.png: $(FLOW_DIR)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || (tail -20 $(FLOW_DIR)/picture.log; exit 1)

# Picture of the routed layout
$(FLOW_DIR)/6_final.png: $(FLOW_DIR)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_KIND=routed PICTURE_DEF=$< PICTURE_PNG=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture_final.log 2>&1 || (tail -20 $(FLOW_DIR)/picture_final.log; exit 1)

# Picture of the routed layout with its clock nets alone
$(FLOW_DIR)/6_final_clock.png: $(FLOW_DIR)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_KIND=clock PICTURE_DEF=$< PICTURE_PNG=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture_clock.log 2>&1 || (tail -20 $(FLOW_DIR)/picture_clock.log; exit 1)

picture: $(FLOW_DIR)/3_place.png $(FLOW_DIR)/6_final.png $(FLOW_DIR)/6_final_clock.png
