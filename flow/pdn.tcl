# Power grid

# Domains
set_voltage_domain -name Core -power $always_on_net -ground $ground_net
set_voltage_domain -name $region_name -region $region_name -power $switched_net -ground $ground_net \
    -secondary_power $always_on_net

# Rails and straps of one domain
proc add_domain_grid {grid} {
    global rail_width m5_strap m6_strap m7_strap m6_m7_cut_pitch
    add_pdn_stripe -grid $grid -layer M1 -width $rail_width -followpins
    add_pdn_stripe -grid $grid -layer M2 -width $rail_width -followpins
    add_pdn_stripe -grid $grid -layer M5 {*}[strap_options $m5_strap]
    add_pdn_stripe -grid $grid -layer M6 {*}[strap_options $m6_strap]
    add_pdn_stripe -grid $grid -layer M7 {*}[strap_options $m7_strap]
    add_pdn_connect -grid $grid -layers {M1 M2}
    add_pdn_connect -grid $grid -layers {M2 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
}
proc strap_options {strap} {
    set options {}
    dict for {key value} $strap {
        lappend options -$key $value
    }
    return $options
}

# Always-on grid over the whole core, with the VDD and VSS mesh under the bumps
define_pdn_grid -name core_grid -voltage_domains Core -pins M9
add_domain_grid core_grid
foreach layer {M8 M9} {
    add_pdn_stripe -grid core_grid -layer $layer -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
}
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Switched grid in the fence, whose mesh carries all three nets. Its VSS
# and VDD straps fall on the tracks of the always-on mesh, with VDD_SW
# between them.
define_pdn_grid -name region_grid -voltage_domains $region_name -pins M9
add_domain_grid region_grid
set mesh_offset [expr {$mesh_pitch / 4}]
set mesh_spacing [expr {$mesh_pitch / 4 - $mesh_width}]
foreach layer {M8 M9} {
    add_pdn_stripe -grid region_grid -layer $layer -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset \
        -spacing $mesh_spacing -nets [list $ground_net $switched_net $always_on_net]
}
add_pdn_connect -grid region_grid -layers {M7 M8}
add_pdn_connect -grid region_grid -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Macro pins on M4 join the M5 straps above them
define_pdn_grid -name core_macros -voltage_domains Core -macro -default -halo $macro_halo
add_pdn_connect -grid core_macros -layers {M4 M5}
set region_banks {}
foreach bank $group1_banks {
    lappend region_banks "^[string map {\\ \\\\ . \\. [ \\[ ] \\] $ \\$} [$bank getName]]\$"
}
define_pdn_grid -name region_macros -voltage_domains $region_name -macro -instances $region_banks -halo $macro_halo
add_pdn_connect -grid region_macros -layers {M4 M5}

pdngen -skip_trim

# Join the M8 straps across the gaps that the grid leaves between domains,
# so that VDD reaches the east strip through the fence and VSS is one net
set bridge_count 0
foreach net_name [list $always_on_net $ground_net] {
    set net [$block findNet $net_name]
    set straps [dict create]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M8"} {
                dict lappend straps "[$shape yMin] [$shape yMax]" [list [$shape xMin] [$shape xMax]]
            }
        }
    }
    set bridges [odb::dbSWire_create $net ROUTED]
    set layer [[$db getTech] findLayer M8]
    dict for {span pieces} $straps {
        lassign $span y0 y1
        set pieces [lsort -integer -index 0 $pieces]
        foreach left [lrange $pieces 0 end-1] right [lrange $pieces 1 end] {
            set gap [expr {[lindex $right 0] - [lindex $left 1]}]
            if {$gap > 0 && $gap <= 2 * $domain_gap * $dbu} {
                odb::dbSBox_create $bridges $layer [lindex $left 1] $y0 [lindex $right 0] $y1 STRIPE
                incr bridge_count
            }
        }
    }
}
puts "Power grid: $bridge_count M8 bridges across the domain gaps"
