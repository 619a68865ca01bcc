r9: carry-save multipliers, placement and clock tree
====================================================

Runs r3 to r7 missed setup by 5.9 ns, every failing group in the first
stage of a multiplier: the operand select, the Booth array and its
carry-propagate adder all lay in one register stage. Run r9 placed the RTL
of commit 33b9d40, in which every multiplier of the Kalman engine, the
basis generator and the MAC lanes ends its first stage in carry-save form,
so that the final adder moves into the second stage, and in which the
selects that r7 decoded in the cycle of use are registered a cycle early.
The bench passes unchanged (11 runs, 7 of them bit-exact to the model).

Synthesis gave 149,820 cells (933,694 um2), down from 168,020, so the die
shrank to 2,788.28 x 1,992.00 um at 46%.

=================================  =====================  ======================
figure (slow corner unless noted)  r7                     r9
=================================  =====================  ======================
cells after synthesis              168,020                149,820
placed functional WNS / TNS, ns    -5.912 / -2,315.62     +1.512 / 0
placed setup at ff, ns             +4.388                 +4.242
placed hold at ff, ns              +0.064                 +0.061
cells / utilization after placing  180,257 / 50.3%        161,220 / 50.3%
=================================  =====================  ======================

The placement stage now runs ``repair_timing -setup`` in functional mode, but
on this netlist it found no setup violation::

    [INFO RSZ-0098] No setup violations found
    [flow] repair_timing done after 304 s

The worst placed path runs from ``u_kalman.u_cmul.u_shared.product[17]`` to
``u_kalman.weight_i[382]`` with +1.512 ns.

Clock tree
----------

The tree stage (788 s at 8 threads) built both trees, hung the six SRAM
clock pins on leaves of the free ``clk`` tree, and balanced 88 branches
with 268 repeaters in three passes (targets 6.384, 6.424 and 6.464 ns).
Right after the tree, functional mode missed setup on one endpoint, the
enable of ``u_kalman.g_port.u_port_gate`` (-0.744 ns), because a clock gate
is clocked at the top of its own branch, ahead of the registers. Setup
repair in functional mode and hold repair with the scan enable free then
gave::

    corner          setup_wns    setup_tns   hold_wns     hold_tns constraints
    ss_100C_1v60        0.000         0.00      0.131         0.00 functional
    ff_n40C_1v95        4.120         0.00      0.048         0.00 functional

with 165,923 cells and 51.7% utilization. The flow's own constraints, which
leave ``scan_en`` free, still show -3.904 ns at the slow corner: the scan
enable is timed as a functional input at 12.70 ns there, while the shift
mode times it at 40 ns.

Not checked in this run: the spare reach on the placed database was
100.1 um at (753.4, 1970.6), in the channel between window banks 0 and 1,
against 100 um. Legalization after repair moved a group by more than the
3 um margin that the spare stage leaves.
