# Murphi models of the lease protocol, run outside CI

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_CHECK := sh $(MODEL_DIR)/check.sh

.PHONY: model model-variants

# both revisions, every fix in
model:
	$(MODEL_CHECK) $(MODEL_DIR)/ring_messages.m $(MODEL_BUILD) $(MODEL_THREADS) pass
	$(MODEL_CHECK) $(MODEL_DIR)/ring_messages.m $(MODEL_BUILD) $(MODEL_THREADS) pass STEPPING_B=true
	$(MODEL_CHECK) $(MODEL_DIR)/ring_messages.m $(MODEL_BUILD) $(MODEL_THREADS) pass REVOKE_LIMIT=2
	$(MODEL_CHECK) $(MODEL_DIR)/ring_messages.m $(MODEL_BUILD) $(MODEL_THREADS) pass REPORTS=2
	$(MODEL_CHECK) $(MODEL_DIR)/slice_pipeline.m $(MODEL_BUILD) $(MODEL_THREADS) pass
	$(MODEL_CHECK) $(MODEL_DIR)/slice_pipeline.m $(MODEL_BUILD) $(MODEL_THREADS) pass STEPPING_B=true
	$(MODEL_CHECK) $(MODEL_DIR)/slice_pipeline.m $(MODEL_BUILD) $(MODEL_THREADS) pass CELL_STREAM=true
	$(MODEL_CHECK) $(MODEL_DIR)/slice_pipeline.m $(MODEL_BUILD) $(MODEL_THREADS) pass CELL_STREAM=true STEPPING_B=true

# One thread keeps the search breadth-first, so each trace is a shortest one.
# The old station with the revoke limit kept must pass, so that its overflow
# without the limit comes from the limit alone.
model-variants:
	$(MODEL_CHECK) $(MODEL_DIR)/ring_messages.m $(MODEL_BUILD) 1 'cells within die quota' VARIANT=RECLAIM_RETURNS_AT_ONCE
	$(MODEL_CHECK) $(MODEL_DIR)/ring_messages.m $(MODEL_BUILD) 1 'no block freed twice' VARIANT=STALE_RECLAIM_ANSWERED
	$(MODEL_CHECK) $(MODEL_DIR)/ring_messages.m $(MODEL_BUILD) 1 'block in exactly one place' VARIANT=LEASE_FREES_ON_TIMEOUT
	$(MODEL_CHECK) $(MODEL_DIR)/ring_messages.m $(MODEL_BUILD) 1 'one revoke outstanding per pool' VARIANT=REVOKE_AGAIN_AFTER_RECLAIM REVOKE_LIMIT=2
	$(MODEL_CHECK) $(MODEL_DIR)/ring_messages.m $(MODEL_BUILD) 1 'revoke pending clears with its block' VARIANT=PENDING_KEPT_AFTER_RECLAIM
	$(MODEL_CHECK) $(MODEL_DIR)/ring_messages.m $(MODEL_BUILD) 1 'every revoke completes' VARIANT=RECLAIM_WAITS_FOR_FREE_BLOCK
	$(MODEL_CHECK) $(MODEL_DIR)/ring_messages.m $(MODEL_BUILD) 1 'crossing witness' SHOW_CROSSING=true
	$(MODEL_CHECK) $(MODEL_DIR)/ring_messages.m $(MODEL_BUILD) 1 pass OLD_STATION=true
	$(MODEL_CHECK) $(MODEL_DIR)/ring_messages.m $(MODEL_BUILD) 1 'lease receive FIFO overflows' OLD_STATION=true VARIANT=REVOKES_UNPACED
	$(MODEL_CHECK) $(MODEL_DIR)/ring_messages.m $(MODEL_BUILD) 1 'full ring witness' SHOW_FULL_RING=true REVOKE_LIMIT=2
	$(MODEL_CHECK) $(MODEL_DIR)/ring_messages.m $(MODEL_BUILD) 1 'held RECLAIM witness' SHOW_HELD_RECLAIM=true
	$(MODEL_CHECK) $(MODEL_DIR)/ring_messages.m $(MODEL_BUILD) 1 'lease never waits with a full receive FIFO' VARIANT=FREED_SLOT_TO_ANY_STATION
	$(MODEL_CHECK) $(MODEL_DIR)/slice_pipeline.m $(MODEL_BUILD) 1 'used cells within the limit' VARIANT=RETURN_IGNORES_PIPELINE
	$(MODEL_CHECK) $(MODEL_DIR)/slice_pipeline.m $(MODEL_BUILD) 1 'cell admitted beyond the pool limit' VARIANT=DECREASE_SEEN_LATE
	$(MODEL_CHECK) $(MODEL_DIR)/slice_pipeline.m $(MODEL_BUILD) 1 'used cells within the limit' VARIANT=RECLAIM_RETURNS_AT_ONCE
	$(MODEL_CHECK) $(MODEL_DIR)/slice_pipeline.m $(MODEL_BUILD) 1 'every revoke completes' VARIANT=RECLAIM_WAITS_FOR_FREE_BLOCK
	$(MODEL_CHECK) $(MODEL_DIR)/slice_pipeline.m $(MODEL_BUILD) 1 'blocks held underflows' VARIANT=RECLAIM_BESIDE_RETURN
	$(MODEL_CHECK) $(MODEL_DIR)/slice_pipeline.m $(MODEL_BUILD) 1 'misses one of its predecessors' VARIANT=SELECT_IGNORES_POOL
	$(MODEL_CHECK) $(MODEL_DIR)/slice_pipeline.m $(MODEL_BUILD) 1 'reclaimed pool returns under a stream of its cells' VARIANT=RECLAIMED_RETURN_COUNTS_PIPELINE CELL_STREAM=true
