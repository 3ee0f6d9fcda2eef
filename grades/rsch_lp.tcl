# LOW-POWER DERIVATIVE
# The compact derivative's floorplan, pins, grid, bump feeds and spare plan. Only what differs
# stands below; the specification (Low-power derivative) gives the reasons.
source grades/rsch_compact.tcl
