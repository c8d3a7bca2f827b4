# Metal-only ECO on the spare pool
# ECO names the change and ECO_PATCHES its patches of rtl/, tb/, tests/ and
# model/, which are applied to a copy in the block's folder, under
# $(BLOCK_DIR)/$(ECO)/src (build/$(ECO)/src for ppu).

ECO ?= eco2
ECO_PATCH_DIR ?= eco/$(ECO)
ECO_DIR := $(BLOCK_DIR)/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))
ECO_FOLDERS := rtl tb tests model
ECO_SOURCES = $(DESIGN_FILE) $(shell find $(ECO_FOLDERS) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)

.PHONY: eco-src eco-bench eco-model

eco-src: $(ECO_SRC)/design.json

# Content stamp of the patches and the sources
$(ECO_DIR)/src.sum: FORCE
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in $(ECO_PATCH_DIR)"; exit 1; }
	@mkdir -p $(ECO_DIR)
	@sha256sum $(ECO_PATCHES) $(ECO_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else echo "eco: patches or sources changed"; mv $@.new $@; fi

# Point a second design description at the copied files
# The copy's design.json is the block's description (design.json for ppu,
# designs/ppu_l4.json for ppu_l4) with its paths kept for the simulator
# scripts, which run inside the copy. design_root.json serves a sign-off
# configuration, which runs from the project's root. Paths outside the
# copied folders, such as the specification and the constraints, stay with
# the project.
define ECO_DESIGN_PY
import json, os, sys
path, out, prefix = sys.argv[1], sys.argv[2], sys.argv[3]
folders = sys.argv[4].split()

def move(value):
    if isinstance(value, list):
        return [move(item) for item in value]
    if isinstance(value, dict):
        return {key: move(item) for key, item in value.items()}
    if isinstance(value, str) and value.split("/")[0] in folders:
        if not os.path.exists(value):
            sys.exit("eco: %s is not in the copy" % value)
        return os.path.join(prefix, value)
    return value

design = move(json.load(open(path)))
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
endef
export ECO_DESIGN_PY

# Copy the sources and apply every patch
$(ECO_SRC)/design.json: $(ECO_DIR)/src.sum
	rm -rf $(ECO_SRC) $(ECO_DIR)/src.new
	mkdir -p $(ECO_DIR)/src.new
	cp -r $(ECO_FOLDERS) $(ECO_DIR)/src.new/
	cp $(DESIGN_FILE) $(ECO_DIR)/src.new/design.json
	find $(ECO_DIR)/src.new -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_DIR)/src.new < $$patch || exit 1; \
	done
	cd $(ECO_DIR)/src.new && python3 -c "$$ECO_DESIGN_PY" design.json design_root.json $(ECO_SRC) "$(ECO_FOLDERS)"
	mv $(ECO_DIR)/src.new $(ECO_SRC)
	@echo "eco: patched copy in $(ECO_SRC)"

# Run every bench run of the copy in both simulators
# The script runs inside the copy, so that it takes the copy's run list,
# testbench and cases.
eco-bench: $(ECO_SRC)/design.json
	cd $(ECO_SRC) && $(CURDIR)/tools/sim_bench.sh $(FOUR_STATE_SIM) $(CURDIR)/$(ECO_DIR)/bench-four-state
	cd $(ECO_SRC) && $(CURDIR)/tools/sim_bench.sh verilator $(CURDIR)/$(ECO_DIR)/bench-verilator

# Run the quiet-point and reset-closure bench of the copy in both simulators
.PHONY: eco-bench-quiet
eco-bench-quiet: $(ECO_SRC)/design.json
	status=0; for simulator in $(QUIET_SIMULATORS); do \
	  (cd $(ECO_SRC) && $(CURDIR)/tools/sim_quiet.sh $$simulator $(CURDIR)/$(ECO_DIR)/quiet-$$simulator) || status=1; \
	done; exit $$status

# Check in four states that no control output is unknown after reset, on the
# copy's RTL and on the ECO's routed netlist
.PHONY: eco-xcheck eco-xcheck-netlist
eco-xcheck: $(ECO_SRC)/design.json
	cd $(ECO_SRC) && $(CURDIR)/tools/sim_bench.sh $(FOUR_STATE_SIM) $(CURDIR)/$(ECO_DIR)/xcheck xcheck

eco-xcheck-netlist: $(ECO_SRC)/design.json
	cd $(ECO_SRC) && $(CURDIR)/tools/sim_bench.sh $(FOUR_STATE_SIM) $(CURDIR)/$(ECO_DIR)/xcheck-netlist xcheck \
	    $(CURDIR)/$(ECO_DIR)/flow/results/$(DESIGN).v

# Regenerate the copy's cases and compare them with its tests/cases
eco-model: $(ECO_SRC)/design.json
	PYTHONDONTWRITEBYTECODE=1 python3 $(ECO_SRC)/model/gen_cases.py --check

# Compare the copy's events with the locked ones, by ECO 2's rule
# Every locked event must come back with only beat 3 bits [31:28] changed,
# and those must count the events from each reset.
.PHONY: eco2-events eco2-events-selftest
eco2-events: $(ECO_SRC)/design.json
	@test "$(ECO)" = eco2 || { echo "eco2-events: the rule is ECO 2's, run it with ECO=eco2"; exit 1; }
	python3 scripts/compare_eco_events.py --locked tests/cases --copy $(ECO_SRC)/tests/cases

# Show that the comparison fails on bad copies of the cases
eco2-events-selftest: $(ECO_SRC)/design.json
	@test "$(ECO)" = eco2 || { echo "eco2-events-selftest: the rule is ECO 2's, run it with ECO=eco2"; exit 1; }
	python3 tests/eco2/compare_selftest.py --locked tests/cases --copy $(ECO_SRC)/tests/cases \
	    --work $(ECO_DIR)/events-selftest

FORCE:
