# Landing run checks

ci_default_goal := $(.DEFAULT_GOAL)

# The compact derivative's design description
# It must equal the base-metal revision's in every entry but "flow", so that the design and bench checks of the
# base-metal revision stand for both and CI runs them once.
COMPACT_DESIGN_START = design_metal.json
COMPACT_DESIGN_BAD_DIR = $(CURDIR)/build/ci/compact_design_bad

define compare_designs_program
import json
import sys

start_name, derived_name = sys.argv[1:3]
try:
    start = json.load(open(start_name))
    derived = json.load(open(derived_name))
except (OSError, ValueError) as error:
    sys.exit(f"compare_designs: FAIL, {error}")
faults = [f"{name} has no flow entry" for name, design in ((start_name, start), (derived_name, derived))
          if "flow" not in design]
keys = sorted((set(start) | set(derived)) - {"flow"})
for key in keys:
    if key not in start or key not in derived:
        faults.append(f"{key} is in {start_name if key in start else derived_name} only")
    elif start[key] != derived[key]:
        first, second = start[key], derived[key]
        if isinstance(first, list) and isinstance(second, list) and len(first) == len(second):
            index = next(index for index, (one, other) in enumerate(zip(first, second)) if one != other)
            first, second = first[index], second[index]
            key = f"{key}[{index}]"
        faults.append(f"{key} differs: {json.dumps(first)[:200]} against {json.dumps(second)[:200]}")
for fault in faults:
    print(f"compare_designs: {fault}")
if faults:
    sys.exit(f"compare_designs: FAIL, {derived_name} differs from {start_name} beyond flow")
print(f"compare_designs: PASS, {derived_name} equals {start_name} in all {len(keys)} entries but flow")
endef
export compare_designs_program

.PHONY: check-compact-design check-compact-design-bad
check-compact-design:
	$(PYTHON) -c "$$compare_designs_program" $(COMPACT_DESIGN_START) design_compact.json

# A copy that names the released track_select.sv in place of the patched one must fail
check-compact-design-bad:
	@mkdir -p $(COMPACT_DESIGN_BAD_DIR)
	sed 's#build/full_only/rtl/track_select\.sv#rtl/track_select.sv#' design_compact.json \
	  > $(COMPACT_DESIGN_BAD_DIR)/design_compact.json
	@if cmp -s design_compact.json $(COMPACT_DESIGN_BAD_DIR)/design_compact.json; then \
	  echo "check-compact-design-bad: FAIL, the edit changed nothing"; exit 1; \
	fi
	@if $(PYTHON) -c "$$compare_designs_program" $(COMPACT_DESIGN_START) $(COMPACT_DESIGN_BAD_DIR)/design_compact.json \
	    > $(COMPACT_DESIGN_BAD_DIR)/check.log 2>&1; then \
	  cat $(COMPACT_DESIGN_BAD_DIR)/check.log; \
	  echo "check-compact-design-bad: FAIL, the copy with rtl/track_select.sv passed"; exit 1; \
	fi
	@grep -F 'compare_designs: files[10] differs: "build/full_only/rtl/track_select.sv" against "rtl/track_select.sv"' \
	  $(COMPACT_DESIGN_BAD_DIR)/check.log
	@grep "^compare_designs: FAIL, " $(COMPACT_DESIGN_BAD_DIR)/check.log
	@echo "check-compact-design-bad: PASS, the copy with rtl/track_select.sv was rejected"

.DEFAULT_GOAL := $(ci_default_goal)
