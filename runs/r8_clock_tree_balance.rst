r8: clock tree trials and branch balancing
==========================================

The first clock trees were built on the placed database of r7 (the
netlist of 168,020 cells, which still misses setup by 5.9 ns), to find a
tree structure before the new netlist arrived. Each trial ran the tree
stage alone, at 3 or 4 threads, and was read with the register arrivals
at the slow corner (placement parasitics, propagated clocks).

The stock tree builder puts the 80 clock gates of ``clk`` on a tree of
their own, apart from the 1,205 free registers, and then builds one more
tree below each gate. With sink clusters of 25 registers within 60 um it
then delayed the clock gates' tree by a chain of ten buffers::

    delaybuf_21_clk/X (sky130_fd_sc_hd__clkbuf_16)      19.456
    clkbuf_leaf_14_clk/X (sky130_fd_sc_hd__clkbuf_16)   19.793
    u_kalman.g_phi[0].u_phi_gate.u_cell/GCLK             20.281

so that registers behind a gate were clocked up to 7 ns after the free
ones. The clock port's own driver also saw 0.29 pF of wire to the root
buffer in the middle of the die (2.18 ns slew at the port).

==================================================  ==================  ==================
tree (slow corner, register clock pins)             ``clk`` arrivals    ``axi_clk`` arrivals
==================================================  ==================  ==================
clusters of 25 within 60 um, stock balancing        2.02 to 9.07 ns     1.02 to 3.16 ns
same, without insertion delay                       1.42 to 7.30 ns     1.30 to 2.85 ns
same, with ``-balance_levels``                      1.42 to 7.30 ns     1.30 to 2.85 ns
automatic clusters, stock balancing                 4.48 to 6.98 ns     2.29 to 2.49 ns
automatic clusters, then the branch balancing       6.37 to 7.07 ns     6.41 to 6.56 ns
==================================================  ==================  ==================

Fix
---

The tree stage now builds the stock tree with automatic clusters, drives
each tree from a ``clkbuf_16`` beside its port, and then balances the
branches itself (``flow/lib/clock_balance.tcl``). It walks each tree from
its port, gives every register the group of the nearest clock gate above
it (or of the port), and finds the highest net that feeds one group
alone. Each such net whose registers arrive, on average, more than
0.15 ns before the 90th percentile of all registers gets repeaters at its
driver: the first like the driver, the rest ``clkbuf_2``. Three passes
added 288 repeaters on 83 branches and took 211 s. Because ``axi_clk`` is
balanced to the same arrival as ``clk``, the paths between the two
clocks see no tree skew.

Functional hold before any repair went from -1.82 ns (stock tree) to
-0.26 ns at the fast corner. The setup figures of these trials mean
little, since the netlist is the one that misses the clock.

Unchecked: the arrivals come from placement parasitics, and the 90th
percentile leaves about 0.35 ns of spread inside the largest gated
branch (``u_kalman.pipe_clk``).
