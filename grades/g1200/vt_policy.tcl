# Threshold policy of the 1.2 GHz grade

# Count the SLVT cells of the logic
proc slvt_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}
            && [string match *_ASAP7_75t_SL [$master getName]]} {
            incr count
        }
    }
    return $count
}

# Give a root clock gate whose enable misses setup a faster flavour
# A root gate is clocked at the root, about 230 ps ahead of the register
# from which the port budgets count, so an input into its enable keeps
# little of the period, and the RVT gate's setup time (about 110 ps at SS)
# takes most of it; the LVT and SLVT twins need about 80 and 65 ps. The
# gates are held as built through the repairs, so each one whose enable
# misses the routed margin steps through the faster flavours here as long as
# the path gains, before the hold repair reads the tree's new arrivals. The
# gate ends on the fastest, because an enable left just over the margin
# stays the worst path, and the leakage recovery below takes its whole pass
# back over the smallest loss there (the grade's LVT gate kept 13.0 ps, and
# the recovery gave up at every margin from 6 to 15 ps).
set block [ord::get_db_block]
foreach end [find_timing_paths -path_delay max -group_path_count 20 -slack_max $routed_setup_margin] {
    set end_name [get_full_name [get_property $end endpoint]]
    if {![regexp {^(.*u_(clock_gate|gate_bist)\.u_icg)/ENA$} $end_name -> gate_name]} {
        continue
    }
    # An earlier end may have moved this gate already, so its slack is read again
    set gate [$block findInst $gate_name]
    set slack [get_property [lindex [find_timing_paths -to $end_name -path_delay max -group_path_count 1] 0] slack]
    if {$slack >= $routed_setup_margin} {
        continue
    }
    set kept [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    foreach flavour {L SL} {
        set original [$gate getMaster]
        if {![regsub {_R$|_L$} [$original getName] "_$flavour" faster] || $faster eq [$original getName]} {
            continue
        }
        $gate swapMaster [[ord::get_db] findMaster $faster]
        set new_slack [get_property [lindex [find_timing_paths -to $end_name -path_delay max -group_path_count 1] 0] slack]
        if {$new_slack <= $slack} {
            $gate swapMaster $original
            break
        }
        puts [format "Threshold policy: root gate %s from %s to %s, setup at its enable from %.1f to %.1f ps" \
            $gate_name [$original getName] $faster $slack $new_slack]
        set slack $new_slack
    }
    $gate setDoNotTouch $kept
}

# Give the slack beyond the routed margin back as leakage
# An SLVT cell leaks about 44 times its RVT twin at SS, and the SLVT passes
# of the earlier repairs took the grade past its leakage budget. On the
# extracted wires the recovery swaps cells to slower flavours and sizes them
# down wherever every path through them keeps the margin, with SLVT still
# barred. It refuses to act while any path fails, so it runs after the
# setup repair.
set masters_before [dict create]
foreach inst $placed {
    dict set masters_before $inst [[$inst getMaster] getName]
}
# The recovery takes its whole pass back when it leaves any path under its
# margin. Its finish took changed paths about 2 ps under the margin on grade
# 10 and 3.5 ps under on the layout of ECO 2's mend, so it aims 3 ps beyond
# the routed margin first, and 3 ps further each time it takes its pass back.
set slvt_before [slvt_count]

# Hold the scan-enable tree out of the recovery
# With scan_en held at 0 the recovery sees no timing on that tree, and on
# the layout of ECO 2's RTL it sized its buffers down until 125 SE pins read
# 0.42 ns of slew against the 0.32 ns limit in sign-off's shift mode.
set enable_tree {}
foreach inst [$block getInsts] {
    if {[string match scan_enable_* [$inst getName]]} {
        lappend enable_tree [$inst getName]
    }
}
set_dont_touch $enable_tree
if {[sta::worst_slack -max] < 0} {
    error "threshold policy: worst slack [format %.1f [sta::worst_slack -max]] ps after the setup repair"
}
foreach extra {3.0 6.0 9.0 12.0} {
    set recovery_margin [expr {$routed_setup_margin + $extra}]
    repair_timing -recover_power 100 -setup_margin $recovery_margin -match_cell_footprint -skip_buffer_removal
    if {[slvt_count] < $slvt_before} {
        break
    }
    puts [format "Threshold policy: the recovery at a margin of %.1f ps changed nothing" $recovery_margin]
}
unset_dont_touch $enable_tree
set violations [electrical_violation_count [list read_extracted $results_dir/eco_before.spef]]
if {$violations > 0} {
    error "threshold policy: $violations slew and load violations after the recovery"
}

# Free the changed cells for legalizing
# A cell that changed size may overlap its neighbours, so it is taken off
# the list of cells held in place.
set changed 0
set held {}
foreach inst $placed {
    if {[[$inst getMaster] getName] ne [dict get $masters_before $inst]} {
        incr changed
    } else {
        lappend held $inst
    }
}
set placed $held
puts [format "Threshold policy: %d SLVT cells before recovery, %d after, %d cells changed, margin %.1f ps, worst slack %.1f ps" \
    $slvt_before [slvt_count] $changed $recovery_margin [sta::worst_slack -max]]
