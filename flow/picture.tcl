# Layout picture

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set picture_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$results_dir/place.def"}]
set picture_file [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$results_dir/placed.png"}]
set picture_resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]

# Read the layout
foreach lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs] {
    read_lef $lef
}
read_def $picture_def

# Show cells, macros, pins and the fence, and the signal layers of a routed layout
set show_routing [expr {[info exists ::env(PICTURE_ROUTING)] && $::env(PICTURE_ROUTING)}]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    set shown [expr {$show_routing && $layer in {M2 M3 M4 M5 M6 M7}}]
    lappend options -display_option [list Layers/$layer $shown]
}
lappend options -display_option {Misc/Regions true}
lappend options -display_option {Misc/Instances/Names false}
save_image -resolution $picture_resolution {*}$options $picture_file
puts "Picture written to $picture_file"
