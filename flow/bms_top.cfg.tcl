# FLOORPLAN
# The die follows the lane outline: two rows of four lanes and the spine
# between them, held at 2:1. The spine is no lower than planned, and grows
# until its rows hold the top's cells at the target utilization.
set lane_master bms_lane
set spine_height_min 115.0
set spine_utilization 0.62
set channel 10.0
set die_aspect 2.0
set min_edge_margin 0.0
set core_margin {2.16 2.16 1.296 1.296}      ;# inside the spine, in rows and sites
set outline_step {0.432 0.54}

# MACRO PLACEMENT
# Capture stacks sit beside their lane's capture pins, west of them in the
# west half and east of them in the east half, with the pin edge toward them.
set capture_pin_span {0.36 0.70}             ;# of the lane width, as the lane's pin regions
set estimate_pair_offset 40.0                ;# from the die centre to each pair's centre
set pair_gap 1.08                            ;# between back-to-back SRAMs
set buffer_gap 12.0                          ;# between the hypothesis buffers of a column pair
set buffer_offsets {-2.0 7.0}                ;# of each pair from its channel, clear of the capture stacks

# PINS
set pin_layers {{M4 M6} {M5 M7}}
set pin_min_distance 1                       ;# in tracks
set pin_regions {
  {{clk_core div_sync rst_* re_*}     left   {$spine_bottom + 2.0} {$spine_top - 2.0}}
  {{s_axil_* m_axis_* irq}            top    {$edge_margin + 2 * $lane_width + $channel} {$edge_margin + 2 * $lane_width + 2 * $channel}}
  {{scan_in[32] scan_in[33] scan_in[34] scan_in[35]
    scan_out[32] scan_out[33] scan_out[34] scan_out[35]} bottom {$die_width - $edge_margin} {$die_width}}
  {{scan_clk scan_mode scan_en}       bottom  0.0 {$edge_margin}}
}

# The shift controls enter at the west end of the south edge, the nearest
# point of that edge to the clock muxes beside clk_core, since scan_clk's
# latency to the muxes is timed without reconvergence credit on port paths.

# The chains of both lanes of a column leave by the channel west of it, since
# the pins are placed before the chains are stitched and cannot follow them.
for {set column 0} {$column < 4} {incr column} {
  set ports {}
  foreach lane [list $column [expr {$column + 4}]] {
    for {set bit [expr {4 * $lane}]} {$bit < 4 * $lane + 4} {incr bit} {
      lappend ports "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }
  set column_left "\$edge_margin + $column * (\$lane_width + \$channel)"
  lappend pin_regions [list $ports bottom "max(0.0, $column_left - \$channel)" $column_left]
}

# Lanes block M1 to M6 at the edges, so the pins on the south and north edges
# keep to the channels.
set pin_edge_exclude {}
for {set column 0} {$column < 4} {incr column} {
  lappend pin_edge_exclude \
    [list bottom "\$edge_margin + $column * (\$lane_width + \$channel)" \
      "\$edge_margin + $column * (\$lane_width + \$channel) + \$lane_width"] \
    [list top "\$edge_margin + $column * (\$lane_width + \$channel)" \
      "\$edge_margin + $column * (\$lane_width + \$channel) + \$lane_width"]
}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo {2.0 2.0}

# POWER GRID
# Core straps stay inside the spine, but for M9, which spans the die. Over the
# lanes, M7 straps land on the lanes' M6 pins and carry M8 to the M9 mesh.
set grid_pin_layer M9
set grid_straps {
  {M5 0.12  0.072 5.4  0.300 0}
  {M6 0.288 0.096 5.4  0.513 0}
  {M7 0.544 0.192 10.8 1.000 0}
  {M8 1.6   1.0   21.6 2.000 0}
  {M9 1.6   1.0   21.6 4.000 1}
}
set grid_connects {
  {M1 M2} {M2 M5} {M5 M6} {M6 M7 0.078} {M7 M8} {M8 M9 0.114}
}
set macro_grids {
  {lane_grid bms_lane {0 0 0 0}
    {{M7 0.544 0.192 10.8 1.000} {M8 1.6 1.0 21.6 2.000}}
    {{M6 M7 0.078} {M7 M8} {M8 M9 0.114}}}
  {sram_grid {fakeram_256x64 fakeram_256x128} {2.0 2.0 2.0 2.0}
    {}
    {{M4 M5}}}
}

# The platform gives M8 and M9 no resistance, which stops drop analysis.
set extra_layer_rc {M8 8.4e-3 M9 8.9e-3}

# SCAN
set scan_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_bits {32 33 34 35}
set scan_enable_port scan_en
set scan_pin_edge bottom
set scan_exclude {u_clock_reset.u_clock_div.*}
set synchronizer_first_stages {*reset_sync.stage1*}
set block_scan_outputs {}
for {set lane 0} {$lane < 8} {incr lane} {
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend block_scan_outputs "u_lane_$lane/scan_out\[$bit\]" "scan_out\[[expr {4 * $lane + $bit}]\]"
  }
}

# PLACEMENT
set place_density 0.62
set place_seed 1

# CLOCK ROOTS
# The divider flops and the three clock muxes stand beside the clock pin, on
# the west edge with the RE capture flops, so the divided roots start early and
# the RE capture flops can take a branch ahead of the common target.
set clock_root_port clk_core
set clock_root_distance 8.0
set clock_root_cells {
  u_clock_reset.u_clock_div.div*_q*
  u_clock_reset.u_clock_div.u_div*_buf
  u_clock_reset.u_*_mux.u_*
}
set clock_root_count 10

# CHECKS
set check_utilization_max 0.75
set macro_orientations {
  {u_lane_[0-3] R0} {u_lane_[4-7] MX}
  {u_capture_mem_[0145]* MY} {u_capture_mem_[2367]* R0}
  {u_hyp_accum_* MY}
  {u_est_store*sram_[02]* R0} {u_est_store*sram_[13]* MY}
}

# CLOCK TREE
# The SRAMs' clock pins hang on the register tree, not on a tree of their own.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 60
set clock_wire_layer M5
set clock_macros {fakeram_256x64 fakeram_256x128}
set clock_macro_pin clk
set clock_leaf_buffer BUFx12f_ASAP7_75t_L

# The RE capture flops are clocked ahead of the common target, at 390 ps at
# SS. Under the 5% derates that is a late arrival of 410 ps, and the routed
# branch came 15 ps under the placement estimate, so the estimate aims 15 ps
# higher. The repair that follows sees the branch.
set early_sinks u_re_capture.*
set early_target_late 425.0
set early_tolerance 20.0
set early_cluster_size 24
set early_delay_buffer BUFx4_ASAP7_75t_L
set early_max_stages 16

# SHIFT CLOCK
# The divided trees' scan inputs are delayed until their sinks meet those of
# the core tree in shift. The delay buffers grow more from FF to SS than the
# trees, whose wires do not scale, so the balance is taken on the mean of the
# FF early and SS late arrivals.
set shift_reference_mux u_clock_reset.u_core_mux.u_mux
set shift_balanced_muxes {u_clock_reset.u_div2_mux.u_mux u_clock_reset.u_div4_mux.u_mux}
set shift_scan_pin A1
set shift_delay_buffer BUFx4_ASAP7_75t_L
set shift_max_stages 24

# REPAIR
# The top's share of SLVT is low, so repair may swap thresholds.
set repair_leakage_limit 10
set repair_vt_swap 1
set repair_setup_margin 10                   ;# the routed top came 1 ps short in flat timing with none
set repair_hold_margin 5

# GLOBAL ROUTE
set route_layer_adjustment 0.25
set port_buffer_cell BUFx4_ASAP7_75t_R

# DETAILED ROUTE
set route_bottom_layer M2
set route_top_layer M7

# ECO
# The slack is read from the routed extraction, and hold is repaired in both
# modes at once. Sign-off reads the shift port paths at FF against a reference
# register of its own corner, and read hold there 5 to 7.7 ps under this
# stage's figure (s_axil_wdata[27] in the release, s_axil_awaddr[12] in the
# derivative), so the last hold repair keeps 14 ps.
set eco_hold_margin 14
set eco_setup_margin 5
set eco_setup_moves {size vt_swap}
set eco_shift_sdc constraints/bms_top.shift.sdc

# FUNCTIONAL ECO
# New cells and nets of a logic patch take this prefix. A new cell may move
# this far (um) from the mean of the cells that it connects to.
set eco_prefix eco_
set eco_max_displacement 20
set eco_place_passes 30
set eco_load_weight 2
set eco_register_weight 8
set eco_isolation_buffer BUFx2_ASAP7_75t_R

# Repair on estimated wires aims past the routed margin, since the new logic
# is routed around released wires.
set eco_placed_setup_margin 30
# Setup read on the routed extraction at SS must reach this floor (ps). Each
# round of repair on the route that it needs aims this much (ps) further past
# the ECO's setup margin, for at most this many rounds.
set eco_route_setup_floor 2
set eco_route_setup_step 10
set eco_route_setup_rounds 3

# The ECO's route holds every released wire, save signal wires up to this
# layer over a pin of a new cell, which the router may move to reach the pin.
set eco_pin_access_layer M2
# From this layer up (the clock layers), new wires keep off held clock wires
# by the clock rule's spacing and at least this many tracks.
set eco_keep_apart_layer M4
set eco_keep_apart_tracks 1
# The clock path to the pin of release 1.1's worst clock slew at TT is
# shielded from this layer up: released signal wires beside it move a track
# away.
set eco_shield_clock_pins {u_router.re_iq[6]$_DFF_P_/CLK}
set eco_shield_layer M3

# Hold guard: the release's thinnest hold ends (a list generated from its
# sign-off) each get this delay cell, where setup slack (ps, on placement
# estimates at SS) leaves this much room.
set eco_hold_guard_list eco/release_thin_hold.txt
set eco_hold_guard_cell HB1xp67_ASAP7_75t_R
set eco_hold_guard_setup_room 100

# FILL
set filler_cells {}
foreach flavour {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
