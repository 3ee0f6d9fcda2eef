# 1.0 GHZ SPEED GRADE
# Only what differs from 1.0's settings stands here.

# POWER GRID
# SRAM power at full rate of the 1.0 GHz clock, 1.111 times the 900 MHz figures
set request_sram_mw 2.0
set scoreboard_sram_mw 2.78
