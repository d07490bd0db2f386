# SIMULATION FOR THE PROJECT'S CHECKS
# The simulator runs four-state and exits non-zero on $fatal.
CHECK_SIM_VERSION := $(shell poppy --version 2>&1 | head -1)
CHECK_SIM = poppy sim --threads 4 --build-threads 4

# SEED SWEEP OF THE BENCH
# The simulator builds the sign-off bench as a program of its own (Verilator's options), which
# runs once for each run and seed.
SWEEP_SIM_VERSION := $(shell poppy --version 2>&1 | head -1)
SWEEP_BUILD = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --top-module $(1) -o bench --Mdir $(2) -j 4

# The forced-close rate runs four single-threaded simulations side by side.
RATE_SIM = poppy sim --threads 1 --build-threads 1
