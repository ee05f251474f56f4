MODEL_BUILD := build/model
MODEL_SOURCES := model/eca_messages.m model/eca_tracker.m

.PHONY: model model-fault model-tools

# The model checker comes from Debian's rumur package.
model-tools:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

# The tight tracker run has a third key and a one-entry issue queue, which
# reaches the full-tracker and full-issue-queue stalls.
model: model-tools
	mkdir -p $(MODEL_BUILD)
	cp $(MODEL_SOURCES) $(MODEL_BUILD)/
	sed -e 's/^  KEYS: 2;/  KEYS: 3;/' -e 's/^  ISSUE_DEPTH: 4;/  ISSUE_DEPTH: 1;/' \
	  model/eca_tracker.m > $(MODEL_BUILD)/eca_tracker_tight.m
	grep -q '^  KEYS: 3;' $(MODEL_BUILD)/eca_tracker_tight.m
	grep -q '^  ISSUE_DEPTH: 1;' $(MODEL_BUILD)/eca_tracker_tight.m
	sh model/check.sh $(MODEL_BUILD) eca_messages
	sh model/check.sh $(MODEL_BUILD) eca_tracker
	sh model/check.sh $(MODEL_BUILD) eca_tracker_tight

# Each patch names the model it breaks and the error it must produce.
model-fault: model-tools
	rm -rf $(MODEL_BUILD)/fault
	set -e; for fault in tests/cases/model_*.patch; do \
	  case_name=$$(basename $$fault .patch); \
	  directory=$(MODEL_BUILD)/fault/$$case_name; \
	  mkdir -p $$directory; \
	  cp $(MODEL_SOURCES) $$directory/; \
	  patch --quiet --directory=$$directory --strip=1 < $$fault; \
	  name=$$(sed -n 's|^+++ b/\(.*\)\.m.*|\1|p' $$fault); \
	  expected=$$(sed -n 's/^expect: //p' $$fault); \
	  test -n "$$name" && test -n "$$expected"; \
	  sh model/check.sh $$directory $$name "$$expected"; \
	done
