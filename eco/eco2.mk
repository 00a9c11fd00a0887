# Release 1.2: the carrier phase of the rows before the SOP, as a functional ECO on the routed 1.1 layout

ECO2_DIR = build/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCHES = $(ECO_PATCHES) eco/follow_phase_rtl.patch eco/follow_phase_bench.patch
ECO2_RTL = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL))
ECO2_NETLIST = $(ECO2_DIR)/synth/zeravshan_rx.v
ECO2_FINAL = $(ECO2_DIR)/final/zeravshan_rx
ECO2_CONFIG = signoff/zeravshan_rx_eco2.toml
ECO2_VIEW_DIR = $(ECO2_DIR)/views

.PHONY: eco2-source eco2-synth eco2-plan eco2-layout eco2-gds eco2-views eco2-views-commit eco2-fault eco2-model-fault \
  signoff-eco2-ci eco2-plan-toml eco2-paths eco2-picture

eco2-source: $(ECO2_SRC)/patched
eco2-synth: $(ECO2_NETLIST)
eco2-plan: $(ECO2_DIR)/eco_change.tcl
eco2-layout: $(ECO2_FINAL).odb
eco2-gds: $(ECO2_FINAL).gds $(ECO2_SYNTH_ECO)

# Copy of the sources with the patches of releases 1.1 and 1.2, and every case generated again, since the model's rules
# change the expected streams of most of them
$(ECO2_SRC)/patched: $(RTL) $(wildcard tb/*.sv tb/*/*.sv model/*.py tests/cases/*/*) design.json $(ECO2_PATCHES) \
    eco/design_json.py
	rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)/tests
	cp -r rtl tb model $(ECO2_SRC)/
	cp -r tests/cases $(ECO2_SRC)/tests/
	for patch in $(ECO2_PATCHES); do patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 $(ECO2_SRC)/model/gen_cases.py > $(ECO2_DIR)/gen_cases.log 2>&1 || \
	  (tail -20 $(ECO2_DIR)/gen_cases.log; exit 1)
	python3 eco/design_json.py design.json $(ECO2_SRC) $(ECO2_DIR)/design.json
	touch $@

# Synthesis of the twice-patched RTL with the release's script and settings
$(ECO2_NETLIST): $(ECO2_SRC)/patched tools/synth.tcl $(wildcard flow/constraints/*.sdc)
	@mkdir -p $(ECO2_DIR)/synth
	SYNTH_DIR=$(ECO2_DIR)/synth SYNTH_SDC=$(SDC_FUNC) SYNTH_SOURCES="$(ECO2_RTL)" \
	  $(SYNTH) > $(ECO2_DIR)/synth/synth.log 2>&1 || (tail -20 $(ECO2_DIR)/synth/synth.log; exit 1)
	$(call synth_summary,$(ECO2_DIR)/synth/synth.log)

# Rectification of the routed 1.1 netlist at the nets that the change redefines
ECO2_RECTIFY_ARGS = --old $(ECO_FINAL).v --new $(ECO2_NETLIST) --liberty $(ECO_LIBERTY) --constant scan_en=0 \
  --scope u_loop_path.u_carrier_nco. --scope u_loop_path.u_timing_detector. --ignore 'port:scan_out*' --prefix eco2

$(ECO2_DIR)/netlist_change.tcl: $(ECO2_NETLIST) $(ECO_FINAL).odb eco/rectify.py eco/netlist_patch.py
	python3 eco/rectify.py $(ECO2_RECTIFY_ARGS) --tcl $@ --plan $(ECO2_DIR)/netlist_plan.json \
	  > $(ECO2_DIR)/rectify.log 2>&1 || (tail -20 $(ECO2_DIR)/rectify.log; exit 1)
	@grep -v "^rectify: point " $(ECO2_DIR)/rectify.log

# Synthesized netlist of release 1.2: release 1.1's synthesized netlist with the same rectification, which sign-off's
# equivalence check compares with the routed one. Flat synthesis of the twice-patched RTL rebuilds the fingers'
# multipliers, which that check's proofs cannot match with the routed netlist's; the resynthesized netlist stays the
# rectification's reference.
ECO2_SYNTH_ECO = $(ECO2_DIR)/synth_eco/zeravshan_rx.v

$(ECO2_DIR)/synth_eco/netlist_change.tcl: $(ECO2_NETLIST) $(ECO_NETLIST) eco/rectify.py eco/netlist_patch.py
	@mkdir -p $(ECO2_DIR)/synth_eco
	python3 eco/rectify.py $(subst --old $(ECO_FINAL).v,--old $(ECO_NETLIST),$(ECO2_RECTIFY_ARGS)) --tcl $@ \
	  --plan $(ECO2_DIR)/synth_eco/netlist_plan.json > $(ECO2_DIR)/synth_eco/rectify.log 2>&1 || \
	  (tail -20 $(ECO2_DIR)/synth_eco/rectify.log; exit 1)
	@grep -v "^rectify: point " $(ECO2_DIR)/synth_eco/rectify.log

$(ECO2_SYNTH_ECO): $(ECO2_DIR)/synth_eco/netlist_change.tcl eco/synth_netlist.tcl $(ECO_NETLIST) $(FLOW_SCRIPTS)
	FLOW_DIR=$(ECO2_DIR)/synth_eco ECO_SYNTH_START=$(ECO_NETLIST) ECO_CHANGE=$< ECO_SYNTH_OUT=$@ \
	  $(PNR) eco/synth_netlist.tcl > $(ECO2_DIR)/synth_eco/synth_netlist.log 2>&1 || \
	  (tail -20 $(ECO2_DIR)/synth_eco/synth_netlist.log; exit 1)
	@grep -h "^eco synth" $(ECO2_DIR)/synth_eco/synth_netlist.log

# Plan: the rectification placed and repaired on a copy of the routed 1.1 layout
$(ECO2_DIR)/plan/planned.v: $(ECO2_DIR)/netlist_change.tcl eco/plan.tcl $(ECO_FINAL).odb $(FLOW_SCRIPTS)
	@mkdir -p $(ECO2_DIR)/plan
	FLOW_DIR=$(ECO2_DIR)/plan ECO_START=$(ECO_FINAL).odb ECO_CHANGE=$(ECO2_DIR)/netlist_change.tcl ECO_NET_PINS=8 \
	  ECO_PLAN_DIR=$(ECO2_DIR)/plan \
	  $(PNR) eco/plan.tcl > $(ECO2_DIR)/plan/plan.log 2>&1 || (tail -30 $(ECO2_DIR)/plan/plan.log; exit 1)
	@grep -h -e "^eco plan:" -e "^timing eco" $(ECO2_DIR)/plan/plan.log

$(ECO2_DIR)/eco_change.tcl: $(ECO2_DIR)/plan/planned.v eco/rectify.py eco/netlist_patch.py
	python3 eco/rectify.py $(ECO2_RECTIFY_ARGS) --planned $(ECO2_DIR)/plan/planned.v \
	  --placement $(ECO2_DIR)/plan/placement.txt --tcl $@ --plan $(ECO2_DIR)/eco_plan.json \
	  > $(ECO2_DIR)/eco_plan.log 2>&1 || (tail -20 $(ECO2_DIR)/eco_plan.log; exit 1)
	@grep "^netlist_patch: planned" $(ECO2_DIR)/eco_plan.log

# The planned change on the routed 1.1 layout
$(ECO2_DIR)/eco.odb: $(ECO2_DIR)/eco_change.tcl eco/layout.tcl $(ECO_FINAL).odb $(FLOW_SCRIPTS)
	FLOW_DIR=$(ECO2_DIR) ECO_START=$(ECO_FINAL).odb ECO_START_SPEF=$(ECO_FINAL).spef ECO_CHANGE=$(ECO2_DIR)/eco_change.tcl \
	  $(PNR) eco/layout.tcl > $(ECO2_DIR)/layout.log 2>&1 || (tail -30 $(ECO2_DIR)/layout.log; exit 1)
	@grep -h -e "^eco:" -e "^timing eco" $(ECO2_DIR)/layout.log

$(ECO2_FINAL).odb: $(ECO2_DIR)/eco.odb flow/finish.tcl $(FLOW_SCRIPTS)
	FLOW_DIR=$(ECO2_DIR) $(PNR) flow/finish.tcl > $(ECO2_DIR)/finish.log 2>&1 || (tail -30 $(ECO2_DIR)/finish.log; exit 1)
	@grep -h "^timing final" $(ECO2_DIR)/finish.log

$(ECO2_FINAL).gds: $(ECO2_FINAL).odb flow/gds.py
	$(STREAM) flow/gds.py $(ECO2_FINAL).def $@ $(GDS_ARGS) > $(ECO2_DIR)/gds.log 2>&1 || (tail -20 $(ECO2_DIR)/gds.log; exit 1)
	@tail -1 $(ECO2_DIR)/gds.log

# Hand-off views of release 1.2, one corner a session
eco2-views: $(ECO2_FINAL).gds flow/views.tcl
	@mkdir -p $(ECO2_VIEW_DIR)/constraints
	@for sdc in $(wildcard flow/constraints/*.sdc); do \
	  sed '/set_driving_cell/d' $$sdc > $(ECO2_VIEW_DIR)/constraints/$$(basename $$sdc); \
	done
	for corner in SS FF; do \
	  VIEW_CORNER=$$corner FLOW_DIR=$(ECO2_DIR) VIEW_DIR=$(ECO2_VIEW_DIR) \
	    VIEW_SDC=$(ECO2_VIEW_DIR)/constraints/zeravshan_rx_func.sdc \
	    $(PNR) flow/views.tcl > $(ECO2_VIEW_DIR)/views_$$corner.log 2>&1 || { tail -20 $(ECO2_VIEW_DIR)/views_$$corner.log; exit 1; }; \
	done
	cp $(ECO2_FINAL).gds $(ECO2_VIEW_DIR)/zeravshan_rx.gds
	cp $(ECO2_FINAL).spef $(ECO2_VIEW_DIR)/zeravshan_rx.spef
	cp $(SDC_FUNC) $(SDC_SHIFT) flow/constraints/zeravshan_rx_ports.sdc $(ECO2_VIEW_DIR)/
	@ls $(ECO2_VIEW_DIR)

eco2-views-commit:
	@for view in $(ECO_COMMITTED_VIEWS); do \
	  test -f $(ECO2_VIEW_DIR)/$$view || { echo "eco2-views-commit: $(ECO2_VIEW_DIR)/$$view is missing, run make eco2-views first"; exit 1; }; \
	done
	@mkdir -p views/1.2
	cp $(addprefix $(ECO2_VIEW_DIR)/,$(ECO_COMMITTED_VIEWS)) views/1.2/
	@echo "eco2-views-commit: $(ECO_COMMITTED_VIEWS) copied to views/1.2/"

# The 1.2 bench on the 1.1 RTL: exactly the runs whose expected streams change must fail
ECO2_FAULT_DIR = $(ECO2_DIR)/fault

eco2-fault: $(ECO2_SRC)/patched $(ECO_SRC)/patched
	rm -rf $(ECO2_FAULT_DIR)
	@mkdir -p $(ECO2_FAULT_DIR)
	cp -r $(ECO2_SRC)/tb $(ECO2_SRC)/tests $(ECO2_FAULT_DIR)/
	cp -r $(ECO_SRC)/rtl $(ECO2_FAULT_DIR)/
	python3 eco/design_json.py design.json $(ECO2_FAULT_DIR) $(ECO2_FAULT_DIR)/design.json
	sed 's|^design = .*|design = "$(ECO2_FAULT_DIR)/design.json"|' $(ECO2_CONFIG) > $(ECO2_FAULT_DIR)/zeravshan_rx_eco2.toml
	@changed=""; for case in $$(ls $(ECO2_SRC)/tests/cases); do \
	  test -d $(ECO2_SRC)/tests/cases/$$case || continue; \
	  cmp -s $(ECO2_SRC)/tests/cases/$$case/expected.hex $(ECO_SRC)/tests/cases/$$case/expected.hex || changed="$$changed $$case"; \
	done; \
	echo "eco2-fault: runs whose expected streams change in release 1.2:$$changed"; \
	status=0; signoff run $(ECO2_FAULT_DIR)/zeravshan_rx_eco2.toml --only design,bench --out $(ECO2_FAULT_DIR)/signoff \
	  -j $(SIGNOFF_CORES) > $(ECO2_FAULT_DIR)/signoff.log 2>&1 || status=1; \
	grep -h "FAIL at\|capture arm" $(ECO2_FAULT_DIR)/signoff/bench/run.*.log; \
	failing=$$(grep -l "BENCH FAIL" $(ECO2_FAULT_DIR)/signoff/bench/run.*.log | sed 's/.*run.test=\([a-z_]*\),.*/\1/' | sort | tr '\n' ' '); \
	expected=$$(echo $$changed | tr ' ' '\n' | sort | tr '\n' ' '); \
	echo "eco2-fault: failing runs on the 1.1 RTL: $$failing"; \
	if [ "$$failing" != "$$expected" ]; then \
	  echo "eco2-fault: FAIL, the failing runs must be exactly the runs whose expected streams change"; exit 1; fi; \
	echo "eco2-fault: the 1.2 bench fails on the 1.1 RTL in exactly the runs whose expected streams change"

# The early-path checks on the 1.1 model and on the 1.2 model without the timing hold, each of which must fail
eco2-model-fault: $(ECO2_SRC)/patched $(ECO_SRC)/patched
	python3 $(ECO2_SRC)/model/early_path_faults.py $(ECO_SRC)/model

# Sign-off groups of release 1.2 that CI runs
signoff-eco2-ci: $(ECO2_SRC)/patched
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out build/signoff/eco2-ci -j $(SIGNOFF_CORES)

# Frozen table and count goals of release 1.2, written from the plan and committed before the ECO runs
eco2-plan-toml: $(ECO2_DIR)/eco_change.tcl eco/plan_toml.py
	python3 eco/plan_toml.py $(ECO2_DIR)/eco_plan.json $(ECO_FINAL).def signoff/zeravshan_rx_eco2.plan.toml \
	  --target eco2-plan-toml $(if $(TRIAL_REROUTED),--trial-rerouted $(TRIAL_REROUTED))

# Worst setup paths at SS and hold paths at FF into the changed units and from sample_sop, on release 1.1 and on 1.2
ECO2_REPORT_UNITS = u_loop_path.u_carrier_nco.*/D u_loop_path.u_timing_detector.*/D
eco2-paths: $(ECO2_FINAL).odb eco/report_paths.tcl
	for design in $(ECO_FINAL) $(ECO2_FINAL); do \
	  for corner in SS FF; do \
	    REPORT_CORNER=$$corner REPORT_DESIGN=$$design REPORT_UNITS="$(ECO2_REPORT_UNITS)" REPORT_FROM=sample_sop $(PNR) eco/report_paths.tcl \
	      > $(ECO2_DIR)/paths_$$(echo $$design | cut -d/ -f2)_$$corner.log 2>&1 || exit 1; \
	    grep -h "^paths" $(ECO2_DIR)/paths_$$(echo $$design | cut -d/ -f2)_$$corner.log; \
	  done; \
	done

# Picture of release 1.2's new cells and rerouted nets
eco2-picture: $(ECO2_FINAL).odb eco/picture_def.py flow/picture.tcl
	python3 eco/picture_def.py $(ECO2_FINAL).def $(ECO2_DIR)/eco_plan.json $(ECO2_DIR)/picture_cut.def
	sed -e '/^SPECIALNETS/,/^END SPECIALNETS/d' -e '/^    - VDD + NET VDD/,/;$$/d' -e '/^    - VSS + NET VSS/,/;$$/d' \
	  $(ECO2_DIR)/picture_cut.def > $(ECO2_DIR)/picture.def
	PICTURE_DEF=$(ECO2_DIR)/picture.def PICTURE_PNG=$(ECO2_DIR)/eco.png $(PICTURE) flow/picture.tcl > $(ECO2_DIR)/picture.log 2>&1
	@echo "picture: $(ECO2_DIR)/eco.png"
