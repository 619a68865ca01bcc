r14a1b to r14a1d: A1 slew and the resets run
============================================

Run r14a1 left three real misses in A1's sign-off besides the frozen
check's li1 count (``runs/r14_a1_eco.rst``): 6 pins over the slew limit at
ss, on a repeater hop of change (a) and on a residual bit that change (b)
loads, and the ``resets`` run on the A1 netlist. These runs started again
from r14's final database, at 3 threads per ECO stage.

The resets run
--------------

The gate-level run was rebuilt with the flip-flop outputs of the engine
printed per cycle (``busy``, ``branch``, ``matched``, ``committed``,
``UPDATES0`` bit 0, ``adapt_en``). From seed 1 it shows::

    4092  busy=1 br=0 m=1 c=1 upd0=1     update of branch 0 commits
    4093  axi_rst_n low
    4097  aen=00                         the core sees the enables fall
    4154  busy=0 upd0=0                  the update ends, UPDATES0 3 -> 4

The update committed one cycle before the AXI reset, so it ran to its end,
as the specification requires of a committed update, and was counted 62
cycles later. The testbench took ``UPDATES0`` right after the reset and
required it to stay for 400 cycles. That check is wrong whenever an update
commits in the cycles before the reset. Sign-off's gate-level runs start
from random register states drawn from the same generator as the stimulus,
so every netlist sees a different schedule. The A1 netlist with change (a)
met the window, while the A0 netlists, the resynthesized A1 netlist and the
(b)-alone netlist did not. The netlist and the RTL agree, as equiv and rtl
had already proved.

The A0 testbench is frozen, so the correction is a patch of its own,
``eco/a1_testbench.patch``, which ``make a1-rtl`` applies to every A1 build.
The run now waits NE+N+31 cycles after the reset (the longest a committed
update can still run), requires ``UPDATES0`` to have grown by at most one
since the reset, and then requires it to stay for 400 cycles. The r14a1
netlist, rebuilt with the patched testbench outside sign-off, passed the
run from seeds 1, 2, 3 and all ones. The A0 testbench keeps the fault, and
the README lists it.

Change (a): repeater chains
---------------------------

In r14a1 each flag crossed about 850 um through six inverters placed near
evenly spaced points. Where no idle inverter stood near a point, the hop
grew to 249 um (``spare_201_4`` to ``spare_437_4``), which gave 0.7835 ns.
The connection step now searches the idle inverters for the chain with the
fewest of them, an even number, with no hop over a span, and of those
takes the one whose longest hop is shortest.

With a span of 150 um (run r14a1b), the spare groups, which stand about
95 um apart in each column, allowed only hops of about 100 um: 10
inverters per flag, 23 gates for change (a) and 144 nets to route. The
routing step did not converge::

    round 1: 144 nets, 26 markers
    round 2: 159 nets, 7 markers
    round 3: 165 nets, 19 markers
    round 4: 174 nets, 19 markers
    [flow] ERROR 19 markers left after routing round 4 of 4

Most markers of round 1 stood at the repeater pins. From round 3 on they
lay between held nets that the earlier rounds had freed (for example
``_123533_`` against ``_123534_`` at y = 763 um), so each round freed more
nets than it settled.

With a span of 200 um (run r14a1c), a hop passes every other group. The
chains take 4 and 6 inverters, 13 gates in all, and 125 nets were routed::

    change (a): spare_198_3    sky130_fd_sc_hd__inv_1      153.6 um from the last, step0 1 of 4
    change (a): spare_200_3    sky130_fd_sc_hd__inv_1      188.1 um from the last, step0 2 of 4
    change (a): spare_221_4    sky130_fd_sc_hd__inv_1      198.6 um from the last, step0 3 of 4
    change (a): spare_223_4    sky130_fd_sc_hd__inv_1      195.8 um from the last, step0 4 of 4
    [flow] 15 markers, 15 places on changed nets, 8 held nets beside them
    [flow] 2 markers, 2 places on changed nets, 2 held nets beside them
    [flow] 0 markers, 0 places on changed nets, 0 held nets beside them

The longest routed hop is 229 um (``a1_a_step0_2``), against 275 um in
r14a1.

Change (b): nor4 groups and bits
--------------------------------

In r14a1 change (b) took the four idle nor4 that stood closest together
and gave them bits 1 to 4, 5 to 8 and so on. ``u_mac.res_i0[10]``, driven
by a size-1 register 80 um from its nor4, went from 152 um of wire in A0 to
220 um and 0.7666 ns. The connection step now scores each group of four
nor4 near an output's registers by the wire that it adds, each bit weighed
by the inverse of its driver's size, puts every bit on the nearest nor4 of
the group with a free input, and prefers groups with an idle and4 within
30 um of all four. Change (b) also takes its spares before change (a), so
that a build of (b) alone uses the same gates. It still uses 28.

Results
-------

The (b)-alone build (run r14a1d, ``A1_CHANGES=b``, with the scripts of
r14a1b, whose change (b) is that of r14a1c) routed in three rounds (4, 1
and 0 markers) and passed the layer comparison. Its sign-off
(``signoff run signoff/pimc_a1.toml -j 6``) passed every check but the
frozen check's li1 count. It also failed the three pending rows of
slew and ``resets``, which name the build of both changes, because
nothing failed under them::

    PASS  electrical   19 of 21 items passed, 677 s
    PASS  routing      6 of 6 items passed, 1537 s
    PASS  drc          3 of 3 items passed, 3428 s
    OPEN  frozen       9 of 10 items passed, 854 s
    FAIL  gatesim      24 of 25 items passed, 1420 s
            fail pending/final/test=resets: nothing fails under the pending row pimc_a1:gatesim:final/test=resets: remove the row

The met1 spacing marker of the earlier (b)-alone build (``net143`` against
``u_mac.res_i0[1]``) is gone with the new choice of nor4.

The build of both changes (run r14a1c, ``make a1`` and ``make a1-check``)
used 13 spare gates for change (a) and 28 for change (b), and the layer
comparison passed::

    spares: change (a) uses 13 spare gates of 30 (11 inv_1, 1 mux2i_1, 1 nand2_1) ok
    spares: change (b) uses 28 spare gates of 30 (4 a21oi_1, 4 and4_1, 4 inv_1, 16 nor4_1) ok
    layers: PASS differences only on mcon met1 met2 met3 met4 via via2 via3

Its sign-off (``signoff run signoff/pimc_a1.toml -j 12 --record``, with
the slew and ``resets`` rows taken out of ``signoff/pending``) passed 29
checks and left only the frozen check's li1 count open, the fault of the
check that ``signoff/pending`` lists::

    PASS  electrical   19 of 19 items passed, 490 s
    PASS  gatesim      24 of 24 items passed, 810 s
    OPEN  frozen       9 of 10 items passed, 632 s
            fail layer/li1: 116 changes: _092111_ (L1M1_PR_MR new at 1509.03 299.71), ...
    PASS  drc          3 of 3 items passed, 3276 s
    SIGNOFF OPEN pimc_a1 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record

``make scan-shift four-state`` on the A1 database passed (12,724 flops in
16 chains, and no control output unknown after reset), and ``make
handoff-a1`` built A1's views, which OpenSTA reads back at +0.298 ns setup
at ss and +0.010 ns hold at ff.

====================  ===================  ===================  ===================
item                  A0 (r14)             A1, r14a1            A1, r14a1c
====================  ===================  ===================  ===================
spare gates (a), (b)  ..                   15, 28               13, 28
routing rounds        ..                   3 (14, 2, 0)         3 (15, 2, 0)
setup, func ss        +0.297 ns            +0.2982 ns           +0.2982 ns
hold, ff              +0.009 ns            +0.0094 ns           +0.0102 ns
slew at ss            0 pins over          6 pins, 0.7835 ns    0 pins over
gatesim               24 of 24             23 of 24             24 of 24
frozen, li1 count     ..                   125                  116
power, IR drop        182.55 mW, 0.45%     182.38 mW, pass      182.38 mW, 0.45%
====================  ===================  ===================  ===================

The ECO stage of r14a1c ran ``flow/lib/a1_eco.tcl`` before two comment
edits and the removal of an unused global declaration in ``take_spare``.
The committed script, run again by ``make signoff`` on a copy of r14's
build (below), wrote a DEF identical to r14a1c's, and the A1 synthesis of
that run, with the testbench patch applied, gave a netlist identical to
the one that r14a1c's sign-off took. The worst slew at ss is now on the
factor SRAM's address pins (0.3906 ns), as in A0. A1 is not signed off
while the frozen check's fault stands.

make signoff in two branches
----------------------------

A full ``make signoff`` took 3 h 10 min for A0 in r14, and the A1 part
then runs its synthesis, ECO stage and sign-off one after another. The
target now synthesizes A1 beside A0's flow and runs A1's ECO stage and
sign-off beside A0's sign-off and checks, at 6 and 8 jobs, with A1's lines
marked ``[a1]``. A1's synthesis has a content stamp, so the copy that
``signoff-a1`` makes again does not start it again. ``make signoff
SIGNOFF=true`` on a copy of r14's build, with every sign-off run stubbed,
ran both branches to their ends: A1 synthesis, ECO (15, 2 and 0 markers),
spare count and layer comparison, and on the A0 side the floorplan check,
scan shift and four-state runs with their bad twins. The clock report
failed there, as it must without sign-off's extraction.
