r23: release 1.1, one make signoff of a2631d1 from a clean checkout; A0 and A1 pass at the release bars
=======================================================================================================

Run r23 is a fresh clone of commit a2631d1 with ``build/`` linked to an
empty folder, built by ``make signoff SIGNOFF_FLAGS=--release`` with no
step by hand and no database from elsewhere, at the stages' 12 threads and
the A1 routing step's 6. It started at 14:06 UTC on 2026-12-27, with
nothing else running on the machine. A0's flow reached GDS at 16:43, with
A1's synthesis beside it. A0's sign-off ran from 16:43 to 17:27 beside
A1's ECO stage, which wrote A1's database at 17:36. A1's sign-off then
ran beside the own checks of A0 and then of A1, and A1's clock report
followed it. The make ended at 18:21 with status 0, after 4 h 14 min::

    memory: make signoff peak 40.3 GB of its processes, 40.7 GB in use on the machine, wall 4:14:02, status 0

Most stages ran faster than in r21 on the same inputs. The detailed route
took 3,864 s against 5,994 s, and each sign-off about 43 min against
79 min, so the whole make took 4 h 14 min, where r21's stage times had
given an estimate of 6 h 30 min.

A0
--

Every A0 stage has the inputs of run r21. The synthesized netlist, the
detailed route database, the final DEF and the final netlist are
byte-identical to r21's, and the final GDS differs only in the dates of
its library and cell records.

=================  ========  ======================================================
stage              time      result
=================  ========  ======================================================
synthesis          233 s     149,911 cells
floorplan          18 s
global placement   123 s
spares and scan    39 s
placement          319 s
clock tree         469 s
global route       1,358 s   52.9%, no overflow
detailed route     3,864 s
routed repair      1,940 s   0 slew and 0 capacitance violations after its final
                             round
antenna            795 s     none left
landing            58 s      2,831 of 3,044 spare gate outputs landed, 2,280 of
                             them with room for a via to met2, 213 open and
                             marked
finishing          139 s     1,302,977 um2, 53.0%
stream             ..        one NPC gap under 0.27 um patched; 0 gaps left, 0
                             licon conflicts
A0 sign-off        43 min    SIGNOFF PASS at the release bars, 30 checks
=================  ========  ======================================================

A0's sign-off (``make signoff-run-a0``, 8 jobs, ``--release``)::

    PASS  electrical   19 of 19 items passed, 956 s
    PASS  slack        48 of 48 items passed, 958 s
    PASS  lvs          11 of 11 items passed, 1482 s
    PASS  drc          3 of 3 items passed, 2584 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pimc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    memory: A0 sign-off peak 31.7 GB of its processes, 39.5 GB in use on the machine, wall 0:43:16, status 0

Of the 98 figures in the sign-off's report, all but the RTL simulation's
run time equal r21's:

======================  ===============================================================
item                    r23 (as r21)
======================  ===============================================================
setup, func ss          +0.363 ns
hold, func ff           +0.041 ns; +0.095 ns at tt, +0.234 ns at ss
slew, ss                0 pins over; worst 0.6638 ns on
                        ``u_kalman.u_factor_b.u_macro/addr0[0]`` (at most 0.75)
clock pin slew, tt      125.59 ps (at most 150)
IR drop                 0.45% (8.04 mV)
power                   182.05 mW (``workload``, tt)
bench                   345,988 updates per second, 314,950 with every sample of
                        the other branch flagged, 66 cycles from innovation to
                        weights, 8 cycles from RX sample to residual
DRC                     236 KLayout rules, no marker
======================  ===============================================================

A0's own checks passed on its final database, and each bad case failed:
the floorplan check (``keep-out wires: 168264 routed signal nets and
266548 supply shapes checked, 0 on met1 to met3 over the monitor and its
halo``; ``spare landings: 2831 gate outputs landed, 213 open and marked
without a legal landing, 0 faults``), the scan shift (12,733 flops in 16
chains, 95 s), the four-state run (22 s) and the clock report (``clk``
insertion mean 6.745 ns at ss, from 6.078 to 7.298 ns; ``axi_clk``
6.971 ns).

A1
--

A1's synthesis (230 s, 150,046 cells) ran beside A0's flow, and its ECO
stage beside A0's sign-off, from 16:43 to 17:36. The stage took the gates
of r22a1b, 19 for change (a) and 30 for change (b), with ``res_i1[9]``
left at 213 um because no gates were left, and routed the same nets in
the same three rounds::

    prune: wrote build/a1/a1_pruned.def with 4 nets pruned, 49 dropped and 21 to route again
    [flow] detailed route done after 1516 s
    [flow] 7 markers, 7 places on changed nets, 5 held nets beside them
    [flow] detailed route done after 631 s
    [flow] 2 markers, 2 places on changed nets, 1 held nets beside them
    [flow] detailed route done after 549 s
    [flow] 0 markers, 0 places on changed nets, 0 held nets beside them
    [flow] wrote build/a1/a1_routed.def, 147 nets routed, 819 of A0's mcons kept
    [flow] change (a): worst setup slack through its gates at ss_100C_1v60 6.269 ns
    [flow] change (b): worst setup slack through its gates at ss_100C_1v60 4.437 ns
    antenna pass: 0 nets get their A0 wiring back and are routed only to their new pins, 1 new nets are routed again whole above met2 but at their pads, 2 new pads: a1_a_step1_4
    [flow] 0 markers, 0 places on changed nets, 0 held nets beside them
    antenna pass: build/a1/reports/a1_antenna.rpt names no net

A1's final DEF and netlist are byte-identical to those of trial r22a1b,
and its GDS differs from r22a1b's only in its record dates.

A1's sign-off (``make signoff-run-a1``, 6 jobs, ``--release``)::

    PASS  antenna      1 of 1 items passed, 154 s
    PASS  parasitics   3 of 3 items passed, 385 s
    PASS  electrical   19 of 19 items passed, 387 s
    PASS  slack        48 of 48 items passed, 390 s
    PASS  frozen       11 of 11 items passed, 458 s
    PASS  routing      6 of 6 items passed, 1295 s
    PASS  lvs          11 of 11 items passed, 1393 s
    PASS  drc          3 of 3 items passed, 2536 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pimc_a1: 31 passed; not applicable: rebuilt, levels, faults
    memory: A1 sign-off peak 32.8 GB of its processes, 33.6 GB in use on the machine, wall 0:42:30, status 0

Of the 103 figures in its report, all but the RTL simulation's run time
equal r22a1b's: setup +0.358 ns at ss, hold +0.041 ns at ff, the residual
outputs +3.372 ns at ss (``res_i0[8]`` to ``res_i0[0]``), 0 slew misses
(worst 0.6638 ns on the SRAM address pin of A0), 0 antenna nets, frozen
11 of 11 with li1 and mcon unchanged, no DRC marker, 182.04 mW, an IR drop
of 0.45% (8.03 mV) and 565,598 updates per second on the branch without
flags.

A1's own checks ran beside its sign-off, after A0's, and each bad case
failed as it must::

    spares: change (a) uses 19 spare gates of 30 (14 inv_1, 2 mux2i_1, 2 nand2_1, 1 o21ai_1) ok
    spares: change (b) uses 30 spare gates of 30 (4 a21oi_1, 4 and4_1, 6 inv_1, 16 nor4_1) ok
    layers: 55 layers compared in 314 s
    layers: PASS differences only on met1 met2 met3 met4 via via2 via3
    a1: antenna_left_bad fails as expected
    check_floorplan: all checks passed
    scan_shift: PASS, 12733 flops in 16 chains (95 s)
    four_state: PASS (22 s)
    clock report: clk     ss_100C_1v60 registers  12433  insertion mean 6.746 least 6.079 greatest 7.299 ns  skew 1.220 ns  deviation 0.191 ns
    clock report: PASS, 12733 register clock pins measured

Hand-off views
--------------

The make builds no hand-off view. After it, ``make -j 2 handoff
HANDOFF_THREADS=1`` and ``make -j 2 handoff-a1 HANDOFF_THREADS=1`` wrote
the views of both revisions from r23's databases, in about 6 min each.
Every file equals the one written from r21's or r22a1b's database, but
for the date line of each SPEF, and the GDS files but for their record
dates. The first start of ``make handoff``, a second after that of
``make handoff-a1`` in the same checkout, stopped at once::

    mv: cannot stat 'build/pimc/stamps/2_floorplan.inputs.new': No such file or directory

Both makes refresh A0's stage stamps, and one removed the other's new
stamp file. Started again once the other make was past its stamps, it
passed. One make with both targets (``make -j 2 handoff handoff-a1``)
refreshes each stamp once.
