# Boaster-PIMC

Boaster-PIMC removes passive intermodulation from the two receive branches of
a 2T2R FDD small-cell radio. It forms four third-order basis terms from both
TX branches, rotates them to the receive band with an NCO, keeps a 512-sample
window of each term in SRAM, subtracts a weighted estimate from every RX
sample and tracks the weights with a square-root Kalman filter. It is one flat
sky130hd block, `pimc`, clocked at 78.75 MHz, with six SRAMs and an AXI4-Lite
slave for settings and status. The specification is in
[doc/specification.rst](doc/specification.rst) and the ports and registers in
[doc/interface.rst](doc/interface.rst).

![Placed block, after global placement with spares and scan chains, legalized](runs/pimc_place.png)

The block is not signed off. It has reached placement (revision A0, before
clock trees and routing).

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core clock at ss, 1.60 V, 100 C | 12.70 ns, setup slack >= 0 (placed: >= -0.64 ns) | -5.912 ns, TNS -2,315.62 ns (functional mode) | r7, placed |
| hold at ff, 1.95 V, -40 C | slack >= 0 | +0.064 ns | r3, placed |
| RX sample to residual | <= 10 cycles | 8 cycles | bench, all runs |
| innovation to new weights (8 weights) | <= 80 cycles | 66 cycles | bench, `workload` |
| measurement updates per branch | >= 300,000 /s | 345,988 /s | bench, `workload` |
| synthesized cells (8 weights) | 37,000 planned, 111,000 size bar | 168,020 | `synth`, 2026-12-22 |
| utilization at the floorplan | 46% | 46%, 50.3% after repair and spares | r7 |
| spare cells | about 2.5% of cell area, every row point within 100 um | 2.46%, 81.7 um | CI floorplan check, 2026-12-23 |
| static IR drop per rail | <= 3% | not run yet | |

Figures for the bench come from `signoff run signoff/pimc.toml --only bench`
on the committed RTL. Flow figures come from the stages in `runs/README.rst`.

## Status

Closed:

* The RTL of every unit at full size, with `NUM_WEIGHTS` = 8.
* The reference model (`make model`), bit-exact with the RTL on seven
  replayed cases.
* The testbench: ten runs pass, and the mutant check passes (survivors are
  listed below).
* Constraints for the `func` and `shift` modes, which pass the early sign-off
  on the placed database.

Open, with the figures in `signoff/pending` where the sign-off command
judges them:

* Size. The netlist has 168,020 cells, 4.5 times the planned 37,000 and over
  the size check's bar of 111,000. The Kalman engine's rotation, coefficient
  and reciprocal square root datapaths and the MAC lanes are built from
  delay-mapped Booth multipliers, which cost about 2,000 cells each. Mapping
  the multipliers onto the kit's full adders gave 132,257 cells but missed
  the clock by 7 ns before placement. `NUM_WEIGHTS` moves the count by little
  (163,495 cells at 6, 170,763 at 10).
* Placed timing misses by 5.9 ns in functional mode (runs r3 to r7): the
  first stage of each multiplier is too deep, worst from the engine's branch
  select into its shared complex multiplier. The RTL must register the
  selected operands or give the multipliers a third stage. The flow's own
  constraints leave `test_mode` free, which times the reset bypass into the
  AXI ready outputs (-11.7 ns); functional mode has no such path.
* Clock trees, routing, GDS and the whole sign-off run.
* One mutant survivor wants a better test: the window's tap landing position
  for slot 0 (`rtl/pimc_window.sv`, `land_position`), which shows only when a
  pairing after a `DELAY` write lands in the cycle of a TX sample with S = 0.
* An impulse-response probe with `DELAY` written as 6 or 7 saw the response
  one RX sample earlier than its own reading of the `DELAY` row of
  `doc/interface.rst` predicts. The model's `delay` case, which changes D in
  mid-traffic, passes bit-exact, so the probe's reading or the document's
  wording is in doubt. The probe was kept out of the bench until the rule is
  settled, and the bench sweeps D = 5 only.
* 9 and 10 weights miss 300,000 updates per second with the serial
  process-noise schedule.

## Building and testing

You need the tools of this machine's `chip` image on the path: Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, Python 3 with
NumPy, and the sign-off command `signoff`, which judges every check of the
project. The sky130A PDK is read from `$PDK_ROOT`.

The test command, which CI runs, is

    make ci

It runs the testbench and the mutant check through `signoff`, the flow
through global placement with spares and scan chains, the early sign-off on
that database and the floorplan check (which must also fail on the bad
floorplan in `tests/cases/floorplan_bad`).

Other targets:

| target | result |
|---|---|
| `make model` | the model's studies: convergence, one TX branch silent, zero noise variance |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench` | the testbench through `signoff` |
| `make synth` | `build/pimc/1_synth.v` and its cell count per unit |
| `make floorplan`, `make place` | `build/pimc/2_floorplan.odb`, `build/pimc/3_place.odb` |

Make `build/` a link to a folder outside the checkout if you want the
databases kept apart. Flat timing across a hierarchy does not apply, because
the block is flat.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `pimc` |
| `tb/` | the self-checking testbench `pimc_tb` |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated bench cases and the bad floorplan input |
| `constraints/` | SDC for `func` and `shift`, and the flow's copy |
| `flow/` | the Tcl flow library, per-block settings and make rules |
| `scripts/` | the floorplan check |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface and design review |
| `runs/` | the table of runs, run records and pictures |
