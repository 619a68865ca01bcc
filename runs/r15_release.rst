r15: release 1.0, one make signoff from a clean checkout of f8cb27a
====================================================================

Run r15 is a fresh clone of commit f8cb27a, built by ``make signoff
SIGNOFF_FLAGS=--record`` with no step by hand and no database from
elsewhere, at the stages' 12 threads. A0's flow reached GDS from 04:51 to
06:57 UTC with A1's synthesis beside it. A0's sign-off (8 checks at a
time) then ran from 06:57 to 07:39 beside A1's ECO stage, which wrote the
A1 database at 07:24, and A1's sign-off started after it. A0's verdict::

    SIGNOFF PASS pimc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check ran in this clone and passed, which makes 29 checks against
r14's 28. ``--record`` left ``runs/signoff.csv`` unchanged, because every
figure equals r14's.

Repeating r14
-------------

The inputs of every A0 stage are those of r14 (ea810ae), and the stages
repeated it exactly at 12 threads. Every stage's own figures equal r14's,
and so do all 90 figures of the sign-off report except the simulator's run
time. The final DEF and netlist of A0 are byte-identical to r14's, and
those of A1 to run r14a1c's. The GDS files have the same size and differ in
4,120 bytes, which fits the write dates that GDS stores in every
structure. They were not compared layer by layer. The routed repair
stage's line is r14's::

    [flow] extracted, after repair (ns): ss_100C_1v60 setup -3.545, hold 0.148; tt_025C_1v80 setup 0.978, hold 0.037; ff_n40C_1v95 setup 2.916, hold 0.009

=================  ========  ======================================================
stage              time      result
=================  ========  ======================================================
synthesis          195 s     149,749 cells, 144,408 without buffers and ties
placement          206 s     50.9% after repair
clock tree         344 s     52.4%
global route       883 s     52.9%, no overflow
detailed route     3,553 s   no marker
routed repair      1,616 s   3 slew and 1 capacitance violations left on the
                             flow's extraction, none on sign-off's
antenna            470 s     none left
finishing          133 s     173,674 cells, 1,303,521 um2, 53.0%
A0 sign-off        42 min    29 checks pass, DRC last (2,519 s)
A1 ECO stage       27 min    13 and 28 spare gates, routed in three rounds
                             (15, 2 and 0 markers)
=================  ========  ======================================================

The project's own checks on A0's final database, in the same make, all
passed, and each bad twin failed:

===================  ============================================================
check                result
===================  ============================================================
check_floorplan      all checks pass
scan shift           PASS, 12,724 flops in 16 chains (102 s)
four-state           PASS, no control output unknown after reset (26 s)
clock report         PASS at ss, tt and ff
===================  ============================================================

A1's sign-off killed by the kernel
----------------------------------

The release's ``signoff run --release`` on A0 was started by hand at 07:39,
as soon as A0's verdict was printed, while A0's netlist simulations and
A1's sign-off were still running. Five minutes later the kernel ran out of
memory and killed A1's sign-off::

    Out of memory: Killed process 9555 (python3) total-vm:19908192kB, anon-rss:15246080kB
    [a1] /bin/bash: line 6:  9555 Killed    signoff run signoff/pimc_a1.toml -j 6 --record --out build/signoff/pimc_a1

It had passed 24 checks by then, the frozen check showed its li1 row, and
power was the last check to end (825 s). The rest of ``signoff-a1`` ran on
and passed: the spare count (13 and 28 gates), the layer comparison, the
scan shift and the four-state run on A1's database, and each bad case
failed. ``make signoff`` then ended with status 2, from A1's killed
sign-off alone, at 07:55. The A0 release run was killed at 07:59 as well.

A sign-off process of this block holds up to 15 GB on its own, and its DRC
and LVS jobs add about 5 GB each, so two sign-offs at once can use all of
the machine's 47 GB. The recipe of ``make signoff`` runs A1's sign-off beside
A0's. In r15 the two overlapped for about 14 minutes without running out,
but nothing keeps their peaks apart, and this stays listed in the README.

A1's sign-off was then run again in the same checkout by ``make signoff-a1
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6``. Its sign-off ran from 08:22 to
09:15, and the make ended with status 0 at 09:26. Every stage was up to
date, so it ran only the sign-off and the project's A1 checks on r15's A1
database::

    SIGNOFF OPEN pimc_a1 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record

All 100 figures of its report equal those of run r14a1c but the
simulator's run time, and the only open row is the frozen check's count of
li1 changes (116), the ``tool:`` row of ``signoff/pending``.

=====================  ===================================================================
class                  A1 in r15
=====================  ===================================================================
setup, func            +0.298 ns at ss; worst residual output +3.197 ns at ss
                       (``u_mac.res_q0[8]`` to ``res_q0[0]``, through change (b))
hold                   +0.010 ns at ff
slew, capacitance      0 pins over; worst slew 0.391 ns at ss on a factor SRAM
                       address pin
bench, gatesim         16 of 16, 24 of 24
equiv, rtl             pass against the resynthesized patched RTL, pass
DRC, LVS               pass, pass
power, IR drop         182.38 mW, 0.45% (8.07 mV)
frozen                 9 of 10 items pass; li1 116 changes, each a new mcon via
                       inside a cell pin (open, ``tool:``)
spare gates            13 for change (a), 28 for change (b), at most 30
layer comparison       differences only on mcon, met1 to met4, via, via2 and via3;
                       the bad case fails
scan shift, four-state PASS, PASS on A1's database
=====================  ===================================================================

A second A0 release run, started beside it with a raised OOM score so that
the kernel would take it first, was killed at 08:37.

Release runs
------------

``signoff run signoff/pimc.toml --release -j 6 --out
build/signoff/pimc_release`` ran from 08:59 to 09:55. An A1 release run
started beside it at 09:26 with the raised OOM score, and the kernel killed
it at 09:44 as intended::

    PASS  record       19 of 19 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3394 s
    SIGNOFF PASS pimc: 30 passed; not applicable: frozen, rebuilt, levels, faults

At the release bars the record check also runs, and every figure matched
``runs/signoff.csv``.

``signoff run signoff/pimc_a1.toml --release -j 6 --out
build/signoff/pimc_a1_release`` then ran alone from 09:56 to 10:53::

    FAIL  frozen       9 of 10 items passed, 542 s
            fail layer/li1: 116 changes: _092111_ (L1M1_PR_MR new at 1509.03 299.71), ...
    PASS  drc          3 of 3 items passed, 3427 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL pimc_a1 (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults

At the release bars nothing may stay open, so the frozen check's ``tool:``
row, which ends the ordinary run in SIGNOFF OPEN, fails here. Every other
check of A1 passes, the record check among them. A1 is not signed off, and
the li1 count stays a fault of the check, for which ``make a1-layers``
stands in.
