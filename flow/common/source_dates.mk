# ============================================================================
# source_dates.mk - source files dated by their content, once a make run
# ============================================================================
# Included by the Makefiles after REPO_DIR is set. Each tracked file whose
# content equals the one recorded in build/source_dates.txt gets the date
# recorded with it (scripts/source_dates.py), so that a stage is redone when
# an input's content changes and not when a new checkout redates the files.
# Sub-makes inherit SOURCE_DATES_DONE and skip the step.

ifndef SOURCE_DATES_DONE
SOURCE_DATES_DONE := $(shell python3 $(REPO_DIR)/scripts/source_dates.py $(REPO_DIR) $(REPO_DIR)/build/source_dates.txt && echo 1)
ifneq ($(SOURCE_DATES_DONE),1)
$(error scripts/source_dates.py failed, so the stages' input dates cannot be trusted)
endif
export SOURCE_DATES_DONE
endif
