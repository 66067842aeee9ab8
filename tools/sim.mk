# simulator commands behind tb/bench.mk

SIM_THREADS ?= 4

# four-state simulation, compiled and run in one call: $(1) file list, $(2) top, $(3) seed, $(4) plusargs
sim_fourstate = poppy sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) $(4)

# the same with the named module started from random two-state values: $(5) module
sim_random_start = poppy sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) --two-state=random:$(3) --two-state-module $(5) $(4)

# two-state build as the sign-off command builds the bench: $(1) file list, $(2) top, $(3) build folder
sim_twostate_build = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(2) -j $(SIM_THREADS) --build-jobs $(SIM_THREADS) -Mdir $(3) -f $(1)

# run of that build: $(1) build folder, $(2) top, $(3) seed, $(4) plusargs
sim_twostate_run = $(1)/V$(2) +verilator+seed+$(3) $(4)
