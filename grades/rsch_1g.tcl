# 1.0 GHZ SPEED GRADE
# Only what differs from 1.0's settings stands here.

# POWER GRID
# SRAM power at full rate of the 1.0 GHz clock, 1.111 times the 900 MHz figures
set request_sram_mw 2.0
set scoreboard_sram_mw 2.78

# PINS
# The grade drops into 1.0's slot, so every signal pin is copied from 1.0's routed DEF.
set pin_source_def build/rsch/final/rsch.def

# SPARE CELLS
# One group in each bin of the grid that holds logic, and two where the bin's cell area exceeds the
# mean by the ratio below. The library has no multiplexer, so an AOI22 and a spare inverter serve.
set spare_group {
    inv_0 INVx1_ASAP7_75t_R
    inv_1 INVx1_ASAP7_75t_R
    inv_2 INVx1_ASAP7_75t_R
    inv_3 INVx1_ASAP7_75t_R
    nand2_0 NAND2x1_ASAP7_75t_R
    nand2_1 NAND2x1_ASAP7_75t_R
    nor2_0 NOR2x1_ASAP7_75t_R
    nor2_1 NOR2x1_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    xor2 XOR2x1_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    flop SDFHx1_ASAP7_75t_R
    tie_hi TIEHIx1_ASAP7_75t_R
    tie_lo TIELOx1_ASAP7_75t_R
}
set spare_pitch 21.6                 ;# um, 80 rows
set spare_dense_ratio 1.5

# METAL CHANGES
# A change routes its own nets on these layers only, so that the masks above stay as they are.
set metal_eco_bottom_layer M2
set metal_eco_top_layer M4
