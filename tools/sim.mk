# -----------------------------------------------------------------------------
# sim.mk : simulator command for the testbench runs
# -----------------------------------------------------------------------------

# Four-state simulation with Poppy. One call compiles and runs; the cache
# keeps the compiled image between runs of the same sources.
SIM_THREADS ?= 2
SIM_CACHE   ?= build/tb/poppy-cache

# $(call sim_run,TOP,FILES,PLUSARGS)
# A design that was never reset can fail its own assertions in every cycle,
# so the run stops at the twentieth error to keep the log small.
sim_run = poppy sim --threads 1 --build-threads $(SIM_THREADS) --cache $(SIM_CACHE) \
          -nospecify --seed 1 --stop-after-errors 20 --top $(1) $(2) $(3)

# Lines of the simulator's own that may follow a testbench's verdict
SIM_OWN_LINES = ^poppy: |: warning: 
