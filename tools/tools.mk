# SIMULATOR
SIM := poppy sim
SIM_THREADS ?= 1
