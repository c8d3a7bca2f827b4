# Simulation targets

SIM_OUT ?= build/verif

.PHONY: bench bench-lanes4 model xcheck xcheck-selftest

# Every bench run on RTL, in Poppy and in Verilator
bench:
	tools/sim_bench.sh poppy $(SIM_OUT)/bench-poppy
	tools/sim_bench.sh verilator $(SIM_OUT)/bench-verilator

# Four-lane build against the model
bench-lanes4:
	tools/sim_bench.sh poppy $(SIM_OUT)/lanes4-poppy lanes4
	tools/sim_bench.sh verilator $(SIM_OUT)/lanes4-verilator lanes4

# Cases regenerated and compared with tests/cases
model:
	python3 model/gen_cases.py --check

# Four-state run: no unknown control output after reset
xcheck:
	tools/sim_bench.sh poppy $(SIM_OUT)/xcheck xcheck

# The same run on a copy of the RTL with a reset removed must fail
xcheck-selftest:
	tools/sim_xcheck_selftest.sh $(SIM_OUT)/xcheck-selftest
