r9: respin A1 dry run
=====================

``scripts/a1_dry_run.tcl`` was run once on the global-route database of r9
(``build/pimc/5_1_grt.odb``, clock tree built, placement parasitics). It
changes nothing. It finds the sites of both changes, counts the spare
gates of each needed kind within 100 um (Manhattan) of each site, and
estimates the residual output path with the gates of change (b) added.

Change (a) masks each branch's commit with its gain-step flag, one
``a21oi`` on each branch's ``commit_ok``. Its site is the centre of the
engine's ``committed`` and ``matched`` registers and the MAC array's two
``gain_step`` registers. Change (b) sets bit 0 of a residual output when
its register holds 0x8000: four ``nor4`` (the spare inputs left tied low)
find bits 1 to 14 low, an ``and4`` joins them, and an ``a21oi`` and an
``inv`` form the new bit 0 from bit 15 and the old bit 0. That is 7 gates
for each of the four outputs, 28 in all. Its site is the centre of the 64
registers that drive ``res_i0`` to ``res_q1``.

The script's own lines::

    dry run: change (a) site at (1640.6, 1270.9) um from 4 registers
    dry run: (a) sky130_fd_sc_hd__a21oi_1   need  2, within reach   2
    dry run: change (b) site at (1554.1, 115.5) um from 64 drivers
    dry run: (b) sky130_fd_sc_hd__nor4_1    need 16, within reach  17
    dry run: (b) sky130_fd_sc_hd__and4_1    need  4, within reach  17
    dry run: (b) sky130_fd_sc_hd__a21oi_1   need  4, within reach  18
    dry run: (b) sky130_fd_sc_hd__inv_1     need  4, within reach  18
    dry run: (b) sky130_fd_sc_hd__nor4_1    0.610 ns on a working instance, and 0.1 ns of wire
    dry run: (b) sky130_fd_sc_hd__and4_1    0.255 ns on a idle spare instance, and 0.1 ns of wire
    dry run: (b) sky130_fd_sc_hd__a21oi_1   0.220 ns on a working instance, and 0.1 ns of wire
    dry run: (b) sky130_fd_sc_hd__inv_1     0.192 ns on a working instance, and 0.1 ns of wire
    dry run: residual output slack 5.393 ns now, about 3.716 ns with change (b) (1.677 ns added)
    dry run: worst functional setup slack of the block 0.439 ns
    dry run: PASS

The first dry run, on the placed database of r7 with four spare groups
beside the saturation stage, found only 5 ``nor4`` within reach. The spare
stage now places 16 wide groups there, one for each ``nor4`` that change (b)
needs, which r9 carries.

Weak points: change (a) finds exactly the two ``a21oi`` it needs, with no
second choice. The ``and4`` delay comes from an idle spare with no load,
because the logic has no working ``and4``, so it is low. The slack
estimate uses placement parasitics and adds a flat 0.1 ns of wire for each
gate. The gates have not been wired, and no equivalence of the changed
netlist was run.
