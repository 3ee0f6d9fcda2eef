read_db $::env(STAGE_DB)

# PHYSICAL CELLS
# Taps, fillers and decaps have no function, so they stay out of the simulated netlist.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]]
                || [string match {DECAP*} [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}

# The scan outputs stay, since the shift simulation reads the chains there.
write_verilog -remove_cells $physical_cells $::env(NETLIST_OUT)
