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

![Routed block of release 1.1, runs r20, r21 and r23 (met2 to met4): window banks at the west end, factor banks at the east, the keep-out left of centre](runs/pimc_route.png)

Release 1.1 is the design of commit a2631d1, and both revisions are signed
off: one `make signoff SIGNOFF_FLAGS=--release` from a clean checkout (run
r23, `runs/r23_release_1_1.rst`) gave SIGNOFF PASS at the release bars for
A0 and for A1, and the project's own checks passed. Since release 1.0
(commit f8cb27a, run r15) four faults have been mended (commit bbec184):
after an AXI reset the core paired with the S of the last `DELAY` write,
in A1 a run of gain-step flags on one branch stopped the other branch's
updates, the keep-out's met1 to met3 obstructions left out its 10 um halo,
and the CI endpoint check missed a single unconstrained endpoint or
unclocked register. Each has a test or bad case that failed before its
mend. The A1 ECO stage now also routes a net that is new in A1 again above
met2 when it breaks an antenna ratio, and routes a tie net again whole
where its wiring met only in a departed pin's li1.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at ss, 1.60 V, 100 C | 12.70 ns, setup slack >= 0 | +0.363 ns (func) | r23 sign-off, a2631d1 |
| hold at every corner | slack >= 0 | +0.041 ns at ff, +0.095 ns at tt, +0.234 ns at ss, in func and shift | r23 sign-off, a2631d1 |
| RX sample to residual | <= 10 cycles | 8 cycles | r23 sign-off (bench, all runs), a2631d1 |
| innovation to new weights (8 weights) | <= 80 cycles | 66 cycles | r23 sign-off (bench, `workload`), a2631d1 |
| measurement updates per branch | >= 300,000 /s | 345,988 /s; 314,950 /s with every sample of the other branch flagged | r23 sign-off (bench, `workload` and `gainstep`), a2631d1 |
| synthesized cells (8 weights) | 145,000 planned, 290,000 ceiling | 144,588 without buffers and ties | r23 sign-off, a2631d1 |
| die area | at most 5,554,254 um2 | 5,554,253.76 um2 (2,788.28 x 1,992.00 um) | r23, a2631d1 |
| utilization at the floorplan | 46% | 46.0%, 53.0% after routing | r23, a2631d1 |
| keep-out | no cells and no met1 to met3 routing within the 10 um halo | obstructions and the floorplan check over 170 x 170 um; no cell, wire or via inside | r23, a2631d1 (`check_floorplan.tcl` on the final database) |
| spare cells | about 2.5% of cell area, every row point within 100 um | 2.45% of the final cell area (459 groups, 31,130 um2), farthest row point 89.9 um; 2,831 of 3,044 spare gate outputs landed on an mcon and a met1 pad, 213 marked and never offered; A1 takes 19 for change (a) and 30 for change (b), at most 30 each | r23, a2631d1 (`check_floorplan.tcl` on the final database, and `make a1-check` for A1) |
| static IR drop per rail | <= 3% | 0.45% (8.04 mV), static, at the workload's power, fed at both ends of every met5 strap | r23 sign-off, a2631d1 |
| slew at ss | at most 0.75 ns | PASS: worst 0.6638 ns, on an SRAM address pin held to the SDC's limit | r23 sign-off, a2631d1 |
| DRC | no marker | PASS: no marker; the stream merged one 0.16 um NPC gap between two abutting cells | r23 sign-off, a2631d1 |
| clock insertion at ss | about 4 ns (plan) | `clk` mean 6.745 ns (6.078 to 7.298 ns), `axi_clk` 6.971 ns; 3.767 ns at tt | r23, a2631d1, `make clock-report` on sign-off's extraction |
| bench coverage | 90% of lines and branches | 100% of lines, 99.57% of branches | r23 sign-off, a2631d1 |
| scan shift through every chain | all 16 chains shift their own length | PASS: 12,733 flops, 828 or 829 per `clk` chain, 300 on `axi_clk` (95 s) | r23, a2631d1, `make scan-shift` in `make signoff` |
| no control output unknown after reset | four-state run of the netlist | PASS: no control output unknown after reset (22 s) | r23, a2631d1, `make four-state` in `make signoff` |
| A1: setup at ss, hold at ff | slack >= 0 | +0.358 ns (func), +0.041 ns | r23 A1 sign-off, a2631d1 |
| A1: residual output path with change (b) | setup slack > 0 | +3.372 ns at ss (`u_mac.res_i0[8]` to `res_i0[0]`) | r23 A1 sign-off, a2631d1 |
| A1: layers changed | mcon, met1 to met4 and their vias only | PASS: of 55 layers only met1 to met4, via, via2 and via3 differ; the frozen check finds li1, mcon, via4 and met5 unchanged | r23, a2631d1, `make a1-check` in `make signoff` |
| A1: antenna ratios | every net within the kit's rules | PASS, 0 nets over; the ECO stage's antenna pass routed one new net again above met2 | r23 A1 sign-off, a2631d1 |

Bench figures come from the bench runs of r23's sign-offs on the committed
RTL. Flow figures come from the runs in [runs/README.rst](runs/README.rst).

## Release 1.1

Release 1.1 is the design of commit a2631d1, which run r23 built from a
clean checkout, with `build/` linked to an empty folder, by one `make
signoff SIGNOFF_FLAGS=--release` (`runs/r23_release_1_1.rst`). Later
commits change only documents and run records. The make ended with status
0 after 4 h 14 min, at a peak of 40.3 GB. A0's and A1's final databases are
byte-identical to those of run r21 and trial r22a1b. The release contains:

* revision A0: the RTL and testbench frozen at commit 33b9d40 with the
  mends since, the reference model, the constraints of both modes and the
  flow that builds the signed-off database (SIGNOFF PASS at the release
  bars, 30 checks);
* revision A1: the two changes and the testbench correction as patches in
  `eco/`, the ECO stage that applies them to A0's final database, its
  sign-off configuration and the project's A1 checks (SIGNOFF PASS at the
  release bars, 31 checks);
* the rules that build the hand-off views of both revisions (`make handoff`
  and `make handoff-a1`, run on r23's databases after the make), and the
  integration notes in `doc/integration.rst`.

## Release 1.0

Release 1.0 is commit f8cb27a. Run r15 built it from a clean checkout with
one `make signoff SIGNOFF_FLAGS=--record`, and then ran `signoff run
--release` on both configurations (`runs/r15_release.rst`). Later commits
change only documents and run records. That `make signoff` ended with
status 2, because the kernel killed A1's sign-off for memory. A release run
stood beside it then, but that is not the whole cause: a later `make
signoff` of a clean clone of 313b9af (documents only on top of f8cb27a),
with nothing else running, also ended with status 2 after 3 h 39 min, when
the kernel killed A1's sign-off after its power check while A0's DRC ran
(`Out of memory: Killed process ... anon-rss:14893532kB`, 44 GB in use).
The recipe of release 1.0 runs the two sign-offs side by side, and their
peaks together can exceed the machine's 47 GB. In r15, `make signoff-a1`
then ran A1's sign-off and checks again in the same checkout and passed.
The release contains:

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
  commit 33b9d40 (see the specification's RTL freeze section), with two
  changes since: the comparison with the netlist (commit de4cb2c), and
  commit bbec184, which aligns the window again when the AXI reset changes
  `DELAY` and keeps the engine's residual match as a net for change (a).
  The size check passes against the corrected plan of 145,000 cells.
* The reference model (`make model`), bit-exact with the RTL on eight
  replayed cases, with the A1 behaviour as an option.
* The testbench: 12 runs pass. The `resets` run replays the `axi_reset`
  case (AXI resets that move D, S or both, with the canceller on and off),
  and the `gainstep` run ends with two rate trials, each flagging every
  sample of one branch. The mutant check passes and coverage is above 99%.
* A0: SIGNOFF PASS at the release bars in run r23, the `make signoff` of
  release 1.1, with all 30 checks (setup +0.363 ns at ss, hold +0.041 ns
  at ff, worst slew 0.6638 ns, no DRC marker, the record check within 2%),
  and its own checks passing on the final database. The stream merges NPC
  gaps under 0.27 um between abutting cells (rule npc.2), and the routed
  repair stage sizes up a driver that its last extraction shows over a
  slew or capacitance limit.
* The project's own checks and their bad cases: the floorplan check (with
  the keep-out and its halo, `tests/cases/floorplan_halo_bad`), the CI
  endpoint item (`tests/cases/ci_check_bad`), the stream's NPC merge
  (`tests/cases/npc_merge`), the scan shift, the four-state run, the
  clock report, A1's spare count and layer comparison, and the A1 ECO
  stage's last antenna check (`tests/cases/antenna_left_bad`). Each bad
  case fails.
* A1: SIGNOFF PASS at the release bars in run r23, on that run's A0
  database, with all 31 checks (setup +0.358 ns at ss, hold +0.041 ns at
  ff, worst slew 0.6638 ns on the same SRAM pin as A0, every antenna ratio
  within the rules, the frozen check 11 of 11 with li1 and mcon unchanged,
  no DRC marker, LVS clean). A1's own checks passed on its final database:
  the spare count, the layer comparison, the floorplan check, the scan
  shift, the four-state run and the clock report, and each bad case
  failed. The ECO stage takes 19 spare gates for change (a) and 30 for
  change (b), routes 147 nets in three rounds (7, 2 and 0 markers), and
  its antenna pass routes the one new net over a ratio again with its
  global route on met3 and met4.
* `make signoff` runs A1's sign-off only after A0's has ended, with the
  own checks of both revisions beside it, and `scripts/memory_peak.sh`
  writes the peak memory and wall time of each sign-off and of the whole
  run to `build/signoff/memory.log`.
* Integration notes for the chip team in `doc/integration.rst`.

Open:

* Two makes started at once in one checkout can stop on a stage stamp
  that both rewrite, as `make handoff` did beside `make handoff-a1` after
  r23. Give both targets to one make instead.
* The A1 ECO stage meets a spare whose tie pins lie beside a clock wire
  only when its routing step fails on it, and then it is listed by hand
  (`a1_avoided_spares`, two cases so far). The pruning step routes a tie
  net again whole whenever its met1 still crosses a departed pin, or two
  parts of its wiring meet only in a departed pin's li1.
* Clock insertion delay. The trees reach the registers at a mean of about
  7 ns at ss (`make clock-report` on sign-off's extraction), against the
  plan's 4 ns or less. No limit holds it, so it does not stop the
  sign-off. Seven structures judged at the clock tree stage
  (`runs/r13_clock_tree_trials.rst`) did not lower it. One clock gate,
  `u_kalman.u_pipe_gate`, drives 2,963 registers spread over most of the
  die, and the tree builder's own delay buffers hold small gates back to
  about 7 ns before the balancing step.
* The routed repair stage keeps a layer RC table of its own for all three
  corners, beside `flow/pimc/layer_rc.tcl`, which the generator writes for
  ss and ff only. Both are fits to r12's extraction and differ by up to 5%.
* The A1 routing step routes a net that only gains pins whole, and routes
  only its branches in the antenna pass. A branch far from its A0 wiring
  can break the slew limit, as in trial r18b, where the detailed router
  reached the wiring only at some access points. A net new in A1 is held
  above met2 only in the antenna pass, after the finishing step's check
  has named it, and the routing step can free a clock leaf net, because
  the tree's leaf nets carry no clock type.
* Mutants: the draw on the present RTL leaves two survivors that no short
  run reaches. A row of the squarer's carry-save tree stuck at 1 changes the
  square only when the column product's real part reaches 2^23 codes, and
  the largest found over the cases, extreme settings and a bound with every
  basis component at full scale is 7.64e6, under 8.39e6. Bit 6 of the
  basis rotation's -32768 bound acts only on a term below -32768, and the
  terms stay within +/-16384 for every TX input. No mutant of the draw
  falls on the window's new `DELAY` change lines or on A1's turn line.
* The window's tap landing position for slot 0 (`land_position` in
  `rtl/pimc_window.sv`) survived as a mutant in an earlier draw. A
  standalone comparison over 10 million cycles of random legal traffic
  found it different only in taps loaded during the 12-cycle `DELAY` block,
  which feed only uncancelled samples, so it looks unobservable at the
  ports.
* The `axi_reset` case cannot tell a pairing set at every AXI reset from
  one set only when `DELAY` changes, because the first samples after a
  rise read zero taps. The model follows the RTL there, but no test
  separates the two.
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
sign-off on that database and the floorplan check. The endpoint item of
the placement checks must fail on the two cases in
`tests/cases/ci_check_bad`, the floorplan check on the bad floorplans
in `tests/cases/floorplan_bad` and `tests/cases/floorplan_halo_bad`, and
the A1 ECO stage's last antenna check on the report in
`tests/cases/antenna_left_bad`.

Other targets:

| target | result |
|---|---|
| `make model` | the model's studies: convergence, one TX branch silent, zero noise variance |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench` | the testbench through `signoff` |
| `make synth` | `build/pimc/1_synth.v` and its cell count per unit |
| `make floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the databases of each stage, up to `build/pimc/6_final.gds`, whose stream merges NPC gaps under 0.27 um after the merge has passed its cases |
| `make eco`, `make antenna` | the routed repair stage on the detailed route (corner extraction, port register clocks, clock pin slew at tt, slew, setup and hold repair, new nets timed on their global routes, reroute of the touched nets) and the antenna repair after it |
| `make landing` | an mcon and a met1 pad on every open spare gate output, after the antenna stage; the final database is finished from it |
| `make handoff`, `make handoff-a1` | the hand-off views of A0 in `build/pimc/handoff`, or of A1 in `build/a1/handoff`: GDS, LEF with the monitor and its halo open on met1 to met3, netlists without and with supply pins, and SPEF and Liberty at each corner and SDC for each mode (`doc/integration.rst`) |
| `make signoff` | every stage to GDS, the whole `signoff run` in both modes, and the project's own checks below, for A0 and then A1; A1's synthesis runs beside A0's flow and A1's ECO stage beside A0's sign-off, A1's sign-off (`SIGNOFF_A1_JOBS`, 6) starts when A0's (`SIGNOFF_A0_JOBS`, 8) has ended, and the own checks of both revisions run beside it; the memory peak and wall time of each go to `build/signoff/memory.log`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make check-floorplan` | utilization, keep-out (cells and met1 to met3 wires), pin edges, macro orientations, routing layers, spare share and reach, spare flops and chains, and on a routed database the spare output landings |
| `make clock-report` | insertion delay, skew and clock pin slew of both trees at each corner, on sign-off's extraction in `make signoff`; `clock-report-bad` must fail |
| `make a1-rtl`, `make a1`, `make a1-check` | the A1 RTL and bench with the patches of `eco/` applied to a copy (`A1_CHANGES=b` for change (b) alone), the A1 ECO stage on A0's final database, which fails if its last antenna check names a net, and the spare count and layer comparison with their bad cases and the antenna check's |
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
