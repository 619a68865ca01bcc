r17: release 1.1, one make signoff from a clean checkout of 35642bd
===================================================================

Run r17 is a fresh clone of commit 35642bd, built by ``make signoff
SIGNOFF_FLAGS=--record`` with no step by hand and no database from
elsewhere, at the stages' 12 threads and the A1 routing step's 3. It
started at 20:58 UTC. Until 22:55 two A1 trials on r16's database (r16h and
r16i, below) ran beside A0's flow at a lower priority, with up to 9 GB each.
From 22:55 to 01:12 nothing else ran on the machine. From 01:12 the
routing trial r17b (below) ran beside A1's sign-off and checks, with its
out-of-memory score raised so that the kernel would stop it first. A0's flow reached GDS at
22:55 with A1's synthesis beside it, and A0's sign-off ran from 22:55 to
23:38 beside A1's ECO stage, which wrote the A1 database at 00:56. A1's
sign-off then ran beside A0's own checks, and the make ended at 01:57 with
status 2, after 4 h 58 min. A0 is signed off. A1 failed one antenna ratio
at sign-off and two of the project's own checks on its database, so
release 1.1 was not made from this run.

A0
--

Every A0 stage has the inputs of run r16 (release 1.0's stages and the
landing stage), and the final DEF and netlist are byte-identical to r16's.
The layout picture, rendered again from r17's GDS (``flow/lib/picture.py``,
met2 to met4), was byte-identical to the ``runs/pimc_route.png`` of that time, because the
landings add met1 alone.

=================  ========  ======================================================
stage              time      result
=================  ========  ======================================================
synthesis          162 s     149,749 cells, 144,408 without buffers and ties
placement          192 s     50.9% after repair
clock tree         288 s     52.4%
global route       763 s     52.9%, no overflow
detailed route     3,335 s   no marker
routed repair      1,475 s   3 slew and 1 capacitance violations left on the
                             flow's extraction, none on sign-off's
antenna            454 s     none left
landing            56 s      2,797 of 3,011 spare gate outputs landed, 2,308 of
                             them with room for a via to met2, 214 open and
                             marked
finishing          116 s     1,303,521 um2, 53.0%
A0 sign-off        43 min    29 checks pass, DRC last (2,568 s)
=================  ========  ======================================================

A0's verdict::

    PASS  drc          3 of 3 items passed, 2568 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pimc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``--record`` left ``runs/signoff.csv`` unchanged for A0. The project's own
checks on A0's final database passed, and each bad twin failed:

===================  ============================================================
check                result
===================  ============================================================
check_floorplan      all checks pass, among them ``spare landings: 2797 gate
                     outputs landed, 214 open and marked without a legal
                     landing, 0 faults``; the bad floorplan fails
scan shift           PASS, 12,724 flops in 16 chains (126 s)
four-state           PASS, no control output unknown after reset (31 s)
clock report         PASS at ss, tt and ff; ``clk`` insertion mean 7.057 ns at ss
===================  ============================================================

A1
--

A1's ECO stage ran the committed scripts alone. The connection step took
the same spares as in r16 and release 1.0, 28 for change (b) and 13 for
change (a). The pruning step dropped 41 landing nets, pruned 7 nets and
left 17 to route again, and the routing step ran three rounds::

    [flow] 8 markers, 8 places on changed nets, 6 held nets beside them
    [flow] 1 markers, 1 places on changed nets, 1 held nets beside them
    [flow] 0 markers, 0 places on changed nets, 0 held nets beside them
    splice: wrote build/a1/a1_final.def with 133 of 168464 nets routed again

The rounds took 3,969, 1,525 and 1,360 s of detailed routing. A ``make
a1`` of the same commit on r16's database (trial r16h), run beside r17's
A0 flow, gave the same three rounds and a final DEF and netlist
byte-identical to r17's. Trial r16f had reached 0 markers in the same
rounds only with its third round repeated by hand.

Among the nets that the second and third rounds freed is
``net232_leaf_658_net``, a clock leaf net of the ``clk`` tree. The routing
step keeps nets typed as clock held, but the tree's leaf nets carry no
clock type, so that leaf was routed again in A1. Sign-off's clock checks
judge the result below.

A1 sign-off
-----------

A1's sign-off (``make signoff-run-a1``, 6 jobs) ran from 00:57 to 01:45::

    FAIL  antenna      0 of 1 items passed, 298 s
            fail nets: 1 nets break an antenna rule: u_mac.res_i0[10] on met3 at output371/A
            (ratio 462.51, at most 400.00)
    PASS  frozen       11 of 11 items passed, 601 s
    PASS  drc          3 of 3 items passed, 3049 s
    SIGNOFF FAIL pimc_a1 (not signed off): 29 passed; failed: antenna; not applicable: rebuilt, levels, faults, record

The frozen check passed with li1 and mcon in its frozen layers and no
except, so A1 changes no li1 shape and no mcon. Release 1.0's A1 had 116
li1 changes. Every other check passed:

=====================  ==============================  ==============================
item                   A1 in r15 (release 1.0)         A1 in r17
=====================  ==============================  ==============================
setup, func ss         +0.298 ns                       +0.297 ns
worst residual output  +3.197 ns at ss                 +3.259 ns at ss
                       (``res_q0[8]`` to               (same path)
                       ``res_q0[0]``)
hold, ff               +0.010 ns                       +0.009 ns (0.008818)
port skew, ``clk`` ss  0.498 ns                        0.498 ns
clock pin slew, tt     119.53 ps                       119.53 ps
frozen                 9 of 10, li1 116 changes        11 of 11, li1 and mcon 0
antenna                pass                            1 net over (462.51 on met3)
DRC, LVS, routing      pass                            pass
power, IR drop         182.38 mW, 0.45%                182.38 mW, 0.45%
spare gates            13 and 28                       13 and 28
=====================  ==============================  ==============================

The net ``u_mac.res_i0[10]`` gains an input of change (b)'s ``nor4``
(``spare_451_3/D``) and loses no pin, so the pruning step kept it for the
routing step, which routed it again whole. A0 drew it on met2 and met1
alone, from ``output371`` up to the register and across to it. The routing
step replaces every pin by its A0 mcon pad, so the router sees no gate and
does not weigh antenna ratios, and the new route leaves ``output371`` on
met3 for 29 um and 41 um before a met4 jump::

    NEW met3 ( 1494310 26180 ) ( 1523290 * )
    NEW met3 ( 1530650 36380 ) ( 1571820 * )
    NEW met4 ( 1571820 36380 ) ( * 75820 )

A1 can add no diode. The flow's own check in the finishing step
(``reports/a1_antenna.rpt``) reported the same net, but the step does not
stop on it.

The project's A1 checks in the same make gave:

===================  ============================================================
check                result
===================  ============================================================
spare count          PASS, 13 gates for change (a), 28 for change (b); the bad
                     case fails
layer comparison     PASS, differences only on met1 to met4 and via to via3; the
                     bad case fails
check_floorplan      FAIL: utilization (``no synthesized cell area recorded at
                     the floorplan``), spare cells (3,011 without dont_touch)
                     and spare landings (214 open outputs without their mark)
scan shift           PASS, 12,724 flops in 16 chains (116 s)
four-state           PASS (25 s)
clock report         not run: ``expected one lef view of
                     sky130_sram_2kbyte_1rw1r_32x512_8 in build/a1/views,
                     found 0``
===================  ============================================================

The floorplan check read A1's database, which the finishing step builds
from the spliced DEF, and a DEF holds neither dont_touch nor the
database's properties. The finishing step now copies the dont_touch flags,
the ``spare_landing`` marks and the synthesized cell area from A0's
database. The clock report took its views from A1's build folder, because
the recipe set ``FLOW_BUILD=build/a1`` alone, and the recipe now names A0's
views. Run by hand on r17's A1 database after the make with that setting,
the clock report passed at all three corners (``clk`` insertion mean
7.059 ns at ss).

Release runs
------------

``signoff run signoff/pimc.toml --release -j 8 --out
build/signoff/pimc_release`` ran on r17's A0 from 02:12 to 02:56, after the
make, with nothing beside it but CI's run of a clean clone for its first
11 minutes. It peaked at 31.6 GB of its processes and 32.2 GB in use::

    PASS  drc          3 of 3 items passed, 2615 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pimc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared every figure with ``runs/signoff.csv`` and found
them equal. No A1 release run was made, because A1's sign-off fails and
would fail at the release bars as well.

Memory and wall time
--------------------

``scripts/memory_peak.sh`` sampled each sign-off and the whole make
(``build/signoff/memory.log``; summed resident memory of the process tree,
which counts shared pages more than once)::

    memory: A0 sign-off peak 30.7 GB of its processes, 40.0 GB in use on the machine, wall 0:43:01, status 0
    memory: A1 sign-off peak 32.7 GB of its processes, 37.2 GB in use on the machine, wall 0:51:05, status 1
    memory: make signoff peak 40.0 GB of its processes, 40.4 GB in use on the machine, wall 4:58:08, status 2

With the two sign-offs one after the other, the machine stayed below
41 GB of its 47 GB, and no process was killed. The whole make's 40.4 GB
came while A0's sign-off ran beside A1's ECO stage, with nothing else on
the machine. Status 2 is make's own for a failed recipe line, here
A1's sign-off and the two A1 checks.

Change (b) alone
----------------

Trial r16i built change (b) alone (``A1_CHANGES=b``) with the scripts of
35642bd on r16's database, which equals r17's. It took the same 28 spare
gates, routed in two rounds (2 and 0 markers), and passed its spare count
and layer comparison, and sign-off's equivalence and frozen checks
(``signoff run signoff/pimc_a1.toml --only equiv,frozen``)::

    spares: change (b) uses 28 spare gates of 30 (4 a21oi_1, 4 and4_1, 4 inv_1, 16 nor4_1) ok
    layers: PASS differences only on met1 met2 met3 met4 via via2 via3
    PASS  equiv        6 of 6 items passed, 87 s
    PASS  frozen       11 of 11 items passed, 166 s

The flow's own timing report puts the worst setup slack through change
(b)'s gates at +4.115 ns at ss, as in the build of both changes. No full
sign-off of the (b)-alone build was run.

Hand-off views
--------------

Not rebuilt from r17. ``make handoff`` and ``make handoff-a1`` wait for
the release build.

Routing only the new branch
---------------------------

The routing step now keeps the A0 wiring of every changed net that the
pruning step did not send back whole and no marker has freed. The wiring's
metal shapes, on met1 to met4, stand in the routing session as one pin of
the net, together with the pads of its old pins, and the router connects
only each new pin's pad to it. The splice adds the new branch to the A0
wiring. Trial r17b tried this on ``u_mac.res_i0[10]`` alone, on r17's A1
with that net's A0 wiring put back: the router connected
``spare_451_3/D`` to A0's pad at the register in 157 s with no marker, and
the finishing step's antenna check found no violation::

    [flow] 1 nets keep their A0 wiring and are routed only to their new pins
    [flow] 0 markers, 0 places on changed nets, 0 held nets beside them
    [INFO ANT-0002] Found 0 net violations.

The floorplan check, with the marks copied, passed on that database. In a
whole ``make a1`` on r16's database, 68 of the 126 changed nets kept their
wiring so and 530 pads stood for the router, against 735 before. That run
was stopped in its first round after 20 of the router's 64 passes, with 9
markers, to make room for other work, so it shows nothing about the
change's result.

What was not run
----------------

* A1's sign-off, the floorplan check and the clock report on an A1 built
  with the committed routing and finishing steps.
* A1's release run, and the hand-off views of either revision from r17's
  databases.
* A full sign-off of the (b)-alone build.
