# Crosspoint partition layout settings

# Floorplan
set target_utilisation 0.54
set core_margin 1.08
set macro_halo 2.0
# Halo of the SRAMs' grid in y, inside the rows' halo (see the floorplan)
set macro_grid_halo_y 1.0
set tap_distance 25.0

# Placement
set place_density 0.62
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
