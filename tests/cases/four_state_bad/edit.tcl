# Write response valid without its reset

# Find the flip-flop behind the port, through buffers
set net [[[block] findBTerm s_axi_bvalid] getNet]
set flop ""
while {$flop eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "no cell drives s_axi_bvalid"
    }
    if {[$driver findITerm RESET_B] ne "NULL"} {
        set flop $driver
    } elseif {[regexp {__(buf|clkbuf|dlygate)} [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
    } else {
        error "s_axi_bvalid comes from [$driver getName], not a flip-flop with a reset"
    }
}

# Tie its reset pin high
set tie [odb::dbInst_create [block] [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] edit_tie]
set high [odb::dbNet_create [block] edit_high]
[$tie findITerm HI] connect $high
set reset [$flop findITerm RESET_B]
$reset disconnect
$reset connect $high
puts "edit: [$flop getName] has RESET_B tied high"
