# Supply connections

# Join every supply pin to its net. A global rule can't give the region its
# own supply (it leaves the cells on the first rule's net), so the cells of
# the fence group and the taps, end caps and fill inside the fence are moved
# to the switched net one by one. Call this again after adding any cell.
proc connect_supplies {} {
    global always_on_net switched_net ground_net region_name
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Create the supply nets
    foreach {name type} [list $always_on_net POWER $switched_net POWER $ground_net GROUND] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
        $net setSpecial
        $net setSigType $type
    }

    # Apply the block-wide rules
    add_global_connection -net $always_on_net -pin_pattern {^VDD$} -power
    add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
    global_connect

    # Move the fence's cells to the switched supply
    set region [$block findRegion $region_name]
    set fence [lindex [$region getBoundaries] 0]
    set switched [$block findNet $switched_net]
    set moved 0
    set unconnected {}
    foreach inst [$block getInsts] {
        set power [$inst findITerm VDD]
        if {$power eq "NULL"} {
            continue
        }
        set in_fence 0
        set group [$inst getGroup]
        if {$group ne "NULL" && [$group getName] eq $region_name} {
            set in_fence 1
        } elseif {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
            lassign [$inst getLocation] x y
            if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
                set in_fence 1
            }
        }
        if {$in_fence && [$power getNet] ne $switched} {
            $power connect $switched
        }
        if {$in_fence} {
            incr moved
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    puts "Supplies: $moved instances on $switched_net, [llength $unconnected] supply pins unconnected"
    if {[llength $unconnected] > 0} {
        error "supplies: unconnected pins, such as [lrange $unconnected 0 4]"
    }
    return $moved
}

# Put cells added by the repair steps on the side of the fence they serve.
# A cell joins the fence when its driver is inside it, so that a region
# output reaches its clamp from the switched supply alone. A cell whose loads
# are all inside joins only where the repair placed it inside the fence,
# because the legalizer would otherwise carry it across the fence, away from
# the wire it buffers. Port buffers stay in the always-on strip.
proc join_region_cells {known_names} {
    global region_name
    set block [ord::get_db_block]
    set group [$block findGroup $region_name]
    set fence [lindex [[$block findRegion $region_name] getBoundaries] 0]
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $known_names [$inst getName]]} {
            lappend added $inst
        }
    }
    set joined 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst $added {
            if {[$inst getGroup] ne "NULL"} {
                continue
            }
            set at_port 0
            set driver_inside 0
            set loads_inside 1
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                if {[llength [$net getBTerms]] > 0} {
                    set at_port 1
                }
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $inst} {
                        continue
                    }
                    set other_group [[$other getInst] getGroup]
                    set inside [expr {$other_group ne "NULL" && [$other_group getName] eq $region_name}]
                    if {[$iterm isInputSignal] && [$other isOutputSignal] && $inside} {
                        set driver_inside 1
                    }
                    if {[$iterm isOutputSignal] && [$other isInputSignal] && !$inside} {
                        set loads_inside 0
                    }
                }
            }
            lassign [$inst getLocation] x y
            set placed_inside [expr {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]}]
            if {!$at_port && ($driver_inside || ($loads_inside && $placed_inside))} {
                $group addInst $inst
                incr joined
                set changed 1
            }
        }
    }
    puts "Supplies: [llength $added] cells added, $joined of them joined the fence"
}
