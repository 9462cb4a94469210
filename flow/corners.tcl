# Slow and fast corners

# The macros have a typical view only, so both corners read it.
define_corners slow fast
set fast_libs {}
foreach lib $slow_libs {
    set fast_lib [string map {_SS_ _FF_} $lib]
    if {![file exists $fast_lib]} {
        error "corners: no fast view $fast_lib"
    }
    lappend fast_libs $fast_lib
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $lib
}

# Read extracted parasitics into each corner
# Read once, the file reached only one corner, which left hold at the fast
# corner apart from the sign-off timing.
# The scenes of the other modes, once they are defined, take the file too.
proc read_extracted {file} {
    foreach corner [concat {slow fast} $::mode_scenes] {
        read_spef -corner $corner $file
    }
}

# Time every mode in the same session, each at both corners
# The first mode named takes over the default mode and its two scenes, and
# drops whatever constraints were read before it, so func is named first
# and its constraints are read into it. Each other mode gets a scene at each
# corner. Sign-off's tightest hold was in shift, which a session with func
# alone never sees. The port budgets count from the register nearest the
# mean clock arrival, which is found right only on the extracted wires, so
# each mode's scenes take the parasitics before its constraints, and the
# caller reads them again afterwards. Read into the default scenes alone, the
# shift budgets of route 12 counted from another register, 3.4 ps off.
set mode_scenes {}
proc read_all_modes {modes parasitics} {
    global slow_libs fast_libs macro_libs sdc_file
    set_mode func
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    foreach mode $modes {
        set_mode $mode
        define_scene ${mode}_slow -mode $mode -liberty [concat $slow_libs $macro_libs]
        define_scene ${mode}_fast -mode $mode -liberty [concat $fast_libs $macro_libs]
        lappend ::mode_scenes ${mode}_slow ${mode}_fast
        foreach scene [list ${mode}_slow ${mode}_fast] {
            read_spef -corner $scene $parasitics
        }
        read_sdc constraints/nbu_$mode.sdc
        set_propagated_clock [all_clocks]
    }
    set_mode func
    set modes_found [lsort [lmap mode [get_modes] {get_name $mode}]]
    if {$modes_found ne [lsort [concat func $modes]]} {
        error "corners: modes $modes_found, expected func $modes"
    }
}

# Worst slack of each mode, setup at the slow corner and hold at the fast one
proc mode_slacks {} {
    set result {}
    lappend result func [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]
    foreach {slow fast} $::mode_scenes {
        lappend result [string range $slow 0 end-5] [sta::worst_slack -max -scene $slow] [sta::worst_slack -min -scene $fast]
    }
    return $result
}
