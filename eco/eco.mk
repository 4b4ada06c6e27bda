# Late changes on patched copies of the sources

ECO_REVISIONS := eco1 eco2
ECO_THREADS ?= 4
ECO_SOURCES := rtl tb model tests doc constraints design.json
ECO_SYNTH_SCRIPT := flow/synth.tcl

.PHONY: $(foreach revision,$(ECO_REVISIONS),$(revision)-src $(revision)-synth $(revision)-bench $(revision)-contrast)

# Content stamp of a late change, as write_stamp without the base's folders
define eco_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# Root-relative design description of a copy
# signoff reads every path from the project root, so the copy's paths are
# prefixed. Argument 4 names the design description whose RTL replaces the
# copy's, for the contrast run.
define eco_design_script
import json, pathlib, sys
source, bench, out = sys.argv[1:4]
rtl_from = json.loads(pathlib.Path(sys.argv[4]).read_text()) if len(sys.argv) > 4 else None
design = json.loads(pathlib.Path(source, "design.json").read_text())

def local(path):
    return f"{source}/{path}"

design["files"] = [local(path) for path in design["files"]]
design["inc"] = [local(path) for path in design["inc"]]
design["spec"] = local(design["spec"])
design["model"] = local(design["model"])
design["bench"]["files"] = [f"{bench}/{path}" for path in design["bench"]["files"]]
design["bench"]["inc"] = [f"{bench}/{path}" for path in design["bench"]["inc"]]
design["bench"]["data"] = [local(path) for path in design["bench"]["data"]]
if rtl_from is not None:
    design["files"] = rtl_from["files"]
    design["inc"] = rtl_from["inc"]
pathlib.Path(out).write_text(json.dumps(design, indent=2) + "\n")
print(f"eco: wrote {out}")
endef
export eco_design_script

# Source files of the base that a change may patch
ECO_SOURCE_FILES = $(shell find $(ECO_SOURCES) -type f ! -path '*/__pycache__/*' | LC_ALL=C sort)

# One revision: copy, patches, synthesis, bench and contrast
# $(1) revision, $(2) the revision it starts from (base or eco1)
define eco_revision
ECO_DIR_$(1) := build/stoat_img_$(1)
ECO_PATCHES_$(1) = $$(sort $$(wildcard eco/$(1)/*.patch))

# Copy the start tree and apply the patches in name order
$$(ECO_DIR_$(1))/src.stamp: $(if $(filter base,$(2)),,build/stoat_img_$(2)/src.applied) FORCE
	$$(call eco_stamp,$$(if $$(filter base,$(2)),$$(ECO_SOURCE_FILES),build/stoat_img_$(2)/src.applied) $$(ECO_PATCHES_$(1)),$(1) $(2))

$$(ECO_DIR_$(1))/src.applied: $$(ECO_DIR_$(1))/src.stamp
	@echo "eco: copying the $(2) sources to $$(ECO_DIR_$(1))/src"
	@rm -rf $$@ $$(ECO_DIR_$(1))/src $$(ECO_DIR_$(1))/src.part
	@mkdir -p $$(ECO_DIR_$(1))/src.part
	$(if $(filter base,$(2)),@tar cf - $$(ECO_SOURCE_FILES) | tar xf - -C $$(ECO_DIR_$(1))/src.part,@cp -a build/stoat_img_$(2)/src/. $$(ECO_DIR_$(1))/src.part/)
	@test -n "$$(ECO_PATCHES_$(1))" || { echo "eco: no patch in eco/$(1)"; exit 1; }
	@for patch_file in $$(ECO_PATCHES_$(1)); do \
	  echo "eco: applying $$$$patch_file"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -r - -d $$(ECO_DIR_$(1))/src.part < $$$$patch_file \
	    || { echo "eco: $$$$patch_file does not apply to the $(2) tree"; exit 1; }; \
	done
	@if find $$(ECO_DIR_$(1))/src.part -name '*.rej' -o -name '*.orig' | grep -q .; then echo "eco: rejected hunks in $$(ECO_DIR_$(1))/src.part"; exit 1; fi
	@mv $$(ECO_DIR_$(1))/src.part $$(ECO_DIR_$(1))/src
	@cd $$(ECO_DIR_$(1))/src && find . -type f | LC_ALL=C sort | xargs sha256sum > ../src.applied

$(1)-src: $$(ECO_DIR_$(1))/src.applied

$$(ECO_DIR_$(1))/src/: $$(ECO_DIR_$(1))/src.applied

# Point the copy's testbench at the copy's cases
# signoff runs the testbench from the project root, where the case paths would
# find the base's cases.
$$(ECO_DIR_$(1))/design.json: $$(ECO_DIR_$(1))/src.applied
	@rm -rf $$(ECO_DIR_$(1))/bench
	@mkdir -p $$(ECO_DIR_$(1))/bench
	@cp -a $$(ECO_DIR_$(1))/src/tb $$(ECO_DIR_$(1))/bench/
	@grep -rlF '"tests/cases/' $$(ECO_DIR_$(1))/bench/tb | grep -q . \
	  || { echo "eco: the testbench of $(1) names no tests/cases/ path"; exit 1; }
	@grep -rlF '"tests/cases/' $$(ECO_DIR_$(1))/bench/tb \
	  | xargs sed -i 's#"tests/cases/#"$$(ECO_DIR_$(1))/src/tests/cases/#g'
	python3 -c "$$$$eco_design_script" $$(ECO_DIR_$(1))/src $$(ECO_DIR_$(1))/bench $$@

# Synthesize the patched RTL with the base's script
$$(ECO_DIR_$(1))/1_synth.stamp: $$(ECO_DIR_$(1))/src.applied FORCE
	$$(call eco_stamp,$(ECO_SYNTH_SCRIPT) $$(sort $$(wildcard $$(ECO_DIR_$(1))/src/rtl/*.sv)),$$(CLOCK_PERIOD_PS))

$$(ECO_DIR_$(1))/1_synth.v: $$(ECO_DIR_$(1))/1_synth.stamp
	@mkdir -p $$(ECO_DIR_$(1))/logs
	@echo "stage: $(1) synthesis started"
	@BUILD_DIR=$$(ECO_DIR_$(1)) YOSYS_MAX_THREADS=$(ECO_THREADS) \
	  RTL_FILES="$$(ECO_DIR_$(1))/src/rtl/stoat_pkg.sv $$(filter-out %/stoat_pkg.sv,$$(sort $$(wildcard $$(ECO_DIR_$(1))/src/rtl/*.sv)))" \
	  yosys -c $(ECO_SYNTH_SCRIPT) > $$(ECO_DIR_$(1))/logs/1_synth.log 2>&1 \
	  || { tail -n 40 $$(ECO_DIR_$(1))/logs/1_synth.log; echo "stage: $(1) synthesis failed"; exit 1; }
	@grep -B1 -A6 '^figure' $$(ECO_DIR_$(1))/reports/synth_cells.txt

$(1)-synth: $$(ECO_DIR_$(1))/1_synth.v

# Testbench, coverage and mutants on the patched RTL
$(1)-bench: $$(ECO_DIR_$(1))/design.json
	signoff run signoff/stoat_img_$(1).toml --only design,bench,coverage,mutants \
	  -j $(ECO_THREADS) --out $$(ECO_DIR_$(1))/signoff_bench

# Contrast: the patched tests fail on the RTL before the change and pass after it
$$(ECO_DIR_$(1))/contrast.json: $$(ECO_DIR_$(1))/design.json $(if $(filter base,$(2)),design.json,build/stoat_img_$(2)/design.json)
	python3 -c "$$$$eco_design_script" $$(ECO_DIR_$(1))/src $$(ECO_DIR_$(1))/bench $$@ \
	  $(if $(filter base,$(2)),design.json,build/stoat_img_$(2)/design.json)

$(1)-contrast: $$(ECO_DIR_$(1))/design.json $$(ECO_DIR_$(1))/contrast.json
	@echo "contrast: $(1) tests on the $(2) RTL, which must fail"
	-signoff run signoff/stoat_img_$(1).toml --only design,bench -j $(ECO_THREADS) \
	  -D design_json=$$(ECO_DIR_$(1))/contrast.json --out $$(ECO_DIR_$(1))/contrast_before
	@echo "contrast: $(1) tests on the $(1) RTL, which must pass"
	-signoff run signoff/stoat_img_$(1).toml --only design,bench -j $(ECO_THREADS) \
	  --out $$(ECO_DIR_$(1))/contrast_after
	@python3 -c "$$$$eco_contrast_script" $$(ECO_DIR_$(1))/contrast_before/report.json \
	  $$(ECO_DIR_$(1))/contrast_after/report.json $(1) $(2)
endef

# Verdict of a contrast
# Before the change the RTL must build and fail at least one run with
# BENCH FAIL, so a bench that cannot compile or read its cases is no contrast.
define eco_contrast_script
import json, sys
before_path, after_path, revision, start = sys.argv[1:5]

def checks(path):
    try:
        with open(path) as report:
            return json.load(report)["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"contrast: cannot read {path}: {error}")

def runs(bench):
    return [item for item in bench.get("items", []) if item["name"].startswith("run/")]

before = checks(before_path)
after = checks(after_path)
failed = []
if before.get("design", {}).get("status") != "pass":
    failed.append(f"design check of the {start} RTL is not a pass")
before_runs = runs(before.get("bench", {}))
caught = [item["name"] for item in before_runs if item["status"] == "fail" and "BENCH FAIL" in item["text"]]
for item in before_runs:
    print(f"contrast: {start} RTL {item['name']}: {item['status']}: {item['text'][:100]}")
if not caught:
    failed.append(f"no run fails with BENCH FAIL on the {start} RTL")
for name in ("design", "bench"):
    status = after.get(name, {}).get("status")
    if status != "pass":
        failed.append(f"{name} check of the {revision} RTL is {status}")
if not runs(after.get("bench", {})):
    failed.append(f"the {revision} RTL has no bench run")
if failed:
    for reason in failed:
        print(f"contrast: {revision} FAIL: {reason}")
    sys.exit(1)
print(f"contrast: {revision} PASS: {len(caught)} of {len(before_runs)} runs fail on the {start} RTL ({', '.join(caught)}), every run passes on the {revision} RTL")
endef
export eco_contrast_script

$(eval $(call eco_revision,eco1,base))
$(eval $(call eco_revision,eco2,eco1))
