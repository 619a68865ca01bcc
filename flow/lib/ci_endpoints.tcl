# Endpoint check

# Count unconstrained endpoints and registers without a clock
# check_setup returns 1 only when it finds neither. Its warnings read "There is 1 ..." for one pin and
# "There are N ..." for more, each followed by the pins. Any other line fails the item, so that a change
# in the tool's wording can't pass as a clean design.
set setup_clean [tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock}]
set unconstrained 0
set unclocked 0
set listed 0
set unparsed {}
set section ""
set unclocked_pins {}
foreach line [split $setup_log \n] {
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
        set unconstrained $count
        set section endpoints
    } elseif {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
        set unclocked $count
        set section clocks
    } elseif {[regexp {^\s+(\S.*)$} $line -> pin_name]} {
        incr listed
        if {$section eq "clocks"} {
            lappend unclocked_pins [string trim $pin_name]
        }
    } elseif {[string trim $line] ne ""} {
        lappend unparsed $line
    }
}

# Leave out clock pins held by a tie cell
# The SRAMs' second port is never read, and its clock clk1 is tied low, so it has no clock to time.
set tied 0
foreach pin_name $unclocked_pins {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $pin_name]] -filter "direction == output"]
    if {[llength $drivers] == 1 && [string match *__conb_* [get_property [get_cells -of_objects $drivers] ref_name]]} {
        incr tied
    }
}
if {$listed != $unconstrained + $unclocked} {
    lappend unparsed "$listed pins listed"
}
if {$setup_clean ne "1" && $unconstrained + $unclocked == 0} {
    lappend unparsed "check_setup returned '$setup_clean' with no count"
}
check endpoints [expr {($setup_clean eq "1" || $unclocked > 0) && $unconstrained == 0 && $unclocked == $tied && [llength $unparsed] == 0}] \
    "$unconstrained unconstrained endpoints, $unclocked unclocked register pins ($tied of them tied off), [llength $unparsed] lines not understood [lrange $unparsed 0 2]"
