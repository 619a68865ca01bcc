r21: one make signoff of 026f5d1 from a clean checkout; A0 passes at the release bars, A1 stops in its antenna pass
===================================================================================================================

Run r21 is a fresh clone of commit 026f5d1 with ``build/`` linked to an
empty folder, built by ``make signoff SIGNOFF_FLAGS=--release`` with no
step by hand and no database from elsewhere. It started at 02:59 UTC on
2026-12-27, with nothing else running on the machine, at the stages' 12
threads and the A1 routing step's 6. Commit 026f5d1 is 999b0f3 with
``signoff/pending`` emptied, so that the release bars judge both
revisions. A0's flow reached GDS at 06:45, its sign-off passed at the
release bars at 08:03, and A1's ECO stage stopped in its antenna pass at
08:12. The make went on with A0's own checks and ended at 08:32 with
status 2, after 5 h 33 min, so no release was made from it::

    memory: make signoff peak 39.4 GB of its processes, 39.8 GB in use on the machine, wall 5:33:02, status 2

The stage times are longer than in r17 to r20 on the same inputs (the
detailed route took 5,994 s). With A1 built, its sign-off (about 80 min
in r19) and its own checks would have followed the ECO stage, for about
7 h in all.

A0
--

Every A0 stage has the inputs of run r20, and every figure of the run
repeats r20's: the cell counts and areas, the landings, the NPC patch and
each sign-off figure below.

=================  ========  ======================================================
stage              time      result
=================  ========  ======================================================
clock tree         440 s
global route       1,509 s   52.9%, no overflow
detailed route     5,994 s
routed repair      3,205 s   0 slew and 0 capacitance violations after its final
                             round
antenna            1,291 s   none left
landing            70 s      2,831 of 3,044 spare gate outputs landed, 2,280 of
                             them with room for a via to met2, 213 open and
                             marked
finishing          197 s     1,302,977 um2, 53.0%
stream             ..        one NPC gap under 0.27 um, at (1459.12, 1149.185) to
                             (1459.28, 1149.74), patched; 0 gaps left, 0 licon
                             conflicts
A0 sign-off        79 min    SIGNOFF PASS at the release bars, 30 checks
=================  ========  ======================================================

A0's sign-off (``make signoff-run-a0``, 8 jobs, ``--release``)::

    PASS  electrical   19 of 19 items passed, 1613 s
    PASS  slack        48 of 48 items passed, 1623 s
    PASS  lvs          11 of 11 items passed, 2784 s
    PASS  drc          3 of 3 items passed, 4698 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pimc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    memory: A0 sign-off peak 31.9 GB of its processes, 39.8 GB in use on the machine, wall 1:18:36, status 0

======================  ===============================================================
item                    r21
======================  ===============================================================
setup, func ss          +0.363 ns (``u_kalman.cycle[2]`` to the clock gate enable of
                        ``u_kalman.g_port[1]``)
hold, func ff           +0.041 ns (``rx_gain_step0`` to ``u_mac.in_gain[0]``)
slew, ss                0 pins over; worst 0.6638 ns on
                        ``u_kalman.u_factor_b.u_macro/addr0[0]`` (at most 0.75)
port skew, ss           ``clk`` 0.363 ns (at most 0.5), ``axi_clk`` 0.304 ns
clock pin slew, tt      125.59 ps (at most 150)
IR drop                 0.44% on VDD (7.96 mV), 0.45% on VSS (8.04 mV)
power                   182 mW (``workload``, tt)
DRC                     236 KLayout rules, no marker
======================  ===============================================================

At the release bars the record check ran too, and all 20 figures lay
within 2% of ``runs/signoff.csv``.

A0's own checks passed on its final database, and each bad case failed:
the floorplan check (``keep-out wires: 168264 routed signal nets and
266548 supply shapes checked, 0 on met1 to met3 over the monitor and its
halo``; ``spare landings: 2831 gate outputs landed, 213 open and marked
without a legal landing, 0 faults``), the scan shift (12,733 flops in 16
chains, 242 s), the four-state run (40 s) and the clock report (``clk``
insertion mean 6.745 ns at ss, from 6.078 to 7.298 ns; ``axi_clk``
6.971 ns).

A1
--

A1's synthesis ran beside A0's flow, and its ECO stage beside A0's
sign-off. Its connection step (62 s) took the gates that trial r20a1b
took: 19 for change (a), with the select ``spare_187_5`` 71.7 um from the
``res_cancelled`` register and the turn's ``mux2i`` ``spare_209_5``, and
30 for change (b), with ``res_i1[3]`` (218 um) repeated and ``res_i1[9]``
(213 um) left, because no gates were left. The routing step routed 139
nets at 6 threads and ended clean in three rounds::

    [flow] detailed route done after 2946 s
    [flow] 8 markers, 8 places on changed nets, 6 held nets beside them
    [flow] detailed route done after 1182 s
    [flow] 2 markers, 2 places on changed nets, 1 held nets beside them
    [flow] detailed route done after 880 s
    [flow] 0 markers, 0 places on changed nets, 0 held nets beside them
    [flow] wrote build/a1/a1_routed.def, 146 nets routed, 793 of A0's mcons kept

The finishing step (212 s) gave the flow's estimate of the worst setup
slack through each change's gates at ss: 6.269 ns for change (a) and
4.437 ns for change (b). Its antenna check named one net, and the antenna
pass stopped on it::

    Net: a1_a_step1_4
      Pin:   spare_184_3/A (sky130_fd_sc_hd__inv_1)
        Layer: met2
          Partial area ratio:  516.06
          Required ratio:  400.00 (Side area) (VIOLATED)
    antenna pass: ERROR a1_a_step1_4 has no A0 wiring to keep

The net links the fourth and fifth inverters of the repeater chain of
change (a)'s ``step1`` (``spare_182_3`` to ``spare_184_3``, 193.1 um apart).
It is new in A1, so it has no A0 wiring, and the antenna pass, which gives a
failing net its A0 wiring back and routes only its branches, has nothing to
give back. The stage stopped there, so A1 was not built, and neither its
sign-off nor its own checks ran.
