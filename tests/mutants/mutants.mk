# Mutants that the bench must catch, each against the same copy without it

MUTANT_DIR = build/mutants
MUTANT_ENV = MUTANT_DIR=$(MUTANT_DIR) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) SIGNOFF_CORES=$(SIGNOFF_CORES)

.PHONY: test-mutant-93 test-mutant-103

# Bit 4 of a write command's count held at 0: the 16-word write of the config case counts in RX_ERRORS
test-mutant-93:
	@$(MUTANT_ENV) tests/mutants/run_mutant.sh tests/mutants/mutant_93_fabric_if.patch config \
	  "read response packet, word 2): expected 0_00000002, seen 0_00000003"

# The fabric reset released when its request drops, before the core's acknowledge drops: fab_in_ready returns at edge 6
test-mutant-103:
	@$(MUTANT_ENV) tests/mutants/run_mutant.sh tests/mutants/mutant_103_reset_ctrl.patch fabric_reset \
	  "fab_in_ready is high 6 fabric edges after the release of fabric reset 1, before edge 8"
