# Functional ECO stage on the routed layout of the release in rtl/
#
# A change is given as patches to a copy of rtl/, tb/, model/ and tests/cases/ (ECO_PATCHES) and the units whose
# registers it redefines (ECO_SCOPES). The stage synthesizes the patched RTL, rectifies the routed netlist at the nets
# that the change redefines, places and repairs the rectification on a copy of the routed layout (the plan), then
# applies the planned change to the routed layout and routes the touched nets again. Releases 1.1 and 1.2 were made
# with this stage on the routed 1.0 layout (runs/eco-status-order.rst, runs/eco-follow-phase.rst).
#
#   make eco-layout ECO_PATCHES="change_rtl.patch change_bench.patch" ECO_SCOPES="u_decoder.u_rx_ctrl."

ECO_PATCHES ?=
ECO_SCOPES ?=
ECO_NET_PINS ?= 8
ECO_PREFIX ?= eco
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_NETLIST = $(ECO_DIR)/synth/zeravshan_rx.v
ECO_FINAL = $(ECO_DIR)/final/zeravshan_rx
ECO_VIEW_DIR = $(ECO_DIR)/views
ECO_SYNTH_ECO = $(ECO_DIR)/synth_eco/zeravshan_rx.v
ECO_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
  $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: eco-source eco-synth eco-plan eco-layout eco-gds eco-views eco-plan-toml eco-paths eco-picture

eco-source: $(ECO_SRC)/patched
eco-synth: $(ECO_NETLIST)
eco-plan: $(ECO_DIR)/eco_change.tcl
eco-layout: $(ECO_FINAL).odb
eco-gds: $(ECO_FINAL).gds $(ECO_SYNTH_ECO)

# Patched copy of the RTL, the bench and its cases, with every case generated again
$(ECO_SRC)/patched: $(RTL) $(wildcard tb/*.sv tb/*/*.sv model/*.py tests/cases/*/*) design.json $(ECO_PATCHES) \
    eco/design_json.py
	@test -n "$(ECO_PATCHES)" || { echo "eco-source: name the change in ECO_PATCHES"; exit 1; }
	@test -n "$(ECO_SCOPES)" || { echo "eco-source: name the changed units in ECO_SCOPES"; exit 1; }
	rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 $(ECO_SRC)/model/gen_cases.py > $(ECO_DIR)/gen_cases.log 2>&1 || (tail -20 $(ECO_DIR)/gen_cases.log; exit 1)
	python3 eco/design_json.py design.json $(ECO_SRC) $(ECO_DIR)/design.json
	touch $@

# Synthesis of the patched RTL with the release's script and settings
$(ECO_NETLIST): $(ECO_SRC)/patched tools/synth.tcl $(wildcard flow/constraints/*.sdc)
	@mkdir -p $(ECO_DIR)/synth
	SYNTH_DIR=$(ECO_DIR)/synth SYNTH_SDC=$(SDC_FUNC) SYNTH_SOURCES="$(ECO_RTL)" \
	  $(SYNTH) > $(ECO_DIR)/synth/synth.log 2>&1 || (tail -20 $(ECO_DIR)/synth/synth.log; exit 1)
	$(call synth_summary,$(ECO_DIR)/synth/synth.log)

# Rectification of the routed netlist at the nets that the change redefines
ECO_RECTIFY_ARGS = --old $(FINAL).v --new $(ECO_NETLIST) --liberty $(ECO_LIBERTY) --constant scan_en=0 \
  $(foreach scope,$(ECO_SCOPES),--scope $(scope)) --ignore 'port:scan_out*' --prefix $(ECO_PREFIX)

$(ECO_DIR)/netlist_change.tcl: $(ECO_NETLIST) $(FINAL).odb eco/rectify.py eco/netlist_patch.py
	python3 eco/rectify.py $(ECO_RECTIFY_ARGS) --tcl $@ --plan $(ECO_DIR)/netlist_plan.json \
	  > $(ECO_DIR)/rectify.log 2>&1 || (tail -20 $(ECO_DIR)/rectify.log; exit 1)
	@grep -v "^rectify: point " $(ECO_DIR)/rectify.log

# Synthesized netlist of the ECO: the release's synthesized netlist with the same rectification, which sign-off's
# equivalence check compares with the routed one
$(ECO_DIR)/synth_eco/netlist_change.tcl: $(ECO_NETLIST) $(NETLIST) eco/rectify.py eco/netlist_patch.py
	@mkdir -p $(ECO_DIR)/synth_eco
	python3 eco/rectify.py $(subst --old $(FINAL).v,--old $(NETLIST),$(ECO_RECTIFY_ARGS)) --tcl $@ \
	  --plan $(ECO_DIR)/synth_eco/netlist_plan.json > $(ECO_DIR)/synth_eco/rectify.log 2>&1 || \
	  (tail -20 $(ECO_DIR)/synth_eco/rectify.log; exit 1)
	@grep -v "^rectify: point " $(ECO_DIR)/synth_eco/rectify.log

$(ECO_SYNTH_ECO): $(ECO_DIR)/synth_eco/netlist_change.tcl eco/synth_netlist.tcl $(NETLIST) $(FLOW_SCRIPTS)
	FLOW_DIR=$(ECO_DIR)/synth_eco ECO_SYNTH_START=$(NETLIST) ECO_CHANGE=$< ECO_SYNTH_OUT=$@ \
	  $(PNR) eco/synth_netlist.tcl > $(ECO_DIR)/synth_eco/synth_netlist.log 2>&1 || \
	  (tail -20 $(ECO_DIR)/synth_eco/synth_netlist.log; exit 1)
	@grep -h "^eco synth" $(ECO_DIR)/synth_eco/synth_netlist.log

# Plan: the rectification placed and repaired on a copy of the routed layout
$(ECO_DIR)/plan/planned.v: $(ECO_DIR)/netlist_change.tcl eco/plan.tcl $(FINAL).odb $(FLOW_SCRIPTS)
	@mkdir -p $(ECO_DIR)/plan
	FLOW_DIR=$(ECO_DIR)/plan ECO_START=$(FINAL).odb ECO_CHANGE=$(ECO_DIR)/netlist_change.tcl ECO_NET_PINS=$(ECO_NET_PINS) \
	  ECO_PLAN_DIR=$(ECO_DIR)/plan \
	  $(PNR) eco/plan.tcl > $(ECO_DIR)/plan/plan.log 2>&1 || (tail -30 $(ECO_DIR)/plan/plan.log; exit 1)
	@grep -h -e "^eco plan:" -e "^timing eco" $(ECO_DIR)/plan/plan.log

$(ECO_DIR)/eco_change.tcl: $(ECO_DIR)/plan/planned.v eco/rectify.py eco/netlist_patch.py
	python3 eco/rectify.py $(ECO_RECTIFY_ARGS) --planned $(ECO_DIR)/plan/planned.v \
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

# Hand-off views of the ECO, one corner a session
eco-views: $(ECO_FINAL).gds flow/views.tcl flow/views_sdc.tcl
	@rm -rf $(ECO_VIEW_DIR)/constraints $(ECO_VIEW_DIR)/*.sdc
	@mkdir -p $(ECO_VIEW_DIR) $(ECO_DIR)/view_constraints
	@for sdc in $(wildcard flow/constraints/*.sdc); do \
	  sed '/set_driving_cell/d' $$sdc > $(ECO_DIR)/view_constraints/$$(basename $$sdc); \
	done
	for corner in SS FF; do \
	  VIEW_CORNER=$$corner FLOW_DIR=$(ECO_DIR) VIEW_DIR=$(ECO_VIEW_DIR) \
	    VIEW_SDC=$(ECO_DIR)/view_constraints/zeravshan_rx_func.sdc \
	    $(PNR) flow/views.tcl > $(ECO_VIEW_DIR)/views_$$corner.log 2>&1 || { tail -20 $(ECO_VIEW_DIR)/views_$$corner.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    log=$(ECO_VIEW_DIR)/views_sdc_$${mode}_$$corner.log; \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner FLOW_DIR=$(ECO_DIR) VIEW_DIR=$(ECO_VIEW_DIR) VIEW_NETLIST=$(ECO_FINAL).v \
	      VIEW_SPEF=$(ECO_FINAL).spef $(VIEW_TIMER) flow/views_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep "^views_sdc:" $$log; \
	  done; \
	done
	cp $(ECO_FINAL).gds $(ECO_VIEW_DIR)/zeravshan_rx.gds
	cp $(ECO_FINAL).spef $(ECO_VIEW_DIR)/zeravshan_rx.spef
	@ls $(ECO_VIEW_DIR)

# Frozen table and count goals of the ECO's sign-off configuration, written from the plan before the ECO runs
ECO_PLAN_TOML ?= $(ECO_DIR)/zeravshan_rx_eco.plan.toml
eco-plan-toml: $(ECO_DIR)/eco_change.tcl eco/plan_toml.py
	python3 eco/plan_toml.py $(ECO_DIR)/eco_plan.json $(FINAL).def $(ECO_PLAN_TOML) \
	  --target eco-plan-toml $(if $(TRIAL_REROUTED),--trial-rerouted $(TRIAL_REROUTED))

# Worst setup paths at SS and hold paths at FF into the changed units, on the release and on the ECO
ECO_REPORT_UNITS ?= $(foreach scope,$(ECO_SCOPES),$(scope)*/D)
eco-paths: $(ECO_FINAL).odb eco/report_paths.tcl
	for design in $(FINAL) $(ECO_FINAL); do \
	  for corner in SS FF; do \
	    REPORT_CORNER=$$corner REPORT_DESIGN=$$design REPORT_UNITS="$(ECO_REPORT_UNITS)" $(PNR) eco/report_paths.tcl \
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
