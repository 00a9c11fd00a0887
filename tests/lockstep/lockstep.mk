# Cycle-by-cycle comparison of the working tree's RTL with a released one

# Release 2.1 (fd15493). Release 2.2 keeps its function cycle for cycle, so a difference must come from an RTL fix, and
# the release record names the cycles that the fix explains. Release 2.1's gates were compared with release 2.0 (a90b30a).
LOCKSTEP_REFERENCE ?= fd15493

# Fixes of release 2.2 applied to the reference, so that the comparison holds every other cycle. Release 2.2 keeps each
# domain's reset released once its handshake has ended (R29), which changes the ports only where a port reset meets the
# other domain's handshake. Give LOCKSTEP_REFERENCE_PATCHES= to compare with release 2.1 itself and see those cycles.
# Release 2.3 ends a packet with a PSDU at its last pulse and decodes its tail behind the next packet, which changes the
# ports where a SOP, a configuration copy or a capture record comes between a last pulse and that packet's status word.
# It also counts in DROP_WORDS exactly the words that a core reset flushes, which changes the ports where a core reset meets
# a word in flight (R33). Release 2.4 keeps the PHR check on its schedule behind a decoding packet, orders up to two
# decoding packets and a held close, and stops every packet that a fabric reset's flush finds (R35, R36), which changes
# the ports where a packet's PHR check or last pulse, or a fabric reset, comes while an earlier packet is still decoding.
LOCKSTEP_REFERENCE_PATCHES ?= tests/lockstep/reference/reset-release.patch tests/lockstep/reference/packet-end.patch \
  tests/lockstep/reference/drop-count.patch tests/lockstep/reference/packet-order.patch
LOCKSTEP_DIR ?= build/lockstep
LOCKSTEP_THREADS ?= 4
LOCKSTEP_SEEDS ?= 1 2 3 4 5 6 7 8
LOCKSTEP_CYCLES ?= 250000

LOCKSTEP_ENV = LOCKSTEP_REFERENCE=$(LOCKSTEP_REFERENCE) LOCKSTEP_REFERENCE_PATCHES="$(LOCKSTEP_REFERENCE_PATCHES)" LOCKSTEP_DIR=$(LOCKSTEP_DIR) LOCKSTEP_THREADS=$(LOCKSTEP_THREADS) \
  LOCKSTEP_SEEDS="$(LOCKSTEP_SEEDS)" LOCKSTEP_CYCLES=$(LOCKSTEP_CYCLES)

.PHONY: lockstep lockstep-fault

# Every bench case and random seed on both copies, equal in every cycle
lockstep:
	@$(LOCKSTEP_ENV) tests/lockstep/run_lockstep.sh

# Each patch of tests/lockstep/faults on the new copy, which must give a mismatch
lockstep-fault:
	@$(LOCKSTEP_ENV) tests/lockstep/run_lockstep.sh --faults
