# Simulation targets

SIM_OUT ?= build/verif
FOUR_STATE_SIM := poppy
NETLIST ?= $(RESULTS)/$(DESIGN).v

.PHONY: bench bench-l4 model xcheck xcheck-selftest xcheck-netlist xcheck-netlist-selftest

# Run every bench run on RTL in Poppy and in Verilator
bench:
	tools/sim_bench.sh poppy $(SIM_OUT)/bench-poppy
	tools/sim_bench.sh verilator $(SIM_OUT)/bench-verilator

# Run the four-lane block from its own design description
bench-l4:
	tools/sim_bench.sh poppy $(SIM_OUT)/l4-poppy sign-off "" designs/ppu_l4.json
	tools/sim_bench.sh verilator $(SIM_OUT)/l4-verilator sign-off "" designs/ppu_l4.json

# Run the quiet-point and reset-closure bench in both simulators
# Both simulators run even when the first fails, and the target fails after them.
QUIET_SIMULATORS := $(FOUR_STATE_SIM) verilator
.PHONY: bench-quiet
bench-quiet:
	status=0; for simulator in $(QUIET_SIMULATORS); do \
	  tools/sim_quiet.sh $$simulator $(SIM_OUT)/quiet-$$simulator $(DESIGN_FILE) || status=1; \
	done; exit $$status

# Regenerate the cases and compare them with tests/cases
model:
	python3 model/gen_cases.py --check

# Check in four states that no control output is unknown after reset
xcheck:
	tools/sim_bench.sh poppy $(SIM_OUT)/xcheck xcheck "" $(DESIGN_FILE)

# Show that the check fails on a copy whose reset is tied high
xcheck-selftest:
	tools/sim_xcheck_selftest.sh $(SIM_OUT)/xcheck-selftest

# Repeat the four-state check on a routed netlist
xcheck-netlist:
	tools/sim_bench.sh poppy $(SIM_OUT)/xcheck-netlist xcheck $(NETLIST) $(DESIGN_FILE)

# Show that it fails on a netlist copy whose m_axis_tuser flop never resets
xcheck-netlist-selftest:
	tools/sim_xcheck_netlist_selftest.sh $(SIM_OUT)/xcheck-netlist-selftest $(NETLIST)

include tools/proof.mk
