# Simulator rules

FLOW_HOME ?= /opt/orfs/flow
SIM_BUILD ?= build/sim
SIM_SEED ?= 1
SIM_THREADS ?= 1

# kit cell models for the clock gates and clock muxes
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_LIBRARIES := \
  $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(CELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

POPPY := poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED)

OCC_SOURCES := \
  rtl/dll_sync.sv \
  rtl/dll_clock_gate.sv \
  rtl/dll_clock_mux.sv \
  rtl/dll_occ.sv \
  tests/occ/dll_occ_tb.sv

XPROP_SOURCES := \
  rtl/dll_pkg.sv \
  $(filter-out rtl/dll_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard tb/macros/*.v)) \
  tests/xprop/dll_xprop_tb.sv

.PHONY: occ-sim xprop-sim

# Both clock controllers in one run. The log must end in the pass line,
# so a crash or an early exit fails as well.
occ-sim:
	@mkdir -p $(SIM_BUILD)/occ
	@printf -- '-v %s\n' $(CELL_LIBRARIES) > $(SIM_BUILD)/occ/files.f
	@printf '%s\n' $(OCC_SOURCES) >> $(SIM_BUILD)/occ/files.f
	@echo "occ-sim: simulating both clock controllers"
	@$(POPPY) -f $(SIM_BUILD)/occ/files.f --top tb > $(SIM_BUILD)/occ/sim.log 2>&1; \
	  status=$$?; \
	  cat $(SIM_BUILD)/occ/sim.log; \
	  test $$status -eq 0 && grep -q '^OCC SIM PASS' $(SIM_BUILD)/occ/sim.log

# Four-state run of the whole block from unknown registers.
xprop-sim:
	@mkdir -p $(SIM_BUILD)/xprop
	@printf -- '-v %s\n' $(CELL_LIBRARIES) > $(SIM_BUILD)/xprop/files.f
	@printf '%s\n' $(XPROP_SOURCES) >> $(SIM_BUILD)/xprop/files.f
	@echo "xprop-sim: four-state simulation of sokolov_dll"
	@$(POPPY) -f $(SIM_BUILD)/xprop/files.f --top tb > $(SIM_BUILD)/xprop/sim.log 2>&1; \
	  status=$$?; \
	  cat $(SIM_BUILD)/xprop/sim.log; \
	  test $$status -eq 0 && grep -q '^XPROP SIM PASS' $(SIM_BUILD)/xprop/sim.log
