# SIMULATION FOR THE PROJECT'S CHECKS
# The simulator runs four-state and exits non-zero on $fatal.
CHECK_SIM_VERSION := $(shell poppy --version 2>&1 | head -1)
CHECK_SIM = poppy sim --threads 4 --build-threads 4
