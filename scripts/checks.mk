# Project checks beside the sign-off command

FLOW_DIR ?= build/flow
CHECKS_DIR ?= build/checks
CHECK_JOBS ?= 3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FINAL_DEF ?= $(FLOW_DIR)/6_final.def
FINAL_V ?= $(FLOW_DIR)/6_final.v
FLOORPLAN_DEF ?= $(FLOW_DIR)/2_floorplan.def
FLOW_SETTINGS ?= flow/settings.tcl
CHECK_MODES ?= func shift capture
CHECK_CORNERS ?= slow typical fast
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

CHECK_TARGETS := check-outline check-vt-share check-scan check-clock-skew check-clock-slew occ-sim xprop-sim check-xprop-final \
  check-views

.PHONY: checks checks-selftest clock-reports $(filter check-%,$(CHECK_TARGETS))

# Run every check, even after a failure, and fail if any failed
checks:
	@failed=""; \
	for check in $(CHECK_TARGETS); do \
	  echo "checks: $$check"; \
	  $(CHECKS_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL:$$failed"; exit 1; fi; \
	echo "checks: PASS"

# Outline, aspect ratio and starting utilization
check-outline:
	python3 scripts/check_outline.py --def $(FINAL_DEF) --floorplan-def $(FLOORPLAN_DEF) --settings $(FLOW_SETTINGS)

# SLVT share of the standard cells
check-vt-share:
	python3 scripts/check_vt_share.py --netlist $(FINAL_V)

# Hand-off views against each other: the abstract's pins, the layout's pin
# labels, the pin orders, the scan chains, the timing views and the netlist
VIEW_DIR ?= $(FLOW_DIR)/views
VIEW_DOC_DIR ?= doc
VIEW_LEF ?= $(VIEW_DIR)/sokolov_dll.lef
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)

check-views:
	$(VIEWS_PYTHON) scripts/check_views.py --view-dir $(VIEW_DIR) --doc-dir $(VIEW_DOC_DIR) --lef $(VIEW_LEF)

# Scan shift through every chain of a netlist: $(1) netlist, $(2) work folder
define scan_shift
	@test -n "$(CHECKS_SIMULATE)" || (echo "scan: FAIL, no simulator command is set"; exit 1)
	python3 scripts/check_scan_chains.py prepare --netlist $(1) --out $(2)
	@echo "scan: simulating, log in $(2)/sim.log"
	@$(CHECKS_SIMULATE) -f $(2)/files.f --top scan_tb > $(2)/sim.log 2>&1; status=$$?; \
	  grep '^scan:' $(2)/sim.log; \
	  if [ $$status -ne 0 ]; then tail -20 $(2)/sim.log; echo "scan: FAIL, the simulator exited with $$status"; exit 1; fi
	python3 scripts/check_scan_chains.py judge --out $(2) --log $(2)/sim.log
endef

SCAN_DIR ?= $(CHECKS_DIR)/scan

check-scan:
	$(call scan_shift,$(FINAL_V),$(SCAN_DIR))

# Four-state run of the final netlist: no control output unknown after reset
XPROP_FINAL_DIR ?= $(CHECKS_DIR)/xprop

check-xprop-final:
	@test -n "$(CHECKS_SIMULATE)" || (echo "xprop: FAIL, no simulator command is set"; exit 1)
	python3 scripts/check_scan_chains.py models --netlist $(FINAL_V) --out $(XPROP_FINAL_DIR) --bench tests/xprop/dll_xprop_tb.sv
	@echo "xprop: four-state simulation of $(FINAL_V)"
	@$(CHECKS_SIMULATE) -f $(XPROP_FINAL_DIR)/files.f --top tb > $(XPROP_FINAL_DIR)/sim.log 2>&1; status=$$?; \
	  grep -v 'has no time unit' $(XPROP_FINAL_DIR)/sim.log | tail -15; \
	  if [ $$status -ne 0 ] || ! grep -q '^XPROP SIM PASS' $(XPROP_FINAL_DIR)/sim.log; then echo "xprop: FAIL"; exit 1; fi; \
	  echo "xprop: PASS"

# The final DEF's wires, extracted by openroad after reading the DEF as a
# reader of the hand-off views does. It gives the widened trunk wires the
# default width's resistance, where the flow's own extraction from its
# database gives them their drawn width, so the clock checks judge the
# distribution on the wires that the DEF's readers time.
HAND_OFF_SPEF ?= $(CHECKS_DIR)/hand_off.spef

$(HAND_OFF_SPEF): $(FINAL_DEF) scripts/extract_def.tcl $(FLOW_SETTINGS)
	@mkdir -p $(@D)
	@echo "extract: wires of $(FINAL_DEF), log in $@.log"
	@EXTRACT_DEF=$(FINAL_DEF) EXTRACT_SPEF=$@.tmp EXTRACT_SETTINGS=$(FLOW_SETTINGS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -no_splash -exit scripts/extract_def.tcl > $@.log 2>&1 \
	  || (tail -20 $@.log; rm -f $@.tmp; echo "extract: FAIL, the extraction ended in an error"; exit 1)
	@grep -q '^extract: wires' $@.log || (tail -20 $@.log; rm -f $@.tmp; echo "extract: FAIL, the extraction did not finish"; exit 1)
	@mv $@.tmp $@

# One timing session for each mode and corner writes the clock arrivals and slews
CLOCK_DIR ?= $(CHECKS_DIR)/clock
CLOCK_PARASITICS ?= $(HAND_OFF_SPEF)
CLOCK_REPORTS = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CLOCK_DIR)/$(mode)_$(corner).txt))

$(CLOCK_DIR)/%.txt: $(FINAL_DEF) $(filter-out placement,$(CLOCK_PARASITICS)) scripts/check_clock_tree.tcl $(wildcard constraints/*.sdc) $(FLOW_SETTINGS)
	@mkdir -p $(CLOCK_DIR)
	@echo "clock tree: $(word 1,$(subst _, ,$*)) mode at the $(word 2,$(subst _, ,$*)) corner, log in $(CLOCK_DIR)/$*.log"
	@CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) \
	  CHECK_SDC=constraints/$(word 1,$(subst _, ,$*)).sdc CHECK_DEF=$(FINAL_DEF) CHECK_PARASITICS=$(CLOCK_PARASITICS) \
	  CHECK_SETTINGS=$(FLOW_SETTINGS) CHECK_REPORT=$@.tmp PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl > $(CLOCK_DIR)/$*.log 2>&1 \
	  || (grep -v STA-1212 $(CLOCK_DIR)/$*.log | tail -20; rm -f $@.tmp; echo "clock tree: FAIL, session $* ended in an error"; exit 1)
	@mv $@.tmp $@
	@grep '^clock tree:' $(CLOCK_DIR)/$*.log

clock-reports:
	@$(CHECKS_MAKE) -j$(CHECK_JOBS) $(CLOCK_REPORTS)

check-clock-skew: clock-reports
	python3 scripts/check_clock_skew.py --report-dir $(CLOCK_DIR) --modes $(CHECK_MODES) --corners $(CHECK_CORNERS)

check-clock-slew: clock-reports
	python3 scripts/check_clock_slew.py --report-dir $(CLOCK_DIR) --modes $(CHECK_MODES) --corners $(CHECK_CORNERS)

# Bad inputs that each check must catch. A case passes only when its check
# fails with a FAIL line.
SELFTEST_DIR ?= $(CHECKS_DIR)/selftest
SELFTEST_CASES := selftest-scan-cut selftest-scan-enable selftest-outline selftest-vt-share \
  selftest-missing-netlist selftest-clock-skew selftest-clock-controller selftest-clock-outside selftest-clock-slew \
  selftest-xprop-final \
  selftest-views-lanes selftest-views-obstruction

.PHONY: $(SELFTEST_CASES)

checks-selftest:
	@failed=""; \
	for case in $(SELFTEST_CASES); do \
	  $(CHECKS_MAKE) $$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-selftest: FAIL, not caught:$$failed"; exit 1; fi; \
	echo "checks-selftest: PASS, every bad input was caught"

define expect_failure
	@mkdir -p $(SELFTEST_DIR)
	@echo "selftest: $(1)"
	@$(2) > $(SELFTEST_DIR)/$(1).log 2>&1; status=$$?; \
	  grep -E 'FAIL|miss' $(SELFTEST_DIR)/$(1).log | head -8; \
	  if [ $$status -eq 0 ] || ! grep -q 'FAIL' $(SELFTEST_DIR)/$(1).log; then echo "selftest: $(1) NOT CAUGHT"; exit 1; fi; \
	  echo "selftest: $(1) caught"
endef

# A chain cut in the netlist: SI of one flop tied low
selftest-scan-cut:
	@mkdir -p $(SELFTEST_DIR)
	python3 tests/scan/break_chain.py --netlist $(FINAL_V) --out $(SELFTEST_DIR)/scan_cut.v --pin SI --chain 5
	$(call expect_failure,$@,$(CHECKS_MAKE) check-scan FINAL_V=$(SELFTEST_DIR)/scan_cut.v SCAN_DIR=$(SELFTEST_DIR)/scan_cut)

# A chain that only simulation finds broken: SE of one flop tied low
selftest-scan-enable:
	@mkdir -p $(SELFTEST_DIR)
	python3 tests/scan/break_chain.py --netlist $(FINAL_V) --out $(SELFTEST_DIR)/scan_enable.v --pin SE --chain 3
	$(call expect_failure,$@,$(CHECKS_MAKE) check-scan FINAL_V=$(SELFTEST_DIR)/scan_enable.v SCAN_DIR=$(SELFTEST_DIR)/scan_enable)

# A die stretched by 5% in length
selftest-outline:
	@mkdir -p $(SELFTEST_DIR)
	awk '/^DIEAREA/ { $$7 = int($$7 * 1.05) } { print }' $(FINAL_DEF) > $(SELFTEST_DIR)/outline.def
	$(call expect_failure,$@,$(CHECKS_MAKE) check-outline FINAL_DEF=$(SELFTEST_DIR)/outline.def)

# Every RVT cell turned SLVT
selftest-vt-share:
	@mkdir -p $(SELFTEST_DIR)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(FINAL_V) > $(SELFTEST_DIR)/vt_share.v
	$(call expect_failure,$@,$(CHECKS_MAKE) check-vt-share FINAL_V=$(SELFTEST_DIR)/vt_share.v)

selftest-missing-netlist:
	$(call expect_failure,$@,python3 scripts/check_vt_share.py --netlist $(SELFTEST_DIR)/no_such_netlist.v)

# Reports flattened to one arrival and one slew, which must pass, then one
# flip-flop clocked 100 ps late, one tree pin over a 60 ps limit, one
# controller register clocked 100 ps late, or one flip-flop moved outside
# both controllers
SELFTEST_FLATTEN = awk -v late=$(1) -v slow=$(2) -v inner=$(3) -v outside=$(4) \
  '/^limits end/ { print "limit 60 lclk,fclk,tclk"; print "limits end 1"; next } \
  /^limit / { next } \
  $$1 == "register" && $$5 != "-" { $$5 = 200; if (late && !shifted && $$2 == "lclk" && $$3 ~ /^SDF/) { $$5 = 300; shifted = 1 } } \
  $$1 == "register" && inner && !moved && $$2 == "lclk_controller" { $$5 = 300; moved = 1 } \
  $$1 == "register" && outside && !moved && $$2 == "lclk" && $$3 ~ /^SDF/ { $$2 = "outside"; moved = 1 } \
  $$1 == "tree" && NF == 5 { $$3 = 20; $$4 = 20; if (slow && !raised && $$2 == "lclk") { $$3 = 75; raised = 1 } } \
  { print }'

selftest-clock-skew: clock-reports
	@mkdir -p $(SELFTEST_DIR)/clock_good $(SELFTEST_DIR)/clock_skew
	$(call SELFTEST_FLATTEN,0,0,0,0) $(CLOCK_DIR)/func_slow.txt > $(SELFTEST_DIR)/clock_good/func_slow.txt
	$(call SELFTEST_FLATTEN,1,0,0,0) $(CLOCK_DIR)/func_slow.txt > $(SELFTEST_DIR)/clock_skew/func_slow.txt
	python3 scripts/check_clock_skew.py --report-dir $(SELFTEST_DIR)/clock_good --modes func --corners slow
	$(call expect_failure,$@,python3 scripts/check_clock_skew.py --report-dir $(SELFTEST_DIR)/clock_skew --modes func --corners slow)

# A controller register 100 ps behind the others of its controller
selftest-clock-controller: clock-reports
	@mkdir -p $(SELFTEST_DIR)/clock_good $(SELFTEST_DIR)/clock_controller
	$(call SELFTEST_FLATTEN,0,0,0,0) $(CLOCK_DIR)/func_slow.txt > $(SELFTEST_DIR)/clock_good/func_slow.txt
	$(call SELFTEST_FLATTEN,0,0,1,0) $(CLOCK_DIR)/func_slow.txt > $(SELFTEST_DIR)/clock_controller/func_slow.txt
	python3 scripts/check_clock_skew.py --report-dir $(SELFTEST_DIR)/clock_good --modes func --corners slow
	$(call expect_failure,$@,python3 scripts/check_clock_skew.py --report-dir $(SELFTEST_DIR)/clock_controller --modes func --corners slow)

# An lclk flip-flop clocked around both controllers
selftest-clock-outside: clock-reports
	@mkdir -p $(SELFTEST_DIR)/clock_good $(SELFTEST_DIR)/clock_outside
	$(call SELFTEST_FLATTEN,0,0,0,0) $(CLOCK_DIR)/func_slow.txt > $(SELFTEST_DIR)/clock_good/func_slow.txt
	$(call SELFTEST_FLATTEN,0,0,0,1) $(CLOCK_DIR)/func_slow.txt > $(SELFTEST_DIR)/clock_outside/func_slow.txt
	python3 scripts/check_clock_skew.py --report-dir $(SELFTEST_DIR)/clock_good --modes func --corners slow
	$(call expect_failure,$@,python3 scripts/check_clock_skew.py --report-dir $(SELFTEST_DIR)/clock_outside --modes func --corners slow)

selftest-clock-slew: clock-reports
	@mkdir -p $(SELFTEST_DIR)/clock_good $(SELFTEST_DIR)/clock_slew
	$(call SELFTEST_FLATTEN,0,0,0,0) $(CLOCK_DIR)/func_slow.txt > $(SELFTEST_DIR)/clock_good/func_slow.txt
	$(call SELFTEST_FLATTEN,0,1,0,0) $(CLOCK_DIR)/func_slow.txt > $(SELFTEST_DIR)/clock_slew/func_slow.txt
	python3 scripts/check_clock_slew.py --report-dir $(SELFTEST_DIR)/clock_good --modes func --corners slow
	$(call expect_failure,$@,python3 scripts/check_clock_slew.py --report-dir $(SELFTEST_DIR)/clock_slew --modes func --corners slow)

# fab_tx_ready left undriven
selftest-xprop-final:
	@mkdir -p $(SELFTEST_DIR)
	sed 's/\.Y(fab_tx_ready))/.Y(selftest_cut))/' $(FINAL_V) > $(SELFTEST_DIR)/xprop_final.v
	@grep -q 'selftest_cut' $(SELFTEST_DIR)/xprop_final.v || (echo "selftest: no driver of fab_tx_ready found to cut"; exit 1)
	$(call expect_failure,$@,$(CHECKS_MAKE) check-xprop-final FINAL_V=$(SELFTEST_DIR)/xprop_final.v XPROP_FINAL_DIR=$(SELFTEST_DIR)/xprop_final)

# Two PHY pins of lanes 0 and 7 swapped in the pin order
selftest-views-lanes:
	@mkdir -p $(SELFTEST_DIR)/views_lanes
	cp $(VIEW_DOC_DIR)/pins_*.csv $(VIEW_DOC_DIR)/scan_chains.csv $(SELFTEST_DIR)/views_lanes/
	sed -e 's/,pipe_tx_data\[0\],output,0,/,swapped,/' -e 's/,pipe_rx_valid\[7\],input,7,/,pipe_tx_data[0],output,0,/' \
	  -e 's/,swapped,/,pipe_rx_valid[7],input,7,/' $(VIEW_DOC_DIR)/pins_phy.csv > $(SELFTEST_DIR)/views_lanes/pins_phy.csv
	$(call expect_failure,$@,$(CHECKS_MAKE) check-views VIEW_DOC_DIR=$(SELFTEST_DIR)/views_lanes)

# The abstract's obstruction dropped from M7
selftest-views-obstruction:
	@mkdir -p $(SELFTEST_DIR)
	sed 's/^    LAYER M7 ;/    LAYER V7 ;/' $(VIEW_DIR)/sokolov_dll.lef > $(SELFTEST_DIR)/views_obstruction.lef
	$(call expect_failure,$@,$(CHECKS_MAKE) check-views VIEW_LEF=$(SELFTEST_DIR)/views_obstruction.lef)

# Hold buffers of the final layout by the class of pin that they serve
HOLD_REPORT ?= $(CHECKS_DIR)/hold_buffers.txt

hold-buffers: $(FINAL_DEF) scripts/hold_buffers.tcl
	@mkdir -p $(CHECKS_DIR)
	HOLD_DEF=$(FINAL_DEF) HOLD_SDC=constraints/func.sdc HOLD_SETTINGS=$(FLOW_SETTINGS) HOLD_REPORT=$(HOLD_REPORT) \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -exit scripts/hold_buffers.tcl > $(CHECKS_DIR)/hold_buffers.log 2>&1 \
	  || (tail -20 $(CHECKS_DIR)/hold_buffers.log; echo "hold buffers: FAIL, the session ended in an error"; exit 1)
	@cat $(HOLD_REPORT)

# Regenerate the committed pin orders and scan description from the final layout
hand-off-docs: $(FINAL_DEF) $(FINAL_V)
	python3 scripts/pin_orders.py --def $(FINAL_DEF) --out-dir doc
	python3 scripts/scan_chains.py --netlist $(FINAL_V) --out doc/scan_chains.csv
