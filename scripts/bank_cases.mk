# ----------------------------------------------------------------------------
# bank_cases.mk  Directed cases on one bank
# ----------------------------------------------------------------------------

BANK_CASES ?= retry_overwrite undrained_fill replay_operand atomic_rate_with_waiter \
              reset_with_queued_requests

.PHONY: bank-cases

bank-cases:
	scripts/bank_cases.sh $(BANK_CASES)
