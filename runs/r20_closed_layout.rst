r20: A0 signed off with the NPC merge and the routed repair's final round; A1 stopped in routing
================================================================================================

Run r20 built commit dea811e in the working checkout, with ``build/`` on
a copy of r19's build folder. The stages up to the detailed route have the
same inputs as in r19, so make took them as they were. ``make final`` ran
the routed repair stage (whose script gained the final round in 51f414b)
and every stage after it up to the finishing stage (1 h 09 min). ``make
signoff`` without ``--record`` then ran the stream with the NPC merge, A0's
sign-off beside A1's ECO stage, and A0's own checks. A1's ECO stage
stopped in its routing step (below), so A1 was not signed off, and the
make ended with status 2 after 3 h 03 min. The stage scripts that ran are
those of dea811e; ``signoff/pending`` had its five rows of r19 taken out
before the sign-off. The stages ran at 12 threads, the A1 routing step at
3. Beside the run ran a DRC trial of the merge on r19's stream (below) in
its first hour, a few trials of A1's connection step on r19's database
(about a minute each, 3 threads), and for 16 minutes during A0's sign-off
CI's run of a clean clone of dea811e, which passed in 15 min 30 s.

A0
--

=================  ========  ======================================================
stage              time      result
=================  ========  ======================================================
routed repair      2,970 s   2 slew violations left on the flow's extraction after
                             the repair; final round 1 took ``_200401_`` from
                             ``o21ai_0`` to ``o21ai_1`` and routed 4 nets again;
                             0 slew and 0 capacitance violations after it
antenna            1,000 s   two rounds, none left
landing            61 s      2,831 of 3,044 spare gate outputs landed, 2,280 of
                             them with room for a via to met2, 213 open and
                             marked
finishing          153 s     1,302,977 um2, 53.0%
stream             ..        one NPC gap under 0.27 um, at (1459.12, 1149.185) to
                             (1459.28, 1149.74), patched; 0 gaps left, 0 licon
                             conflicts
A0 sign-off        64 min    SIGNOFF PASS, 30 checks
=================  ========  ======================================================

The NPC merge found the one gap of r19's marker: the stages before the
finishing stage place the same cells, and the final round's resize did
not touch that pair. A0's sign-off (``make signoff-run-a0``, 8 jobs)::

    PASS  electrical   19 of 19 items passed, 1108 s
    PASS  slack        48 of 48 items passed, 1111 s
    PASS  lvs          11 of 11 items passed, 1970 s
    PASS  drc          3 of 3 items passed, 3787 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pimc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    memory: A0 sign-off peak 30.8 GB of its processes, 42.2 GB in use on the machine, wall 1:03:31, status 0

=====================  ==============================  ==============================
item                   r19                             r20
=====================  ==============================  ==============================
setup, func ss         +0.363 ns                       +0.363 ns (clock gate enable
                                                       of ``u_kalman.g_port[1]``)
hold, ff               +0.041 ns                       +0.041 ns
port skew, ``clk`` ss  0.363 ns                        0.363 ns
clock pin slew, tt     125.59 ps                       125.59 ps
IR drop                0.45% (8.04 mV)                 0.45% (8.04 mV)
power                  182.05 mW                       182.05 mW
slew, ss               0.7509 ns on one net            pass; worst 0.6638 ns on an
                                                       SRAM address pin held to the
                                                       SDC's 0.75 ns
DRC                    one npc.2 marker                pass
=====================  ==============================  ==============================

The record check compared the run's main figures with ``runs/signoff.csv``
(r19's) and found all 20 within 2%.

A0's own checks passed on its final database, and each bad case failed:
the floorplan check (``keep-out wires: 168264 routed signal nets and
266548 supply shapes checked, 0 on met1 to met3 over the monitor and its
halo``; ``spare landings: 2831 gate outputs landed, 213 open and marked
without a legal landing, 0 faults``), the scan shift (12,733 flops in 16
chains, 248 s), the four-state run (44 s) and the clock report at all
three corners (``clk`` insertion mean 6.745 ns at ss, from 6.078 to
7.298 ns; ``axi_clk`` 6.971 ns). The make's memory log::

    memory: A0 sign-off peak 30.8 GB of its processes, 42.2 GB in use on the machine, wall 1:03:31, status 0
    memory: make signoff peak 38.3 GB of its processes, 41.4 GB in use on the machine, wall 3:03:05, status 2

DRC trial of the merge on r19
-----------------------------

Before the run, the merge ran alone on r19's final DEF (37 s, one patch at
the place of r19's marker), and sign-off's DRC alone (``signoff run
signoff/pimc.toml --only drc``, 4 jobs, with ``-D layout=`` on a folder
holding r19's database and the patched stream) judged it::

    FAIL  drc          3 of 4 items passed, 3532 s
            fail pending/*: nothing fails under the pending row pimc:drc: remove the row

Every rule passed, npc.1, npc.2, licon.4 and licon.6 among them. The
pending row was removed before r20's sign-off.

A1
--

A1's ECO stage ran commit dea811e's scripts on r20's final database,
beside A0's sign-off. Its connection step (43 s) took the gates that the
trials on r19's database had taken:

* change (a), 19 gates: the select ``spare_187_5`` (a ``mux2i``, 71.7 um
  from the ``res_cancelled`` register), the mask ``spare_187_1`` 12.2 um
  from the select, the turn's inverter ``spare_187_4`` 4.3 um from it, and
  the ``o21ai`` ``spare_187_7``, inputs tied, 16.8 um from the mask, which
  feeds the register; then the repeaters and the turn's gates as in r19;
* change (b), 30 gates. Of the bit nets, ``res_i1[3]`` (a span of 167 um
  and a branch of 51 um on a size-1 register, 218 um) reaches its ``nor4``
  through two inverters. The next, ``res_i1[9]`` (213 um), was left as it
  is, because no gates were left. ``res_q0[13]``, which read 0.787 ns in
  r19, now spans 141 um with a branch of 35 um.

The routing step routed 139 nets at 3 threads, and stopped in its third
round::

    [flow] detailed route done after 5386 s
    [flow] 9 markers, 9 places on changed nets, 6 held nets beside them
    [flow] detailed route done after 2493 s
    [flow] 3 markers, 3 places on changed nets, 1 held nets beside them
    [flow] detailed route done after 1941 s
    [flow] 1 markers, 1 places on changed nets, 0 held nets beside them
    [flow] ERROR marker left on net:clknet_4_3__leaf_u_mac.out_clk net:spare_451_low at 1500680 137330 1500820 137460
    [flow] ERROR 1 markers left after routing round 3 of 6

Change (b) took two gates of spare group 451 (the ``nor4``
``spare_451_3`` and the inverter ``spare_451_6``), so the pruning step
found the group's tie net ``spare_451_low`` still crossing a departed pin
and routed it again whole. Its pin on the idle ``mux2i`` ``spare_451_7``
lies beside a met1 wire of the clock leaf
``clknet_4_3__leaf_u_mac.out_clk``, which the routing step holds in every
round, and the marker stood there in all three rounds. A round that frees
no held net and meets no new place stops the stage, so A1 was not built,
and neither A1's sign-off nor its own checks ran. The ECO stage now never
takes a gate of group 451 (``a1_avoided_spares`` in
``flow/pimc/a1.tcl``), as it never takes ``spare_437_3`` for the same
reason since r14. Its connection step then takes other ``nor4`` for
``res_i1`` and ``res_q1``, with the same 30 and 19 gates and the same two
nets over 200 um (``res_i1[3]`` at 218 um, repeated, and ``res_i1[9]`` at
213 um).

Trial r20a1b
------------

Trial r20a1b ran the ECO stage with that mend (``make a1
A1_BUILD=build/a1b``) on r20's final database after the make had ended,
first at 3 threads, stopped after a few minutes, and then at the 6
threads that commit d486553 gives the stage. Its connection step took
19 and 30 gates, none of group 451. Its routing step, at 6 threads, with
CI's second run (a clean clone of d486553, passed in 19 min 41 s) beside
it for its first 20 minutes::

    [flow] detailed route done after 2867 s
    [flow] 8 markers, 8 places on changed nets, 6 held nets beside them
    [flow] detailed route done after 1268 s
    [flow] 2 markers, 2 places on changed nets, 1 held nets beside them

The marker at ``spare_451_7`` is gone; the other eight stand where
r20a1's first round left markers, beside held nets that the next round
frees. The two of the second round stand at (1410.98, 1220.36), where
r20a1's second round met a new place that its third round cleared. The
trial was stopped in its third round, so it built no A1 database, and no
sign-off judged it.

The routing step of r20a1 took 5,386 s for its first round, against
3,782 s in r19: A0's sign-off at 8 jobs and, for 16 minutes, CI ran
beside it.

Not run or not checked
----------------------

* A1 was not built in r20, so neither its sign-off nor its own checks
  (spare count, layer comparison, floorplan check, scan shift, four-state
  run and clock report) ran. The slew mends of changes (a) and (b) are
  judged by no sign-off yet.
* No release run and no hand-off views of r20's databases. This run was
  made in the working checkout on r19's early stages, not in a clean
  clone.
