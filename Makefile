# Zeravshan-RX physical design flow

include tools/tools.mk
include scripts/checks.mk

FLOW_DIR ?= build/flow
RTL ?= $(filter-out rtl/fake%,$(wildcard rtl/*.sv))
NUM_FINGERS ?= 7
OUTLINE ?= flow/outline.tcl
SDC_FUNC = flow/constraints/zeravshan_rx_func.sdc
SDC_SHIFT = flow/constraints/zeravshan_rx_shift.sdc
SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

export PLATFORM_DIR SDC_HELPER FLOW_DIR NUM_FINGERS OUTLINE SDC_FUNC SDC_SHIFT SYNTH_THREADS PNR_THREADS

NETLIST = $(FLOW_DIR)/synth/zeravshan_rx.v
FLOW_SCRIPTS = flow/setup.tcl $(wildcard flow/constraints/*.sdc)
LEF_ARGS = $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_256x32 fakeram_256x64 fakeregfile_64x64,--lef $(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: synth outline floorplan global-place place checks spare-checks test-checks test-check-spares check-floorplan test-check-floorplan equivalence picture routed-picture ci-flow clean-flow signoff-ci signoff-early placed-checks check views

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/floorplan.odb
global-place: $(FLOW_DIR)/global_place.odb
place: $(FLOW_DIR)/placed.odb

# Synthesis
$(NETLIST): $(RTL) tools/synth.tcl $(wildcard flow/constraints/*.sdc)
	@mkdir -p $(FLOW_DIR)/synth
	SYNTH_DIR=$(FLOW_DIR)/synth SYNTH_SDC=$(SDC_FUNC) SYNTH_SOURCES="$(RTL)" \
	  $(SYNTH) > $(FLOW_DIR)/synth/synth.log 2>&1 || (tail -20 $(FLOW_DIR)/synth/synth.log; exit 1)
	$(call synth_summary,$(FLOW_DIR)/synth/synth.log)

# Outline, regenerated only on request since it is frozen with the floorplan
outline: $(NETLIST)
	python3 flow/outline.py $(NETLIST) flow/outline.tcl

# Floorplan
$(FLOW_DIR)/floorplan.odb: $(NETLIST) $(OUTLINE) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl $(FLOW_SCRIPTS)
	NETLIST=$(NETLIST) $(PNR) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || (tail -30 $(FLOW_DIR)/floorplan.log; exit 1)

# Slice array placement
$(FLOW_DIR)/slices.tcl: $(FLOW_DIR)/floorplan.odb flow/slice_place.py
	python3 flow/slice_place.py $(FLOW_DIR)/floorplan.def $(FLOW_DIR)/slices.tcl $(LEF_ARGS)

# Global placement and scan stitching
$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/slices.tcl flow/global_place.tcl flow/stitch.tcl flow/gate_place.tcl $(FLOW_SCRIPTS)
	$(PNR) flow/global_place.tcl > $(FLOW_DIR)/global_place.log 2>&1 || (tail -30 $(FLOW_DIR)/global_place.log; exit 1)

# Repair and detailed placement
$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/global_place.odb flow/detail_place.tcl $(FLOW_SCRIPTS)
	$(PNR) flow/detail_place.tcl > $(FLOW_DIR)/detail_place.log 2>&1 || (tail -30 $(FLOW_DIR)/detail_place.log; exit 1)

# Constraints, macros and supply of the placed design, in both modes
checks: $(FLOW_DIR)/placed.odb flow/checks.tcl
	CHECK_STAGE=placed CHECK_MODE=func $(PNR) flow/checks.tcl > $(FLOW_DIR)/checks_func.log 2>&1 || (grep "check:" $(FLOW_DIR)/checks_func.log; exit 1)
	CHECK_STAGE=placed CHECK_MODE=shift $(PNR) flow/checks.tcl > $(FLOW_DIR)/checks_shift.log 2>&1 || (grep "check:" $(FLOW_DIR)/checks_shift.log; exit 1)
	@grep -h "check:" $(FLOW_DIR)/checks_func.log $(FLOW_DIR)/checks_shift.log
	$(call no_unmatched_names,$(FLOW_DIR)/checks_func.log $(FLOW_DIR)/checks_shift.log)

# The same checks on the first stage with spare cells, the clock trees, where the islands are made
SPARE_STAGE ?= cts

spare-checks: $(FLOW_DIR)/$(SPARE_STAGE).odb flow/checks.tcl
	CHECK_STAGE=$(SPARE_STAGE) CHECK_MODE=func $(PNR) flow/checks.tcl > $(FLOW_DIR)/checks_spares_func.log 2>&1 || (grep "check:" $(FLOW_DIR)/checks_spares_func.log; exit 1)
	CHECK_STAGE=$(SPARE_STAGE) CHECK_MODE=shift $(PNR) flow/checks.tcl > $(FLOW_DIR)/checks_spares_shift.log 2>&1 || (grep "check:" $(FLOW_DIR)/checks_spares_shift.log; exit 1)
	@grep -h "check:" $(FLOW_DIR)/checks_spares_func.log $(FLOW_DIR)/checks_spares_shift.log
	$(CHECK_FLOORPLAN) $(FLOW_DIR)/$(SPARE_STAGE).def

# The checks must fail on overlapping macros and a cell off its supply, and on a spare flop whose clock pin is on an
# undriven net
test-checks: $(FLOW_DIR)/placed.odb $(FLOW_DIR)/$(SPARE_STAGE).odb flow/checks.tcl tests/floorplan/bad_macro.tcl tests/checks/spare_damage.tcl
	$(PNR) tests/floorplan/bad_macro.tcl > $(FLOW_DIR)/bad_macro.log 2>&1
	@if CHECK_STAGE=bad_macro CHECK_MODE=func $(PNR) flow/checks.tcl > $(FLOW_DIR)/bad_macro_checks.log 2>&1; then \
	  echo "test-checks: the checks passed overlapping macros"; exit 1; fi
	@grep "check: FAIL" $(FLOW_DIR)/bad_macro_checks.log
	@echo "test-checks: the checks fail on the bad layout, as they should"
	SPARE_STAGE=$(SPARE_STAGE) SPARE_DAMAGE=open-clock $(PNR) tests/checks/spare_damage.tcl > $(FLOW_DIR)/spare_open_clock.log 2>&1 || \
	  (tail -20 $(FLOW_DIR)/spare_open_clock.log; exit 1)
	@grep "^spare_damage:" $(FLOW_DIR)/spare_open_clock.log
	@for mode in func shift; do \
	  if CHECK_STAGE=spare_open_clock CHECK_MODE=$$mode $(PNR) flow/checks.tcl > $(FLOW_DIR)/spare_open_clock_$$mode.log 2>&1; then \
	    echo "test-checks: the checks passed a spare flop with an undriven clock pin in $$mode"; exit 1; fi; \
	  grep "reached by no clock" $(FLOW_DIR)/spare_open_clock_$$mode.log || \
	    { echo "test-checks: the checks failed in $$mode without naming the unclocked flop"; exit 1; }; \
	done
	@echo "test-checks: the checks fail on a spare flop with an undriven clock pin, as they should"

# The spare count of a stage must stop the flow when a spare flop is removed
SPARE_TEST_STAGE ?= $(SPARE_STAGE)

test-check-spares: $(FLOW_DIR)/$(SPARE_TEST_STAGE).odb tests/checks/spare_damage.tcl
	@if SPARE_STAGE=$(SPARE_TEST_STAGE) SPARE_DAMAGE=lost $(PNR) tests/checks/spare_damage.tcl > $(FLOW_DIR)/spare_lost.log 2>&1; then \
	  grep "^spare" $(FLOW_DIR)/spare_lost.log; \
	  echo "test-check-spares: the spare count passed $(SPARE_TEST_STAGE) with a spare flop removed"; exit 1; fi
	@grep "^spare" $(FLOW_DIR)/spare_lost.log
	@grep -q "spare cells were lost" $(FLOW_DIR)/spare_lost.log || \
	  { echo "test-check-spares: the test failed without the spare count stopping it"; exit 1; }
	@echo "test-check-spares: the spare count stops $(SPARE_TEST_STAGE) with a spare flop removed, as it should"

# Floorplan, pins, macros, slices and chains of the placed design
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --floorplan-def $(FLOW_DIR)/floorplan.def --outline $(OUTLINE) \
  --slices $(FLOW_DIR)/slices.tcl $(LEF_ARGS)

check-floorplan: $(FLOW_DIR)/placed.odb scripts/check_floorplan.py
	$(CHECK_FLOORPLAN) $(FLOW_DIR)/placed.def

# The floorplan check must fail on a port moved to the wrong edge, and on a spare flop whose clock pin is on an
# undriven net, which makes it a flop on no chain
test-check-floorplan: $(FLOW_DIR)/placed.odb $(FLOW_DIR)/$(SPARE_STAGE).odb scripts/check_floorplan.py tests/floorplan/wrong_edge.py tests/checks/bad_inputs.py
	python3 tests/floorplan/wrong_edge.py $(FLOW_DIR)/placed.def $(FLOW_DIR)/wrong_edge.def sample_valid
	@if $(CHECK_FLOORPLAN) $(FLOW_DIR)/wrong_edge.def > $(FLOW_DIR)/wrong_edge.log; then \
	  echo "test-check-floorplan: the check passed a port on the wrong edge"; exit 1; fi
	@grep "FAIL" $(FLOW_DIR)/wrong_edge.log
	@echo "test-check-floorplan: the check fails on a port on the wrong edge, as it should"
	python3 tests/checks/bad_inputs.py open-spare-clock $(FLOW_DIR)/$(SPARE_STAGE).def $(FLOW_DIR)/open_spare_clock.def $(LEF_ARGS)
	@if $(CHECK_FLOORPLAN) $(FLOW_DIR)/open_spare_clock.def > $(FLOW_DIR)/open_spare_clock.log; then \
	  echo "test-check-floorplan: the check passed a flop with an undriven clock pin on no chain"; exit 1; fi
	@grep "FAIL" $(FLOW_DIR)/open_spare_clock.log
	@grep -q "FAIL each of .* scan flops in one chain (1 left out)" $(FLOW_DIR)/open_spare_clock.log || \
	  { echo "test-check-floorplan: the check failed without naming the flop left out"; exit 1; }
	@echo "test-check-floorplan: the check fails on a flop with an undriven clock pin on no chain, as it should"

# Equivalence of the placed netlist, stitched, with the RTL
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_WALL ?= 1800
export EQUIVALENCE_THREADS EQUIVALENCE_WALL

equivalence: $(FLOW_DIR)/placed.odb
	$(EQUIVALENCE) $(FLOW_DIR)/placed.v $(FLOW_DIR)/synth/stages $(FLOW_DIR)/equivalence $(RTL)

# Layout picture, from a copy of the DEF without the supply wiring and pins so that the cells show
picture: $(FLOW_DIR)/placed.odb flow/picture.tcl
	sed -e '/^SPECIALNETS/,/^END SPECIALNETS/d' -e '/^    - VDD + NET VDD/,/;$$/d' -e '/^    - VSS + NET VSS/,/;$$/d' \
	  $(FLOW_DIR)/placed.def > $(FLOW_DIR)/picture.def
	PICTURE_DEF=$(FLOW_DIR)/picture.def PICTURE_PNG=$(FLOW_DIR)/placed.png $(PICTURE) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	@echo "picture: $(FLOW_DIR)/placed.png"


# Flow through placement and the clock trees, where the spare cells are made, with every check
ci-flow: checks test-checks check-floorplan test-check-floorplan equivalence spare-checks test-check-spares
	@echo "ci-flow: the placed design for early sign-off is $(FLOW_DIR)/placed.def"

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.log

# Sign-off groups that CI runs on every landing
SIGNOFF_CONFIG = signoff/zeravshan_rx.toml
SIGNOFF_CORES ?= 8

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(SIGNOFF_CORES)

# Constraints and taps of the placed design, in both modes
signoff-early: $(FLOW_DIR)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def -j $(SIGNOFF_CORES)

# Own checks that a placed design can answer, with the bench figures of the CI sign-off run
placed-checks:
	$(MAKE) --no-print-directory check-scan check-xprop check-vt check-slices check-utilization check-bench-figures \
	  BENCH_FIGURES=build/signoff/ci/report.json

# The test command: every check of a landing
check:
	scripts/run_checks.sh

# Layout from the placed design to GDS, a stage a script
FINAL = $(FLOW_DIR)/final/zeravshan_rx
MACRO_MASTERS = fakeram7_256x32 fakeram_256x64 fakeregfile_64x64
GDS_ARGS = --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef --cells $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(foreach macro,$(MACRO_MASTERS),--lef $(PLATFORM_DIR)/lef/$(macro).lef --black-box $(macro))

.PHONY: cts global-route shift-repair route eco finish gds layout-picture signoff signoff-slack

cts: $(FLOW_DIR)/cts.odb
global-route: $(FLOW_DIR)/global_route.odb
shift-repair: $(FLOW_DIR)/shift_repair.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
finish: $(FINAL).odb
gds: $(FINAL).gds

# Clock trees and repair against them
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/placed.odb flow/cts.tcl flow/spares.tcl flow/spare_mix.tcl $(FLOW_SCRIPTS)
	$(PNR) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || (tail -30 $(FLOW_DIR)/cts.log; exit 1)
	@grep -h "^timing cts" $(FLOW_DIR)/cts.log

# Global routing and repair on the routes
$(FLOW_DIR)/global_route.odb: $(FLOW_DIR)/cts.odb flow/global_route.tcl $(FLOW_SCRIPTS)
	$(PNR) flow/global_route.tcl > $(FLOW_DIR)/global_route.log 2>&1 || (tail -30 $(FLOW_DIR)/global_route.log; exit 1)
	@grep -h "^timing global_route" $(FLOW_DIR)/global_route.log

# Slew and hold repair of the shift paths, which functional mode holds constant
$(FLOW_DIR)/shift_repair.odb: $(FLOW_DIR)/global_route.odb flow/shift_repair.tcl $(FLOW_SCRIPTS)
	$(PNR) flow/shift_repair.tcl > $(FLOW_DIR)/shift_repair.log 2>&1 || (tail -30 $(FLOW_DIR)/shift_repair.log; exit 1)
	@grep -h "^timing shift_repair" $(FLOW_DIR)/shift_repair.log

# Detailed routing
$(FLOW_DIR)/route.odb: $(FLOW_DIR)/shift_repair.odb flow/route.tcl $(FLOW_SCRIPTS)
	$(PNR) flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 || (tail -30 $(FLOW_DIR)/route.log; exit 1)

# Hold repair on the extracted wires of the routed layout
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/route.odb flow/eco.tcl $(FLOW_SCRIPTS)
	$(PNR) flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1 || (tail -30 $(FLOW_DIR)/eco.log; exit 1)
	@grep -h "^timing routed" $(FLOW_DIR)/eco.log

# Fill, final database, DEF and netlist, and timing on extracted wires
$(FINAL).odb: $(FLOW_DIR)/eco.odb flow/finish.tcl $(FLOW_SCRIPTS)
	$(PNR) flow/finish.tcl > $(FLOW_DIR)/finish.log 2>&1 || (tail -30 $(FLOW_DIR)/finish.log; exit 1)
	@grep -h "^timing final" $(FLOW_DIR)/finish.log

# GDS with the kit's cells as instances; the memories have no layout and stay black boxes
$(FINAL).gds: $(FINAL).odb flow/gds.py
	$(STREAM) flow/gds.py $(FINAL).def $@ $(GDS_ARGS) > $(FLOW_DIR)/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/gds.log; exit 1)
	@tail -1 $(FLOW_DIR)/gds.log

# Picture of the final layout
layout-picture: $(FINAL).odb flow/picture.tcl
	PICTURE_DEF=$(FINAL).def PICTURE_PNG=$(FINAL).png $(PICTURE) flow/picture.tcl > $(FLOW_DIR)/final_picture.log 2>&1
	@echo "picture: $(FINAL).png"

# Picture of the routed layout, without the supply wiring and pins
routed-picture: $(FINAL).odb flow/picture.tcl
	sed -e '/^SPECIALNETS/,/^END SPECIALNETS/d' -e '/^    - VDD + NET VDD/,/;$$/d' -e '/^    - VSS + NET VSS/,/;$$/d' \
	  $(FINAL).def > $(FLOW_DIR)/final/picture.def
	PICTURE_DEF=$(FLOW_DIR)/final/picture.def PICTURE_PNG=$(FLOW_DIR)/final/routed.png $(PICTURE) flow/picture.tcl \
	  > $(FLOW_DIR)/final/picture.log 2>&1
	@echo "picture: $(FLOW_DIR)/final/routed.png"

# Functional ECO stage on the routed layout
include eco/eco.mk

# Release 2.0 fixes reversed, for the bench
include tests/faults/faults.mk

# Mutants that the bench must catch
include tests/mutants/mutants.mk

# Equivalence of the gated units with release 2.0
include scripts/gating_proofs/gating.mk

# Capture arms around resets
include scripts/reset_proofs/reset_proofs.mk

# Power breakdown and enable duty
include scripts/power/power.mk

# Lockstep of the working tree's RTL with release 2.0's
include tests/lockstep/lockstep.mk

# Drop count of the output FIFO at core resets
include tests/drop/drop.mk

# Spare cell islands and the binding of functional patches to them
include scripts/spares/spares.mk

# Whole sign-off of the final layout, then the own checks on the routed outputs; both run before the verdict
ROUTED_CHECKS = CHECK_NETLIST=$(FINAL).v CHECK_DEF=$(FINAL).def CHECK_CLOCK_DESIGN=$(FINAL).odb \
  CHECK_FLOW_DIR=$(FLOW_DIR) BENCH_FIGURES=build/signoff/zeravshan_rx/report.json

# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run
SIGNOFF_ARGS ?=

signoff: $(FINAL).gds views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks $(ROUTED_CHECKS) || status=1; \
	exit $$status

# Timing groups alone, between layouts
signoff-slack: $(FINAL).gds
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out build/signoff/slack -j $(SIGNOFF_CORES)

# Hand-off views of the routed block: GDS, abstract, a timing view for each corner, netlist, parasitics and constraints
VIEW_DIR = build/views
VIEW_CONSTRAINTS = $(FLOW_DIR)/view_constraints
VIEW_MODES = func shift
VIEW_CORNERS = SS FF

# The timing views are written from the flow's constraints without driving cells, kept out of the hand-off folder since
# they need the helper. The hand-off constraints are written for each mode and corner with plain budgets.
# The hand-off constraints are written in the sign-off's static timer, whose helper picks the reference registers.
VIEW_TIMER = sta -no_init -no_splash -threads 1 -exit

views: $(FINAL).gds flow/views.tcl flow/views_sdc.tcl $(wildcard flow/constraints/*.sdc)
	@rm -rf $(VIEW_DIR)/constraints $(VIEW_DIR)/*.sdc
	@mkdir -p $(VIEW_DIR) $(VIEW_CONSTRAINTS)
	@for sdc in $(wildcard flow/constraints/*.sdc); do \
	  sed '/set_driving_cell/d' $$sdc > $(VIEW_CONSTRAINTS)/$$(basename $$sdc); \
	done
	for corner in SS FF; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) VIEW_SDC=$(VIEW_CONSTRAINTS)/zeravshan_rx_func.sdc \
	    $(PNR) flow/views.tcl > $(VIEW_DIR)/views_$$corner.log 2>&1 || { tail -20 $(VIEW_DIR)/views_$$corner.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    log=$(VIEW_DIR)/views_sdc_$${mode}_$$corner.log; \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) VIEW_NETLIST=$(FINAL).v VIEW_SPEF=$(FINAL).spef \
	      $(VIEW_TIMER) flow/views_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep "^views_sdc:" $$log; \
	  done; \
	done
	cp $(FINAL).gds $(VIEW_DIR)/zeravshan_rx.gds
	cp $(FINAL).spef $(VIEW_DIR)/zeravshan_rx.spef
	@ls $(VIEW_DIR)

# Abstract and timing views kept in views/, which sign-off compares with the ones just built
COMMITTED_VIEWS = zeravshan_rx.lef zeravshan_rx_ss.lib zeravshan_rx_ff.lib

.PHONY: views-commit

views-commit:
	@for view in $(COMMITTED_VIEWS); do \
	  test -f $(VIEW_DIR)/$$view || { echo "views-commit: $(VIEW_DIR)/$$view is missing, run make views first"; exit 1; }; \
	done
	@mkdir -p views
	cp $(addprefix $(VIEW_DIR)/,$(COMMITTED_VIEWS)) views/
	@echo "views-commit: $(COMMITTED_VIEWS) copied to views/"

# The early-path checks of the channel case on the model without the timing hold, which must fail them
.PHONY: model-fault
model-fault:
	python3 model/early_path_faults.py

# Cells, area, SLVT share and leakage at TT of a layout, with and without its spare cells
SPARE_COST_DB ?= $(FINAL).odb

# Worst setup and hold checks at the clock gates' enable pins of the routed layout, at SS with extracted wires
.PHONY: gating-checks
gating-checks:
	@test -f $(FINAL).odb || { echo "gating-checks: $(FINAL).odb is not built"; exit 1; }
	$(PNR) scripts/gating_checks.tcl > $(FLOW_DIR)/gating_checks.log 2>&1 || (tail -20 $(FLOW_DIR)/gating_checks.log; exit 1)
	@grep "^gating_checks:" $(FLOW_DIR)/gating_checks.log

.PHONY: spare-cost
spare-cost:
	@test -f $(SPARE_COST_DB) || { echo "spare-cost: $(SPARE_COST_DB) is not built"; exit 1; }
	SPARE_COST_DB=$(SPARE_COST_DB) $(PNR) scripts/spares/spare_cost.tcl > $(FLOW_DIR)/spare_cost.log 2>&1 || \
	  (tail -20 $(FLOW_DIR)/spare_cost.log; exit 1)
	@grep "^spare_cost:" $(FLOW_DIR)/spare_cost.log

# Power estimate of a stage on the workload's activity. A simulation of the stage's netlist dumps every net into a pipe,
# from which the converter keeps each net's toggles and time high and writes them as SAIF on the nets and cell pins.
# The timer reads that at the typical corner with the stage's estimated parasitics. The stage is not remade, so that a
# layout of another checkout can be estimated with FLOW_DIR.
STAGE ?= placed
POWER_DIR = $(FLOW_DIR)/power/$(STAGE)
ACTIVITY_CONVERTER = $(CHECK_DIR)/tools/vcd_to_saif

$(ACTIVITY_CONVERTER): scripts/vcd_to_saif.cpp
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -Wall -o $@ $<

.PHONY: power-estimate

power-estimate: $(CHECK_CELLS) $(ACTIVITY_CONVERTER) flow/power.tcl
	@test -f $(FLOW_DIR)/$(STAGE).odb -a -f $(FLOW_DIR)/$(STAGE).v || { echo "power-estimate: $(FLOW_DIR)/$(STAGE) is not built"; exit 1; }
	@mkdir -p $(POWER_DIR)
	@{ cat $(CHECK_CELLS); printf '%s\n' $(MACRO_MODELS) tb/zeravshan_rx_tb.sv $(FLOW_DIR)/$(STAGE).v; } > $(POWER_DIR)/files.f
	@rm -f $(POWER_DIR)/workload.vcd $(POWER_DIR)/workload.saif
	@mkfifo $(POWER_DIR)/workload.vcd
	@echo "power-estimate: simulating the workload run on $(FLOW_DIR)/$(STAGE).v"
	@$(ACTIVITY_CONVERTER) $(POWER_DIR)/workload.vcd $(POWER_DIR)/workload.saif zeravshan_rx_tb.dut > $(POWER_DIR)/activity.log 2>&1 & \
	converter=$$!; \
	$(SIM_NETLIST) --dump $(POWER_DIR)/workload.vcd zeravshan_rx_tb $(POWER_DIR)/files.f +test=workload > $(POWER_DIR)/workload.log 2>&1; \
	simulation=$$?; \
	timeout 10 sh -c ': > $(POWER_DIR)/workload.vcd' 2>/dev/null; \
	wait $$converter; \
	conversion=$$?; \
	rm -f $(POWER_DIR)/workload.vcd; \
	cat $(POWER_DIR)/activity.log; \
	if [ $$simulation -ne 0 ] || ! grep -q "^BENCH PASS" $(POWER_DIR)/workload.log; then \
	  tail -20 $(POWER_DIR)/workload.log; echo "power-estimate: the workload run failed on $(STAGE).v"; exit 1; fi; \
	if [ $$conversion -ne 0 ]; then echo "power-estimate: no activity was taken from the run"; exit 1; fi
	POWER_STAGE=$(STAGE) POWER_DIR=$(POWER_DIR) $(PNR) flow/power.tcl > $(POWER_DIR)/power.log 2>&1 || (tail -20 $(POWER_DIR)/power.log; exit 1)
	@grep -h -E "^(Annotated|saif|unannotated) " $(POWER_DIR)/power.log
	@grep -h "^power " $(POWER_DIR)/power.log
