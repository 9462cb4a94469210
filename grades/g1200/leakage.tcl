# Leakage of a layout by threshold flavour at SS

# Run from the copy of the tree: LEAKAGE_DB names the layout's database and
# LEAKAGE_OUT the table to write.
source flow/settings.tcl
set_thread_count $thread_count
set layout_db $::env(LEAKAGE_DB)
if {![file exists $layout_db]} {
    puts "leakage: $layout_db is missing"
    exit 1
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_db $layout_db
read_sdc constraints/nbu_func.sdc

# Sum the leakage of a list of instances, in W
proc leakage_of {cells} {
    if {[llength $cells] == 0} {
        return 0.0
    }
    with_output_to_variable text {report_power -instances $cells -format json -digits 6}
    set total 0.0
    foreach {match value} [regexp -all -inline {"leakage": ([-0-9.eE+]+)} $text] {
        set total [expr {$total + $value}]
    }
    return $total
}

# Sort the standard cells by flavour, spares apart
set block [ord::get_db_block]
set groups [dict create R {} L {} SL {} spare {}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
        continue
    }
    if {[string match *spare_* [$inst getName]]} {
        dict lappend groups spare [$inst getName]
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict lappend groups $flavour [$inst getName]
    } else {
        error "leakage: [$inst getName] has a master of no known flavour, [$master getName]"
    }
}

# Measure each group, then the LVT and SLVT cells again as their RVT twins
# The difference is the leakage that the faster flavours add.
set handle [open $::env(LEAKAGE_OUT) w]
puts $handle "flavour\tcells\tleakage_mw\tas_rvt_mw\tadded_mw"
set added_total 0.0
set leakage_total 0.0
dict for {flavour names} $groups {
    set leakage [leakage_of [get_cells $names]]
    set as_rvt $leakage
    if {$flavour in {L SL}} {
        set swapped {}
        foreach name $names {
            set inst [$block findInst $name]
            set master [$inst getMaster]
            set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_S?L$} [$master getName] _ASAP7_75t_R]]
            if {$twin eq "NULL"} {
                error "leakage: [$master getName] has no RVT twin"
            }
            $inst swapMaster $twin
            lappend swapped $inst $master
        }
        set as_rvt [leakage_of [get_cells $names]]
        foreach {inst master} $swapped {
            $inst swapMaster $master
        }
    }
    set added [expr {$leakage - $as_rvt}]
    set added_total [expr {$added_total + $added}]
    set leakage_total [expr {$leakage_total + $leakage}]
    puts $handle [format "%s\t%d\t%.4f\t%.4f\t%.4f" $flavour [llength $names] [expr {$leakage * 1e3}] [expr {$as_rvt * 1e3}] [expr {$added * 1e3}]]
    puts [format "leakage: %-5s %6d cells, %.4f mW, %.4f mW as RVT, %.4f mW added" $flavour [llength $names] \
        [expr {$leakage * 1e3}] [expr {$as_rvt * 1e3}] [expr {$added * 1e3}]]
}
close $handle
puts [format "leakage: standard cells %.4f mW at SS, %.4f mW added by LVT and SLVT" [expr {$leakage_total * 1e3}] [expr {$added_total * 1e3}]]
