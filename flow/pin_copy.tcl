# Pins of release 1.0

# Copy every signal pin's shape and place from release 1.0's floorplan DEF
# A new layout of a later release drops into release 1.0's slot, so its pins
# must stand where the chip's abstract has them. The pin placer would choose
# other places for another netlist. A layout's settings name this script as
# its pin script, and PNR_PIN_DEF names release 1.0's floorplan DEF.
set pin_def $::env(PNR_PIN_DEF)
if {![file exists $pin_def]} {
    error "pins: $pin_def is missing"
}
set handle [open $pin_def]
set text [read $handle]
close $handle
if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> pins_text]} {
    error "pins: no PINS section in $pin_def"
}

# Read the pins, one statement each
set tech [ord::get_db_tech]
set copied 0
foreach statement [split [string map {" ;\n" "\x01"} $pins_text\n] \x01] {
    if {![regexp {^\s*- (\S+) \+ NET} $statement -> name] || [string match "*+ SPECIAL*" $statement]} {
        continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)$} \
            [string trim $statement] -> layer_name x0 y0 x1 y1 status x y orient]} {
        error "pins: can't read the pin $name in $pin_def"
    }
    if {$orient ne "N"} {
        error "pins: $name is placed $orient, and only N is read"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: $pin_def has a pin $name that the netlist lacks"
    }
    set layer [$tech findLayer $layer_name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "LOCKED" : $status}]
    incr copied
}

# Check that every signal port got its pin
set missing {}
foreach bterm [$block getBTerms] {
    if {![[$bterm getNet] isSpecial] && [llength [$bterm getBPins]] == 0} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing] > 0} {
    error "pins: [llength $missing] ports have no pin in $pin_def, such as [lrange $missing 0 4]"
}
puts "Pins: $copied signal pins copied from $pin_def"
