# -----------------------------------------------------------------------------
# power.mk : simulator command for the idle-power run
# -----------------------------------------------------------------------------

POWER_SIM_THREADS ?= 4

# $(call sim_idle,TOP,FILES,PLUSARGS,CACHE)
# Zero delay with the kit's cell models. The harness writes its own VCD.
sim_idle = poppy sim --threads 1 --build-threads $(POWER_SIM_THREADS) --cache $(4) \
           -nospecify --seed 1 --stop-after-errors 20 --top $(1) $(2) $(3)
