# Chain 5 without its tenth flop

# Feed the eleventh flop from the ninth
set members $chain_members(5)
set skipped [lindex $members 9]
set scan_data [[lindex $members 10] findITerm SCD]
$scan_data disconnect
$scan_data connect [[[lindex $members 8] findITerm Q] getNet]
puts "edit: chain 5 skips [$skipped getName]"
