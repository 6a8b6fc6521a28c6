# csc_die power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 pairs repeat with the slices, so that one pair runs along the
# middle of every gap, the outer two included
set slice_box [[[ord::get_db_block] findInst u_slice0] getBBox]
set core_box [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_pitch [expr {([[[[ord::get_db_block] findInst u_slice1] getBBox] yMin] - [$slice_box yMin]) / double($dbu)}]
set first_gap [expr {([$slice_box yMin] - [$core_box yMin]) / double($dbu)}]
set m6_offset [expr {($first_gap - $m6_width - $m6_spacing) / 2}]

# Core grid: rails on M1 and M2, straps on M5 and M6 around the slices, and
# the mesh on M7 to M9 over the whole die. The M9 straps are the die's
# supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $slice_pitch -offset $m6_offset

# Short M6 pairs across the strips join their M5 straps to the M7 mesh
# between the gaps, which would else feed the strips' rails only at each
# gap. Over the slices they meet the abstracts' M6 blockage and are cut.
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $strip_m6_pitch \
  -offset [expr {$m6_offset + $strip_m6_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6 get a wider cut pitch than the default arrays, which break
# the kit's cut spacing there
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Slices: the M7 mesh drops onto their M6 supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells csc_slice \
  -halo [list $slice_halo_x $slice_halo_y $slice_halo_x $slice_halo_y]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen
