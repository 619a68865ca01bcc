r9: global route, repair and the unfinished detailed route
==========================================================

The global route stage of r9 ran on the clock tree database in 1,530 s.
The layer adjustments of 0.45, 0.35, 0.10 and 0.10 on met1 to met4 left
these resources, and the router needed 21 of its 60 extra iterations,
but ended with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            630510        280087           44.42%             0 /  0 /  0
    met2            660865        267355           40.46%             0 /  0 /  0
    met3            705491        219087           31.05%             0 /  0 /  0
    met4            452382         96718           21.38%             0 /  0 /  0
    Total          2449248        863247           35.25%             0 /  0 /  0

An earlier trial on r7's placement, cut off after 5 iterations, left 69
overflows, every one in the gcells along the data edges of window banks 2
and 3 (y = 441.6 to 448.5 um) and of factor bank B (y = 420.9 to 427.8 um),
where the macro covers part of the gcell. A trial with 0.25 on met2 also
converged to no overflow, in 353 s, and was not used.

Repair on the global-route parasitics found 2,445 slew and 32 capacitance
violations (2,392 cells resized, 241 buffers), 28 setup endpoints (9 cells
resized) and 197 hold endpoints (190 hold buffers). Antenna repair then
began with 1,670 violations and ended with none::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

=================================  ===============  ==================
figure                             clock tree       global route
=================================  ===============  ==================
functional setup WNS at ss, ns     0.000            +0.036
functional setup TNS at ss, ns     0                0
hold WNS at ff, ns                 +0.048           -0.009
hold TNS at ff, ns                 0                -0.01
cells / utilization                165,923 / 51.7%  170,500 / 52.1%
=================================  ===============  ==================

The hold miss is one pair of bits in the NCO's phase pipeline
(``u_basis.u_cordic.phase_next[18]`` to ``phase_ahead[18]``), whose clocks
differ by 0.375 ns at the fast corner. After the repair, 170 pins exceed the
0.75 ns slew limit, 10 the capacitance limit and one the fanout limit.
The worst slew is on the ``test_mode`` input net (2.91 ns),
which no buffer drives because case analysis holds it in the flow. The
routed repair stage (``flow/lib/eco.tcl``) buffers the ports, that input
too, and repairs slew, capacitance and hold on the extracted wires. Its
repairs, run on this database, took hold to +0.050 ns with 205 port buffers
and 75 other buffers. It has not run on a routed database.

Detailed route
--------------

Detailed routing started with no overflow and functional setup met. It ran
at 4 threads, because ``flow/pimc/setup.tcl`` pins the thread count, and
had not finished after two hours, when the session ended. A trial on a
database of r7 at 6 threads spent 24 minutes on pin access and then routed
10% of the first iteration every 3 minutes, with 16,800 markers at 30% of
that iteration, which is usual for the first pass. No DRC count, routed
timing or GDS exists yet for r9.
