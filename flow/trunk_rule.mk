# Stoat-IMG clock trunk rule check

TRUNK_RULE_DIR ?= build/trunk_rule
TRUNK_REVISIONS := base eco1 eco2
TRUNK_DATABASE_base ?= build/$(DESIGN)/6_final.odb
TRUNK_DATABASE_eco1 ?= build/$(DESIGN)_eco1/6_final.odb
TRUNK_DATABASE_eco2 ?= build/$(DESIGN)_eco2/6_final.odb
TRUNK_THREADS ?= 4
TRUNK_PYTHON := openroad -python -no_splash -exit -threads $(TRUNK_THREADS)

# The demonstration copies a database with the root trunk net's rule cleared
# and the rule's Metal5 width set to 0.30 um. That width is neither the
# expected 0.40 um nor the layer minimum of 0.20 um, so its failure line can
# only come from the copy, whichever database it starts from.
TRUNK_DEMO_DATABASE ?= $(TRUNK_DATABASE_base)
TRUNK_DEMO_NET ?= clock_root_net
TRUNK_DEMO_LAYER ?= Metal5
TRUNK_DEMO_WIDTH ?= 0.30

.PHONY: trunk-rule trunk-rule-demo $(addprefix trunk-rule-,$(TRUNK_REVISIONS))

trunk-rule: $(addprefix trunk-rule-,$(TRUNK_REVISIONS))

# Check one revision
# The targets have no file of their own, so that a failed check runs again
# next time and its report stays.
define trunk_rule_revision
trunk-rule-$(1):
	@mkdir -p $(TRUNK_RULE_DIR)/$(1)
	@status=0; \
	env TRUNK_DATABASE=$(TRUNK_DATABASE_$(1)) TRUNK_REPORT=$(TRUNK_RULE_DIR)/$(1)/report.txt \
	  $(TRUNK_PYTHON) scripts/trunk_rule.py > $(TRUNK_RULE_DIR)/$(1)/check.log 2>&1 || status=$$$$?; \
	grep -E '^trunk rule: (FAIL|PASS)' $(TRUNK_RULE_DIR)/$(1)/check.log || tail -n 20 $(TRUNK_RULE_DIR)/$(1)/check.log; \
	echo "trunk rule: $(1) report in $(TRUNK_RULE_DIR)/$(1)/report.txt"; \
	exit $$$$status
endef

$(foreach revision,$(TRUNK_REVISIONS),$(eval $(call trunk_rule_revision,$(revision))))

# Check the bad copy, which must fail on the net and on the rule
trunk-rule-demo:
	@mkdir -p $(TRUNK_RULE_DIR)/demo
	@rm -f $(TRUNK_RULE_DIR)/demo/report.txt $(TRUNK_RULE_DIR)/demo/failed_check
	env TRUNK_DATABASE=$(TRUNK_DEMO_DATABASE) TRUNK_COPY=$(TRUNK_RULE_DIR)/demo/bad.odb \
	  $(TRUNK_PYTHON) scripts/trunk_rule.py bad-copy $(TRUNK_DEMO_NET) $(TRUNK_DEMO_LAYER) $(TRUNK_DEMO_WIDTH)
	@if env TRUNK_DATABASE=$(TRUNK_RULE_DIR)/demo/bad.odb TRUNK_REPORT=$(TRUNK_RULE_DIR)/demo/report.txt \
	  $(TRUNK_PYTHON) scripts/trunk_rule.py > $(TRUNK_RULE_DIR)/demo/check.log 2>&1; then \
	  echo "trunk rule: FAIL the check passed the bad copy"; exit 1; \
	fi
	@rm -f $(TRUNK_RULE_DIR)/demo/bad.odb
	grep -Fx 'trunk rule: $(TRUNK_DEMO_NET) has no non-default rule, expected clock_trunk' $(TRUNK_RULE_DIR)/demo/report.txt
	grep -Fx 'trunk rule: clock_trunk $(TRUNK_DEMO_LAYER) width $(TRUNK_DEMO_WIDTH) um, expected 0.40 um' \
	  $(TRUNK_RULE_DIR)/demo/report.txt
	grep -E '^trunk rule: FAIL 1 of [0-9]+ trunk nets without the rule' $(TRUNK_RULE_DIR)/demo/report.txt \
	  > $(TRUNK_RULE_DIR)/demo/failed_check
	@echo "trunk rule: the check fails as it must on the bad copy, report in $(TRUNK_RULE_DIR)/demo/report.txt"
