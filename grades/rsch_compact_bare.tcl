# COMPACT DERIVATIVE WITHOUT SPARES
# The derivative's settings with no spare group, for the record run that measures their cost.
source grades/rsch_compact.tcl
set spare_group {}
