# ============================================================================
# model.mk : model check of the bank accumulate loop
# ============================================================================

# GRADE=1300 checks the speed grade's loop, whose forward select is taken at
# capture, from its own model file and build folder.
MODEL_NAME    := bank_pipeline$(if $(GRADE),_$(GRADE))
MODEL_DIR     := build$(if $(GRADE),/$(GRADE))/model
MODEL_THREADS := 2

.PHONY: model model-no-forwarding model-1300 model-1300-no-forwarding

# Bank deposit schedule
model:
	mkdir -p $(MODEL_DIR)
	rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$(MODEL_NAME).c model/$(MODEL_NAME).m
	gcc -O2 -mcx16 -o $(MODEL_DIR)/$(MODEL_NAME) $(MODEL_DIR)/$(MODEL_NAME).c -lpthread
	$(MODEL_DIR)/$(MODEL_NAME)

# Negative check: the schedule with the forwarding mux removed must fail with
# a stale read, which shows that the checks can catch a lost update.
model-no-forwarding:
	mkdir -p $(MODEL_DIR)/no_forwarding
	sed 's/^\(  FORWARDING *: *\)true;/\1false;/' model/$(MODEL_NAME).m > $(MODEL_DIR)/no_forwarding/$(MODEL_NAME).m
	grep -q '^  FORWARDING *: *false;' $(MODEL_DIR)/no_forwarding/$(MODEL_NAME).m
	rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --output $(MODEL_DIR)/no_forwarding/$(MODEL_NAME).c $(MODEL_DIR)/no_forwarding/$(MODEL_NAME).m
	gcc -O2 -mcx16 -o $(MODEL_DIR)/no_forwarding/$(MODEL_NAME) $(MODEL_DIR)/no_forwarding/$(MODEL_NAME).c -lpthread
	! $(MODEL_DIR)/no_forwarding/$(MODEL_NAME) > $(MODEL_DIR)/no_forwarding/result.txt
	grep 'overtakes an older update' $(MODEL_DIR)/no_forwarding/result.txt

model-1300 model-1300-no-forwarding: model-1300%:
	$(MAKE) --no-print-directory model$* GRADE=1300
