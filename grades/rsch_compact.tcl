# COMPACT DERIVATIVE
# Release 1.1's function at 1,111 ps in a smaller outline. Only what differs from 1.0's settings
# stands here; the specification (Compact derivative) gives the reasons and the budgets.

# FLOORPLAN
# 1.6:1 within a site and a row, the largest die under 85% of the block's: 200.556 x 125.55 um.
set core_sites 3674                  ;# 198.40 um
set core_rows 457                    ;# 123.39 um
# The request rows keep 1.0's pairs and channels; the scoreboard pair stands one over the other
# on the east edge, pins facing west, in the strip that the narrower die leaves east of bank 7.
set scoreboard_arrangement stacked

# PINS
# Every signal pin keeps 1.0's edge and order, scaled to the shorter edges.
set pin_scale_def build/rsch/final/rsch.def

# BUMPS
# Copies stand at Y multiples of 6 um, so the bump arrays may lie at any even offset in y. The
# sign-off feeds the grid at the offset that the drop analysis found worst, 40 um, where the VSS
# sites are at y = 10 + 50j and the VDD sites at y = 35 + 50j.
set bump_vss_origin {0.0 10.0}
set bump_vdd_origin {25.0 35.0}
set power_sources_copy signoff/rsch_compact_power.toml

# SCAN
# Chain 16 ended on the register port's acknowledge flop, so scan_out[16] was the inverse of reg_ack
# in the timing model, where 1.1's has no such attribute.
set scan_end_clear_of_ports 1

# SPARE CELLS
# The grade's group (specification, Spare cells) on the same 21.6 um grid, given to bins by their
# logic area: none under a quarter of the mean, two over 1.5 times it, each aimed at its cells.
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
set spare_rule area
set spare_sparse_ratio 0.25
set spare_dense_ratio 1.5
set spare_reach_max 30.0             ;# um, from any logic cell to the nearest group
set spare_reach_slack 4.0            ;# um that a group may land from its target on a free row

# METAL CHANGES
set metal_eco_bottom_layer M2
set metal_eco_top_layer M4
