# Release 1.1: status words in packet order, as a functional ECO on the routed 1.0 layout

ECO_DIR = build/eco1
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/status_order_rtl.patch eco/status_order_bench.patch
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_NETLIST = $(ECO_DIR)/synth/zeravshan_rx.v
ECO_FINAL = $(ECO_DIR)/final/zeravshan_rx
ECO_CONFIG = signoff/zeravshan_rx_eco1.toml
ECO_VIEW_DIR = $(ECO_DIR)/views
ECO_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
  $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: eco-source eco-synth eco-plan eco-layout eco-gds eco-views eco-views-commit eco-fault signoff-eco-ci eco-plan-toml eco-paths eco-picture

eco-source: $(ECO_SRC)/patched
eco-synth: $(ECO_NETLIST)
eco-plan: $(ECO_DIR)/eco_change.tcl
eco-layout: $(ECO_FINAL).odb
eco-gds: $(ECO_FINAL).gds

# Patched copy of the RTL, the bench and its cases, with the changed case generated again
$(ECO_SRC)/patched: $(RTL) $(wildcard tb/*.sv tb/*/*.sv model/*.py tests/cases/*/*) design.json $(ECO_PATCHES) \
    eco/design_json.py
	rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 $(ECO_SRC)/model/gen_cases.py capture_stall > $(ECO_DIR)/gen_cases.log 2>&1 || \
	  (tail -20 $(ECO_DIR)/gen_cases.log; exit 1)
	python3 eco/design_json.py design.json $(ECO_SRC) $(ECO_DIR)/design.json
	touch $@

# Synthesis of the patched RTL with the release's script and settings
$(ECO_NETLIST): $(ECO_SRC)/patched tools/synth.tcl $(wildcard flow/constraints/*.sdc)
	@mkdir -p $(ECO_DIR)/synth
	SYNTH_DIR=$(ECO_DIR)/synth SYNTH_SDC=$(SDC_FUNC) SYNTH_SOURCES="$(ECO_RTL)" \
	  $(SYNTH) > $(ECO_DIR)/synth/synth.log 2>&1 || (tail -20 $(ECO_DIR)/synth/synth.log; exit 1)
	$(call synth_summary,$(ECO_DIR)/synth/synth.log)

# Logic change from the routed netlist to the patched RTL's netlist
$(ECO_DIR)/netlist_change.tcl: $(ECO_NETLIST) $(FINAL).odb eco/netlist_patch.py
	python3 eco/netlist_patch.py $(ECO_PATCH_ARGS) --tcl $@ --plan $(ECO_DIR)/netlist_plan.json \
	  > $(ECO_DIR)/netlist_patch.log 2>&1 || (tail -20 $(ECO_DIR)/netlist_patch.log; exit 1)
	@grep -v "^netlist_patch: changed " $(ECO_DIR)/netlist_patch.log

ECO_PATCH_ARGS = --old $(FINAL).v --new $(ECO_NETLIST) --liberty $(ECO_LIBERTY) --constant scan_en=0 \
  --scope u_decoder.u_psdu_out. --scope u_decoder.u_rx_ctrl. --ignore 'port:scan_out*' --prefix eco1

# Plan: the logic change placed and repaired on a copy of the routed layout, and the whole change from the routed
# netlist to the planned one, with the counts that the ECO must meet
$(ECO_DIR)/plan/planned.v: $(ECO_DIR)/netlist_change.tcl eco/plan.tcl $(FINAL).odb $(FLOW_SCRIPTS)
	@mkdir -p $(ECO_DIR)/plan
	FLOW_DIR=$(ECO_DIR)/plan ECO_START=$(FINAL).odb ECO_CHANGE=$(ECO_DIR)/netlist_change.tcl ECO_PLAN_DIR=$(ECO_DIR)/plan \
	  $(PNR) eco/plan.tcl > $(ECO_DIR)/plan/plan.log 2>&1 || (tail -30 $(ECO_DIR)/plan/plan.log; exit 1)
	@grep -h -e "^eco plan:" -e "^timing eco" $(ECO_DIR)/plan/plan.log

$(ECO_DIR)/eco_change.tcl: $(ECO_DIR)/plan/planned.v eco/netlist_patch.py
	python3 eco/netlist_patch.py $(ECO_PATCH_ARGS) --planned $(ECO_DIR)/plan/planned.v \
	  --placement $(ECO_DIR)/plan/placement.txt --tcl $@ --plan $(ECO_DIR)/eco_plan.json \
	  > $(ECO_DIR)/eco_plan.log 2>&1 || (tail -20 $(ECO_DIR)/eco_plan.log; exit 1)
	@grep "^netlist_patch: planned" $(ECO_DIR)/eco_plan.log

# The planned change on the routed layout: new cells at their planned places, touched nets routed again
$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco_change.tcl eco/layout.tcl $(FINAL).odb $(FLOW_SCRIPTS)
	FLOW_DIR=$(ECO_DIR) ECO_START=$(FINAL).odb ECO_START_SPEF=$(FINAL).spef ECO_CHANGE=$(ECO_DIR)/eco_change.tcl \
	  $(PNR) eco/layout.tcl > $(ECO_DIR)/layout.log 2>&1 || (tail -30 $(ECO_DIR)/layout.log; exit 1)
	@grep -h -e "^eco:" -e "^timing eco" $(ECO_DIR)/layout.log

# Fill, final database, DEF, netlist and SPEF of the ECO, with the release's own final stage
$(ECO_FINAL).odb: $(ECO_DIR)/eco.odb flow/finish.tcl $(FLOW_SCRIPTS)
	FLOW_DIR=$(ECO_DIR) $(PNR) flow/finish.tcl > $(ECO_DIR)/finish.log 2>&1 || (tail -30 $(ECO_DIR)/finish.log; exit 1)
	@grep -h "^timing final" $(ECO_DIR)/finish.log

$(ECO_FINAL).gds: $(ECO_FINAL).odb flow/gds.py
	$(STREAM) flow/gds.py $(ECO_FINAL).def $@ $(GDS_ARGS) > $(ECO_DIR)/gds.log 2>&1 || (tail -20 $(ECO_DIR)/gds.log; exit 1)
	@tail -1 $(ECO_DIR)/gds.log

# Hand-off views of the ECO, apart from the release's
eco-views: $(ECO_FINAL).gds flow/views.tcl
	@mkdir -p $(ECO_VIEW_DIR)/constraints
	@for sdc in $(wildcard flow/constraints/*.sdc); do \
	  sed '/set_driving_cell/d' $$sdc > $(ECO_VIEW_DIR)/constraints/$$(basename $$sdc); \
	done
	for corner in SS FF; do \
	  VIEW_CORNER=$$corner FLOW_DIR=$(ECO_DIR) VIEW_DIR=$(ECO_VIEW_DIR) \
	    VIEW_SDC=$(ECO_VIEW_DIR)/constraints/zeravshan_rx_func.sdc \
	    $(PNR) flow/views.tcl > $(ECO_VIEW_DIR)/views_$$corner.log 2>&1 || { tail -20 $(ECO_VIEW_DIR)/views_$$corner.log; exit 1; }; \
	done
	cp $(ECO_FINAL).gds $(ECO_VIEW_DIR)/zeravshan_rx.gds
	cp $(ECO_FINAL).spef $(ECO_VIEW_DIR)/zeravshan_rx.spef
	cp $(SDC_FUNC) $(SDC_SHIFT) flow/constraints/zeravshan_rx_ports.sdc $(ECO_VIEW_DIR)/
	@ls $(ECO_VIEW_DIR)

ECO_COMMITTED_VIEWS = zeravshan_rx_ss.lib zeravshan_rx_ff.lib

eco-views-commit:
	@for view in $(ECO_COMMITTED_VIEWS); do \
	  test -f $(ECO_VIEW_DIR)/$$view || { echo "eco-views-commit: $(ECO_VIEW_DIR)/$$view is missing, run make eco-views first"; exit 1; }; \
	done
	@mkdir -p views/1.1
	cp $(addprefix $(ECO_VIEW_DIR)/,$(ECO_COMMITTED_VIEWS)) views/1.1/
	@echo "eco-views-commit: $(ECO_COMMITTED_VIEWS) copied to views/1.1/"

# The new bench case on the release 1.0 RTL, which must fail in the capture_stall run alone
ECO_FAULT_DIR = $(ECO_DIR)/fault

eco-fault: $(ECO_SRC)/patched
	rm -rf $(ECO_FAULT_DIR)
	@mkdir -p $(ECO_FAULT_DIR)
	cp -r $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_FAULT_DIR)/
	cp -r rtl $(ECO_FAULT_DIR)/
	python3 eco/design_json.py design.json $(ECO_FAULT_DIR) $(ECO_FAULT_DIR)/design.json
	sed 's|^design = .*|design = "$(ECO_FAULT_DIR)/design.json"|' $(ECO_CONFIG) > $(ECO_FAULT_DIR)/zeravshan_rx_eco1.toml
	@status=0; signoff run $(ECO_FAULT_DIR)/zeravshan_rx_eco1.toml --only design,bench --out $(ECO_FAULT_DIR)/signoff \
	  -j $(SIGNOFF_CORES) > $(ECO_FAULT_DIR)/signoff.log 2>&1 || status=1; \
	grep -h "FAIL at" $(ECO_FAULT_DIR)/signoff/bench/run.*.log; \
	failing=$$(grep -l "BENCH FAIL" $(ECO_FAULT_DIR)/signoff/bench/run.*.log | xargs -n1 basename | tr '\n' ' '); \
	echo "eco-fault: failing runs on the 1.0 RTL: $$failing"; \
	if [ "$$(echo $$failing | wc -w)" != 1 ] || ! echo "$$failing" | grep -q "^run.test=capture_stall,"; then \
	  echo "eco-fault: FAIL, the new case must fail in the capture_stall run alone"; exit 1; fi; \
	echo "eco-fault: the new case fails on the 1.0 RTL in the capture_stall run alone, as it should"

# Sign-off groups of the ECO that CI runs
signoff-eco-ci: $(ECO_SRC)/patched
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco1-ci -j $(SIGNOFF_CORES)

# Frozen table and count goals of the ECO's configuration, written from the plan and committed before the ECO runs
eco-plan-toml: $(ECO_DIR)/eco_change.tcl eco/plan_toml.py
	python3 eco/plan_toml.py $(ECO_DIR)/eco_plan.json $(FINAL).def signoff/zeravshan_rx_eco1.plan.toml

# Worst setup paths at SS and hold paths at FF into the changed units, on the release and on the ECO
eco-paths: $(ECO_FINAL).odb eco/report_paths.tcl
	for design in $(FINAL) $(ECO_FINAL); do \
	  for corner in SS FF; do \
	    REPORT_CORNER=$$corner REPORT_DESIGN=$$design $(PNR) eco/report_paths.tcl \
	      > $(ECO_DIR)/paths_$$(echo $$design | cut -d/ -f2)_$$corner.log 2>&1 || exit 1; \
	    grep -h "^paths" $(ECO_DIR)/paths_$$(echo $$design | cut -d/ -f2)_$$corner.log; \
	  done; \
	done

# Picture of the ECO: its new cells and the nets routed again, with the macros, from a cut copy of its DEF
eco-picture: $(ECO_FINAL).odb eco/picture_def.py flow/picture.tcl
	python3 eco/picture_def.py $(ECO_FINAL).def $(ECO_DIR)/eco_plan.json $(ECO_DIR)/picture_cut.def
	sed -e '/^SPECIALNETS/,/^END SPECIALNETS/d' -e '/^    - VDD + NET VDD/,/;$$/d' -e '/^    - VSS + NET VSS/,/;$$/d' \
	  $(ECO_DIR)/picture_cut.def > $(ECO_DIR)/picture.def
	PICTURE_DEF=$(ECO_DIR)/picture.def PICTURE_PNG=$(ECO_DIR)/eco.png $(PICTURE) flow/picture.tcl > $(ECO_DIR)/picture.log 2>&1
	@echo "picture: $(ECO_DIR)/eco.png"
