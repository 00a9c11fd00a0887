# Own sign-off checks

ifndef PNR
include tools/tools.mk
endif
export PLATFORM_DIR SDC_HELPER

CHECK_DIR ?= build/checks
CHECK_OUT ?= $(CHECK_DIR)
CHECK_THREADS ?= 4

# Inputs, the placed design until the routed one takes its place
CHECK_FLOW_DIR ?= build/flow
CHECK_NETLIST ?= $(CHECK_FLOW_DIR)/placed.v
CHECK_DEF ?= $(CHECK_FLOW_DIR)/placed.def
CHECK_CLOCK_DESIGN ?= $(CHECK_FLOW_DIR)/placed.def
# The first stage with spare cells, which the clock tree step makes, for the bad inputs that damage a spare
CHECK_SPARE_NETLIST ?= $(CHECK_FLOW_DIR)/cts.v
CHECK_SPARE_DEF ?= $(CHECK_FLOW_DIR)/cts.def
CHECK_CLOCK_SPEF ?=
CHECK_FLOORPLAN_DEF ?= $(CHECK_FLOW_DIR)/floorplan.def
CHECK_SLICES ?= $(CHECK_FLOW_DIR)/slices.tcl
CHECK_STITCH_LOG ?= $(CHECK_FLOW_DIR)/global_place.log
CHECK_SYNTH_NETLIST ?= $(CHECK_FLOW_DIR)/synth/zeravshan_rx.v
CHECK_RTL ?= $(filter-out rtl/fake%,$(wildcard rtl/*.sv))
CHECK_SDC ?= flow/constraints/zeravshan_rx_func.sdc
BENCH_FIGURES ?= build/signoff/zeravshan_rx/report.json

OWN_CHECKS = check-scan check-xprop check-vt check-slices check-clocks check-utilization check-bench-figures check-views check-view-sdc \
  check-mutant-proofs

CHECK_TARGETS = own-checks test-own-checks $(OWN_CHECKS) try-check-clocks $(addprefix test-,$(OWN_CHECKS))

.PHONY: $(CHECK_TARGETS)

$(CHECK_TARGETS): export PYTHONUNBUFFERED = 1
$(CHECK_TARGETS): export PYTHONDONTWRITEBYTECODE = 1
check-clocks try-check-clocks check-views test-check-view-sdc: PNR_THREADS = $(CHECK_THREADS)
check-scan check-xprop: SIM_THREADS = $(CHECK_THREADS)
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Cell models for every Vt, made from the kit's RVT models by renaming; the kit's dff.v would define its flops twice
CHECK_CELLS = $(CHECK_DIR)/cells/models.f
KIT_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
MACRO_MODELS = $(wildcard tb/macros/*.sv)

$(CHECK_CELLS): $(KIT_CELL_MODELS) scripts/checks.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(KIT_CELL_MODELS) $(PLATFORM_DIR)/verilog/stdcell/empty.v > $@.tmp
	@for vt in L SL; do \
	  for model in $(KIT_CELL_MODELS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model .v)_$$vt.v; \
	    echo $(@D)/$$(basename $$model .v)_$$vt.v >> $@.tmp; \
	  done; \
	done
	@mv $@.tmp $@
	@echo "cells: $$(wc -l < $@) model files in $(@D)"

# Scan shift of the stitched netlist
check-scan: $(CHECK_CELLS)
	scripts/scan_shift_sim $(CHECK_NETLIST) --stitch-log $(CHECK_STITCH_LOG) --cells $(CHECK_CELLS) --macros $(MACRO_MODELS) \
	  --testbench tests/scan/scan_shift_tb.sv --out $(CHECK_OUT)/scan --simulator "$(SIM_NETLIST)" $(CHECK_LEFS)

# Known control outputs after reset, in the RTL, the synthesized netlist and the stitched one
check-xprop: $(CHECK_CELLS)
	@status=0; \
	scripts/xprop_sim $(CHECK_RTL) --models $(MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_R.sv --testbench tests/xprop/xprop_tb.sv \
	  --out $(CHECK_OUT)/xprop/rtl --simulator "$(SIM)" || status=1; \
	for netlist in $(CHECK_SYNTH_NETLIST) $(CHECK_NETLIST); do \
	  scripts/xprop_sim $$netlist --cells $(CHECK_CELLS) --models $(MACRO_MODELS) --testbench tests/xprop/xprop_tb.sv \
	    --out $(CHECK_OUT)/xprop/$$(basename $$netlist .v) --simulator "$(SIM_NETLIST)" || status=1; \
	done; \
	exit $$status

# Vt mix
check-vt:
	python3 scripts/check_vt.py $(CHECK_DEF)

# Slice array registers on their sites
check-slices:
	python3 scripts/check_slices.py $(CHECK_DEF) --slices $(CHECK_SLICES) $(CHECK_LEFS)

# Clock skew and insertion delay, which need a built tree, on extracted wires unless CHECK_CLOCK_SPEF names a SPEF
check-clocks: export CLOCK_SPEF = $(CHECK_CLOCK_SPEF)
check-clocks:
	scripts/check_clocks $(CHECK_CLOCK_DESIGN) --sdc $(CHECK_SDC) --timer "$(PNR)" --out $(CHECK_OUT)/clocks

# Try the clock measurement with ideal clocks, unjudged, on a layout without a tree
try-check-clocks:
	scripts/check_clocks $(CHECK_CLOCK_DESIGN) --sdc $(CHECK_SDC) --timer "$(PNR)" --out $(CHECK_OUT)/clocks_ideal --ideal

# Utilization of the floorplan's netlist and of the layout
CHECK_LEFS = $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_256x32 fakeram_256x64 fakeregfile_64x64,--lef $(PLATFORM_DIR)/lef/$(macro).lef)

check-utilization:
	python3 scripts/check_utilization.py --floorplan $(CHECK_FLOORPLAN_DEF) --layout $(CHECK_DEF) $(CHECK_LEFS)

# Throughput and loop latency of the bench
check-bench-figures:
	python3 scripts/check_bench_figures.py $(BENCH_FIGURES)

# Hand-off views read at a top, each corner in a session of its own, SS first since FF is compared with it
CHECK_VIEW_DIR ?= build/views
CHECK_VIEW_LEF ?= $(CHECK_VIEW_DIR)/zeravshan_rx.lef
CHECK_VIEW_RTL ?= rtl/zeravshan_rx.sv

check-views:
	@mkdir -p $(CHECK_OUT)/views
	@status=0; \
	for corner in SS FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  log=$(CHECK_OUT)/views/$$lower.log; \
	  echo "check_views: reading $(CHECK_VIEW_LEF) and $(CHECK_VIEW_DIR)/zeravshan_rx_$$lower.lib"; \
	  CHECK_VIEW_CORNER=$$corner CHECK_VIEW_LEF=$(CHECK_VIEW_LEF) CHECK_VIEW_LIB=$(CHECK_VIEW_DIR)/zeravshan_rx_$$lower.lib \
	    CHECK_VIEW_RTL=$(CHECK_VIEW_RTL) CHECK_VIEW_OUT=$(CHECK_OUT)/views $(PNR) scripts/check_views.tcl > $$log 2>&1 || status=1; \
	  grep -E "^check_views:|^\[ERROR|^Error" $$log; \
	  if ! grep -q "^check_views: $$corner PASS" $$log; then echo "check_views: $$corner FAIL, see $$log"; status=1; fi; \
	done; \
	exit $$status

# Hand-off constraints read by a plain timer without the helper, every mode and corner against the flow's own
CHECK_VIEW_SDC_DIR ?= build/views
CHECK_VIEW_SDC_NETLIST ?= $(CHECK_VIEW_SDC_DIR)/zeravshan_rx.v
CHECK_VIEW_SDC_WIRES ?= --spef $(CHECK_VIEW_SDC_DIR)/zeravshan_rx.spef
CHECK_VIEW_SDC_MODES ?= func shift
CHECK_VIEW_SDC_CORNERS ?= SS FF
PLAIN_TIMER = sta -no_init -no_splash -threads 1 -exit

check-view-sdc:
	python3 scripts/check_view_sdc.py --sdc-dir $(CHECK_VIEW_SDC_DIR) --netlist $(CHECK_VIEW_SDC_NETLIST) $(CHECK_VIEW_SDC_WIRES) \
	  $(foreach mode,$(CHECK_VIEW_SDC_MODES),--reference $(mode)=flow/constraints/zeravshan_rx_$(mode).sdc) \
	  --corners $(CHECK_VIEW_SDC_CORNERS) --timer "$(PLAIN_TIMER)" --jobs $(CHECK_THREADS) --out $(CHECK_OUT)/view_sdc

# Equivalence proofs for the mutants that survive sign-off, each against its unit in build copies of the RTL
MUTANT_PROOF_ARGS ?=

check-mutant-proofs:
	python3 scripts/mutant_proofs/run_proofs.py --out $(CHECK_OUT)/mutant_proofs $(MUTANT_PROOF_ARGS)

# Run every own check, go on after a failure, and list the verdicts
own-checks:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/summary.txt
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  start=$$(date +%s); \
	  if $(CHECK_MAKE) $$check; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$verdict  $$check  $$(( $$(date +%s) - start )) s" >> $(CHECK_DIR)/summary.txt; \
	done; \
	echo "=== own-checks"; \
	cat $(CHECK_DIR)/summary.txt; \
	echo "own-checks: $$failed of $(words $(OWN_CHECKS)) checks failed"; \
	test $$failed -eq 0

# Run a check on a bad input, which it must fail with the given words
BAD = $(CHECK_DIR)/bad

define expect_failure
	@mkdir -p $(BAD)
	@echo "test-own-checks: $(1) on $(2)"
	@if $(CHECK_MAKE) $(1) CHECK_OUT=$(BAD) $(3) > $(BAD)/$(1).log 2>&1; then \
	  cat $(BAD)/$(1).log; echo "test-own-checks: $(1) passed a bad input"; exit 1; fi
	@if ! grep -q "$(4)" $(BAD)/$(1).log; then \
	  cat $(BAD)/$(1).log; echo "test-own-checks: $(1) failed without saying '$(4)'"; exit 1; fi
	@grep "$(4)" $(BAD)/$(1).log | head -3
	@echo "test-own-checks: $(1) fails on $(2), as it should"
endef

# A netlist copy with the SI nets of two scan flops swapped, copies of the clock tree stage's netlist with a spare flop
# clocked but on no chain, and one with a chain flop clocked from the other domain
test-check-scan:
	@mkdir -p $(BAD)
	python3 tests/scan/swap_scan_input.py $(CHECK_NETLIST) $(BAD)/scan_swapped.v
	$(call expect_failure,check-scan,a netlist with two scan inputs swapped,CHECK_NETLIST=$(BAD)/scan_swapped.v,SCAN FAIL)
	python3 tests/checks/bad_inputs.py gated-spare-clock $(CHECK_SPARE_NETLIST) $(BAD)/gated_spare_clock.v $(CHECK_LEFS)
	$(call expect_failure,check-scan,a netlist with a spare flop on a gated clock and on no chain,CHECK_NETLIST=$(BAD)/gated_spare_clock.v,scan flops are on no chain and are no spares)
	python3 tests/checks/bad_inputs.py ungated-spare-clock $(CHECK_SPARE_NETLIST) $(BAD)/ungated_spare_clock.v $(CHECK_LEFS)
	$(call expect_failure,check-scan,a netlist with a spare flop on an ungated clock and on no chain,CHECK_NETLIST=$(BAD)/ungated_spare_clock.v,scan flops are on no chain and are no spares)
	python3 tests/checks/bad_inputs.py foreign-clock $(CHECK_NETLIST) $(BAD)/foreign_clock.v
	$(call expect_failure,check-scan,a netlist with a core_clk chain flop moved to fabric_clk,CHECK_NETLIST=$(BAD)/foreign_clock.v,flops are on a chain of another clock domain)

# An RTL copy in which a state register of the fabric interface has no reset
test-check-xprop:
	@mkdir -p $(BAD)
	python3 tests/xprop/drop_reset.py rtl $(BAD)/rtl zrx_fabric_if response_pending
	$(call expect_failure,check-xprop,RTL with a reset removed,CHECK_RTL="$$(ls $(BAD)/rtl/*.sv | grep -v /fake | tr "\n" " ")",XPROP FAIL)

# A layout with half its RVT cells made SLVT
test-check-vt:
	@mkdir -p $(BAD)
	python3 tests/checks/bad_inputs.py slvt $(CHECK_DEF) $(BAD)/slvt.def
	$(call expect_failure,check-vt,a layout with too many SLVT cells,CHECK_DEF=$(BAD)/slvt.def,FAIL SLVT share)

# A layout with one slice register moved and released, the clock tree stage's layout with a spare flop in a slice
# column, and a layout with an inverter on a slice register's site
test-check-slices:
	@mkdir -p $(BAD)
	python3 tests/checks/bad_inputs.py moved-register $(CHECK_DEF) $(BAD)/moved_register.def --slices $(CHECK_SLICES)
	$(call expect_failure,check-slices,a layout with a slice register moved,CHECK_DEF=$(BAD)/moved_register.def,slice cells are off their sites)
	python3 tests/checks/bad_inputs.py spare-in-column $(CHECK_SPARE_DEF) $(BAD)/spare_in_column.def --slices $(CHECK_SLICES) $(CHECK_LEFS)
	$(call expect_failure,check-slices,a layout with a spare flop in a slice column,CHECK_DEF=$(BAD)/spare_in_column.def,spare cells lie in slice columns)
	python3 tests/checks/bad_inputs.py slice-site-taken $(CHECK_DEF) $(BAD)/slice_site_taken.def --slices $(CHECK_SLICES) $(CHECK_LEFS)
	$(call expect_failure,check-slices,a layout with an inverter on a slice register's site,CHECK_DEF=$(BAD)/slice_site_taken.def,slice sites are taken by other cells)

# The placed layout, which has no clock tree, a copy of it with one SRAM clock gate off its clock, and a copy of the clock
# tree stage's layout with a spare flop's clock pin on an undriven net
test-check-clocks:
	$(call expect_failure,check-clocks,a layout without a clock tree,CHECK_CLOCK_DESIGN=$(CHECK_FLOW_DIR)/placed.def,has no built tree)
	python3 tests/checks/bad_inputs.py unclocked-gate $(CHECK_FLOW_DIR)/placed.def $(BAD)/unclocked_gate.def u_chest_bank1.u_clock_gate.u_icg
	$(call expect_failure,try-check-clocks,a layout with an SRAM clock gate off its clock,CHECK_CLOCK_DESIGN=$(BAD)/unclocked_gate.def,reached by 0 clocks)
	python3 tests/checks/bad_inputs.py open-spare-clock $(CHECK_SPARE_DEF) $(BAD)/open_spare_clock.def $(CHECK_LEFS)
	$(call expect_failure,try-check-clocks,a layout with a spare flop's clock pin on an undriven net,CHECK_CLOCK_DESIGN=$(BAD)/open_spare_clock.def,reached by no clock and are no spares)

# A floorplan with its top rows dropped
test-check-utilization:
	@mkdir -p $(BAD)
	python3 tests/checks/bad_inputs.py small-core $(CHECK_FLOORPLAN_DEF) $(BAD)/small_core.def
	$(call expect_failure,check-utilization,a floorplan with a smaller core,CHECK_FLOORPLAN_DEF=$(BAD)/small_core.def,FAIL floorplan utilization)

# A report that lacks the throughput and has too long a loop
test-check-bench-figures:
	@mkdir -p $(BAD)
	python3 tests/checks/bad_inputs.py figures $(BAD)/report.json
	$(call expect_failure,check-bench-figures,a report with a figure missing and one over its bound,BENCH_FIGURES=$(BAD)/report.json,samples_per_cycle is missing)

# The committed LEF with the pin of sample_valid removed
test-check-views:
	@mkdir -p $(BAD)
	python3 tests/views/drop_pin.py views/zeravshan_rx.lef $(BAD)/missing_pin.lef sample_valid
	$(call expect_failure,check-views,a LEF without the pin of sample_valid,CHECK_VIEW_DIR=views CHECK_VIEW_LEF=$(BAD)/missing_pin.lef,port sample_valid of the RTL is missing from the LEF)

# The flow's own constraints, which source the helper, and plain ones written from the clock tree stage, once with the
# -max budget of chest_ready moved by 2 ps and once with chest_ready misspelt. Only functional mode at SS is timed, on
# the stage's netlist without wires, since CI has no routed layout.
VIEW_SDC_BAD = CHECK_VIEW_SDC_NETLIST=$(CHECK_SPARE_NETLIST) CHECK_VIEW_SDC_WIRES=--no-spef CHECK_VIEW_SDC_MODES=func \
  CHECK_VIEW_SDC_CORNERS=SS

test-check-view-sdc:
	@mkdir -p $(BAD)/helper_sdc $(BAD)/plain_sdc $(BAD)/moved_budget $(BAD)/misspelt_port
	cp flow/constraints/zeravshan_rx_ports.sdc $(BAD)/helper_sdc/
	cp flow/constraints/zeravshan_rx_func.sdc $(BAD)/helper_sdc/zeravshan_rx_func_ss.sdc
	$(call expect_failure,check-view-sdc,the flow's own constraints,$(VIEW_SDC_BAD) CHECK_VIEW_SDC_DIR=$(BAD)/helper_sdc,no such variable)
	VIEW_MODE=func VIEW_CORNER=SS VIEW_DIR=$(BAD)/plain_sdc VIEW_NETLIST=$(CHECK_SPARE_NETLIST) VIEW_SPEF= \
	  $(PLAIN_TIMER) flow/views_sdc.tcl > $(BAD)/plain_sdc/views_sdc.log 2>&1 || { tail -20 $(BAD)/plain_sdc/views_sdc.log; exit 1; }
	@grep "^views_sdc:" $(BAD)/plain_sdc/views_sdc.log
	python3 tests/views/bad_sdc.py move $(BAD)/plain_sdc/zeravshan_rx_func_ss.sdc $(BAD)/moved_budget/zeravshan_rx_func_ss.sdc chest_ready 2
	$(call expect_failure,check-view-sdc,a budget moved by 2 ps,$(VIEW_SDC_BAD) CHECK_VIEW_SDC_DIR=$(BAD)/moved_budget,budget of chest_ready differs)
	@grep -q "FAIL with 1 fault$$" $(BAD)/check-view-sdc.log || \
	  { echo "test-own-checks: check-view-sdc found more than the moved budget, so the written file itself is off"; exit 1; }
	python3 tests/views/bad_sdc.py misspell $(BAD)/plain_sdc/zeravshan_rx_func_ss.sdc $(BAD)/misspelt_port/zeravshan_rx_func_ss.sdc chest_ready
	$(call expect_failure,check-view-sdc,a misspelt port,$(VIEW_SDC_BAD) CHECK_VIEW_SDC_DIR=$(BAD)/misspelt_port,chest_readyx' not found)
	@grep -q "port chest_ready is unconstrained" $(BAD)/check-view-sdc.log || \
	  { echo "test-own-checks: check-view-sdc did not name chest_ready as unconstrained"; exit 1; }

# An observable change beside each survivor, which every proof must refute with a counterexample
OBSERVABLE_PATCHES = $(wildcard scripts/mutant_proofs/observable_*.patch)
OBSERVABLE_ARGS = $(foreach patch,$(OBSERVABLE_PATCHES),--patch $(word 2,$(subst _, ,$(notdir $(patch))))=$(patch))

test-check-mutant-proofs:
	$(call expect_failure,check-mutant-proofs,observable changes beside the survivors,MUTANT_PROOF_ARGS="$(OBSERVABLE_ARGS)",0 of 5 proofs passed)
	@if [ "$$(grep -c 'FAIL outputs differ' $(BAD)/check-mutant-proofs.log)" -ne 5 ]; then \
	  echo "test-own-checks: check-mutant-proofs refuted fewer than 5 observable changes"; exit 1; fi

test-own-checks: $(addprefix test-,$(OWN_CHECKS))
	@echo "test-own-checks: all $(words $(OWN_CHECKS)) checks fail on their bad inputs"
