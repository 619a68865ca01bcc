#!/bin/bash
# Four-state reset simulation
set -uo pipefail
cd "$(dirname "$0")/.."

odb=${SIM_ODB:-}
sim_dir=${SIM_DIR:-build/pimc/sim/four_state}
edit=${SIM_EDIT:-}
limit=${SIM_TIMEOUT:-3600}
threads=${SIM_THREADS:-2}
start=$SECONDS

fail() {
    echo "four_state: FAIL $*"
    exit 1
}

progress() {
    echo "four_state: $* ($((SECONDS - start)) s)"
}

# Check the inputs, then start from an empty folder so that no file of an earlier run is used
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
[[ -f $odb ]] || fail "database $odb not found"
cell_models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_models=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
for model in "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" \
    "$sram_models/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$sram_models/sky130_sram_1kbyte_1rw1r_32x256_8.v"; do
    [[ -f $model ]] || fail "kit model $model not found"
done
rm -rf "$sim_dir"
mkdir -p "$sim_dir"
progress "simulating $odb in $sim_dir"

# Write the netlist from the database
SIM_ODB=$odb SIM_DIR=$sim_dir SIM_EDIT=$edit SIM_CHAINS=0 timeout "$limit" \
    openroad -no_init -no_splash -exit -threads "$threads" scripts/sim_netlist.tcl > "$sim_dir/netlist.log" 2>&1
status=$?
grep -E '^(sim_netlist|edit):' "$sim_dir/netlist.log"
((status == 0)) || fail "netlist export ended with status $status, see $sim_dir/netlist.log"
[[ -s $sim_dir/pimc.v ]] || fail "netlist export wrote no netlist"

# Copy the kit's SRAM models with their memory declared before its first use
# Icarus cannot bind the memory where the kit declares it. The copies also turn
# off the message that the models print for every access.
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
        -e 's/^  reg  csb0_reg;/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n&/' \
        -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
        "$sram_models/$macro.v" > "$sim_dir/$macro.v"
    (($(grep -c 'mem \[0:RAM_DEPTH-1\]' "$sim_dir/$macro.v") == 1)) || fail "cannot adapt the kit model of $macro"
done

# Compile the kit's functional cell models and the SRAM copies with the netlist
# Flip-flops get a 50 ps clock-to-output delay, so that gated clocks, which pass
# through more zero-delay cells than ungated ones, cannot race their data.
timeout "$limit" iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0.05 -o "$sim_dir/four_state.vvp" \
    "$cell_models/primitives.v" "$cell_models/sky130_fd_sc_hd.v" \
    "$sim_dir/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$sim_dir/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "$sim_dir/pimc.v" tb/four_state_tb.sv > "$sim_dir/compile.log" 2>&1 \
    || fail "Icarus compile failed, see $sim_dir/compile.log"
progress "compiled"

# Run with both resets, then idle
timeout "$limit" vvp -n "$sim_dir/four_state.vvp" > "$sim_dir/run.log" 2>&1
status=$?
grep '^four_state' "$sim_dir/run.log"
((status == 0)) || fail "simulation ended with status $status, see $sim_dir/run.log"
grep -q '^four_state: PASS' "$sim_dir/run.log" || fail "the simulation did not pass, see $sim_dir/run.log"
progress "PASS"
