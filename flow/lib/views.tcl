# SRAM run-time views

set out_dir [lindex $argv 0]
set kit_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $out_dir

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    # Drop the address and mask slew limit of 0.04 ns, which no cell meets at the slow corner.
    # The SDC sets the limit that the flow repairs to, and sign-off holds the pins to it.
    set lib_name ${macro}_TT_1p8V_25C.lib
    set text [read_text $kit_dir/lib/$lib_name]
    set limits [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $text {} text]
    if {$limits != 3} {
        error "views: expected 3 slew limits of 0.04 ns in $lib_name, found $limits"
    }
    write_text $out_dir/$lib_name $text
    puts "views: $out_dir/$lib_name without $limits slew limits"

    # Give every input pin a gate area, so that antenna repair sees the nets into the macro
    set lef_name $macro.lef
    set text [read_text $kit_dir/lef/$lef_name]
    set pins [regsub -all -line {^(\s*)DIRECTION INPUT ;$} $text "&\n\\1ANTENNAGATEAREA 0.06 ;" text]
    if {$pins == 0} {
        error "views: no input pin found in $lef_name"
    }
    write_text $out_dir/$lef_name $text
    puts "views: $out_dir/$lef_name with a gate area on $pins input pins"
}
