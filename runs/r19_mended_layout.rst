r19: A0 and A1 laid out again from the mended RTL and flow
==========================================================

Run r19 built commit dfd98c9 in the working checkout, from synthesis to
GDS and both sign-offs, at the stages' 12 threads and the A1 routing
step's 3. ``make gds`` ran first (2 h 36 min). ``make signoff
SIGNOFF_FLAGS=--record`` then found every A0 stage up to date and ran
A1's synthesis, A0's sign-off beside A1's ECO stage, and A1's sign-off
and both revisions' own checks. Nothing but the trial r19f (below) and,
for its first 18 minutes, CI's run of a clean clone ran beside it.

The four mends
--------------

Each mend has a test that failed before it and passes after it. The
runs were made on copies of the tree with the old files put back.

=====================================  ==============================  ==============================
test                                   before the mend                 after
=====================================  ==============================  ==============================
``resets`` run, ``axi_reset`` case     BENCH FAIL, 364 residual        BENCH PASS, 2,332 residuals
(A0 RTL)                               mismatches from cycle 4525      and 15 reads as the model
``gainstep`` rate trials (A1 RTL)      UPDATES1 and UPDATES0 stay      565,598 updates/s on the
                                       (0 updates/s)                   unflagged branch
``gainstep`` rate trials (A0 RTL)      316,262 and 314,950 updates/s   the same
``floorplan_halo_bad``                 passes keep-out met1 to met3    fails keep-out met1, met2,
                                       and wires                       met3 and wires
``ci_check_bad`` (two cases)           both pass the endpoint item     both fail it
=====================================  ==============================  ==============================

The corrected endpoint item found six unclocked register pins on the
placed design, the ``clk1`` pins of the SRAMs' unused read ports, which
the wrapper ties low. The item now leaves out clock pins held by a tie
cell and reports them (``6 unclocked register pins (6 of them tied
off)``).

A0
--

=================  ========  ======================================================
stage              time      result
=================  ========  ======================================================
synthesis          201 s     149,911 cells (sign-off's size check: 144,588 without
                             buffers and ties)
placement          236 s     50.9% after repair; functional setup +0.189 ns
clock tree         368 s     52.4%; functional setup -0.144 ns
global route       1,022 s   52.9%, no overflow; functional setup -0.266 ns
detailed route     4,040 s   no marker
routed repair      2,034 s   2 slew violations left on the flow's extraction
antenna            1,035 s   two rounds, none left
landing            67 s      2,831 of 3,044 spare gate outputs landed, 2,280 of
                             them with room for a via to met2, 213 open and
                             marked
finishing          179 s     1,302,977 um2, 53.0%
A0 sign-off        67 min    27 checks pass, DRC and electrical fail
=================  ========  ======================================================

The keep-out's obstructions now cover 170 x 170 um, and global routing
found no overflow around them. A0's sign-off::

    FAIL  electrical   17 of 19 items passed, 1451 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst _200401_/Y 0.7509 ns (at most 0.75), _200402_/B 0.7509 ns (at most 0.75)
    FAIL  drc          3 of 4 items passed, 3982 s
            fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1459.20, 1149.46) in pimc
    SIGNOFF FAIL pimc (not signed off): 27 passed; failed: drc, electrical; not applicable: frozen, rebuilt, levels, faults, record

=====================  ==============================  ==============================
item                   r15 (release 1.0)               r19
=====================  ==============================  ==============================
setup, func ss         +0.297 ns                       +0.363 ns (clock gate enable
                                                       of ``u_kalman.g_port[1]``)
hold, ff               +0.009 ns                       +0.041 ns (``rx_gain_step0``
                                                       to ``u_mac.in_gain[0]``)
port skew, ``clk`` ss  0.498 ns                        0.363 ns
clock pin slew, tt     119.53 ps                       125.59 ps
IR drop                0.45%                           0.45% (8.04 mV)
power                  182.55 mW                       182.05 mW
slew, ss               pass                            0.7509 ns on one net
DRC                    pass                            one npc.2 marker
=====================  ==============================  ==============================

The slew miss is net ``_120936_``, from the ``o21ai_0`` ``_200401_`` to
an input of the ``xor2_2`` ``_200402_`` 20 um away. The routed repair
stage's last extraction showed it (``extracted, after repair: 2 slew and
0 capacitance violations``), after the repair on the extracted wires had
left none: the detailed route of the changed nets came out longer than
their global routes. The stage now repairs again on its last extraction
and routes the changed nets once more, up to two rounds, while a slew or
capacitance violation is left (``eco_final_rounds``). Trial r19f ran that
stage on r19's detailed route.

The npc.2 marker lies between the ``o21ai_0`` ``_223581_`` and the
``and2_0`` ``_223621_``, which abut in row 414. The marker's edges are
x = 1459.12 (the end of the ``o21ai_0``'s NPC at the shared cell edge,
from 1.345 to 1.705 um above the row) and x = 1459.28: the ``and2_0``'s
NPC steps 0.16 um in from its left edge above 1.345 um, so the two cells
leave a notch of 0.16 um, under the 0.27 um rule. No stage of the flow
keeps such pairs apart, and r14 to r17 had none by chance. This miss is
open.

A1
--

A1's ECO stage ran the committed scripts on r19's final database. Change
(b) took 28 spare gates beside the residual registers, as before. Change
(a) took 19: the select, mask and inverter at the ``res_cancelled``
register, four and six inverters that repeat the two branches' flags from
the RX side, and for the turn an inverter beside the select, two repeaters
and a ``nand2``, an inverter and a ``mux2i`` at ``u_kalman.turn``. The
routing step routed 144 nets in two rounds::

    [flow] 6 markers, 6 places on changed nets, 5 held nets beside them
    [flow] 0 markers, 0 places on changed nets, 0 held nets beside them
    antenna pass: no net breaks an antenna ratio, nothing to route again

The rounds took 3,782 and 1,419 s of detailed routing. The finishing step
timed change (a)'s gates at +6.269 ns and change (b)'s at +4.461 ns at ss
on the flow's estimates.

A1's sign-off (``make signoff-run-a1``, 6 jobs) took 1 h 21 min::

    FAIL  electrical   17 of 19 items passed, 1033 s
            fail slew/func/ss_100C_1v60: 9 pins over; worst spare_186_1/B 0.8974 ns (at most 0.75), spare_187_4/A 0.8974 ns (at most 0.75)
    PASS  frozen       11 of 11 items passed, 945 s
    FAIL  drc          3 of 4 items passed, 4836 s
            fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1459.20, 1149.46) in pimc
    SIGNOFF FAIL pimc_a1 (not signed off): 28 passed; failed: drc, electrical; not applicable: rebuilt, levels, faults, record

=====================  ==============================  ==============================
item                   A1 in r17                       A1 in r19
=====================  ==============================  ==============================
setup, func ss         +0.297 ns                       +0.360 ns
worst residual output  +3.259 ns at ss                 +3.368 ns at ss
                                                       (``res_q1[5]`` to ``res_q1[0]``)
hold, ff               +0.009 ns                       +0.042 ns
equivalence            6 of 6                          6 of 6, with the turn of change (a)
bench                  16 of 16                        16 of 16, with the rate trials
frozen                 11 of 11, li1 and mcon 0        11 of 11, li1 and mcon 0
antenna                1 net over (462.51 on met3)     pass
slew, ss               pass                            3 nets over (0.897, 0.787 and
                                                       0.7509 ns)
DRC                    pass                            the npc.2 marker of A0
power                  182.38 mW                       182.04 mW
spare gates            13 and 28                       19 and 28
=====================  ==============================  ==============================

The 9 pins over the slew limit lie on three nets:

* the flag net of change (a), from the size-1 ``mux2i`` ``spare_187_5``
  to the mask ``spare_186_1`` and the turn's inverter ``spare_187_4``, at
  0.897 ns. The select was taken 71.7 um from the ``res_cancelled``
  register, because the nearer ``mux2i`` has no landing in r19's A0, and
  the mask was taken at the register, about 100 um from the select;
* the output of ``u_mac.res_q0[13]``, which drives its output buffer, a
  scan input and, in A1, an input of the ``nor4`` ``spare_443_3``. The net
  is routed again whole and reached 0.787 ns;
* the A0 net ``_120936_`` at 0.7509 ns.

The ECO stage now takes the mask and the turn's inverter beside the
select (commits 51f414b and the one after it). Its connection step alone
on r19's A0 database then puts the mask 12.2 um and the turn's inverter
102.3 um from the select, so the flag net is still long, and that miss is
not mended. The ``res_q0[13]`` net has no mend yet.

On r19's A1 database the make's floorplan check passed, the scan shift
passed (12,733 flops in 16 chains, 167 s) and the four-state run passed
(29 s), and the clock report passed at all three corners. The make
ended with status 2, for the failed sign-offs and A1's spare count and
layer comparison.
A0's own checks passed on its final database: the floorplan check (among
its items ``keep-out wires: 168264 routed signal nets and 266548 supply
shapes checked, 0 on met1 to met3 over the monitor and its halo``), the
scan shift (218 s), the four-state run (36 s) and the clock report at all
three corners (``clk`` insertion mean 6.745 ns at ss), and each bad case
failed. A1's spare count and layer comparison did not run. Commit 51f414b changed ``flow/lib/a1_eco.tcl``
while the make ran, so the recipe of those two checks began to rebuild
A1, and that version of the script stopped when it found no idle
inverter for the turn within 100 um of the site, because the repeaters
had taken them. The script now takes that inverter ahead of the
repeaters.

Memory and wall time
--------------------

``scripts/memory_peak.sh`` in the make (``build/signoff/memory.log``)::

    memory: A0 sign-off peak 31.8 GB of its processes, 41.7 GB in use on the machine, wall 1:06:38, status 1
    memory: A1 sign-off peak 34.0 GB of its processes, 45.0 GB in use on the machine, wall 1:21:00, status 1

Both peaks include trial r19f, which ran beside them with up to 15 GB and
its out-of-memory score raised, so that the kernel would stop it first.
No process was killed. 45.0 GB of the machine's 47 GB is too close: a
release run must have nothing beside it.

Trial r19f
----------

Trial r19f ran the routed repair stage of commit 51f414b's first version
on a copy of r19's detailed route, at 8 threads. With the resizer in its
final round it stopped on a net without a global route::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'wire462/X' and net 'net348' at grid (1231650, 872850): found route to 1 pins, expected 2

The committed round sizes drivers up itself. Run on the stage's saved
database, it gave::

    [flow] final round 1: _200401_ from sky130_fd_sc_hd__o21ai_0 to sky130_fd_sc_hd__o21ai_1
    [flow] final round 1: 4 nets to route again
    [flow] extracted, after final round 1: 0 slew and 0 capacitance violations

Sign-off has not judged the result, and the antenna, landing and
finishing stages have not run after it.

Not run or not checked
----------------------

* No release run, and no hand-off views of r19's databases.
* The spare count and layer comparison on r19's A1.
* A sign-off of any database with the final round of the routed repair
  stage.
* This run was made in the working checkout, not in a clean clone.
