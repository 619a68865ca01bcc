r14a1: respin A1 routed around A0's wires
=========================================

On r12's database the A1 stage rerouted its changed nets with a detailed
route of the whole block, and li1 and sign-off's frozen check failed on
new and moved mcons (``runs/r12_a1_eco.rst``). The stage is now four steps
(``make a1``, described in the specification's section Building A1): the
connection step writes the patched DEF, nets that only lose pins keep their
wires less the branch to each departed pin, the changed nets are routed in
a scratch session in which every other net is fixed special wiring, and a
splice puts their routes back into the DEF. These trials ran at 3 threads
on r14's databases, both changes, on cores apart from the r14 run.

Trial 1: routed database, whole changed nets
--------------------------------------------

The first trial took r14's detailed route (``5_2_route.odb``, before the
routed repair) as its start. The connection step chose the same spares as
on r12 (3 gates for change (a), 28 for change (b)) and found 99 nets that
gained a pin and 94 pins that left tie nets. Of the 13 tie nets that only
lost pins, 11 still crossed a departed pin on met1 and were routed again
whole, so 110 nets were routed::

    [flow] held 165293 nets as 2370167 special shapes after 21 s
    [flow] detailed route done after 1740 s

The router kept 7 markers to the end, 5 of them between a changed net and
a held one that it could not move (for example ``u_mac.res_q1[7]`` beside
``u_mac.hold_i1[12]``, and ``spare_443_low`` beside a clock leaf). The
antenna check found the same 7 nets that r14's detailed route itself
leaves for the routed repair, so A1 added none. The layer comparison
against A0 streamed from the same database::

    li1.drawing       67/20         58       0.07       0
    mcon.drawing      67/44        416       9.41       0
    layers: FAIL li1.drawing 67/20 differs

Every one of the 58 li1 differences is a pad of an A0 mcon that A1 no
longer has, 5 nm (a few 55 nm) wide where the pad stands outside the
cell's own li1. None is a new pad: the router kept each new mcon inside
its pin (``-via_in_pin_bottom_layer li1 -via_in_pin_top_layer li1``),
which stopped no pin this time. A0's mcons on the rerouted nets moved
because the router chose other access points.

Fix: every mcon that A0 drew on a pin of a changed net now stays where it
is, on the net that its pin belongs to in A1. In the scratch session its
met1 pad stands as a pin of that net and the cell pin is taken off, so the
router reaches A0's mcon on met1, and the splice puts the mcon back. Only
the spare outputs, which A0 left open, get new mcons. A marker between a
changed net and a held one names the held net, which the next run of the
routing step routes too (clock nets stay held), because the router takes
no new pin after its first run in a session.

Trial 2: final database
-----------------------

The second trial took r14's final database (``6_final.odb``, the one that
sign-off passed) as its start, with both changes, and a third with change
(b) alone (``A1_CHANGES=b``). Both ran the routing step with 10 passes of
the detailed router, where the committed stage now gives 20. The
connection and pruning steps::

    both changes   [flow] 99 nets to route again, 94 pins to cut from the wires of the others
                   prune: wrote build/a1/a1_pruned.def with 2 nets pruned and 11 to route again
                   [flow] kept 542 of A0's mcons on the changed nets, 0 not kept
    (b) alone      prune: wrote build/a1/a1_pruned.def with 2 nets pruned and 10 to route again
                   [flow] kept 508 of A0's mcons on the changed nets, 0 not kept

The first routing run of each ended with markers, every one on a changed
net, and named five held nets beside them, which the next run routes too::

    both changes   [flow] detailed route done after 1090 s
                   [flow] 36 markers, 36 on changed nets, 5 held nets beside them
    (b) alone      [flow] detailed route done after 307 s
                   [flow] 92 markers, 92 on changed nets, 5 held nets beside them

An earlier run of the same step with 20 passes, on the same database,
ended with 16 markers and then stopped with DRT-0104 (a new pin in the
second round of one session), which is why each round now runs in a
session of its own. With the kept mcons the router leaves more markers
than in trial 1 (7), most of them shorts on met1 beside a kept pad
(``u_mac.res_q1[3]`` against the held ``u_mac.hold_i1[0]``, for example),
so it reaches A0's pads less easily than a cell pin.

The earlier stage of commit ea810ae, which routes the changed nets with a
detailed route of the whole block, was also run once on r14's final
database (3,203 s) to build A1's hand-off views. OpenSTA on those views
reads a worst setup slack of -0.891 ns at ss in ``func``, at the enable of
the clock gate ``u_kalman.g_port[1].u_port_gate``, where A0 has +0.297 ns
at worst. That route moves neighbours and clock wires, which the present
stage holds. Its layer comparison and sign-off were not run.

The further routing runs did not converge, so neither trial reached an A1
database:

===============  ==========================  ==========================
routing run      both changes                (b) alone
===============  ==========================  ==========================
1                36 markers, 5 nets freed    92 markers, 5 nets freed
2                19 markers, 1 net freed     one or more nets freed
3                40 markers, stage stops     26 markers, stage stops
===============  ==========================  ==========================

The log of the second run of (b) alone was overwritten by a later
``make a1-check``, which started the stage again, so only its outcome
(a third run with one more net) is known.

Trial 3: only the mcons that li1 needs
--------------------------------------

The markers of trial 2 were mostly shorts between kept pads of two
changed nets, for example ``a1_b_res_q1_low_5`` against
``a1_b_res_q1_low_9``. Those pads are A0's mcons on the inputs of one
spare nor4. A0 tied the inputs together, so their pads may stand closer
than two nets allow, and no route can separate them once the inputs go to
different nets. An mcon whose li1 square lies inside its pin leaves li1 as
it was when it goes. The routing step now keeps only A0's mcons whose li1
square stands outside the pin's li1, which is where trial 1 found its 58
differences::

    both changes   [flow] kept 58 of 542 A0 mcons on the changed nets, those whose li1 stands outside the pin
    (b) alone      [flow] kept 53 of 508 A0 mcons on the changed nets, those whose li1 stands outside the pin

Both builds then routed in three rounds (commit 24f354e), from 6 and 4
markers to 2, and the layer comparison passed with no li1 difference::

    li1.drawing       67/20          0       0.00       0
    mcon.drawing      67/44        305       8.42       0
    layers: PASS differences only on mcon met1 met2 met3 met4 via via2 via3

The last 2 markers stood between ``spare_443_low`` and a held clock leaf,
which no round frees, and the stage went on with them. It now stops
instead, and a marker also keeps the A0 mcons of the changed nets within
1 um of it for the next round, so that the router lands where A0 did
beside a held wire. With that rule the build of both changes routed with
no marker in three rounds (6, 3 and 0 markers).

Sign-off on trial 3 with both changes found what the flow's own timing,
on its own extraction, had not::

    FAIL  slack        setup/func/ss_100C_1v60: -1.1555 ns (at least 0), u_kalman.branch$_DFF_PN0_/Q to
                       u_kalman.g_port[1].u_port_gate.u_cell/GATE; 8 of 25324 endpoints miss
    FAIL  electrical   slew/func/ss_100C_1v60: 16 pins over; worst _152846_/B 2.456 ns, spare_221_4/Y 2.438 ns
                       capacitance/func/ss_100C_1v60: 2 pins over; worst spare_221_4/Y 200.2 fF
    FAIL  gatesim      final/test=resets: UPDATES0 moved from 3 to 4 after the AXI reset cleared adapt_en0

Change (a) had put its gates midway between the commit gate
(``_152846_``, at y = 1,515 um) and the gain-step registers by the RX pins
(y = 169 to 237 um), so one size-1 inverter drove 1,033 um of wire into
the commit gate, and the commit gate's paths to the port clock gates have
little of the cycle left. The same run passed the bench, equivalence, the
RTL comparison, routing, DRC, LVS and the IR drop. The gate-level miss
came only with change (a): gatesim of the (b)-alone build passed 24 of 24.

Trial 4: change (a) at the residual flag's register
---------------------------------------------------

The patch of change (a) now clears ``res_cancelled`` at its register's
input when ``diff_gain``, the sample's flags a stage ahead, holds the flag
of the running update's branch. The update's branch can't change between
that register's load and the update's own residual, so the commit comes
out as before, and the A1 bench passed 16 of 16 on the new patch with the
mutants. That register sits in the engine's part of the die (y = 1,035 um),
and the path from ``diff_gain`` has a whole cycle. Each flag reaches the
mask through six spare inverters, one at least every 150 um. Change (b)
took its nor4 for the output ``res_q0`` up to 51 um from the and4 that
joins them (0.90 ns of slew at ss in trial 3's (b)-alone build), so each
output now takes the four idle nor4 that stand closest together. A spare
inverter beside a clock leaf (``spare_437_3``) left markers in four rounds
of an intermediate run and is no longer used. The connection and routing
steps of both changes::

    [flow] 111 nets to route again, 106 pins to cut from the wires of the others
    prune: wrote build/a1/a1_pruned.def with 8 nets pruned and 19 to route again
    [flow] detailed route done after 846 s
    [flow] 14 markers, 14 places on changed nets, 8 held nets beside them
    [flow] detailed route done after 686 s
    [flow] 2 markers, 2 places on changed nets, 2 held nets beside them
    [flow] detailed route done after 448 s
    [flow] 0 markers, 0 places on changed nets, 0 held nets beside them
    [flow] wrote build/a1/a1_routed.def, 140 nets routed, 97 of A0's mcons kept
    spares: change (a) uses 15 spare gates of 30 (13 inv_1, 1 mux2i_1, 1 nand2_1) ok
    spares: change (b) uses 28 spare gates of 30 (4 a21oi_1, 4 and4_1, 4 inv_1, 16 nor4_1) ok
    layers: PASS differences only on mcon met1 met2 met3 met4 via via2 via3

The changed nets hold 17.3 mm of wire against 11.8 mm in A0. The router
goes round the held wires, so a rerouted residual bit, for example
``u_mac.res_q0[10]``, grew from 155 to 302 um.

(b) alone (``A1_CHANGES=b``), on the same scripts, routed in three rounds
(4, then 1, then 0 markers), used 28 spare gates and passed the layer
comparison. Its sign-off subset::

    PASS  equiv        6 of 6 items passed, 152 s
    FAIL  frozen       9 of 10 items passed, 303 s
            fail layer/li1: 90 changes: _092111_ (L1M1_PR_MR new at 1509.03 299.71), a1_b_res_i0_bit0 (L1M1_PR_MR new at 1575.5 125.63), ...
    PASS  electrical   19 of 19 items passed, 426 s
    PASS  slack        48 of 48 items passed, 427 s
    FAIL  routing      5 of 6 items passed, 934 s
            fail rules/Metal_Spacing/met1: 1 in .../routing/violations.txt: net143 and u_mac.res_i0[1] at 1533.783 110.330 um

The router's own report had no marker there, so its check and sign-off's
differ on a held net beside a routed one. An earlier (b)-alone build, on
commit 24f354e, had also passed equivalence and the layer comparison, and
its gate-level runs passed 24 of 24.

A1 sign-off
-----------

``signoff run signoff/pimc_a1.toml -j 8 --record`` on the build of both
changes (run r14a1, scripts of commit 27dbc72) passed 27 checks and
failed three::

    FAIL  electrical   17 of 19 items passed, 605 s
            fail slew/func/ss_100C_1v60: 6 pins over; worst spare_437_4/A 0.7835 ns (at most 0.75), spare_201_4/Y 0.7833 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 6 pins over; worst spare_437_4/A 0.7835 ns (at most 0.75), spare_201_4/Y 0.7833 ns (at most 0.75)
    FAIL  frozen       9 of 10 items passed, 780 s
            fail layer/li1: 125 changes: _092111_ (L1M1_PR_MR new at 1509.03 299.71), _110118_ (L1M1_PR_MR new at 1623.6 842.01), ...
    FAIL  gatesim      23 of 24 items passed, 1084 s
            fail final/test=resets: fails from seed1, ones: BENCH FAIL: 1 errors in run resets, after: ERROR cycle 4556:
            UPDATES0 moved from 3 to 4 after the AXI reset cleared adapt_en0
    SIGNOFF FAIL pimc_a1 (not signed off): 27 passed; failed: gatesim, frozen, electrical

====================  =====================  =====================  ==================
item                  A0 (r14)               A1, trial 3 (both)     A1, trial 4 (both)
====================  =====================  =====================  ==================
setup, func ss        +0.297 ns              -1.1555 ns             +0.2982 ns
hold, ff              +0.009 ns              +0.0087 ns             +0.0094 ns
slew at ss            0 pins over            16 pins, 2.456 ns      6 pins, 0.7835 ns
capacitance           0 pins over            2 pins, 200.2 fF       0 pins over
gatesim               24 of 24               23 of 24               23 of 24
equiv, rtl            pass                   pass                   pass
routing, DRC, LVS     pass                   pass                   pass
power, IR drop        182.55 mW, 0.45%       182.38 mW, pass        182.38 mW, pass
====================  =====================  =====================  ==================

The six pins over the slew limit are the repeater segment from
``spare_201_4`` to ``spare_437_4`` of change (a), whose first spare stands
81 um off the line, and the net of ``u_mac.res_i0[10]`` (0.7666 ns), which
change (b) routes again round the held wires. Repeaters every 120 um left
one point with no idle inverter within 100 um, and a greedy choice of the
next inverter within 150 um took more than 15 inverters on one branch, so
neither reached routing. The ``resets`` miss comes at the same cycle with
both implementations of change (a). The resynthesized A1 netlist passes
that run, the (b)-alone netlist passes it, and equiv and rtl prove the A1
netlist equal to both in functional mode, so its cause is not found. The
frozen check counts each new mcon as a li1 change, which the respin can't
avoid on the spare outputs that A0 left open, while the layer comparison
of the GDS shows li1 unchanged. That row is a fault of the check
(``signoff/pending``).

``make handoff-a1`` built A1's views from this database.
A1 is not signed off.
