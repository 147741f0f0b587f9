# FLOORPLAN
set lane_master {}
# Scan flops count at their own size here, since the swap follows the floorplan.
set core_utilization 0.58
set core_aspect 1.5                          ;# width over height
set core_margin {1.08 1.08 0.864 0.864}      ;# bottom top left right, in rows and sites
set outline_step {0.432 0.54}                ;# keeps pins on track in every copy
# Frozen from the release's synthesis at RTL freeze (28,114 cells) at 58% and 1.5:1 on the row and
# site grid, so that the lane keeps its outline goal and the top's die and pins do not follow a
# later synthesis.
set fixed_outline {105.408 71.280}

# PINS
# All pins face the spine. West to east: configuration and status, clock and
# scan, capture memory, then pass energies and estimates.
set pin_layers {M4 M5}
set pin_min_distance 2                       ;# in tracks, for the vias beside each pin
set pin_edge_exclude {{left * *} {right * *} {bottom * *}}
set pin_regions {
  {{cfg_* status*}            top {0.02 * $die_width} {0.27 * $die_width}}
  {{clk_core rst_n scan_*}    top {0.27 * $die_width} {0.36 * $die_width}}
  {{cap_*}                    top {0.36 * $die_width} {0.70 * $die_width}}
  {{nrg_* est_*}              top {0.70 * $die_width} {0.98 * $die_width}}
}

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo {2.0 2.0}

# POWER GRID
# M6 straps are the block's supply pins, so the top reaches them from M7.
# M5 straps end at the core, clear of the signal pins on the north edge.
set grid_pin_layer M6
set grid_straps {
  {M5 0.12  0.072 5.4 0.300 0}
  {M6 0.288 0.096 5.4 0.513 1}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6}}
set macro_grids {}

# SCAN
set scan_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_bits {0 1 2 3}
set scan_enable_port scan_en
set scan_pin_edge top
set scan_exclude {}
set synchronizer_first_stages {}
set block_scan_outputs {}

# PLACEMENT
set place_density 0.66
set place_seed 1

# CHECKS
set check_utilization_max 0.70
set macro_orientations {}

# CLOCK TREE
# The lane's tree is kept short, since its insertion is paid again by the
# top's tree, which reaches each lane's clock pin that much earlier.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 40
set clock_wire_layer M5
set clock_macros {}

# REPAIR
# Threshold swaps are left out and leaky cells barred from sizing, which keeps
# the SLVT share of synthesis, at most 28% of the cells.
set repair_leakage_limit 2
set repair_vt_swap 0
set repair_setup_margin 0
set repair_hold_margin 14                    ;# for flat timing at the top

# GLOBAL ROUTE
set route_layer_adjustment 0.25
set port_buffer_cell BUFx4_ASAP7_75t_R

# DETAILED ROUTE
set route_bottom_layer M2
set route_top_layer M6

# ECO
# The slack is read from the routed extraction, so the margin covers only
# the wires of the new cells.
set eco_hold_margin 2

# FILL
# Each threshold flavour has its own implant, so a gap takes the filler of its neighbours' flavour.
set filler_cells {}
foreach flavour {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
