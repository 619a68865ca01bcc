r16: spare output landings, and A1 at A0's mcons
================================================

In release 1.0, A1's sign-off ended open on the frozen check's li1 count:
every spare gate output was open in A0, so A1 had to drop a new mcon on each
spare that it used, and an mcon via has li1 as its bottom layer. Run r16
moves those mcons into A0. A new stage lands every open spare gate output on
an mcon and a met1 pad, and A1's ECO stage then connects each spare at the
mcons that A0 already has and changes no mcon at all.

r16 is a development run. It started from a copy of r15's build (release
1.0, commit f8cb27a), whose stages up to the antenna stage are unchanged, ran
the new landing and finishing stages, A0's sign-off and checks, and then
A1's ECO stage and sign-off on that database, at the commits of this
session. The release run from a clean checkout is still to come.

Landing stage
-------------

The stage (``flow/lib/landing.py``) found 3,011 open spare gate outputs. The
first version took 36 s and left 227 of them open. A0's sign-off then
failed one routing rule on a landing::

    FAIL  routing      5 of 6 items passed, 1621 s
            fail rules/Metal_Spacing/met1: 1 in .../routing/violations.txt:
            spare_197_4_Y_landing and spare_197_low at 1522.008 265.202 um

The pad of ``spare_197_4/Y`` stood 0.115 um below a met1 patch of the tie
net, ``RECT ( 0 -70 355 70 )`` at (1521.68, 265.33). The stage had read the
routed wires with OpenROAD's path iterator, which skips patches, so none of
the 14,798 patches of the design (8,582 on met1) was an obstacle. The stage
now reads them from the wire's raw data (``flow/lib/wires.py``), and the
count matches the DEF's ``RECT`` count exactly. A1's routing step holds the
patches of its held nets the same way, which it had not done in release 1.0.
The first version also wrote each patch after the via on the same path
(``L1M1_PR RECT``), which A1's pruning step could not read, so the patch now
has a path of its own on met1.

The final stage tries points with room for an ``M1M2_PR`` via on the pad
first, so that a respin can reach the pad from met2, and otherwise any legal
point::

    [flow] 3011 open spare gate outputs
    [flow] 2797 spare outputs landed, 2308 of them with room for a via to met2,
           214 without a legal landing (listed in build/pimc/reports/5_5_landing_open.txt)
    [flow] landing stage took 62 s

The 214 open outputs lie under met1 wires of A0 that cross the pin, for
example ``_092970_`` and ``_058010_`` across both li1 rectangles of
``spare_94_3/Y``. By master they are 58 ``mux2i_1``, 43 ``a21oi_1``, 35
``o21ai_1``, 23 ``inv_1``, 20 ``nand2_1``, 16 ``nor2_1``, 13 ``nor4_1`` and
6 ``and4_1``. Each carries the property ``spare_landing`` with its reason,
and A1 never takes it. Every group keeps landed gates.

A0 before and after
-------------------

The landings add only metal inside spare cells, on nets that drive nothing.
A0's sign-off on the landed database (``make signoff-run-a0``, 8 jobs) gave
SIGNOFF PASS with 30 checks, the record check against ``runs/signoff.csv``
among them, and every figure of r15:

============================  ====================  ====================
item                          r15 (release 1.0)     r16
============================  ====================  ====================
setup, func ss                +0.297 ns             +0.297 ns
hold, ff                      +0.009 ns             +0.009 ns
port skew of ``clk`` at ss    0.498 ns              0.498 ns
clock pin slew at tt          119.53 ps             119.53 ps
routing, antennas, DRC, LVS   pass                  pass
power, IR drop                182.55 mW, 0.45%      182.55 mW, 0.45%
spare share, reach            2.42%, 90.1 um        2.42%, 90.1 um
spare outputs landed          none                  2,797 of 3,011
============================  ====================  ====================

The floorplan check passes on the final database, with the new item::

    PASS spare landings: 2797 gate outputs landed, 214 open and marked without
         a legal landing, 0 faults

and fails on the bad floorplan in ``tests/cases/floorplan_bad``, which now
holds one landed spare and one whose landing is removed. The scan shift,
the four-state run and the clock report pass on the database, and their bad
twins fail.

The sign-off process tree peaked at 31.9 GB (summed resident memory, which
counts shared pages more than once), with 38.7 GB in use on the machine
while A1's ECO stage and a testbench run stood beside it. It took 45 min 36 s.

A1 at A0's mcons
----------------

The connection step now takes only spares whose output sits on its landing
net, and the pruning step drops a landing net with its output gone and
hands its mcon to the new net. The routing step replaces every pin of a
changed net by the met1 pads of its A0 mcons (all of them, 735 in the first
round), so the router reaches no li1 and drops no mcon, and it fails if a
pin has none or if the routed wiring holds an mcon of its own. On r16's A0,
change (b) took the same 28 spares as in r15 and change (a) the same 13.

The routing rounds did not end clean as quickly as in release 1.0, where
the router placed its own mcons inside the pins (15, 2 and 0 markers).
A lone pad is a harder target than a pin, and most markers stood at pads
beside held wires or beside pads of other changed nets:

==========  ====================================================  ========================
trial       routing step                                          markers by round
==========  ====================================================  ========================
r16a        pads, on the first landings (patches not yet seen)    56, 16, stopped
r16b        pads                                                  45, 14, 9, stopped
r16c        pads with the A0 met1 on them joined to the pin       global route failed
                                                                  (overlapping pins)
r16d        as r16c, touching pads of a net as one pin            68, stopped
r16e        pads, touching pads of a net as one pin, six rounds   66, 15, 12, 6, 2, stopped
r16f        as r16e, 64 router passes a round                     8, 1, 0 (third by hand)
r16g        as r16e, one pin for each pad                         66, 15, stopped
==========  ====================================================  ========================

In r16c and r16d each pad took the A0 met1 of its own net that lay on it,
so that the router could leave the pin the way A0 did. In r16c the global
router found pins of one net overlapping and could not visit them (``Error:
spare_446_low 15 pin not visited``), and in r16d, with such pins joined,
the first round left more markers than the pads alone, so that idea was
dropped. Trials r16b and r16e read the same pruned design and differ only in the
order in which the pads become pins, which alone moved the first round
from 45 to 66 markers. r16g repeated r16e exactly in its first two rounds,
so joining touching pads changed nothing here, and it was stopped.

r16e stopped after its fifth round, because no marker stood beside a held
net that a further round could free::

    [flow] 2 markers, 2 places on changed nets, 0 held nets beside them
    [flow] ERROR marker left on net:_110118_ at 1623830 841940 1623960 842125
    [flow] ERROR marker left on net:a1_b_res_q0_middle_low net:u_mac.res_q0\[0\]
           at 1613380 104480 1613520 104620
    [flow] ERROR 2 markers left after routing round 5 of 6

Both places had markers in every round of every trial. The first lies
beside the ``a21oi_1`` that change (b) takes for ``res_q0``
(``spare_443_9``), whose three inputs join three different nets from pads
that A0 drew for one tie net. The second is a met1 spacing within
``_110118_``, a net that gains change (a)'s select pin and is therefore
routed again whole. It must then reach its old pin at (1623.57, 841.96) um
through A0's pad, where release 1.0 had dropped a new mcon. Most markers of
the first rounds stood likewise at old pins of nets that were routed again
whole. Routing such nets only to their new pins, with A0's wires of the net
held, and weighing the room around a spare's pads when the connection step
chooses it, are the changes that these markers call for. Neither has been
tried.

r16f gave the router 64 passes a round in place of 20, as the detailed
route stage of A0 has. Its first round took 52 minutes and left 8 markers,
against 66 in r16e, and 7 of them stood beside held nets that the next
round frees::

    [flow] 8 markers, 8 places on changed nets, 7 held nets beside them

Its second round left 1 marker and its third none, but the third session
stopped on its own check::

    [flow] 0 markers, 0 places on changed nets, 0 held nets beside them
    [flow] ERROR changed net spare_448_7_Y_landing has no wiring after routing

A marker of the first rounds had freed the landing net of an idle spare,
which has one pin and nothing to route, so its pad lost its wiring. The
routing step now never frees a net with one pin (commit d21848d), and the
flow takes 64 passes (``a1_route_end_iteration`` in ``flow/pimc/a1.tcl``).
The third round was run again by hand in r16f's folder with that net held,
and the splice, finishing and stream steps after it by hand as ``make a1``
runs them::

    [flow] 0 markers, 0 places on changed nets, 0 held nets beside them
    [flow] wrote build/a1/a1_routed.def, 133 nets routed, 784 of A0's mcons kept
    [flow] change (a): worst setup slack through its gates at ss_100C_1v60 9.099 ns
    [flow] change (b): worst setup slack through its gates at ss_100C_1v60 4.115 ns

On that A1 database, sign-off's frozen check alone (``signoff run
signoff/pimc_a1.toml --only frozen``) passed all 11 items, with li1 and
mcon frozen and no ``except``::

    PASS  frozen       11 of 11 items passed, 165 s

Before, in release 1.0, the same check had counted 116 li1 changes. The
spare count gave 13 gates for change (a) and 28 for change (b), as in
release 1.0, and the layer comparison, with met1 to met4 and via to via3
allowed, passed. Its lines for the lower layers (every other layer shows
no difference)::

    li1.drawing       67/20          0       0.00       0
    mcon.drawing      67/44          0       0.00       0
    met1.drawing      68/20       1104    1000.56       0
    via.drawing       68/44       1330      29.86       0
    met2.drawing      69/20        838    1437.00       0
    via2.drawing      69/44        310      12.36       0
    met3.drawing      70/20        197     946.13       0
    via3.drawing      70/44         77       3.08       0
    met4.drawing      71/20         40     689.23       0
    layers: PASS differences only on met1 met2 met3 met4 via via2 via3

This A1 was not built by one ``make a1`` with the committed scripts. Its
first two rounds freed the landing net that the committed step would have
held, so a fresh run can route differently.

What failed or went unchecked
-----------------------------

* A1's full sign-off, scan shift, four-state run and clock report did not
  run on r16f's A1, and no ``make a1`` of the committed scripts has run.
* The (b)-alone build was not run.
* No ``make signoff`` of a clean checkout was run with the new recipe, so
  its memory peak and wall time are not measured whole.
* The routed repair stage's change of its congestion report was proved on a
  small design only. In r16 that stage did not run, since its database was
  copied from r15.
