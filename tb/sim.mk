# Testbench targets beyond `make sim`, for inclusion by the top Makefile.

.PHONY: sim-quick sim-selftest sim-coverage sim-xcheck sim-netlist

sim-quick:
	bash tb/run_sim.sh --quick

sim-selftest:
	bash tb/selftest/run.sh

sim-coverage:
	bash tb/run_sim.sh --coverage

sim-xcheck:
	bash tb/run_xcheck.sh

sim-netlist:
	bash tb/run_netlist.sh
