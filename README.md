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

![Routed block of runs r14 and r15 (met2 to met4): window banks at the west end, factor banks at the east, the keep-out left of centre](runs/pimc_route.png)

Revision A0 is signed off. Release 1.0 is commit f8cb27a, and one `make
signoff` from a clean checkout of it (run r15, `runs/r15_release.rst`)
built every stage to GDS and gave SIGNOFF PASS for `pimc` in both modes at
every corner. The project's own checks passed on its final database, and
`signoff run --release` gave SIGNOFF PASS with 30 checks, the comparison
with `runs/signoff.csv` among them. The run repeated r14 (commit ea810ae) exactly, so the
figures below hold for both. The RTL is frozen at commit 33b9d40, with one
change since (de4cb2c), and the die is 2,788.28 x 1,992.00 um
(5,554,253.76 um2).

Respin A1 is not signed off, because sign-off's frozen check counts every
mcon that A1 adds as a li1 change, which is listed as a fault of that
check. Everything else passes. Its ECO stage, on A0's final database,
routes with no marker, uses 13 and 28 spare gates and changes no layer but
mcon, met1 to met4 and their vias in the GDS.
In run r15 its sign-off gives SIGNOFF OPEN with that single row open
(29 checks pass), as in run r14a1c (`runs/r14_a1_closure.rst`).

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at ss, 1.60 V, 100 C | 12.70 ns, setup slack >= 0 | +0.297 ns (func); shift +13.358 ns | r15 sign-off, f8cb27a |
| hold at every corner | slack >= 0 | +0.009 ns at ff, +0.0375 ns at tt, +0.148 ns at ss, in func and shift | r15 sign-off, f8cb27a |
| RX sample to residual | <= 10 cycles | 8 cycles | r15 sign-off (bench, all runs), f8cb27a |
| innovation to new weights (8 weights) | <= 80 cycles | 66 cycles | r15 sign-off (bench, `workload`), f8cb27a |
| measurement updates per branch | >= 300,000 /s | 345,988 /s | r15 sign-off (bench, `workload`), f8cb27a |
| synthesized cells (8 weights) | 145,000 planned, 290,000 ceiling | 144,408 without buffers and ties | r15 sign-off, f8cb27a |
| die area | at most 5,554,254 um2 | 5,554,253.76 um2 (2,788.28 x 1,992.00 um) | r15, f8cb27a |
| utilization at the floorplan | 46% | 46.0%, 53.0% after routing | r15, f8cb27a |
| spare cells | about 2.5% of cell area, every row point within 100 um | 2.42% of the final cell area (454 groups, 30,801 um2), farthest row point 90.1 um; A1 uses 13 for change (a) and 28 for change (b), at most 30 each | r15, f8cb27a (`check_floorplan.tcl` on the final database, and `make a1-spares`) |
| static IR drop per rail | <= 3% | 0.45% (8.08 mV), static, at the workload's power, fed at both ends of every met5 strap | r15 sign-off, f8cb27a |
| clock insertion at ss | about 4 ns (plan) | `clk` mean 7.057 ns (6.511 to 7.833 ns), `axi_clk` 7.135 ns; 3.939 ns at tt, 2.629 ns at ff | r15, f8cb27a, `make clock-report` on sign-off's extraction |
| bench coverage | 90% of lines and branches | 100% of lines, 99.57% of branches | r15 sign-off, f8cb27a |
| scan shift through every chain | all 16 chains shift their own length | PASS: 12,724 flops, 828 or 829 per `clk` chain, 300 on `axi_clk` (102 s) | r15, f8cb27a, `make scan-shift` in `make signoff` |
| no control output unknown after reset | four-state run of the netlist | PASS: no control output unknown after reset (26 s) | r15, f8cb27a, `make four-state` in `make signoff` |
| A1: setup at ss, hold at ff | slack >= 0 | +0.298 ns, +0.010 ns | r15 A1 sign-off, f8cb27a |
| A1: residual output path with change (b) | setup slack > 0 | +3.197 ns at ss (`u_mac.res_q0[8]` to `res_q0[0]`) | r15 A1 sign-off, f8cb27a |
| A1: layers changed | mcon, met1 to met4 and their vias only | PASS: differences only on mcon, met1 to met4, via, via2 and via3; the bad case in `tests/cases/` fails | r15, f8cb27a, `make a1-layers` |

Figures for the bench come from the bench runs of r15's sign-off on the
committed RTL. Flow figures come from the runs in
[runs/README.rst](runs/README.rst).

## Release 1.0

Release 1.0 is commit f8cb27a. Run r15 built it from a clean checkout with
one `make signoff SIGNOFF_FLAGS=--record`, and then ran `signoff run
--release` on both configurations (`runs/r15_release.rst`). Later commits
change only documents and run records. That `make signoff` ended with
status 2, because the kernel killed A1's sign-off for memory while a
release run stood beside it. `make signoff-a1` then ran A1's sign-off and
checks again in the same checkout and passed. The release contains:

* revision A0: the frozen RTL and testbench, the reference model, the
  constraints of both modes and the flow that builds the signed-off
  database (SIGNOFF PASS, and SIGNOFF PASS at the release bars);
* revision A1: the two changes and the testbench correction as patches in
  `eco/`, the ECO stage that applies them to A0's final database, its
  sign-off configuration and the project's A1 checks (SIGNOFF OPEN on the
  frozen check's `tool:` row alone, and SIGNOFF FAIL at the release bars,
  which allow nothing open);
* the rules that build the hand-off views of both revisions (`make handoff`
  and `make handoff-a1`, run in r15 on its databases), and the integration
  notes in `doc/integration.rst`.

Built views, databases and logs are not part of the repository, and `make`
rebuilds them from the committed files.

## Status

Closed:

* The RTL of every unit at full size, with `NUM_WEIGHTS` = 8, frozen at
  commit 33b9d40 (see the specification's RTL freeze section), with one
  change since for the comparison with the netlist (commit de4cb2c). The
  size check passes against the corrected plan of 145,000 cells.
* The reference model (`make model`), bit-exact with the RTL on seven
  replayed cases, with the A1 behaviour as an option.
* The testbench: 12 runs pass, among them `delay_taps`, which lands an
  impulse on tap 0 for every D from 5 to 500 at sample spacings of 5 and
  6 cycles, as `doc/interface.rst` now states without a second reading.
  The mutant check passes and coverage is above 99%.
* A0 sign-off: one `make signoff` from a clean checkout (run r15, commit
  f8cb27a, which repeated r14 of commit ea810ae exactly) builds every stage
  to GDS with the routed repair and antenna stages in the chain, and its
  sign-off gives SIGNOFF PASS with 29 checks passing, the lock among them:
  setup and hold at every corner in both modes, slew, capacitance, port
  skew, clock pin slew, antennas, the RTL comparison, equivalence, the
  bench, gate-level simulation, coverage, mutants, DRC, LVS, power
  (182.6 mW) and the IR drop (0.45%). The floorplan check, the scan shift,
  the four-state run and the clock report pass on its final database, and
  each of their bad twins fails. `signoff/pending` holds no A0 row.
* The clock report (`make clock-report`) measures insertion, skew and clock
  pin slew of both trees at each corner, and its bad twin fails.
* Integration notes for the chip team in `doc/integration.rst`.
* The hand-off views of A0 (`make handoff`), built from r14's signed-off
  database and read back in new sessions (`doc/integration.rst`), and built
  again from r15's identical database: GDS, LEF
  with the monitor area open on met1 to met3, netlists without and with
  supply pins, SPEF and Liberty at each corner, each corner's Liberty in a
  session of its own, and a standalone SDC for each mode.

Open:

* Clock insertion delay. The trees reach the registers at a mean of
  7.057 ns (`clk`) and 7.135 ns (`axi_clk`) at ss (r13 and r14, `make
  clock-report` on sign-off's extraction), against the plan's 4 ns or
  less. No limit holds it, so it does not stop the sign-off. Seven
  structures judged at the clock tree stage
  (`runs/r13_clock_tree_trials.rst`) did not lower it. One clock gate,
  `u_kalman.u_pipe_gate`, drives 2,963 registers spread over most of the
  die, and the tree builder's own delay buffers hold small gates back to
  about 7 ns before the balancing step. Summed from sign-off's power per
  instance on r13's workload run, clock buffers take 35.4 mW of the
  140.6 mW of the standard cells (182.55 mW in all with the SRAM
  estimates).
* Thin margins in r14 and r15: hold at ff has +0.009 ns, and the port skew of
  `clk` at ss is 0.498 ns against 0.5 ns. The routed repair stage repairs
  hold with a 0.05 ns margin on the extraction, but the new and
  reconnected nets, timed again on their global routes, took 0.054 ns of
  it before the detailed route.
* The routed repair stage keeps a layer RC table of its own for all three
  corners, beside `flow/pimc/layer_rc.tcl`, which the generator writes for
  ss and ff only. Both are fits to r12's extraction and differ by up to 5%.
  The incremental global route of that stage also leaves its congestion
  report in a file with a control character for a name in the checkout.
* Respin A1 is not signed off. Run r15, on its own A0 database, repeated
  run r14a1c exactly. Its ECO stage routes
  with no marker in three rounds, uses 13 spare gates for change (a) and 28
  for change (b), and the layer comparison finds differences only on mcon,
  met1 to met4 and their vias. Its sign-off passes every check but one:
  setup and hold at every corner (+0.298 ns at ss, +0.010 ns at ff), slew
  and capacitance, equivalence with the resynthesized patched RTL, the RTL
  comparison, the bench, gate-level simulation, coverage, mutants, routing,
  DRC, LVS, power and the IR drop. The scan shift and the four-state run
  pass on its database (`runs/r14_a1_closure.rst`, `runs/r15_release.rst`).
* The frozen check is a fault of `signoff` for this respin: it counts every
  mcon that A1 adds as a li1 change (116), because an mcon via has li1 as
  its bottom layer, so no [frozen] table can keep li1 while mcon changes.
  `make a1-layers`, the project's layer comparison of the two GDS, stands
  in and finds no li1 difference. This row is the only one in
  `signoff/pending`, and sign-off of A1 ends in SIGNOFF OPEN.
* The (b)-alone build (`A1_CHANGES=b`, run r14a1d) routes with no marker,
  uses 28 spare gates, passes the layer comparison and passes every check
  of its sign-off but the frozen check's li1 count (87).
* The `resets` run of the frozen A0 testbench reads `UPDATES0` right after
  an AXI reset and requires it to stay, which is wrong when an update
  committed just before the reset, because such an update runs to its end
  and is counted there. The A1 netlist met that case. The A1 testbench
  takes the corrected run from `eco/a1_testbench.patch`, and the A0
  testbench keeps the fault. No A0 run has met it.
* The hand-off views of A1 (`make handoff-a1`) are built from run r14a1c's
  database and read back in OpenSTA at +0.298 ns setup at ss and +0.010 ns
  hold at ff. Run r15 built them again from its identical database, and
  every view but the SPEF files' date line is byte-identical.
* `make signoff` runs A1's sign-off beside A0's. One sign-off process of
  this block holds up to 15 GB, and its DRC and LVS jobs about 5 GB each,
  so two at once can exhaust 47 GB. In r15 they overlapped for about 14
  minutes without harm. A third sign-off, started beside them by hand, made
  the kernel kill A1's sign-off, which was then run again alone by `make
  signoff-a1` in the same checkout (`runs/r15_release.rst`). Running the
  two sign-offs one after the other would cost about 40 minutes and has not
  been tried in a full run.
* At the release bars (`signoff run --release`, run r15), A0 gives SIGNOFF
  PASS with 30 checks and A1 gives SIGNOFF FAIL on the frozen check's li1
  count alone, with its other 30 checks passing.
* Mutants: the draw on the present RTL leaves two survivors that no short
  run reaches. A row of the squarer's carry-save tree stuck at 1 changes the
  square only when the column product's real part reaches 2^23 codes, and
  the largest found over the cases, extreme settings and a bound with every
  basis component at full scale is 7.64e6, under 8.39e6. Bit 6 of the
  basis rotation's -32768 bound acts only on a term below -32768, and the
  terms stay within +/-16384 for every TX input.
* The window's tap landing position for slot 0 (`land_position` in
  `rtl/pimc_window.sv`) survived as a mutant in an earlier draw. A
  standalone comparison over 10 million cycles of random legal traffic
  found it different only in taps loaded during the 12-cycle `DELAY` block,
  which feed only uncancelled samples, so it looks unobservable at the
  ports.
* No run reaches the reciprocal square root's zero code: with P0 = 0 every
  axis is capped, and otherwise alpha stays at 16 or more, so
  `STATUS.rsqrt_zero` is never set in the bench.
* 9 and 10 weights miss 300,000 updates per second with the serial
  process-noise schedule.

## Building and testing

You need the tools of this machine's `chip` image on the path: Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout's Python
module, Python 3 with NumPy, and the sign-off command `signoff`, which judges
every check of the project. The sky130A PDK is read from `$PDK_ROOT`.

The test command, which CI runs, is

    make ci

It runs the testbench, the mutant check and coverage through `signoff`, the
flow through global placement with spares and scan chains, the early
sign-off on that database and the floorplan check (which must also fail on
the bad floorplan in `tests/cases/floorplan_bad`).

Other targets:

| target | result |
|---|---|
| `make model` | the model's studies: convergence, one TX branch silent, zero noise variance |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench` | the testbench through `signoff` |
| `make synth` | `build/pimc/1_synth.v` and its cell count per unit |
| `make floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the databases of each stage, up to `build/pimc/6_final.gds` |
| `make eco`, `make antenna` | the routed repair stage on the detailed route (corner extraction, port register clocks, clock pin slew at tt, slew, setup and hold repair, new nets timed on their global routes, reroute of the touched nets) and the antenna repair after it; the final database is finished from them |
| `make handoff`, `make handoff-a1` | the hand-off views of A0 in `build/pimc/handoff`, or of A1 in `build/a1/handoff`: GDS, LEF with the monitor area open on met1 to met3, netlists without and with supply pins, and SPEF and Liberty at each corner and SDC for each mode (`doc/integration.rst`) |
| `make signoff` | every stage to GDS, the whole `signoff run` in both modes, and the project's own checks below, for A0 and then A1; A1's synthesis runs beside A0's flow, and A1's ECO stage and sign-off beside A0's sign-off, at `SIGNOFF_A1_JOBS` (6) and `SIGNOFF_A0_JOBS` (8) jobs; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make check-floorplan` | utilization, keep-out (cells and met1 to met3 wires), pin edges, macro orientations, routing layers, spare share and reach, spare flops and chains |
| `make clock-report` | insertion delay, skew and clock pin slew of both trees at each corner, on sign-off's extraction in `make signoff`; `clock-report-bad` must fail |
| `make a1-rtl`, `make a1`, `make a1-check` | the A1 RTL and bench with the patches of `eco/` applied to a copy (`A1_CHANGES=b` for change (b) alone), the A1 ECO stage on A0's final database, and the spare count and layer comparison with their bad cases |
| `make scan-shift`, `make four-state` | the scan shift simulation through all 16 chains, and the four-state Icarus run of the netlist after reset; each has a `-bad` twin that must fail |
| `make power-sources` | regenerates `signoff/pimc_power.toml`, the drop analysis's feed points at both ends of every met5 strap |

A stage runs again only when the content of one of its inputs changes. Make
`build/` a link to a folder outside the checkout if you want the databases
kept apart. Flat timing across a hierarchy does not apply, because the block
is flat.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `pimc` |
| `tb/` | the self-checking testbench `pimc_tb`, and the scan shift and four-state netlist benches |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated bench cases, and the bad inputs of the project's own checks |
| `constraints/` | SDC for `func` and `shift`, and the flow's copy |
| `flow/` | the Tcl flow library, per-block settings and make rules |
| `scripts/` | the floorplan check, the netlist simulations, the clock report, the layer RC fit, the A1 dry run, spare count and layer comparison, and the feed-point generator |
| `eco/` | the two changes of respin A1 as patches to the RTL and bench, and a correction of the bench for every A1 build, applied to a copy |
| `signoff/` | sign-off configurations of A0 and A1, feed points and locked limits |
| `doc/` | specification, interface and design review |
| `doc/integration.rst` | integration notes for the chip team: placing the block, its ports, clocks, power and views |
| `runs/` | the table of runs, run records and pictures |
