# -----------------------------------------------------------------------------
# occ_sim.mk : simulator command for the OCC testbench
# -----------------------------------------------------------------------------

# Usage: $(call SIM_OCC,file list,top module,cell model files)
# The cell models are read as a library, without their specify blocks, so the
# run is zero-delay and every pulse width comes from the PLL and tester edges.
SIM_OCC_THREADS ?= 2

SIM_OCC = poppy sim --threads $(SIM_OCC_THREADS) --build-threads $(SIM_OCC_THREADS) \
          -nospecify --timescale 1ps/1ps --top $(2) -F $(1) $(addprefix -v ,$(3))
