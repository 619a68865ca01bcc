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

Respin A1 is not signed off. In release 1.0 its sign-off ended open on
the frozen check's count of li1 changes, because every spare output was open
in A0 and A1 had to drop a new mcon on each spare it used. Release 1.1,
which is not yet made, moves those mcons into A0, so that A1 changes met1
to met4 and the vias between them alone. One `make signoff` from a clean
checkout of 35642bd (run r17, `runs/r17_release_1_1.rst`) gave SIGNOFF
PASS for A0 with every figure of release 1.0. Its A1 changed no li1 shape
and no mcon, but A1's sign-off failed on one antenna ratio
(`u_mac.res_i0[10]`, 462.51 against 400 on met3), and two of the project's
A1 checks failed on faults of the flow, so the make ended with status 2.
Trials since (`runs/r18_a1_routing.rst`) routed A1 keeping A0's wiring of
every net that only gains pins: every antenna ratio then passed, but the
slew limit failed on two register outputs (trial r18b). The routing step
now routes every changed net whole, as r17 did, and then routes again,
keeping A0's wiring, only the nets whose whole route breaks an antenna
ratio; on r17's A1 that pass left no violation (trial r18d). It has not
yet run in a whole build, and release 1.1 is not made (`signoff/pending`).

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
| A1: setup at ss, hold at ff | slack >= 0 | +0.297 ns, +0.009 ns | r17 A1 sign-off, 35642bd |
| A1: residual output path with change (b) | setup slack > 0 | +3.259 ns at ss (`u_mac.res_q0[8]` to `res_q0[0]`) | r17 A1 sign-off, 35642bd |
| A1: layers changed | mcon, met1 to met4 and their vias only | PASS: differences only on met1 to met4, via, via2 and via3, none on li1 or mcon; the bad case in `tests/cases/` fails | r17, 35642bd, `make a1-layers` |
| A1: antenna ratios | every net within the kit's rules | FAIL: `u_mac.res_i0[10]` 462.51 against 400 on met3; PASS in trial r18b (branches only), and the antenna pass left that net with no violation in trial r18d (flow check) | r17 A1 sign-off, 35642bd; r18b A1 sign-off, a722b6e; r18d, e7e61a8 |
| A1: slew at ss | at most 0.75 ns | PASS in r17; FAIL in trial r18b (branches only): 0.954 ns at `output383/A` on `u_mac.res_i0[7]`, 0.803 ns on `u_mac.res_q0[5]` | r17 and r18b A1 sign-offs |

Run r17 (commit 35642bd) repeated every A0 figure of r15 on the database
with the spare landings. Figures for the bench come from the bench runs of
r15's sign-off on the committed RTL. Flow figures come from the runs in
[runs/README.rst](runs/README.rst).

## Release 1.1, in progress

Release 1.1 is to sign off both revisions. What has landed for it:

* A landing stage (`flow/lib/landing.py`, between the antenna and
  finishing stages) gives every open spare gate output an mcon inside its
  li1 pin and a met1 pad, so that a respin can connect a spare at met1 and
  above. It lands 2,797 of the 3,011 outputs. The other 214 lie under A0
  wires, are marked in the database and are never offered to an ECO.
  Every stage before it repeats release 1.0 (`runs/r16_spare_landings.rst`).
* A1's ECO stage connects each spare at its landing and each moved pin at
  its A0 mcon, lets the router reach them only through their met1 pads and
  fails if the routed wiring holds an mcon of its own. The frozen table of
  `signoff/pimc_a1.toml` keeps li1 and mcon, and the layer comparison
  allows met1 to met4 and via to via3 only.
* The testbench's `resets` run is corrected in `tb/` for both revisions.
* `make signoff` runs A1's sign-off after A0's and records the memory peak
  and wall time of each.

Run r17 is one `make signoff SIGNOFF_FLAGS=--record` from a clean checkout
of 35642bd. It took 4 h 58 min and peaked at 40.4 GB in use on the 47 GB
machine, while A0's sign-off ran beside A1's ECO stage. The sign-offs
peaked at 30.7 GB (A0, 43 min) and 32.7 GB (A1, 51 min) of summed process
memory.

| item | A0 | A1 |
|---|---|---|
| sign-off | SIGNOFF PASS, 29 checks | SIGNOFF FAIL, 29 checks pass, antenna fails on one net |
| frozen check | | 11 of 11 items pass, li1 and mcon unchanged (release 1.0: 116 li1 changes) |
| routing | | clean in three rounds (8, 1 and 0 markers) |
| floorplan check | PASS | FAIL, marks lost in the DEF (fixed since, not rebuilt) |
| scan shift, four-state | PASS, PASS | PASS, PASS |
| clock report | PASS | not run, wrong views folder (fixed since; PASS by hand) |
| spare count, layer comparison | | PASS (13 and 28 gates), PASS |
| release run | SIGNOFF PASS, 30 checks, the record among them | not run |

After r17, the routing step kept A0's wiring of every net that only gains
pins and routed only the new branches. In whole builds
(`runs/r18_a1_routing.rst`) that first left a net unrouted, because a net
that both gains and loses a pin kept its mcon on the pin that left
(trial r18a; such nets are now routed whole). With that mended, A1 routed
in three rounds (8, 1, 0 markers) and its sign-off passed every antenna
ratio, the frozen check (11 of 11) and 27 other checks, but failed the
slew limit at ss on `u_mac.res_i0[7]` (0.954 ns) and `u_mac.res_q0[5]`
(0.803 ns): their branches ran 177 and 123 um, and the routed nets held
6% more wire than r17's (trial r18b). The routing step therefore now
routes every changed net whole first, as r17 did, and an antenna pass
then gives each net that the finishing step's antenna check names its A0
wiring back and routes only its branches (commit e7e61a8). On r17's A1
the pass routed `u_mac.res_i0[10]` at 201.7 um with no antenna violation
(trial r18d). No whole build of e7e61a8 has run. The (b)-alone build
of a722b6e routes (2 and 0 markers) and passes its spare count, layer
comparison, equivalence and the frozen check (trial r18c).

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
* The testbench's `resets` run reads `UPDATES0` before each AXI reset and
  again NE+N+30 cycles after its release, the longest that an update which
  committed before the reset can take to be counted, and allows one more
  update. The correction, which release 1.0 applied to A1 alone as a
  patch, is in `tb/` for both revisions, and a copy of the RTL that counts
  each branch-0 update twice fails the run.
* The routed repair stage names its congestion report at the start of each
  incremental route. Given at the end, the name dangled, and the next start
  wrote the report to a file named with a control character in the
  checkout.
* Spare output landings (`make landing`, `runs/r16_spare_landings.rst`):
  2,797 of the 3,011 spare gate outputs carry an mcon and a met1 pad in A0,
  2,308 of them with room for a via to met2. The 214 others lie under A0
  wires, are marked in the database and are never offered to an ECO. On
  r15's antenna database, A0 with the landings gives SIGNOFF PASS with 30
  checks and every figure of r15, and the floorplan check, the scan shift,
  the four-state run and the clock report pass on it.
* `make signoff` runs A1's sign-off only after A0's has ended, and
  `scripts/memory_peak.sh` writes the peak memory and wall time of each
  sign-off and of the whole run to `build/signoff/memory.log`. In run r17
  the whole make peaked at 40.4 GB in use on the 47 GB machine and took
  4 h 58 min, and no process was killed.
* Integration notes for the chip team in `doc/integration.rst`.
* The hand-off views of A0 (`make handoff`), built from r14's signed-off
  database and read back in new sessions (`doc/integration.rst`), and built
  again from r15's identical database: GDS, LEF
  with the monitor and its halo open on met1 to met3, netlists without and with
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
* Respin A1 is not signed off. In release 1.0 (runs r14a1c and r15) its
  sign-off passed every check but the frozen check's li1 count (116 new
  mcons), because A0 left every spare output open. At A0's landings, in
  run r17, A1 changes no li1 shape and no mcon and passes 29 checks, but
  `u_mac.res_i0[10]`, which gains a pin of change (b), was routed again
  whole between pads where the router sees no gate, and breaks the met3
  antenna ratio (462.51 against 400). Routing only the branches of every
  net that keeps A0 wiring (trial r18b) met every antenna ratio but broke
  the slew limit at ss on two register outputs (0.954 and 0.803 ns against
  0.75). The committed routing step (e7e61a8) routes every net whole and
  then routes only the branches of the nets whose whole route breaks an
  antenna ratio. That pass cleared `u_mac.res_i0[10]` on r17's A1 (trial
  r18d), but no whole `make a1` of e7e61a8, no A1 sign-off on it and no
  release run have been made. `signoff/pending` lists the miss.
* The A1 floorplan check (with the marks that the finishing step copies
  from A0), scan shift, four-state run, clock report and spare count pass
  on r18b's A1 database, so the faults of r17's A1 checks are mended.
* The (b)-alone build of a722b6e (trial r18c) routed in two rounds and
  passed the spare count, the layer comparison, equivalence and the frozen
  check. Its full sign-off has not run.
* If a net ever needs the antenna pass with a new pin far from its A0
  wiring, its branch can break the slew limit as in r18b: the detailed
  router reaches the wiring only at some access points, and
  `u_mac.res_q0[5]`'s branch ran 130 um where the wiring passes 83 um
  from the new pin.
* The hand-off views of A1 (`make handoff-a1`) are built from run r14a1c's
  database and read back in OpenSTA at +0.298 ns setup at ss and +0.010 ns
  hold at ff. Run r15 built them again from its identical database, and
  every view but the SPEF files' date line is byte-identical. Neither
  revision's views have been built from r17.
* At the release bars (`signoff run --release`, run r15), A0 gives SIGNOFF
  PASS with 30 checks and A1 gives SIGNOFF FAIL on the frozen check's li1
  count alone, with its other 30 checks passing. On r17's landed A0 the
  release run gives SIGNOFF PASS with 30 checks. No A1 release run of
  1.1 has been made.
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
| `make eco`, `make antenna` | the routed repair stage on the detailed route (corner extraction, port register clocks, clock pin slew at tt, slew, setup and hold repair, new nets timed on their global routes, reroute of the touched nets) and the antenna repair after it |
| `make landing` | an mcon and a met1 pad on every open spare gate output, after the antenna stage; the final database is finished from it |
| `make handoff`, `make handoff-a1` | the hand-off views of A0 in `build/pimc/handoff`, or of A1 in `build/a1/handoff`: GDS, LEF with the monitor and its halo open on met1 to met3, netlists without and with supply pins, and SPEF and Liberty at each corner and SDC for each mode (`doc/integration.rst`) |
| `make signoff` | every stage to GDS, the whole `signoff run` in both modes, and the project's own checks below, for A0 and then A1; A1's synthesis runs beside A0's flow and A1's ECO stage beside A0's sign-off, and A1's sign-off (`SIGNOFF_A1_JOBS`, 6) starts when A0's (`SIGNOFF_A0_JOBS`, 8) has ended; the memory peak and wall time of each go to `build/signoff/memory.log`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make check-floorplan` | utilization, keep-out (cells and met1 to met3 wires), pin edges, macro orientations, routing layers, spare share and reach, spare flops and chains, and on a routed database the spare output landings |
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
