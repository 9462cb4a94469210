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
proc read_extracted {file} {
    foreach corner {slow fast} {
        read_spef -corner $corner $file
    }
}
