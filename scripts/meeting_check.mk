# ----------------------------------------------------------------------------
# meeting_check.mk  Meeting-case assertions over the bench runs
# ----------------------------------------------------------------------------

.PHONY: meeting-check meeting-check-selftest

meeting-check:
	scripts/meeting_check.sh

meeting-check-selftest:
	scripts/meeting_check.sh --selftest
