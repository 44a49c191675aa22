# SYNTHESIS
SYNTH := gatesyn
SYNTH_THREADS := 8
SYNTH_VERSION = $(shell $(SYNTH) --version)

# $(1) source list, $(2) constraints, $(3) output folder
synth_command = $(SYNTH) --run-record $(3)/run_record.txt tools/synth.tcl $(1) $(2) $(3) $(SYNTH_THREADS)

# PLACE AND ROUTE
PNR_THREADS := 4
PNR := laypnr -no_splash -threads $(PNR_THREADS) -exit

# TIMING
TIMER_THREADS := 4
TIMER := sta -no_init -no_splash -threads $(TIMER_THREADS) -exit

# SIMULATION
SIM_SEED := 1
SIM := poppy sim --seed $(SIM_SEED)

# EQUIVALENCE
EQCHECK := eqcheck
EQCHECK_THREADS := 4
EQCHECK_WALL_S := 900
EQUIVALENCE_VERSION = $(shell $(EQCHECK) --version)

# $(1) last netlist, $(2) synthesized netlist, $(3) synthesis stages, $(4) work folder
equivalence_command = python3 tools/equivalence_job.py --netlist $(1) --synth $(2) --stages $(3) --work $(4) \
	--threads $(EQCHECK_THREADS) --wall $(EQCHECK_WALL_S)

# BENCH WITH PROBES
BENCH_SIM_BUILD_THREADS := 4

# $(1) file list, $(2) testbench top, $(3) further arguments
bench_sim_command = $(SIM) -nospecify --timescale 1ns/1ps --threads 1 --build-threads $(BENCH_SIM_BUILD_THREADS) \
	-f $(1) --top $(2) $(3)

# NETLIST SIMULATION
NETLIST_SIM_THREADS := 1
NETLIST_SIM_BUILD_THREADS := 2

# $(1) file list, $(2) testbench top, $(3) further arguments
netlist_sim_command = $(SIM) -nospecify --threads $(NETLIST_SIM_THREADS) --build-threads $(NETLIST_SIM_BUILD_THREADS) \
	-f $(1) --top $(2) $(3)

# CLOCK TREE
# The tree builder spends skew on timing unless this bounds it.
CTS_ARGS := -max_skew 0.3
