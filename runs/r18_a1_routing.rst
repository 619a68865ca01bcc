r18: A1 routing trials after r17
================================

After run r17, whose A1 failed one antenna ratio, the routing step kept the
A0 wiring of every changed net that only gains pins and routed only its
new branches (commit c7d94c6). Run r18 and trials r18a to r18d tried that
step in whole builds of A1 and led to the two-pass routing of commit
e7e61a8. Every trial ran at the A1 routing step's 3 threads on the A0
database of runs r16 and r17, which are byte-identical.

Run r18: the release build that was stopped
-------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of
cae355b at 03:12 UTC. It was stopped at 05:10, in A0's antenna stage,
because trial r18a had shown that A1's routing step of that commit fails
(below), and the same inputs give the same result. Up to the routed repair
stage, every A0 database it wrote (``4_cts.odb``, ``5_1_grt.odb``,
``5_2_route.odb``, ``5_3_eco.odb``) is byte-identical to r17's.

Trial r18a: a net that gains and loses pins
-------------------------------------------

``make a1`` of cae355b routed in three rounds (8, 1 and 0 markers, the
first round 3,954 s) and then stopped on the routing step's own check::

    [flow] 0 markers, 0 places on changed nets, 0 held nets beside them
    [flow] ERROR changed net a1_a_cancelled_masked has no wiring after routing

``net8997``, the output of ``hold9111``, fed the D pin of
``u_mac.res_cancelled$_DFF_P_`` in A0. Change (a) moves that pin to
``a1_a_cancelled_masked`` and gives ``net8997`` an input of a spare nand2.
The connection step lists departed pins only of nets that gain none, so
the pruning step left ``net8997``'s wiring whole, with its mcon on the D
pin. The routing step took ``net8997`` for a net that only gains pins and
kept that wiring, so the mcon stood as part of it and no pad of
``a1_a_cancelled_masked`` was made there: that net kept one pad and got no
route. Spliced, the old wiring would have shorted the two nets. Commit
a722b6e routes whole every net whose wiring holds an mcon on none of its
pins: ``net8997`` and bit 0 of each residual output, 5 nets.

Trial r18b: routing only branches, signed off
---------------------------------------------

``make a1`` of a722b6e routed in three rounds (8, 1 and 0 markers; 4,138,
1,189 and 1,038 s of detailed routing) and wrote A1 at 06:58 after
1 h 50 min. 63 nets kept their A0 wiring and were routed only to their new
pins, and 70 were routed whole. The finishing step's antenna check found
no violation. ``make signoff-a1-checks SIGNOFF_JOBS=6`` then ran A1's
sign-off alone on the machine (06:58 to 07:49, peak 31.6 GB of its
processes, 32.2 GB in use)::

    FAIL  antenna      1 of 2 items passed, 185 s
            fail pending/*: nothing fails under the pending row pimc_a1:antenna: remove the row
    FAIL  electrical   17 of 19 items passed, 450 s
            fail slew/func/ss_100C_1v60: 8 pins over; worst spare_447_2/D 0.9537 ns (at most 0.75), output383/A 0.9534 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 8 pins over; worst spare_447_2/D 0.9537 ns (at most 0.75), output383/A 0.9534 ns (at most 0.75)
    PASS  frozen       11 of 11 items passed, 530 s
    PASS  drc          3 of 3 items passed, 3029 s
    SIGNOFF FAIL pimc_a1 (not signed off): 29 passed; failed: antenna, electrical; not applicable: rebuilt, levels, faults

Every antenna ratio passed, so the only antenna item that failed is the
pending row of r17's miss, which no longer fails. The slew limit failed on
two register outputs, each driving an output buffer, a scan input and a
new spare input:

=======================  ========  ===============  ==============  ========
net                      slew, ss  wire in r17      wire in r18b    branch
=======================  ========  ===============  ==============  ========
``u_mac.res_i0[7]``      0.953 ns  200.6 um         311.5 um        177 um
``u_mac.res_q0[5]``      0.803 ns  218.5 um         283.0 um        123 um
=======================  ========  ===============  ==============  ========

Over the 133 routed nets, r18b drew 18,441 um of wire against r17's
17,330 um (6% more; ``6_final.def`` of both, summed along each route).
Setup at ss was +0.295 ns and hold at ff +0.009 ns (0.009138), and power
182.38 mW.

The project's A1 checks on r18b's database, run by the same ``make
signoff-a1-checks`` after its sign-off, passed:

===================  ============================================================
check                result
===================  ============================================================
check_floorplan      all checks pass, with the marks that the finishing step
                     copies from A0 (``spare landings: 2797 gate outputs
                     landed, 214 open and marked``; utilization 46.0%)
scan shift           PASS, 12,724 flops in 16 chains (120 s)
four-state           PASS, no control output unknown after reset (25 s)
clock report         PASS at ss, tt and ff; ``clk`` insertion mean 7.059 ns
                     at ss
spare count          PASS, 13 gates for change (a), 28 for change (b)
layer comparison     PASS, differences only on met1 (783 polygons), via (786),
                     met2, via2, met3, via3 and met4
===================  ============================================================

The spare count and layer comparison ran as scripts on the database
directly (``scripts/a1_spare_count.py``, ``scripts/a1_layer_compare.py``),
because ``make a1-check``, which the recipe runs, found the A1 scripts of
the checkout changed by then and began to build A1 again; that build was
stopped in its first routing round, before it wrote the A1 database.

Two causes add up. The global router places a pin of many shapes in the
one tile where most shapes of its top layer lie: for ``u_mac.res_i0[7]``
that tile lay at the register, and the branch ran 177 um from there to
``spare_447_2/D``. And a branch starts at the A0 wiring, which may pass
far from the new pin, where a route of the whole net would pass near it:
``spare_451_2/A`` lies 83 um from the nearest point of
``u_mac.res_q0[5]``'s wiring.

Trial r18c: change (b) alone
----------------------------

``make a1 A1_CHANGES=b`` of a722b6e routed in two rounds (2 and 0
markers), with no antenna violation in the finishing step, and passed its
spare count (28 gates), layer comparison, and sign-off's equivalence and
frozen checks (``signoff run signoff/pimc_a1.toml --only equiv,frozen``)::

    spares: change (b) uses 28 spare gates of 30 (4 a21oi_1, 4 and4_1, 4 inv_1, 16 nor4_1) ok
    layers: PASS differences only on met1 met2 met3 met4 via via2 via3
    PASS  equiv        6 of 6 items passed, 104 s
    PASS  frozen       11 of 11 items passed, 181 s

The layer comparison counted differences on met1 (477 polygons), via
(457), met2 (281), via2 (97), met3 (56), via3 (8) and met4 (4), and none
on any other of the 55 layers. The flow's timing report puts the worst
setup slack through change (b)'s gates at +4.115 ns at ss.

Trial r18d: the antenna pass on r17's A1
----------------------------------------

Commit e7e61a8 routes every changed net whole first, as r17 did, and then
gives each net that the finishing step's antenna check names its A0
wiring back and routes only its branches, with the global router given
the wiring shape nearest each new pad. On two nets of r18b's A1 alone, the
nearest shape shortened ``u_mac.res_i0[7]``'s branch from 177 to 74 um;
``u_mac.res_q0[5]``'s stayed at 130 um, because the detailed router
reached the wiring at an access point near an A0 via. The pass then ran by
hand, step by step as the make rule runs it, on r17's A1 (``reports/a1_antenna.rpt``
naming ``u_mac.res_i0[10]``)::

    antenna pass: 1 nets get their A0 wiring back and are routed only to their 1 new pins: u_mac.res_i0\[10\]
    [flow] 0 markers, 0 places on changed nets, 0 held nets beside them
    splice: wrote .../a1_final.def with 1 of 168464 nets routed again
    [INFO ANT-0002] Found 0 net violations.

The net measures 201.7 um, against 198.2 um routed whole in r17 and
151.8 um in A0. Its route took 178 s.

The make rule's own commands of the pass (``make -n a1`` with
``A1_BUILD`` set to a folder holding copies of r17's spliced DEF, pruned
DEF, kept vias, routed nets and antenna report), run with ``bash -e``,
ended with status 0 in 6 min 33 s, left an empty antenna report and gave
a final DEF byte-identical to the one above.

What was not run
----------------

* A whole ``make a1`` of e7e61a8 and A1's sign-off on it. Its first pass is
  the routing of r17 with the pads named differently; whether it repeats
  r17's rounds exactly is not known.
* Sign-off of the (b)-alone build beyond equivalence and the frozen check.
