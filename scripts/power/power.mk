# Power measurements of a release

POWER_DIR ?= build/power
POWER_COMMIT ?= a90b30a
POWER_TEST ?= workload
POWER_THREADS ?= 4
REPORT ?= build/signoff/zeravshan_rx/report.json
INSTANCES ?= $(dir $(REPORT))power/instances.tsv

.PHONY: enable-duty power-breakdown

# Register groups, their enable duty on the bench and the macro ports' duty
enable-duty:
	@mkdir -p $(POWER_DIR)
	python3 scripts/power/enable_groups.py --commit $(POWER_COMMIT) --instances $(INSTANCES) --test $(POWER_TEST) \
	  --threads $(POWER_THREADS) --out $(POWER_DIR) > $(POWER_DIR)/enable_groups.log 2>&1; \
	  status=$$?; grep -v "^c++" $(POWER_DIR)/enable_groups.log; exit $$status

# Figures of the power check and each unit's share
power-breakdown:
	@mkdir -p $(POWER_DIR)
	python3 scripts/power/power_breakdown.py --report $(REPORT) --instances $(INSTANCES) --out $(POWER_DIR)/units.tsv \
	  > $(POWER_DIR)/power_breakdown.log; status=$$?; cat $(POWER_DIR)/power_breakdown.log; exit $$status

# Each clock gate's duty on the bench run, with the registers behind it in the synthesized netlist
GATE_NETLIST ?= build/flow/synth/zeravshan_rx.v

.PHONY: gate-duty

gate-duty:
	python3 scripts/power/gate_duty.py --netlist $(GATE_NETLIST) --test $(POWER_TEST) --threads $(POWER_THREADS) \
	  --out $(POWER_DIR)/gates
