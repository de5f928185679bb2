# Crosspoint partition layout settings

# Floorplan
# Planned utilisation of the core by cells, their scan growth, taps and
# SRAMs. The outline itself is fixed: the die-area goal (25,900 um2) and the
# top's partition slots hold it at 160.92 um a side, so the floorplan prints
# the utilisation that this outline gives and stops if it is more than
# utilisation_tolerance points away from the plan.
set target_utilisation 0.54
set utilisation_tolerance 0.03
set die_side 160.92
set core_margin 1.08
set macro_halo 2.0
# Halo of the SRAMs' grid in y, inside the rows' halo (see the floorplan)
set macro_grid_halo_y 1.0
set tap_distance 25.0

# Placement
# At 0.62 the cells packed locally to 62% against 55% overall, and the global
# route of the tenth layout needed 11 extra rounds to clear overflow: it
# detoured port nets (a 78 um connection took 487 um of guides, 498 ps) and
# clock leaves, and read -368 ps setup and -116 ps hold before repair. At
# 0.58 they spread closer to the average.
set place_density 0.58
set scan_chains 8

# Routing
set min_routing_layer M2
set max_routing_layer M6
set clock_min_layer M4

# Clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
# The builder left a few leaf nets of the request FIFOs' gated clocks across
# the whole partition (157 um between their sinks), and their far flops saw
# 95 ps of clock slew at TT after routing (limit 60). A leaf net whose pins
# span more than clock_leaf_max_span (half perimeter, um) is split along its
# long side into groups of at most clock_leaf_group_span, each driven by a
# copy of the leaf buffer beside it (flow/xp/clock_split.tcl).
set clock_leaf_max_span 70.0
set clock_leaf_group_span 45.0

# SRAM clock lead over the register leaves, which covers the SRAM's 50 ps
# input hold at the fast corner without hold buffers.
set sram_clock_lead 60.0
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_clock_tap_delay 18.0
set sram_clock_reach 120.0
set sram_clock_tries 8

# Repair margins in ps
set setup_margin 5
set hold_margin 8
# Hold margin of the repair at global route. Hold inside the partition reads
# a few ps worse in flat timing than alone, and the routed partition lost
# 8 ps of hold after global route, so the margin covers both. (16 ps at the
# clock tree stage added 2,074 buffers, +5.9% area, and one could not be
# legalised, DPL-0036.)
set grt_hold_margin 14
# Slew and capacitance margins (%) of the design repair at global route: the
# routed partition had 27 pins over the slew limit with none.
set slew_margin 20
set cap_margin 20
set hold_buffer_percent 40

# Fill
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# ECO on the routed database. Sign-off read some input paths up to 9 ps
# worse than the flow's own extraction, so the setup margin covers that.
set eco_setup_margin 12
set eco_hold_margin 6
