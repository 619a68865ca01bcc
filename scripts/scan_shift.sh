#!/bin/bash
# Scan shift simulation
set -uo pipefail
cd "$(dirname "$0")/.."

odb=${SIM_ODB:-}
sim_dir=${SIM_DIR:-build/pimc/sim/scan_shift}
edit=${SIM_EDIT:-}
limit=${SIM_TIMEOUT:-3600}
threads=${SIM_THREADS:-2}
start=$SECONDS

fail() {
    echo "scan_shift: FAIL $*"
    exit 1
}

progress() {
    echo "scan_shift: $* ($((SECONDS - start)) s)"
}

# Check the inputs, then start from an empty folder so that no file of an earlier run is used
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
[[ -f $odb ]] || fail "database $odb not found"
liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram_liberty=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib
for view in "$liberty" "$sram_liberty/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" \
    "$sram_liberty/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"; do
    [[ -f $view ]] || fail "kit view $view not found"
done
rm -rf "$sim_dir"
mkdir -p "$sim_dir"
progress "simulating $odb in $sim_dir"

# Write the netlist and walk the chains in the database
SIM_ODB=$odb SIM_DIR=$sim_dir SIM_EDIT=$edit timeout "$limit" \
    openroad -no_init -no_splash -exit -threads "$threads" scripts/sim_netlist.tcl > "$sim_dir/netlist.log" 2>&1
status=$?
grep -E '^(sim_netlist|edit):' "$sim_dir/netlist.log"
((status == 0)) || fail "netlist export ended with status $status, see $sim_dir/netlist.log"
[[ -s $sim_dir/pimc.v && -s $sim_dir/chains.txt ]] || fail "netlist export wrote no netlist or chain list"

# Generate two-state cell models from the Liberty functions, and empty SRAMs
timeout "$limit" yosys -q -l "$sim_dir/cells.log" -p "read_liberty -ignore_miss_func $liberty; \
    write_verilog -noattr $sim_dir/cells.v; design -reset; \
    read_liberty -lib $sram_liberty/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    $sram_liberty/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib; \
    write_verilog -noattr -blackboxes $sim_dir/srams.v" || fail "cell model generation failed, see $sim_dir/cells.log"
progress "cell models written"

# Build the simulator
timeout "$limit" verilator --binary --timing -j "$threads" --top-module scan_shift_tb --Mdir "$sim_dir/obj" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    tb/scan_shift_tb.sv tb/scan_clock_gates.sv "$sim_dir/cells.v" "$sim_dir/srams.v" "$sim_dir/pimc.v" > "$sim_dir/build.log" 2>&1 \
    || fail "Verilator build failed, see $sim_dir/build.log"
progress "simulator built"

# Shift every chain
timeout "$limit" "$sim_dir/obj/Vscan_shift_tb" "+chains=$sim_dir/chains.txt" > "$sim_dir/run.log" 2>&1
status=$?
grep '^scan_shift' "$sim_dir/run.log"
((status == 0)) || fail "simulation ended with status $status, see $sim_dir/run.log"
grep -q '^scan_shift: PASS' "$sim_dir/run.log" || fail "the simulation did not pass, see $sim_dir/run.log"
progress "PASS, $(awk '{sum += $2} END {print sum}' "$sim_dir/chains.txt") flops in 16 chains"
