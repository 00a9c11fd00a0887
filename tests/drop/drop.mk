# Drop count of the output FIFO at core resets, in a testbench of the FIFO and the reset control

DROP_DIR ?= build/drop_count
DROP_THREADS ?= 4
DROP_SEEDS ?= 1 2 3 4
DROP_RESETS ?= 2000

DROP_ENV = DROP_DIR=$(DROP_DIR) DROP_THREADS=$(DROP_THREADS) DROP_SEEDS="$(DROP_SEEDS)" DROP_RESETS=$(DROP_RESETS)

.PHONY: check-drop-count test-drop-count

# Every seed must count each core reset's dropped words exactly
check-drop-count:
	@$(DROP_ENV) tests/drop/run_drop_count.sh

# Each patch of tests/drop/faults must fail some seed
test-drop-count:
	@$(DROP_ENV) tests/drop/run_drop_count.sh --faults
