# 1.0 GHZ SPEED GRADE
# Only what differs from 1.0's settings stands here.

# POWER GRID
# SRAM power at full rate of the 1.0 GHz clock, 1.111 times the 900 MHz figures
set request_sram_mw 2.0
set scoreboard_sram_mw 2.78

# PINS
# The grade drops into 1.0's slot, so every signal pin is copied from 1.0's routed DEF.
set pin_source_def build/rsch/final/rsch.def
