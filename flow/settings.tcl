# DESIGN
set design rsch
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set vt_libraries {LVT RVT SLVT}
set tap_cell TAPCELL_ASAP7_75t_L

# Scan twins have only QN, the x4 flop has no twin, and the smallest drives and clock gates stay
# out of the repairs.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICG* DHL* DLL*}

# FLOORPLAN
# Cells after scan swap, taps and the 18 macros fill 48% of the core at the first placement, in a
# die of 1.6:1. The core is frozen from the first synthesis of the full RTL.
set core_sites 3992                  ;# 215.57 um
set core_rows 496                    ;# 133.92 um
set core_margin 1.08                 ;# 20 sites, 4 rows

set request_sram fakeram7_256x34
set scoreboard_sram fakeregfile_128x64
set bank_pattern {g_bank\\?\[([0-9]+)\\?\]} ;# bank number in the macro's instance path
set request_channel 22.0             ;# between the faces of a request pair
set scoreboard_channel 20.0          ;# between the faces of the scoreboard pair
set scoreboard_arrangement facing   ;# facing across the channel, or stacked on the east edge
set scoreboard_gap 0.24              ;# between a stacked pair, clear of the spacing between obstructions
set scoreboard_strap_clearance 1.0  ;# um from a stacked pair's pin column to the nearest core M5 strap
set pair_gap 0.216                   ;# back to back, clear of the spacing between the macros' obstructions
set west_zone 14.0                   ;# register port and scan, west of the request rows
set east_margin 0.0                  ;# the east scoreboard macro stands on the core edge, with no sliver of rows
set macro_halo 2.0                   ;# rows stop this far from every macro
set m4_pitch 0.048                   ;# macro pins lie on M4 tracks at 0.012 + 0.048 k
set m5_pin_offset 0.046              ;# x of an R0 scoreboard macro, modulo the M4 pitch
set tap_distance 24.0

# PINS
# Spans are fractions of the die edge, from its west or south end.
set pin_groups {
    top    0.08 0.30 {cr_*}
    top    0.55 0.80 {rq_*}
    top    0.81 0.97 {rl_*}
    bottom 0.15 0.34 {cp_bank_hold* cp_act_hold}
    bottom 0.36 0.44 {clk rst_n}
    bottom 0.44 0.76 {cmd_*}
    bottom 0.80 0.97 {cp_valid cp_tag* cp_pointer*}
    right  0.64 0.74 {ws_*}
    left   0.35 0.65 {reg_* scan_en scan_mode}
}
set horizontal_pin_layer M4
set vertical_pin_layer M5
set scan_pin_span {0.05 0.95}        ;# scan_in and scan_out pairs along the west edge
set pin_source_def ""                ;# routed DEF whose pins a build in the same slot copies
set pin_scale_def ""                 ;# routed DEF whose pins, edges and order a smaller outline scales
set pin_run_gap 1.0                  ;# um; pins closer than this keep their spacing when scaled

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set reserved_layer M7
set reserved_period 3                ;# every third track of the layer stays free
set reserved_phase 0                 ;# track index, counted from the die's west edge, that starts the pattern

# POWER GRID
set rail_width 0.018
set m5_width 0.120
set m5_spacing 0.072
set m5_pitch 5.400
set m5_offset 0.300
set m5_macro_pitch 2.160             ;# over the macros, whose M4 supply pins carry the SRAM current
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.400
set m6_offset 0.513
set m8_width 1.600
set m9_width 1.600
set m9_pitch 8.000
set m9_offset 2.000

# V6 cuts at the default pitch break the 45 nm cut spacing, and the M8 to M9 arrays break the deck
# without a wider pitch.
set m6_cut_pitch 0.078
set m8_cut_pitch 0.114
set stack_cuts 4                     ;# V6 and V7 cuts in each M7 landing pad

# BUMPS
# VDD and VSS bumps form two square arrays of the same pitch, the VDD one shifted by half a pitch in
# x and in y, and the block's origin lies on a VSS bump site. Each pad feeds the M9 straps of its
# own net that run under it.
set bump_pitch 50.0
set bump_pad 16.0
set bump_vdd_origin {25.0 25.0}
set bump_vss_origin {0.0 0.0}
set bump_feed_step 2.0               ;# feed points along each strap under a pad
set power_sources_copy signoff/power_sources.toml ;# the sign-off's copy of the feed points, renewed by make sources
set ir_voltage 0.63                  ;# slow corner, where the drop is analyzed
set request_sram_mw 1.8
set scoreboard_sram_mw 2.5

# PLACEMENT
set place_density 0.58
set scan_chains 16                   ;# on clk; the reg_clk flops form one more chain
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_end_clear_of_ports 0        ;# 1 keeps every chain from ending on a flop that drives a port
set sync_stage_name first_stage      ;# register of rsch_sync and rsch_reset_sync
