# Tool rules

SYNTHESIS := gatesyn
ROUTER := laypnr
EQUIVALENCE := eqcheck

# The macros have one typical view, which both corners read, so the second reading is let pass.
# The kit's fast RVT XOR and XNOR cells carry unate arcs beside the slow view's non-unate one,
# and the extra arcs are passed by (STA-1122). The clock pins' own nets get no tree on purpose (CTS-9354).
# With both corners loaded, reports that name no corner take the slow one (STA-1556), and the unread
# receive datak inputs count as untimed (STA-9764), which the stages check by their own rule. The
# technology LEF's density rules for the Pad layer have no steps, which the router reads as none (DRT-9890).
# The kit's technology LEF has no antenna rules, so the antenna check has nothing to find (ANT-9700).
ROUTER_ALLOW := --allow 'STA-1140,STA-1122,CTS-9354,STA-1556,STA-9764:first pipe_rx_datak,DRT-9890,ANT-9700'

# The router's own commands, behind procedures that every flow script reads through setup.tcl
ROUTER_PROCS := tools/router.tcl

# laypnr stops where a run would drop or guess something, with the run's checks in a record
ROUTER_RUN = FLOW_STAGE=$(1) FLOW_HOOK=tools/router_checks.tcl FLOW_PROCS=$(ROUTER_PROCS) \
  $(ROUTER) --no-guess $(ROUTER_ALLOW) --run-record $(FLOW_DIR)/$(1).record.json -exit flow/$(1).tcl

$(FLOW_DIR)/1_synth.v: $(RTL_FILES) tools/synth.tcl $(SDC_FILES) | $(FLOW_DIR)
	@echo "synthesis: MAX_STARTS=$(MAX_STARTS), $(FLOW_THREADS) threads"
	SYNTH_TOP=sokolov_dll SYNTH_NETLIST=$@.tmp SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/func.sdc \
	SYNTH_STAGES=$(FLOW_DIR)/1_stages MAX_STARTS=$(MAX_STARTS) THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(SYNTHESIS) tools/synth.tcl > $(FLOW_DIR)/1_synth.log 2>&1 || (tail -30 $(FLOW_DIR)/1_synth.log; exit 1)
	@grep -E "^(area|wns|tns)" $(FLOW_DIR)/1_synth.log
	mv $@.tmp $@

# Cell counts per unit, with every module kept apart
$(FLOW_DIR)/units_$(MAX_STARTS).txt: $(RTL_FILES) tools/synth.tcl $(SDC_FILES) | $(FLOW_DIR)
	SYNTH_TOP=sokolov_dll SYNTH_NETLIST=$(FLOW_DIR)/units_$(MAX_STARTS).v SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/func.sdc \
	SYNTH_STAGES=$(FLOW_DIR)/units_$(MAX_STARTS)_stages SYNTH_KEEP_UNITS=1 MAX_STARTS=$(MAX_STARTS) THREADS=$(THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTHESIS) tools/synth.tcl > $@.log 2>&1 || (tail -30 $@.log; exit 1)
	python3 tools/unit_cells.py $@.log > $@
	cat $@

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v flow/floorplan.tcl flow/setup.tcl flow/settings.tcl flow/pdn.tcl flow/scan.tcl $(ROUTER_PROCS) $(SDC_FILES)
	@echo "floorplan: $(FLOW_DIR)"
	NETLIST=$< SDC=constraints/func.sdc FLOW_DIR=$(FLOW_DIR) THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call ROUTER_RUN,floorplan) > $(FLOW_DIR)/2_floorplan.log 2>&1 || (tail -30 $(FLOW_DIR)/2_floorplan.log; exit 1)
	@grep -E "^(floorplan|scan):" $(FLOW_DIR)/2_floorplan.log

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_floorplan.odb flow/place.tcl flow/scan.tcl $(ROUTER_PROCS)
	@echo "place: $(FLOW_DIR)"
	SDC=constraints/func.sdc FLOW_DIR=$(FLOW_DIR) THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call ROUTER_RUN,place) > $(FLOW_DIR)/3_place.log 2>&1 || (tail -30 $(FLOW_DIR)/3_place.log; exit 1)
	@grep -E "^(place|scan):" $(FLOW_DIR)/3_place.log

$(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_place.odb flow/cts.tcl flow/clock_tree.tcl flow/setup.tcl flow/settings.tcl $(ROUTER_PROCS) $(SDC_FILES)
	@echo "cts: $(FLOW_DIR)"
	CORNERS="slow fast" SDC=constraints/func.sdc FLOW_DIR=$(FLOW_DIR) THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call ROUTER_RUN,cts) > $(FLOW_DIR)/4_cts.log 2>&1 || (tail -30 $(FLOW_DIR)/4_cts.log; exit 1)
	@grep -E "^cts:" $(FLOW_DIR)/4_cts.log

$(FLOW_DIR)/4_cts.def $(FLOW_DIR)/4_cts.v: $(FLOW_DIR)/4_cts.odb

# Later stages time hold at both corners
LATE_STAGE = CORNERS="slow fast" SDC=constraints/func.sdc FLOW_DIR=$(FLOW_DIR) THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/4_cts.odb flow/route.tcl flow/setup.tcl flow/settings.tcl $(ROUTER_PROCS) $(SDC_FILES)
	@echo "route: $(FLOW_DIR)"
	$(LATE_STAGE) $(call ROUTER_RUN,route) > $(FLOW_DIR)/5_route.log 2>&1 || (tail -30 $(FLOW_DIR)/5_route.log; exit 1)
	@grep -E "^route:" $(FLOW_DIR)/5_route.log

# The timing ECO runs in shift mode first, whose scan input paths the functional constraints leave to
# it, and then in the functional mode, which wins back the setup that the shift round's padding costs.
# Between them a shift round at the fast corner alone repairs hold: with both corners loaded in one
# session the router's fast view takes the slow delays, and read 5.5 ps of hold in shift where the fast
# corner alone reads -7.8 ps (the sign-off command read -17.1 ps on a layout where the fast corner alone
# read -16.7 ps, and the session with both corners +5.5 ps).
ECO_RUN = ECO_STAGE=$(1) ECO_FROM=$(2) ECO_TO=$(3) CORNERS="$(5)" SDC=constraints/$(4).sdc FLOW_DIR=$(FLOW_DIR) \
  THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_STAGE=eco FLOW_HOOK=tools/router_checks.tcl FLOW_PROCS=$(ROUTER_PROCS) \
  $(ROUTER) --no-guess $(ROUTER_ALLOW) --run-record $(FLOW_DIR)/$(1).record.json -exit flow/eco.tcl

$(FLOW_DIR)/5_eco_shift.odb: $(FLOW_DIR)/5_route.odb flow/eco.tcl flow/setup.tcl flow/settings.tcl $(ROUTER_PROCS) $(SDC_FILES)
	@echo "eco_shift: $(FLOW_DIR)"
	$(call ECO_RUN,eco_shift,5_route,5_eco_shift,shift,slow fast) > $(FLOW_DIR)/5_eco_shift.log 2>&1 || (tail -30 $(FLOW_DIR)/5_eco_shift.log; exit 1)
	@grep -E "^eco_shift:" $(FLOW_DIR)/5_eco_shift.log

$(FLOW_DIR)/5_eco_shift_fast.odb: $(FLOW_DIR)/5_eco_shift.odb flow/eco.tcl flow/setup.tcl flow/settings.tcl $(ROUTER_PROCS) $(SDC_FILES)
	@echo "eco_shift_fast: $(FLOW_DIR)"
	$(call ECO_RUN,eco_shift_fast,5_eco_shift,5_eco_shift_fast,shift,fast) > $(FLOW_DIR)/5_eco_shift_fast.log 2>&1 || (tail -30 $(FLOW_DIR)/5_eco_shift_fast.log; exit 1)
	@grep -E "^eco_shift_fast:" $(FLOW_DIR)/5_eco_shift_fast.log

$(FLOW_DIR)/5_eco_func.odb: $(FLOW_DIR)/5_eco_shift_fast.odb flow/eco.tcl flow/setup.tcl flow/settings.tcl $(ROUTER_PROCS) $(SDC_FILES)
	@echo "eco_func: $(FLOW_DIR)"
	$(call ECO_RUN,eco_func,5_eco_shift_fast,5_eco_func,func,slow fast) > $(FLOW_DIR)/5_eco_func.log 2>&1 || (tail -30 $(FLOW_DIR)/5_eco_func.log; exit 1)
	@grep -E "^eco_func:" $(FLOW_DIR)/5_eco_func.log

# A last round in capture mode, where the pulse gate and the test mux move the fabric inputs' reference
# arrival against their registers, and which missed setup at SS by 10.4 ps on fab_tx_data[132] after the
# functional round had met it
$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/5_eco_func.odb flow/eco.tcl flow/setup.tcl flow/settings.tcl $(ROUTER_PROCS) $(SDC_FILES)
	@echo "eco: $(FLOW_DIR)"
	$(call ECO_RUN,eco,5_eco_func,5_eco,capture,slow fast) > $(FLOW_DIR)/5_eco.log 2>&1 || (tail -30 $(FLOW_DIR)/5_eco.log; exit 1)
	@grep -E "^eco:" $(FLOW_DIR)/5_eco.log

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_eco.odb flow/final.tcl flow/setup.tcl flow/settings.tcl $(ROUTER_PROCS) $(SDC_FILES)
	@echo "final: $(FLOW_DIR)"
	$(LATE_STAGE) $(call ROUTER_RUN,final) > $(FLOW_DIR)/6_final.log 2>&1 || (tail -30 $(FLOW_DIR)/6_final.log; exit 1)
	@grep -E "^final:" $(FLOW_DIR)/6_final.log

$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb

# Hand-off views, each corner's timing view in a session of its own
VIEW_DIR ?= $(FLOW_DIR)/views
# The timing views leave out the exceptions that end inside the block (LPN-0006), which makes them
# tighter than the block, never looser.
VIEW_RUN = VIEW_DIR=$(VIEW_DIR) FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_PROCS=$(ROUTER_PROCS) \
  $(ROUTER) --no-guess $(ROUTER_ALLOW) --allow LPN-0006 -exit flow/views.tcl

$(VIEW_DIR)/sokolov_dll_%.lib: $(FLOW_DIR)/6_final.odb flow/views.tcl flow/setup.tcl $(SDC_FILES)
	@mkdir -p $(VIEW_DIR)
	@echo "views: $* timing view"
	VIEW=liberty CORNERS=$* $(VIEW_RUN) > $(VIEW_DIR)/liberty_$*.log 2>&1 || (tail -30 $(VIEW_DIR)/liberty_$*.log; exit 1)

$(VIEW_DIR)/sokolov_dll.lef: $(FLOW_DIR)/6_final.odb flow/views.tcl
	@mkdir -p $(VIEW_DIR)
	@echo "views: abstract"
	VIEW=abstract $(VIEW_RUN) > $(VIEW_DIR)/abstract.log 2>&1 || (tail -30 $(VIEW_DIR)/abstract.log; exit 1)

# Constraints as the timer reads them, with the reference register of each clock's port budgets.
# They are kept, because the flattened constraints are compared with them.
.PRECIOUS: $(VIEW_DIR)/timer/sokolov_dll_%.sdc $(VIEW_DIR)/timer/sokolov_dll_%.reference
$(VIEW_DIR)/timer/sokolov_dll_%.sdc $(VIEW_DIR)/timer/sokolov_dll_%.reference: $(FLOW_DIR)/6_final.odb flow/views.tcl $(SDC_FILES)
	@mkdir -p $(VIEW_DIR)/timer
	@echo "views: $* constraints as the timer reads them"
	VIEW=sdc MODE=$* CORNERS="slow fast" $(VIEW_RUN) > $(VIEW_DIR)/sdc_$*.log 2>&1 || (tail -30 $(VIEW_DIR)/sdc_$*.log; exit 1)

# The project's constraints of one mode in one file, read back and compared with the timer's reading
$(VIEW_DIR)/sokolov_dll_%.sdc: $(VIEW_DIR)/timer/sokolov_dll_%.sdc $(VIEW_DIR)/timer/sokolov_dll_%.reference scripts/flatten_sdc.py $(SDC_FILES)
	python3 scripts/flatten_sdc.py --mode $* --references $(VIEW_DIR)/timer/sokolov_dll_$*.reference --out $@
	VIEW=sdc_check MODE=$* CORNERS="slow fast" $(VIEW_RUN) > $(VIEW_DIR)/sdc_check_$*.log 2>&1 \
	  || (tail -5 $(VIEW_DIR)/sdc_check_$*.log; rm -f $@; exit 1)
	@grep '^views:' $(VIEW_DIR)/sdc_check_$*.log

# One extraction serves every corner, since the kit has one set of extraction rules
$(VIEW_DIR)/sokolov_dll_%.spef: $(FLOW_DIR)/6_final.spef
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/pins_phy.csv $(VIEW_DIR)/pins_fabric.csv $(VIEW_DIR)/pins_test.csv &: $(FLOW_DIR)/6_final.def scripts/pin_orders.py
	python3 scripts/pin_orders.py --def $< --out-dir $(VIEW_DIR)

$(VIEW_DIR)/scan_chains.csv: $(FLOW_DIR)/6_final.v scripts/scan_chains.py scripts/check_scan_chains.py
	@mkdir -p $(VIEW_DIR)
	python3 scripts/scan_chains.py --netlist $< --out $@

$(VIEW_DIR)/sokolov_dll.%: $(FLOW_DIR)/6_final.%
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(FLOW_DIR)/timing_%.txt: $(FLOW_DIR)/3_place.odb flow/report.tcl $(SDC_FILES)
	SDC=constraints/$*.sdc MODE=$* FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_PROCS=$(ROUTER_PROCS) \
	  $(ROUTER) -exit flow/report.tcl > $@.log 2>&1 || (tail -30 $@.log; exit 1)
	sed -n '/^mode /,/^worst failing/p;/^worst failing/,/^$$/p' $@.log > $@
	cat $@

# Timing of the final layout on its extracted wires, each mode and corner in a session of its own, since
# with both corners loaded the fast view takes the slow delays (final_timing_MODE_CORNER.txt)
$(FLOW_DIR)/final_timing_%.txt: $(FLOW_DIR)/6_final.odb flow/report.tcl $(SDC_FILES)
	REPORT_STAGE=final CORNERS=$(word 2,$(subst _, ,$*)) SDC=constraints/$(word 1,$(subst _, ,$*)).sdc \
	  MODE=$(word 1,$(subst _, ,$*)) FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_PROCS=$(ROUTER_PROCS) $(ROUTER) -exit flow/report.tcl > $@.log 2>&1 || (tail -30 $@.log; exit 1)
	grep -E "^worst (setup|hold) " $@.log > $@
	cat $@

# Equivalence of the placed, scan-stitched netlist with the RTL. The checker
# refuses linked paths and inputs in its working folder, so it runs in the
# real build folder with its inputs one level down.
EQ_DIR = $(realpath $(FLOW_DIR))/eqcheck
EQ_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
EQ_MACRO_LIBS = $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

$(FLOW_DIR)/equivalence.pass: $(FLOW_DIR)/3_place.v $(RTL_FILES) tools/eqcheck.yaml.in
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@echo "equivalence: reference from the RTL"
	cd $(EQ_DIR) && $(SYNTHESIS) ref --top sokolov_dll $(foreach lib,$(EQ_LIBS) $(EQ_MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o in/ref.v $(foreach file,$(RTL_FILES),$(abspath $(file))) > ref.log 2>&1 || (tail -20 ref.log; exit 1)
	python3 tools/drop_ports.py scan_out < $(FLOW_DIR)/3_place.v > $(EQ_DIR)/in/placed.v
	cp -r $(FLOW_DIR)/1_stages $(EQ_DIR)/in/stages
	sed -e 's|@LIBS@|$(foreach lib,$(EQ_LIBS) $(EQ_MACRO_LIBS),"$(lib)", )|; s|, \]|]|' \
	    -e 's|@THREADS@|$(THREADS)|' tools/eqcheck.yaml.in > $(EQ_DIR)/job.yaml
	@echo "equivalence: placed netlist against the RTL"
	cd $(EQ_DIR) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -15 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status)"; exit 1; fi
	touch $@

.PHONY: eqcheck
eqcheck: equivalence
