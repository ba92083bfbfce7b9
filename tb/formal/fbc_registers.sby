# -----------------------------------------------------------------------------
# fbc_registers.sby : register file proof and cover tasks
# -----------------------------------------------------------------------------

[tasks]
kernels   prove group1
addresses prove group2
others    prove group3
cover

[options]
timeout 300
prove: mode prove
cover: mode cover
cover: depth 24

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
group1: read_slang -G SETTINGS_GROUP=1 fbc_pkg.sv fbc_sync.sv fbc_registers.sv fbc_registers_formal.sv --top fbc_registers_formal
group2: read_slang -G SETTINGS_GROUP=2 fbc_pkg.sv fbc_sync.sv fbc_registers.sv fbc_registers_formal.sv --top fbc_registers_formal
group3: read_slang -G SETTINGS_GROUP=3 fbc_pkg.sv fbc_sync.sv fbc_registers.sv fbc_registers_formal.sv --top fbc_registers_formal
cover: read_slang fbc_pkg.sv fbc_sync.sv fbc_registers.sv fbc_registers_formal.sv --top fbc_registers_formal
prep -top fbc_registers_formal

# FORMAL_ROOT and FORMAL_RTL are set by formal.mk
[files]
fbc_pkg.sv              $FORMAL_ROOT/rtl/fbc_pkg.sv
fbc_sync.sv             $FORMAL_ROOT/rtl/fbc_sync.sv
fbc_registers.sv        $FORMAL_RTL
fbc_registers_formal.sv $FORMAL_ROOT/tb/formal/fbc_registers_formal.sv
