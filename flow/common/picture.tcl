# Picture of a placed stage, drawn by OpenROAD from the DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells, macros, pins and blockages, and leave the power grid out



save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}] -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Misc/Instances/names false} $::env(PICTURE_PNG)
