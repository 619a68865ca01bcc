Runs
====

Every run of the physical flow on the block's own netlist is listed here,
the failed ones too. A run that decided something has a record of its own
in this folder. Slack is in ns at the slow corner (ss_100C_1v60) for setup
and at the fast corner (ff_n40C_1v95) for hold, with placement parasitics
and ideal clocks. Overflow and DRC count stay empty until the run reaches
global and detailed routing. Area is the standard-cell area after the last
stage reached, without taps, with the utilization as the floorplan defines
it (cells and macros over the core less the keep-out and its halo).

======  ==========  =====================  ========  =========  ======  ========  =====  ==================
run     date        stage reached          WNS (ns)  TNS (ns)   hold    overflow  DRC    cell area (um2)
======  ==========  =====================  ========  =========  ======  ========  =====  ==================
r1      2026-12-22  global placement,      ..        ..         ..                        992,451 (synthesis)
                    stopped at 46 min
r2      2026-12-22  placement,             ..        ..         ..                        1,000,168
                    repair stopped at
                    75 min
r3      2026-12-23  detailed placement     -11.235   -2,941.39  +0.064                    1,210,808 (49.9%)
r4      2026-12-23  detailed placement     -11.491   -2,766.55  +0.064                    1,210,672 (49.8%)
r5      2026-12-23  detailed placement     -11.479   -2,745.37  +0.064                    1,214,301 (49.9%)
r6      2026-12-23  detailed placement     -11.712   -2,483.41  +0.064                    1,234,453 (50.3%)
r7      2026-12-23  detailed placement     -11.712   -2,483.41  +0.064                    1,234,453 (50.3%)
r8      2026-12-23  clock tree trials on   ..        ..         ..                        ..
                    r7's placement
r9      2026-12-23  placement              +1.512    0          +0.061                    1,159,163 (50.3%)
r9      2026-12-23  clock tree             0.000     0          +0.048                    1,236,072 (51.7%)
r9      2026-12-23  global route           +0.036    0          -0.009  0                 1,259,325 (52.1%)
r9      2026-12-23  detailed route,        ..        ..         ..                        ..
                    unfinished at 2 h
r10     2026-12-23  placement              +1.512    0          +0.125                    1,161,084 (50.3%)
r10     2026-12-23  clock tree             +0.219    0          +0.038                    1,239,279 (51.8%)
r10     2026-12-23  global route           -0.149    -0.28      +0.049  0                 1,262,691 (52.2%)
r10     2026-12-23  GDS, sign-off run      -0.199    -0.22      +0.006  0         0, 0    1,263,787 (52.2%)
r11a    2026-12-23  placement              +0.088    0          +0.125                    1,158,195 (50.3%)
r11a    2026-12-23  clock tree,            -2.053    -2.05      +0.046                    1,235,746 (51.7%)
                    stopped
r11     2026-12-23  placement              +1.512    0          +0.125                    1,161,084 (50.3%)
r11     2026-12-23  clock tree             +0.219    0          +0.038                    1,239,279 (51.8%)
r11     2026-12-23  global route           -0.149    -0.28      +0.049  0                 1,262,691 (52.2%)
r11     2026-12-23  GDS, make signoff      -0.274    -0.30      +0.005  0         0, ..   1,263,567 (52.2%)
r12a    2026-12-23  clock tree trial on    +0.322    0          +0.047                    1,236,611 (51.7%)
                    r11's placement
r12     2026-12-23  placement              +1.512    0          +0.125                    1,161,084 (50.3%)
r12     2026-12-23  clock tree             +0.322    0          +0.047                    1,236,611 (51.7%)
r12     2026-12-23  global route           +0.027    0          +0.050  0                 1,260,729 (52.2%)
r12     2026-12-23  GDS, make signoff      +0.026    0          -0.039  0         0, 0    1,261,853 (52.2%)
r12e    2026-12-23  routed repair and      -0.498    -3.32      +0.021  0         0, 0    1,266,342 (52.3%)
                    antenna stages on
                    r12's route, GDS,
                    sign-off
r13a    2026-12-23  clock tree trial on    +0.318    0          +0.050                    1,240,896 (51.8%)
                    r12's placement
r13t    2026-12-24  clock tree trials T0   +0.080    0          +0.042                    1,240,612 (51.8%)
                    to T6 on 99e4587's
                    placement (T0 shown)
r13     2026-12-24  placement              +0.431    0          +0.125                    1,192,645 (50.9%)
r13     2026-12-24  clock tree             +0.005    0          +0.041                    1,275,741 (52.4%)
r13     2026-12-24  global route           -0.299    -2.25      +0.050  0                 1,300,824 (52.9%)
r13     2026-12-24  GDS with the routed    +0.297    0          +0.009  0         0, 0    1,303,521 (53.0%)
                    repair and antenna
                    stages, make signoff
r12a1   2026-12-24  A1 stage on r12's      ..        ..         ..                0, ..  ..
                    database
r14     2026-12-24  placement              +0.431    0          +0.125                    1,192,645 (50.9%)
r14     2026-12-24  clock tree             +0.005    0          +0.041                    1,275,741 (52.4%)
r14     2026-12-24  global route           -0.299    -2.25      +0.050  0                 1,300,824 (52.9%)
r14     2026-12-24  GDS, one make          +0.297    0          +0.009  0         0, 0    1,303,521 (53.0%)
                    signoff, SIGNOFF PASS
r14a1   2026-12-24  A1 stage trials on     ..        ..         ..                        ..
                    r14's databases
r14a1   2026-12-24  A1 on r14's final      +0.298    0          +0.009  0         0, 0    1,303,521 (53.0%)
                    database, both
                    changes, sign-off
r14a1b  2026-12-25  A1 on r14's final      ..        ..         ..                19     ..
                    database, 100 um
                    repeater hops,
                    stopped at routing
                    round 4
r14a1c  2026-12-25  A1 on r14's final      +0.298    0          +0.010  0         0, 0    1,303,521 (53.0%)
                    database, both
                    changes, sign-off
                    OPEN
r14a1d  2026-12-25  A1 on r14's final      +0.297    0          +0.010  0         0, 0    1,303,521 (53.0%)
                    database, (b) alone,
                    sign-off
r15     2026-12-25  GDS, one make          +0.297    0          +0.009  0         0, 0    1,303,521 (53.0%)
                    signoff of f8cb27a
                    (release 1.0),
                    SIGNOFF PASS
r15a1   2026-12-25  A1 in r15's make,      +0.298    0          +0.010  0         0, 0    1,303,521 (53.0%)
                    sign-off killed by
                    the kernel, run
                    again alone, OPEN
r16     2026-12-25  landing stage on       +0.297    0          +0.009  0         0, 0    1,303,521 (53.0%)
                    r15's antenna
                    database, GDS,
                    sign-off PASS
r16a1   2026-12-25  A1 trials at A0's      ..        ..         ..                0      ..
                    mcons on r16's final
                    database; r16f clean
                    in 3 rounds, frozen
                    check PASS
r16h    2026-12-25  make a1 of 35642bd on  ..        ..         ..                0      ..
                    r16's final database,
                    clean in 3 rounds
r16i    2026-12-25  A1 on r16's final      ..        ..         ..                0      ..
                    database, (b) alone,
                    equivalence and
                    frozen check PASS
r17     2026-12-25  GDS, one make          +0.297    0          +0.009  0         0, 0    1,303,521 (53.0%)
                    signoff of 35642bd,
                    SIGNOFF PASS
r17a1   2026-12-26  A1 in r17's make,      +0.297    0          +0.009  0         0, 0    1,303,521 (53.0%)
                    sign-off FAIL on one
                    antenna
r17b    2026-12-26  A1 routing of one net  ..        ..         ..                0      ..
                    to its new pin with
                    A0's wiring kept
r18     2026-12-26  A0 routed repair,      ..        ..         ..                       ..
                    make signoff of
                    cae355b stopped; A0
                    as r17 to that stage
r18a    2026-12-26  make a1 of cae355b,    ..        ..         ..                0      ..
                    stopped on a net
                    left unrouted
r18b    2026-12-26  make a1 of a722b6e,    +0.295    0          +0.009  0         0, 0    1,303,521 (53.0%)
                    branches only;
                    sign-off FAIL on
                    slew (2 nets)
r18c    2026-12-26  A1 of a722b6e, (b)     ..        ..         ..                0      ..
                    alone; equivalence
                    and frozen check PASS
r18d    2026-12-26  antenna pass of        ..        ..         ..                0      ..
                    e7e61a8 on r17's A1,
                    no violation
r19     2026-12-26  placement              +0.189    0          +0.125                    1,193,084 (50.9%)
r19     2026-12-26  clock tree             -0.144    -0.14      +0.045                    1,273,792 (52.4%)
r19     2026-12-26  global route           -0.266    -0.43      +0.050  0                 1,299,913 (52.9%)
r19     2026-12-26  GDS of dfd98c9, make   +0.363    0          +0.041  0         1, 0    1,302,977 (53.0%)
                    signoff, FAIL on one
                    npc.2 marker and one
                    slew (0.7509 ns)
r19a1   2026-12-26  A1 on r19's final      +0.360    0          +0.042  0         1, 0    1,302,977 (53.0%)
                    database, both
                    changes, sign-off
                    FAIL on the A0 npc.2
                    marker and slew (3
                    nets)
r19f    2026-12-26  routed repair final    ..        ..         ..                ..     ..
                    round on r19's route
                    (8 threads): one
                    driver sized up
r20d    2026-12-26  DRC of r19's stream    ..        ..         ..                0      ..
                    with the NPC merge
                    (dea811e): npc.2 and
                    every other rule pass
r20     2026-12-26  GDS of dea811e from    +0.363    0          +0.041  0         0, 0    1,302,977 (53.0%)
                    r19's detailed route,
                    make signoff: SIGNOFF
                    PASS
r20a1   2026-12-26  A1 ECO stage on r20's  ..        ..         ..                1      ..
                    final database,
                    stopped in routing
                    round 3 on a marker
                    beside a held clock
                    wire
r20a1b  2026-12-27  A1 ECO stage with      ..        ..         ..                ..     ..
                    group 451 avoided
                    (trial, 6 threads):
                    rounds of 8 and 2
                    markers, stopped in
                    the third
r21     2026-12-27  GDS of 026f5d1 from a  +0.363    0          +0.041  0         0, 0    1,302,977 (53.0%)
                    clean checkout, make
                    signoff --release:
                    SIGNOFF PASS at the
                    release bars
r21a1   2026-12-27  A1 ECO stage on r21's  ..        ..         ..                0      ..
                    final database:
                    routed clean in three
                    rounds, stopped in
                    its antenna pass on a
                    new net
r22a1   2026-12-27  r21's A1 with the      +0.358    0          +0.041  0         0, 0    1,302,977 (53.0%)
                    antenna pass for new
                    nets: sign-off fails
                    on one open tie net
r22a1b  2026-12-27  A1 ECO stage with the  +0.358    0          +0.041  0         0, 0    1,302,977 (53.0%)
                    pruning mended, on
                    r21's final database:
                    SIGNOFF PASS at the
                    release bars
r22c    2026-12-27  detailed route of      ..        ..         ..                ..     ..
                    r21's global route at
                    15 threads, stopped
                    after two passes
r23     2026-12-27  GDS of a2631d1 from a  +0.363    0          +0.041  0         0, 0    1,302,977 (53.0%)
                    clean checkout, make
                    signoff --release:
                    SIGNOFF PASS at the
                    release bars
r23a1   2026-12-27  A1 ECO stage on r23's  +0.358    0          +0.041  0         0, 0    1,302,977 (53.0%)
                    final database, in the
                    same make: SIGNOFF
                    PASS at the release
                    bars (release 1.1)
======  ==========  =====================  ========  =========  ======  ========  =====  ==================

Up to r7 the slack columns hold the flow constraints, which leave
``scan_en`` and ``test_mode`` free. From r9 on they hold the functional
figures (both test inputs low), with propagated clocks from the clock tree
on, and global-route parasitics at global route. The last rows of r10, r11,
r12, r12e, r13, r14, r14a1, r14a1c, r14a1d, r15, r15a1, r16, r17, r17a1, r18b, r19, r19a1, r20, r21, r22a1, r22a1b, r23 and r23a1 hold sign-off's figures on its own extraction, and their
DRC column the router's markers and the markers of the kit's deck; r11's deck ran on a
GDS streamed wrong and has no count (its record). r11 also misses hold at
tt by 0.000345 ns on one endpoint, and r12 by 0.008 ns there.

With ``test_mode`` held at 0, the worst setup slack at the slow corner was -5.688 ns in r3, -5.707 ns in r4 and -5.912 ns in r6;
r5 was not measured so. From r7 on, the flow's timing report also holds
both test inputs low, as in functional mode: -5.912 ns WNS and
-2,315.62 ns TNS at the slow corner, +4.388 ns at the fast one, and its
list of worst paths is the functional one. Runs r2 to r7 placed the same
netlist of 168,020 cells.

Records:

* ``r1_timing_driven_placement.rst``: global placement runs without timing.
* ``r2_high_fanout_repair.rst``: the scan enable gets a tiled buffer tree,
  and the spare grid follows the cell area.
* ``r3_placed_timing.rst``: the first placed timing and its three causes.
* ``r3_reset_distribution.rst``: every wide net that is no clock gets the
  tree (r4).
* ``r4_tie_cells_and_rtl_paths.rst``: one tie cell for each tied input (r5),
  and the RTL paths that set the slack.
* ``r8_clock_tree_balance.rst``: the stock tree clocks gated registers up to
  7 ns late, and the branch balancing that brings both trees to one arrival.
* ``r9_carry_save_netlist.rst``: the carry-save netlist meets setup at
  placement, and the clock tree stage on it.
* ``r9_global_route.rst``: global route with no overflow, its repair, and the
  detailed route that did not finish.
* ``r9_a1_dry_run.rst``: spare gates near both changes of respin A1, and the
  residual path with change (b).
* ``r10_first_full_pass.rst``: the first run to GDS, and the whole sign-off
  run on it with every miss.
* ``r10_routed_repair.rst``: the routed repair stage on r10's detailed
  route, with corner extraction, to no marker before its antenna round.
* ``r11_make_signoff.rst``: one ``make signoff`` from a clean checkout, its
  sign-off verdict, and the GDS that a clean checkout streamed wrong.
* ``r12_make_signoff.rst``: the next ``make signoff`` from a clean checkout,
  with the stream corrected (DRC and LVS pass), the cause of the RTL
  comparison's misses, and the port skew traced to one leaf.
* ``r12_routed_repair.rst``: the routed repair stage, now timing tt, and the
  new antenna stage on r12's route, signed off: hold and antennas close, but
  the buffers that the repair adds are sized on nets without parasitics;
  and the port register clock step tried on its own.
* ``r12_layer_rc.rst``: layer RC fitted to sign-off's extraction of r12,
  which the flow's estimates now take at each corner.
* ``r13_make_signoff.rst``: the present RTL to GDS with the routed repair
  and antenna stages in the chain: every timing, electrical, clock and
  antenna item passes, and one bench check misjudged the scan-inserted
  netlist.
* ``r12_a1_eco.rst``: respin A1 by its ECO stage on r12's database: spare
  counts within 30, equivalence passes, li1 and three new antennas fail.
* ``r13_clock_tree_trials.rst``: seven clock tree structures on one
  placement, the causes of the 7 ns insertion delay, and why the committed
  stage stays.
* ``r14_make_signoff.rst``: one ``make signoff`` from a clean checkout of
  the present flow, which gives SIGNOFF PASS for A0 with the project's own
  checks passing.
* ``r14_a1_eco.rst``: respin A1 routed with every other wire held, the A0
  mcons that li1 needs kept, change (a) moved to the residual flag's
  register, and the A1 sign-off on r14's final database (27 checks pass,
  slew, one gate-level run and the frozen check fail).
* ``r14_a1_closure.rst``: the testbench fault behind A1's ``resets`` miss,
  repeater chains of change (a) by the fewest inverters within 200 um,
  weighed bit assignment for change (b), and A1's sign-off with only the
  frozen check's li1 count open.
* ``r15_release.rst``: release 1.0, one ``make signoff`` from a clean
  checkout of f8cb27a that repeated r14 and r14a1c exactly, A1's sign-off
  killed for memory and run again alone, and the release runs of both
  configurations.
* ``r16_spare_landings.rst``: the landing stage on r15's antenna database,
  A0's sign-off on it, and the A1 routing trials at A0's mcons.
* ``r17_release_1_1.rst``: one ``make signoff`` from a clean checkout of
  35642bd: A0 passes, A1 routes clean at A0's mcons and fails one antenna
  ratio, and the routing step that keeps A0's wiring of a net that gains
  a pin.
* ``r18_a1_routing.rst``: A1 routing that keeps A0's wiring and routes
  only branches, in whole builds: a net that gains and loses pins left
  unrouted (r18a), slew broken on two nets with every antenna ratio met
  (r18b), change (b) alone (r18c), and the antenna pass on r17's A1
  (r18d).
* ``r19_mended_layout.rst``: A0 and A1 laid out again from the mended RTL
  and flow, both sign-offs failing on one npc.2 marker and slew, and trial
  r19f of the routed repair stage's final round.
* ``r20_closed_layout.rst``: the NPC merge and the final round through
  A0's sign-off (SIGNOFF PASS), A1's ECO stage stopped in routing on a
  marker beside a held clock wire, the DRC trial r20d and the trial
  r20a1b with that spare group avoided.
* ``r21_release_build.rst``: one ``make signoff --release`` from a clean
  checkout of 026f5d1: A0 SIGNOFF PASS at the release bars with r20's
  figures, and A1's ECO stage routed clean and stopped in its antenna
  pass on a new repeater net of change (a).
* ``r22_a1_new_nets.rst``: the antenna pass routes a net new in A1 again
  above met2, the pruning step routes a tie net again whole where its wiring
  met in a departed pin's li1, and A1 on r21's A0 gives SIGNOFF PASS at the
  release bars (r22a1b); the detailed route at 15 threads (r22c).
* ``r23_release_1_1.rst``: release 1.1, one ``make signoff --release`` from
  a clean checkout of a2631d1, in which A0 and A1 both give SIGNOFF PASS at
  the release bars with their own checks passing.

Trial r12a ran the clock tree stage alone on r11's placement at 8
threads, with clock wires over 400 um repeated after the tree
(``repair_clock_nets -max_wire_length 400``; by default it found no long
wire). It buffered 39 nets with 66 buffers. The worst register clock pin
slew at ss on placement estimates fell from 0.379 ns (23 pins over
0.25 ns) to 0.241 ns (none over), read by ``scripts/clock_pin_slew.tcl``
on both databases, and functional setup after the tree rose from +0.219 to
+0.322 ns. The clock tree stage now does this. In run r12, sign-off's
clock pin slew at tt was 151.33 ps on 7 pins (253.86 ps on 37 in r11).

Trial r13a ran the clock tree stage alone on r12's placement at 4 threads
with the tree builder placing repeaters itself every 400 um
(``-distance_between_buffers``), to balance the leaves that the repeaters
after the tree delay. The arrivals at the 292 port registers of ``clk`` on
placement estimates spread from -0.605 to +0.261 ns about their mean
(r12: -0.564 to +0.289 ns), and hold after the tree fell to -0.549 ns
(r12: -0.281 ns), so the change was not kept.

``signoff.csv`` holds the figures of run r19, written by ``signoff run
--record`` in its ``make signoff`` (generated; not edited by hand).

Run r11a (commit b36adf8, 12 threads) synthesized without state machine
recoding (Yosys ``synth -nofsm``), to give the RTL comparison a partner for
each state register. It was stopped at global route: after the tree, the
functional setup slack at ss was -2.053 ns on the enable of
``u_kalman.g_port[1].u_port_gate``, fed from the binary ``u_kalman.job``
through 11.6 ns of decode and wire buffers, while the gate's clock arrives
2.6 ns ahead of the registers'. r10, with the one-hot recoding, had
+0.219 ns at that stage. The recoding was restored (commit 1d8e39d).

Run r6 repaired slew and capacitance with a 10 % margin and left no pin
over a slew, capacitance or fanout limit (251 pins in r5, by at most
0.03 ns). Run r7 only added the functional figures to the report, and
repeated r6 exactly at 4 threads. From the netlist to the placed database
r7 took 9.2 minutes: floorplan 27 s, global placement 175 s, spares and
scan 26 s, placement 326 s.
