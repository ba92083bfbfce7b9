// -----------------------------------------------------------------------------
// occ.f : sources of the OCC testbench
// -----------------------------------------------------------------------------
../../rtl/fbc_sync.sv
../../rtl/fbc_clock_gate.sv
../../rtl/fbc_occ_pulse_counter.sv
../../rtl/fbc_occ.sv
../../rtl/fbc_clock_mux.sv
../../rtl/fbc_reset_sync.sv
tb_occ_clock_monitor.sv
tb_occ.sv
