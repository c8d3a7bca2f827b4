# Release 1.2 functional ECO

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_FOLDERS := rtl tb tests model
ECO1_SOURCES = design.json $(shell find $(ECO1_FOLDERS) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)

.PHONY: eco1-src eco1-bench eco1-model

eco1-src: $(ECO1_SRC)/design.json

# Content stamp of the patches and the sources
$(ECO1_DIR)/src.sum: FORCE
	@test -n "$(ECO1_PATCHES)" || { echo "eco1: no patch in eco/eco1"; exit 1; }
	@mkdir -p $(ECO1_DIR)
	@sha256sum $(ECO1_PATCHES) $(ECO1_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else echo "eco1: patches or sources changed"; mv $@.new $@; fi

# Point the copy's design description at the copied files
# Paths outside the copied folders, such as the specification and the
# constraints, stay with the project.
define ECO1_DESIGN_PY
import json, os, sys
path, prefix = sys.argv[1], sys.argv[2]
folders = sys.argv[3].split()

def move(value):
    if isinstance(value, list):
        return [move(item) for item in value]
    if isinstance(value, dict):
        return {key: move(item) for key, item in value.items()}
    if isinstance(value, str) and value.split("/")[0] in folders:
        if not os.path.exists(value):
            sys.exit("eco1: %s is not in the copy" % value)
        return os.path.join(prefix, value)
    return value

design = move(json.load(open(path)))
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
endef
export ECO1_DESIGN_PY

# Copy the sources and apply every patch
$(ECO1_SRC)/design.json: $(ECO1_DIR)/src.sum
	rm -rf $(ECO1_SRC) $(ECO1_DIR)/src.new
	mkdir -p $(ECO1_DIR)/src.new
	cp -r $(ECO1_FOLDERS) design.json $(ECO1_DIR)/src.new/
	find $(ECO1_DIR)/src.new -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -s -d $(ECO1_DIR)/src.new < $$patch || exit 1; \
	done
	cd $(ECO1_DIR)/src.new && python3 -c "$$ECO1_DESIGN_PY" design.json $(ECO1_SRC) "$(ECO1_FOLDERS)"
	mv $(ECO1_DIR)/src.new $(ECO1_SRC)
	@echo "eco1: patched copy in $(ECO1_SRC)"

# Run every bench run of the copy in both simulators
# The script runs inside the copy, so that it takes the copy's run list,
# testbench and cases.
eco1-bench: $(ECO1_SRC)/design.json
	cd $(ECO1_SRC) && $(CURDIR)/tools/sim_bench.sh poppy $(CURDIR)/$(ECO1_DIR)/bench-poppy
	cd $(ECO1_SRC) && $(CURDIR)/tools/sim_bench.sh verilator $(CURDIR)/$(ECO1_DIR)/bench-verilator

# Check in four states that no control output is unknown after reset, on the
# copy's RTL and on the ECO's routed netlist
.PHONY: eco1-xcheck eco1-xcheck-netlist
eco1-xcheck: $(ECO1_SRC)/design.json
	cd $(ECO1_SRC) && $(CURDIR)/tools/sim_bench.sh poppy $(CURDIR)/$(ECO1_DIR)/xcheck xcheck

eco1-xcheck-netlist: $(ECO1_SRC)/design.json
	cd $(ECO1_SRC) && $(CURDIR)/tools/sim_bench.sh poppy $(CURDIR)/$(ECO1_DIR)/xcheck-netlist xcheck \
	    $(CURDIR)/$(ECO1_DIR)/flow/results/ppu.v

# Regenerate the copy's cases and compare them with its tests/cases
eco1-model: $(ECO1_SRC)/design.json
	PYTHONDONTWRITEBYTECODE=1 python3 $(ECO1_SRC)/model/gen_cases.py --check

FORCE:
