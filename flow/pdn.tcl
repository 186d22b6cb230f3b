# Colfax-L2C power grid

source flow/common.tcl
read_db $out/2_4_scan.odb

# Clear the rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring, with VDD outside VSS
# With -connect_to_pads, pdngen joins the ring to the pad ring's core rails by
# TopMetal2 stripes on the west and east sides only, and at no VDD pad. Current
# enters only at the twelve core supply pads, whose bond pads hold the VDD and
# VSS ports, so each of those pads gets a joint of its own after pdngen.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset -connect_to_pads

# Rails under the cells
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring

# Straps north to south on TopMetal1 and trunks east to west on TopMetal2
# A second set between the first doubles the density over the middle of
# the core, where the decoders sit farthest from the pads.
set core [[ord::get_db_block] getCoreArea]
set core_side [expr {([$core xMax] - [$core xMin]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set centre_start [expr {$core_side * (1.0 - $centre_share) / 2}]
set centre_count [expr {int($core_side * $centre_share / $strap_pitch)}]
foreach {layer width} [list TopMetal1 $strap_width TopMetal2 $trunk_width] {
  add_pdn_stripe -grid core_grid -layer $layer -width $width -pitch $strap_pitch -offset $strap_offset \
    -extend_to_core_ring
  set centre_offset [expr {$strap_offset + $strap_pitch / 2 + \
    ceil(($centre_start - $strap_offset - $strap_pitch / 2) / $strap_pitch) * $strap_pitch}]
  add_pdn_stripe -grid core_grid -layer $layer -width $width -pitch $strap_pitch -offset $centre_offset \
    -number_of_straps $centre_count -extend_to_core_ring
}
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Macro grid: Metal5 across the macros' Metal4 supply pins, joined to TopMetal1
define_pdn_grid -name macro_grid -macro -grid_over_boundary -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
add_pdn_stripe -grid macro_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

# Close the rings and join each core supply pad to its ring
# Joints are made as wide as the free stretch allows, up to 40 um, since the
# TopVia2 cuts onto the 5 um ring (2.2 ohm each) set most of their resistance.
# Even the narrowest allowed joint carries 150 mA on TopMetal1 and has 10 cuts
# (100 mA) at each layer change, over the 85 mA that a net draws at 1.25 times
# the workload's power.
set pad_joint_width 40.0
set pad_joint_min_width 10.0
source flow/pad_joints.tcl
write_db $out/floorplan.odb
