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
# The recovery takes its whole pass back when it leaves any path worse than
# the worst slack before it, and its finish took changed paths about 2 ps
# under its margin, so it aims 3 ps beyond the routed margin.
set slvt_before [slvt_count]
set recovery_margin [expr {$routed_setup_margin + 3.0}]
if {[sta::worst_slack -max] < 0} {
    error "threshold policy: worst slack [format %.1f [sta::worst_slack -max]] ps after the setup repair"
}
repair_timing -recover_power 100 -setup_margin $recovery_margin -match_cell_footprint -skip_buffer_removal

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
