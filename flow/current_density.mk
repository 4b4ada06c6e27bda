# Stoat-IMG current density checks

CURRENT_DIR ?= build/current_density
CURRENT_REVISIONS := base eco1 eco2
CURRENT_SOURCE_base ?= build/$(DESIGN)
CURRENT_SOURCE_eco1 ?= build/$(DESIGN)_eco1
CURRENT_SOURCE_eco2 ?= build/$(DESIGN)_eco2
# signoff run writes to build/signoff/NAME, NAME being the configuration's stem
CURRENT_RUN_base ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG_base)))
CURRENT_RUN_eco1 ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG_eco1)))
CURRENT_RUN_eco2 ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG_eco2)))
CURRENT_SDC ?= constraints/$(DESIGN).func.sdc
CURRENT_FEED_POINTS ?= signoff/$(DESIGN).power.toml
CURRENT_SPECIFICATION ?= $(PDK_ROOT)/ihp-sg13g2/libs.doc/doc/SG13G2_os_process_spec.pdf
CURRENT_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CURRENT_THREADS ?= 4
CURRENT_OPENROAD := openroad -no_init -no_splash -exit -threads $(CURRENT_THREADS)
CURRENT_JUDGE := python3 scripts/current_density.py
CURRENT_LIMITS := --specification $(CURRENT_SPECIFICATION) --technology-lef $(CURRENT_TECH_LEF)

# The demonstrations scale one item a hundredfold. On release 1.0.1 the
# largest VDD rail current is about a fifth of its limit at the typical and
# the fast corner (run power-01). The SRAM clock tap net, named by the clock
# tree stage, carries 0.084 of its average limit at the fast corner on
# release 1.1 (run release-03), so the copy must fail on that item.
CURRENT_DEMO_FACTOR ?= 100
CURRENT_DEMO_CLOCK_NET ?= clock_tap_srams_net

.PHONY: current-density test-current-density $(foreach revision,$(CURRENT_REVISIONS),current-density-$(revision) current-density-demo-$(revision))

current-density: $(addprefix current-density-,$(CURRENT_REVISIONS))

# Judge on made-up inputs, for CI
test-current-density:
	python3 -m pytest -q tests/test_current_density.py

# Run one tool session, log it and record its runtime
define current_session
	@echo "current density: $(1) started"
	@mkdir -p $(dir $(2))
	@start=$$(date +%s); \
	if $(3) > $(2) 2>&1; then \
	  grep -h '^current density: .* \(clock nets\|has\)' $(2) || true; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(dir $(2))runtime.txt; \
	else \
	  tail -n 30 $(2); echo "current density: $(1) failed, log in $(2)"; exit 1; \
	fi
endef

# Run the judge and keep its verdict
# The verdict goes to a status file, so that the report stays and the
# demonstrations still run when the check fails.
define current_judge
	@echo "current density: $(1) started"
	@mkdir -p $(dir $(2))
	@start=$$(date +%s); \
	status=0; $(3) > $(2) 2>&1 || status=$$?; \
	grep -h '^current density: .*\(worst\|clock nets\|check PASS\|check FAIL\|FAIL [^c]\)' $(2) | head -n 30 || true; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(dir $(2))runtime.txt; \
	echo $$status > $(4)
endef

# Check a copy of VDD's currents with its largest rail segment current scaled
# $(1) is the revision, $(2) the real run's report, $(3) the directory of its
# segment currents, $(4) the demonstration's directory and $(5) the corner.
# Rails run east-west, so the segment is taken from the Metal1 segments whose
# nodes share a y. The copy must fail on that segment, which the real run
# must not name.
define current_supply_demo
$(4)/supply_rejected: $(2) FORCE
	@mkdir -p $$(@D)
	@rm -f $$@
	awk -F, -v OFS=, -v factor=$(CURRENT_DEMO_FACTOR) -v chosen=$$(@D)/segment.txt \
	  'NR == FNR { size = $$$$7 < 0 ? -$$$$7 : $$$$7; \
	    if ($$$$1 == "Metal1" && $$$$4 == "Metal1" && $$$$3 == $$$$6 && size > largest) { largest = size; line = FNR } next } \
	  FNR == line { print $$$$2, $$$$3, $$$$5, $$$$6, $$$$7 > chosen; $$$$7 = $$$$7 * factor } { print }' \
	  $(3)/VDD.current.csv $(3)/VDD.current.csv > $$(@D)/VDD.current.csv
	@IFS=, read -r x0 y0 x1 y1 current < $$(@D)/segment.txt; \
	segment="segment ($$$$x0, $$$$y0)-($$$$x1, $$$$y1) on VDD"; \
	echo "current density: $(1) copy of VDD's $(5) currents with $$$$segment at $(CURRENT_DEMO_FACTOR) times $$$$current A"; \
	if grep -F "$$$$segment" $$<; then echo "current density: FAIL the $(5) run already names $$$$segment"; exit 1; fi; \
	if $(CURRENT_JUDGE) supply $(CURRENT_LIMITS) --shapes $(CURRENT_DIR)/$(1)/supply_shapes.csv \
	  --report $$(@D)/supply.txt --current VDD=$$(@D)/VDD.current.csv \
	  $$$$(for file in $(3)/*.current.csv; do [ "$$$$(basename $$$$file)" = VDD.current.csv ] || \
	    echo --current $$$$(basename $$$$file .current.csv)=$$$$file; done) > $$(@D)/supply.log 2>&1; then \
	  echo "current density: FAIL the $(5) supply check passed the copy in $$(@D)"; exit 1; \
	fi; \
	grep -F "current density: FAIL Metal1 rails $$$$segment carries" $$(@D)/supply.log > $$@.part || \
	  { tail -n 5 $$(@D)/supply.log; echo "current density: FAIL the $(5) supply check did not name $$$$segment"; exit 1; }; \
	cat $$@.part; mv $$@.part $$@; \
	echo "current density: $(1) supply check at $(5) fails as it must on the copy in $$(@D)"
endef

# Check one revision
# $(1) is the revision, $(2) its routed build directory and $(3) its sign-off
# run directory, whose drop analysis wrote the segment currents.
define current_density_revision
$(CURRENT_DIR)/$(1)/supply_shapes.csv: $(2)/6_final.odb scripts/current_density_shapes.tcl scripts/views/kit.tcl
	$$(call current_session,$(1) supply shapes,$(CURRENT_DIR)/$(1)/logs/shapes.log, \
	  env CURRENT_DATABASE=$(2)/6_final.odb CURRENT_SHAPES=$$@.part \
	  $(CURRENT_OPENROAD) scripts/current_density_shapes.tcl)
	@mv $$@.part $$@

# Sign-off holds scan_en and scan_mode low in the functional mode, and so
# does this session.
$(CURRENT_DIR)/$(1)/clock_nets.csv: $(2)/6_final.odb $(foreach corner,slow typ fast,$(2)/6_final_$(corner).spef) \
  $(CURRENT_SDC) scripts/current_density_clocks.tcl scripts/views/kit.tcl
	$$(call current_session,$(1) clock nets,$(CURRENT_DIR)/$(1)/logs/clocks.log, \
	  env STOAT_TEST_PINS=held CURRENT_DATABASE=$(2)/6_final.odb CURRENT_SDC=$(CURRENT_SDC) \
	  CURRENT_SPEF_SLOW=$(2)/6_final_slow.spef CURRENT_SPEF_TYP=$(2)/6_final_typ.spef \
	  CURRENT_SPEF_FAST=$(2)/6_final_fast.spef CURRENT_CLOCK_TABLE=$$@.part \
	  $(CURRENT_OPENROAD) scripts/current_density_clocks.tcl)
	@mv $$@.part $$@

# Judge the supply grid on every net's segment currents
$(CURRENT_DIR)/$(1)/supply.txt: $(CURRENT_DIR)/$(1)/supply_shapes.csv scripts/current_density.py FORCE
	$$(call current_judge,$(1) supply check,$(CURRENT_DIR)/$(1)/logs/supply.log, \
	  $(CURRENT_JUDGE) supply $(CURRENT_LIMITS) --shapes $$< --report $$@ \
	  $$$$(for file in $(3)/ir/*.current.csv; do echo --current $$$$(basename $$$$file .current.csv)=$$$$file; done), \
	  $(CURRENT_DIR)/$(1)/supply.status)

# Solve the supply grid at the fast corner
$(CURRENT_DIR)/$(1)/fast/currents.txt: $(2)/6_final.odb $(2)/6_final_fast.spef $(3)/activity/activity.tcl \
  $(3)/power/instances.tsv $(CURRENT_SDC) $(CURRENT_FEED_POINTS) scripts/current_density_fast.tcl scripts/views/kit.tcl
	@rm -f $$@
	$$(call current_session,$(1) fast drop analysis,$(CURRENT_DIR)/$(1)/logs/fast.log, \
	  env CURRENT_DATABASE=$(2)/6_final.odb CURRENT_SPEF=$(2)/6_final_fast.spef CURRENT_SDC=$(CURRENT_SDC) \
	  CURRENT_ACTIVITY=$(3)/activity/activity.tcl CURRENT_TYPICAL_POWER=$(3)/power/instances.tsv \
	  CURRENT_FEED_POINTS=$(CURRENT_FEED_POINTS) CURRENT_OUTPUT=$$(@D) \
	  $(CURRENT_OPENROAD) scripts/current_density_fast.tcl)
	@test -s $$@ || { echo "current density: FAIL $(1) fast drop analysis listed no currents"; exit 1; }

# Judge the supply grid on the fast corner's segment currents
$(CURRENT_DIR)/$(1)/supply_fast.txt: $(CURRENT_DIR)/$(1)/supply_shapes.csv $(CURRENT_DIR)/$(1)/fast/currents.txt \
  scripts/current_density.py FORCE
	$$(call current_judge,$(1) supply check at fast,$(CURRENT_DIR)/$(1)/logs/supply_fast.log, \
	  $(CURRENT_JUDGE) supply $(CURRENT_LIMITS) --shapes $$< --report $$@ \
	  $$$$(sed 's/^/--current /' $(CURRENT_DIR)/$(1)/fast/currents.txt), \
	  $(CURRENT_DIR)/$(1)/supply_fast.status)

# Judge the clock nets
$(CURRENT_DIR)/$(1)/clocks.txt: $(CURRENT_DIR)/$(1)/clock_nets.csv scripts/current_density.py FORCE
	$$(call current_judge,$(1) clock check,$(CURRENT_DIR)/$(1)/logs/clocks_check.log, \
	  $(CURRENT_JUDGE) clocks $(CURRENT_LIMITS) --clock-nets $$< --report $$@, \
	  $(CURRENT_DIR)/$(1)/clocks.status)

$(call current_supply_demo,$(1),$(CURRENT_DIR)/$(1)/supply.txt,$(3)/ir,$(CURRENT_DIR)/$(1)/demo,typical)
$(call current_supply_demo,$(1),$(CURRENT_DIR)/$(1)/supply_fast.txt,$(CURRENT_DIR)/$(1)/fast,$(CURRENT_DIR)/$(1)/demo/fast,fast)

# Check a copy of the clock table with one net's wire capacitance scaled
$(CURRENT_DIR)/$(1)/demo/clocks_rejected: $(CURRENT_DIR)/$(1)/clocks.txt FORCE
	@mkdir -p $$(@D)
	@rm -f $$@
	awk -F, -v OFS=, -v net='$(CURRENT_DEMO_CLOCK_NET)' -v factor=$(CURRENT_DEMO_FACTOR) \
	  'FNR > 1 && $$$$1 == net { $$$$6 = $$$$6 * factor; scaled++ } { print } END { exit scaled ? 0 : 1 }' \
	  $(CURRENT_DIR)/$(1)/clock_nets.csv > $$(@D)/clock_nets.csv
	@echo "current density: $(1) copy of the clock table with $(CURRENT_DEMO_CLOCK_NET)'s wire capacitance at $(CURRENT_DEMO_FACTOR) times"
	@if grep -F "clock net $(CURRENT_DEMO_CLOCK_NET) " $$<; then \
	  echo "current density: FAIL the real run already names $(CURRENT_DEMO_CLOCK_NET)"; exit 1; \
	fi
	@if $(CURRENT_JUDGE) clocks $(CURRENT_LIMITS) --clock-nets $$(@D)/clock_nets.csv --report $$(@D)/clocks.txt \
	  > $$(@D)/clocks.log 2>&1; then \
	  echo "current density: FAIL the clock check passed the copy in $$(@D)"; exit 1; \
	fi
	@grep -F "current density: FAIL clock net $(CURRENT_DEMO_CLOCK_NET) " $$(@D)/clocks.log > $$@.part || \
	  { tail -n 5 $$(@D)/clocks.log; echo "current density: FAIL the clock check did not name $(CURRENT_DEMO_CLOCK_NET)"; exit 1; }
	@cat $$@.part
	@mv $$@.part $$@
	@echo "current density: $(1) clock check fails as it must on the copy in $$(@D)"

current-density-demo-$(1): $(CURRENT_DIR)/$(1)/demo/supply_rejected $(CURRENT_DIR)/$(1)/demo/fast/supply_rejected \
  $(CURRENT_DIR)/$(1)/demo/clocks_rejected

# Fail on any check once the demonstrations have run
# Recipes run under bash -e, which ends the shell at an assignment whose
# command fails, so each test stands in an if.
current-density-$(1): $(CURRENT_DIR)/$(1)/supply.txt $(CURRENT_DIR)/$(1)/supply_fast.txt $(CURRENT_DIR)/$(1)/clocks.txt \
  current-density-demo-$(1)
	@failed=""; \
	for check in supply supply_fast clocks; do \
	  corner=""; \
	  if [ $$$$check = supply_fast ]; then corner=" at fast"; fi; \
	  if [ -s $(CURRENT_DIR)/$(1)/$$$$check.txt ]; then \
	    tail -n 1 $(CURRENT_DIR)/$(1)/$$$$check.txt | sed "s/^/current density: $(1) /; s/check/check$$$$corner/"; \
	  else \
	    echo "current density: $(1) $$$$check.txt is missing or empty"; \
	  fi; \
	  if [ "$$$$(cat $(CURRENT_DIR)/$(1)/$$$$check.status 2>/dev/null)" != 0 ]; then failed="$$$$failed $$$$check"; fi; \
	done; \
	if [ -n "$$$$failed" ]; then \
	  echo "current density: FAIL $(1):$$$$failed, reports in $(CURRENT_DIR)/$(1)"; exit 1; \
	fi; \
	echo "current density: $(1) PASS, reports in $(CURRENT_DIR)/$(1)"
endef

$(foreach revision,$(CURRENT_REVISIONS),$(eval $(call current_density_revision,$(revision),$(CURRENT_SOURCE_$(revision)),$(CURRENT_RUN_$(revision)))))
