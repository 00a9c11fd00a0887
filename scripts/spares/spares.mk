# Spare cell islands: the patch cell table and mix, the island table and the binding of functional patches

SPARES_DB ?= $(FLOW_DIR)/cts.odb
SPARES_SPEF ?=
SPARE_ISLANDS ?= $(FLOW_DIR)/spare_islands.tsv
SPARES_DIR ?= $(FLOW_DIR)/spares
SPARES_THREADS ?= 4
SPARE_PATCH_CELLS = eco/spares/patch_cells.tsv
SPARE_DATA = $(SPARES_DIR)/data

# Distance in um that a spare of another master than the patch cell's must save to be chosen
SPARE_PENALTY ?= 10

SPARE_SCENARIOS = --scenario 1.1=1.1 --scenario 1.2=1.2 --scenario 1.1+1.2=1.1,1.2
SPARE_REPORT = python3 scripts/spares/spare_report.py

.PHONY: spare-patch-cells spare-mix test-spare-mix spare-data spare-islands spare-binding test-spares

spare-patch-cells spare-mix test-spare-mix spare-data spare-islands spare-binding test-spares: \
  export PYTHONDONTWRITEBYTECODE = 1
spare-data test-spares: PNR_THREADS = $(SPARES_THREADS)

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

# Layout facts: spares, registers, leaf clock nets and the patch cells' anchors. The database is not remade, so that a
# layout of another checkout can be read with FLOW_DIR or SPARES_DB.
spare-data:
	@test -f $(SPARES_DB) || { echo "spare-data: $(SPARES_DB) is not built"; exit 2; }
	@test -z "$(SPARES_SPEF)" -o -f "$(SPARES_SPEF)" || { echo "spare-data: $(SPARES_SPEF) is missing"; exit 2; }
	@mkdir -p $(SPARE_DATA)
	@echo "spare-data: reading $(SPARES_DB)"
	@SPARES_DB=$(SPARES_DB) SPARES_SPEF=$(SPARES_SPEF) SPARES_DATA=$(SPARE_DATA) SPARES_PATCH_CELLS=$(SPARE_PATCH_CELLS) \
	  $(PNR) scripts/spares/spare_data.tcl > $(SPARES_DIR)/spare_data.log 2>&1 || \
	  { tail -20 $(SPARES_DIR)/spare_data.log; echo "spare-data: the layout could not be read"; exit 2; }
	@grep -h "^spare data:" $(SPARES_DIR)/spare_data.log

# Island table; fails on a lost spare, an island without logic or flops, or a clock without an ungated leaf net
spare-islands: spare-data
	$(SPARE_REPORT) islands --data $(SPARE_DATA) --islands $(SPARE_ISLANDS) --out-dir $(SPARES_DIR)

# Binding of each patch, alone and both together; fails where a patch cell finds no free spare of its function
spare-binding: spare-data
	$(SPARE_REPORT) binding --data $(SPARE_DATA) --islands $(SPARE_ISLANDS) --out-dir $(SPARES_DIR) \
	  --patch-cells $(SPARE_PATCH_CELLS) --penalty $(SPARE_PENALTY) $(SPARE_SCENARIOS)

# The reports on two broken copies of the layout. One spare with an input untied must drop out of the island table with
# its island's tie-low cell, which then holds a cell that is no spare, while the binding still passes. With every NOR2
# spare untied, the binding must fail on the NOR2 patch cell. The island table must also stop, as on an unreadable
# input, without the flow's island list and with a list that lacks one island.
SPARE_TEST_DIR = $(SPARES_DIR)/test
SPARE_TEST_MAKE = $(MAKE) --no-print-directory SPARES_SPEF=$(SPARES_SPEF) SPARES_THREADS=$(SPARES_THREADS)

test-spares: test-spare-mix
	@mkdir -p $(SPARE_TEST_DIR)
	@echo "test-spares: untying one input of one AO32 spare"
	@SPARES_DB=$(SPARES_DB) UNTIE_MASTERS='AO32*' UNTIE_LIMIT=1 UNTIE_OUT=$(SPARE_TEST_DIR)/one.odb \
	  $(PNR) tests/spares/untie_spares.tcl > $(SPARE_TEST_DIR)/one.log 2>&1 || { tail -20 $(SPARE_TEST_DIR)/one.log; exit 1; }
	@grep "^untie:" $(SPARE_TEST_DIR)/one.log
	@status=0; $(SPARE_TEST_MAKE) spare-islands SPARES_DB=$(SPARE_TEST_DIR)/one.odb SPARES_DIR=$(SPARE_TEST_DIR)/one \
	  > $(SPARE_TEST_DIR)/one_islands.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ]; then echo "test-spares: the island table passed a database with an untied spare"; exit 1; fi
	@grep "FAIL: 2 of the" $(SPARE_TEST_DIR)/one_islands.log
	@untied=$$(sed -n 's/^untie: //p' $(SPARE_TEST_DIR)/one.log); \
	  if cut -f1 $(SPARE_TEST_DIR)/one/data/spares.tsv | grep -qx "$$untied"; then \
	    echo "test-spares: $$untied still counts as a spare"; exit 1; fi
	$(SPARE_TEST_MAKE) spare-binding SPARES_DB=$(SPARE_TEST_DIR)/one.odb SPARES_DIR=$(SPARE_TEST_DIR)/one \
	  > $(SPARE_TEST_DIR)/one_binding.log 2>&1 || { tail -20 $(SPARE_TEST_DIR)/one_binding.log; exit 1; }
	@echo "test-spares: reading the layout without its island list, and with one island left out of it"
	@rm -f $(SPARE_TEST_DIR)/none.tsv
	@status=0; $(SPARE_REPORT) islands --data $(SPARE_TEST_DIR)/one/data --islands $(SPARE_TEST_DIR)/none.tsv \
	  --out-dir $(SPARE_TEST_DIR)/none > $(SPARE_TEST_DIR)/none.log 2>&1 || status=$$?; \
	  if [ $$status -ne 2 ]; then cat $(SPARE_TEST_DIR)/none.log; echo "test-spares: exit $$status without the island list"; exit 1; fi
	@grep "island list .* is missing" $(SPARE_TEST_DIR)/none.log
	@awk -F'\t' '$$1 != 12' $(SPARE_ISLANDS) > $(SPARE_TEST_DIR)/short.tsv
	@status=0; $(SPARE_REPORT) islands --data $(SPARE_TEST_DIR)/one/data --islands $(SPARE_TEST_DIR)/short.tsv \
	  --out-dir $(SPARE_TEST_DIR)/short > $(SPARE_TEST_DIR)/short.log 2>&1 || status=$$?; \
	  if [ $$status -ne 2 ]; then cat $(SPARE_TEST_DIR)/short.log; echo "test-spares: exit $$status with island 12 left out"; exit 1; fi
	@grep -e "takes the spares of" -e "fall to several islands" $(SPARE_TEST_DIR)/short.log
	@echo "test-spares: untying every NOR2 spare"
	@SPARES_DB=$(SPARES_DB) UNTIE_MASTERS='NOR2*' UNTIE_LIMIT=0 UNTIE_OUT=$(SPARE_TEST_DIR)/nor2.odb \
	  $(PNR) tests/spares/untie_spares.tcl > $(SPARE_TEST_DIR)/nor2.log 2>&1 || { tail -20 $(SPARE_TEST_DIR)/nor2.log; exit 1; }
	@grep "^untie:" $(SPARE_TEST_DIR)/nor2.log
	@status=0; $(SPARE_TEST_MAKE) spare-binding SPARES_DB=$(SPARE_TEST_DIR)/nor2.odb SPARES_DIR=$(SPARE_TEST_DIR)/nor2 \
	  > $(SPARE_TEST_DIR)/nor2_binding.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ]; then echo "test-spares: the binding passed without a NOR2 spare"; exit 1; fi
	@grep -e "missing a spare of their function (NOR2" -e "without a spare: NOR2" $(SPARE_TEST_DIR)/nor2_binding.log
	@echo "test-spares: the reports fail on the broken layouts, as they should"
