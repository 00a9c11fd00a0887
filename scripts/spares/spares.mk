# Spare cell islands: the patch cell table and mix, the island table and the binding of functional patches

SPARES_DIR ?= $(FLOW_DIR)/spares
SPARE_PATCH_CELLS = eco/spares/patch_cells.tsv

.PHONY: spare-patch-cells spare-mix test-spare-mix

spare-patch-cells spare-mix test-spare-mix: export PYTHONDONTWRITEBYTECODE = 1

# Patch cells of releases 1.1 and 1.2, from the folders of make eco-plan and make eco-layout of each release
spare-patch-cells:
	@test -n "$(ECO_PLAN_1_1)" -a -n "$(ECO_PLAN_1_2)" || \
	  { echo "spare-patch-cells: name the ECO folders of releases 1.1 and 1.2 in ECO_PLAN_1_1 and ECO_PLAN_1_2"; exit 1; }
	python3 scripts/spares/patch_cells.py --plan 1.1 $(ECO_PLAN_1_1) --plan 1.2 $(ECO_PLAN_1_2) \
	  --liberty $(ECO_LIBERTY) --out $(SPARE_PATCH_CELLS)

# Spare mix of the islands, and its comparison with the committed one
spare-mix:
	python3 scripts/spares/spare_mix.py $(SPARE_PATCH_CELLS) flow/spare_mix.tcl

test-spare-mix:
	@mkdir -p $(SPARES_DIR)
	python3 scripts/spares/spare_mix.py $(SPARE_PATCH_CELLS) $(SPARES_DIR)/spare_mix.tcl
	diff $(SPARES_DIR)/spare_mix.tcl flow/spare_mix.tcl
	@echo "test-spare-mix: flow/spare_mix.tcl is the generator's output"
