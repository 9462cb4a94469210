# Scan flop swap

# Replace every plain flop by its scan twin. SDFH has only QN, as the plain
# flops do, so D, CLK and QN keep their nets and the logic stays the same.
# SI goes on the flop's own D net until the chains are stitched, which
# keeps a tie net of thousands of pins out of global placement.
set scan_enable_net [$block findNet $scan_enable_port]
if {$scan_enable_net eq "NULL"} {
    error "scan swap: no net $scan_enable_port"
}
set swapped 0
set plain_left {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp $scan_flop_pattern $master_name -> drive flavour]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match SDF* $master_name] && ![string match ICG* $master_name]} {
            lappend plain_left "[$inst getName] ($master_name)"
        }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "scan swap: no scan twin for $master_name"
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    [$scan_flop findITerm SI] connect [dict get $connections D]
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    incr swapped
}
puts "Scan swap: $swapped flops replaced, [llength $plain_left] other sequential cells left as they are"
foreach entry [lrange $plain_left 0 9] {
    puts "  not swapped: $entry"
}
if {$swapped == 0} {
    error "scan swap: no flop matches $scan_flop_pattern"
}

# Open every clock gate while the chains shift
# Synthesis ties the test enable of the gates that it infers low, which would
# stop the clock of their registers in shift, so each gate's SE goes on
# scan_en and tie cells left without a load are removed.
set gates_opened 0
set ties_removed 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable_pin [$inst findITerm SE]
    set old_net [$enable_pin getNet]
    if {$old_net eq $scan_enable_net} {
        continue
    }
    if {$old_net ne "NULL"} {
        $enable_pin disconnect
    }
    $enable_pin connect $scan_enable_net
    incr gates_opened
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
        set tie [[lindex [$old_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old_net
            incr ties_removed
        }
    }
}
puts "Scan swap: $gates_opened clock gates put on $scan_enable_port, $ties_removed tie cells removed"
