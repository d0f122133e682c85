# Simulator and Verilator commands of the cluster testbench

SIM_THREADS := 4

# $(call sim_run,FILES,TOP,PLUSARGS,LOG)
# Four-state run: compiles and runs at once, and exits 1 on $error.
define sim_run
	poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps \
	  --top $(2) $(1) $(3) > $(4) 2>&1
endef

# $(call lint_build,FILES,TOP,DIR,LOG)
# Verilator build as the sign-off bench check makes it.
define lint_build
	mkdir -p $(3)
	verilator --binary --timing -j $(SIM_THREADS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module $(2) -Mdir $(3) $(1) > $(4) 2>&1 || { tail -30 $(4); exit 1; }
endef
