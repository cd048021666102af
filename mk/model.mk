# ============================================================================
# model.mk : model check of the bank accumulate loop
# ============================================================================

MODEL_DIR     := build/model
MODEL_THREADS := 2

.PHONY: model model-no-forwarding

# Bank deposit schedule
model:
	mkdir -p $(MODEL_DIR)
	rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --output $(MODEL_DIR)/bank_pipeline.c model/bank_pipeline.m
	gcc -O2 -mcx16 -o $(MODEL_DIR)/bank_pipeline $(MODEL_DIR)/bank_pipeline.c -lpthread
	$(MODEL_DIR)/bank_pipeline

# Negative check: the schedule with the forwarding mux removed must fail with
# a stale read, which shows that the checks can catch a lost update.
model-no-forwarding:
	mkdir -p $(MODEL_DIR)/no_forwarding
	sed 's/^\(  FORWARDING *: *\)true;/\1false;/' model/bank_pipeline.m > $(MODEL_DIR)/no_forwarding/bank_pipeline.m
	grep -q '^  FORWARDING *: *false;' $(MODEL_DIR)/no_forwarding/bank_pipeline.m
	rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --output $(MODEL_DIR)/no_forwarding/bank_pipeline.c $(MODEL_DIR)/no_forwarding/bank_pipeline.m
	gcc -O2 -mcx16 -o $(MODEL_DIR)/no_forwarding/bank_pipeline $(MODEL_DIR)/no_forwarding/bank_pipeline.c -lpthread
	! $(MODEL_DIR)/no_forwarding/bank_pipeline > $(MODEL_DIR)/no_forwarding/result.txt
	grep 'overtakes an older update' $(MODEL_DIR)/no_forwarding/result.txt
