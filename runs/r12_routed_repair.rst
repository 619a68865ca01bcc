r12e: the routed repair and antenna stages on r12's detailed route
===================================================================

Run r12e took ``build/pimc/5_2_route.odb`` of run r12 (netlist of commit
1033065) through the routed repair stage (``flow/lib/eco.tcl``), the new
antenna stage after it (``flow/lib/eco_antenna.tcl``), the finishing stage
and the stream, in a scratch build at 4 threads while r12's own sign-off
held the other cores. The scripts were those of the commit that adds this
record, except the port register clock balancing, which was added after
this run and was tried on its own (below). Sign-off was then run whole on
the result: ``signoff run signoff/pimc.toml -j 10 -D layout=...``, from
r12's checkout, so that the RTL and the synthesized netlist are r12's.

Changes since the r10 trial
---------------------------

* The typical corner is extracted with the kit's nominal rules and timed
  beside the slow and fast ones, so hold is repaired at tt as well. r11
  and r12 missed hold at tt alone.
* The antenna rounds left the repair stage. In the stage's own session,
  after its incremental global route had ended with congestion, the
  diodes' guides came out congested and detailed routing refused them
  (DRT-0352 on r10). The new stage opens the rerouted database in a
  session of its own and repairs as the detailed route stage does.

Figures (the tool's own lines)
------------------------------

Corner extraction and repair::

    [flow] extracted, before repair (ns): ss_100C_1v60 setup -2.855, hold 0.141;
           tt_025C_1v80 setup 1.352, hold -0.008; ff_n40C_1v95 setup 3.163, hold -0.039
    [INFO RSZ-0034] Found 1031 slew violations.
    [INFO RSZ-0036] Found 6 capacitance violations.
    [INFO RSZ-0039] Resized 971 instances.
    [INFO RSZ-0038] Inserted 13 buffers in 234 nets.
    [INFO RSZ-0046] Found 20 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 20 hold buffers.
    [flow] after repair (ns): ss_100C_1v60 setup -2.641, hold 0.219;
           tt_025C_1v80 setup 1.467, hold 0.084; ff_n40C_1v95 setup 3.239, hold 0.030

The hold figures before repair equal sign-off's on r12 (-0.039 ns at ff,
-0.008 ns at tt). The setup figures hold the flow constraints, which leave
``test_mode`` free; in functional mode the setup repair found one endpoint
inside its 0.05 ns margin.

Legalization and routing::

    [flow] 169834 of 221753 cells locked for legalization
    [flow] 3244 nets to route again
    [WARNING GRT-0115] Global routing finished with congestion.
    [flow] routing done after 3476 s

Detailed routing went from 20,736 markers to none in 9 passes. 48 nets
were then over an antenna ratio.

Antenna stage::

    [INFO GRT-0015] Inserted 153 diodes.
    [flow] antenna round 1 done after 1724 s
    [INFO ANT-0002] Found 1 net violations.
    [INFO GRT-0015] Inserted 4 diodes.
    [flow] antenna round 2 done after 2744 s
    [INFO ANT-0002] Found 0 net violations.

Each round routed to no marker. Most of each round's time is the router's
pin access over the whole block, which a fresh session redoes.

Sign-off on the result
----------------------

Verdict (``signoff run`` on r12e's final database)::

    SIGNOFF FAIL pimc (not signed off): 22 passed; failed: antenna, slack, electrical, record;
    open: size, rtl, clocks; not applicable: lock, frozen, rebuilt, levels, faults

The antenna item failed only on r12's pending row, which nothing fails
under here, and the record item on the setup slack, which moved.

=============================  ==================  ==================
figure                         r12                 r12e
=============================  ==================  ==================
setup at ss (func)             +0.026 ns           -0.498 ns, 19 endpoints
hold at ff / tt / ss           -0.039 / -0.008 /   +0.021 / +0.079 /
                               +0.141 ns           +0.207 ns
slew over 0.75 ns at ss        922 pins, 1.171 ns  904 pins, 7.593 ns
capacitance at ss              passes              24 pins over
antenna nets                   3                   0
port skew (clk)                0.580 ns            0.589 ns
clock pin slew at tt           151.33 ps           152.14 ps
DRC, LVS                       pass                pass
router markers                 0                   0
placed cells, area             171,291,            171,512,
                               1,261,853 um2       1,266,342 um2
=============================  ==================  ==================

Hold and the antennas close, and DRC and LVS pass. The worst slew and
capacitance misses are on the buffers that the slew repair added. Each is
sized for its output net as the resizer saw it, and that net, made after
the extraction was read, had no parasitics. In the final database
``load_slew8537`` is a ``clkbuf_1`` beside its driver at (1,168, 564) um,
driving two gates and two diodes at x = 1,672 um over 535 um of wire
(7.45 ns of slew at ss), ``wire8536`` a ``clkbuf_2`` driving 1,020 um and
``wire8525`` a ``clkbuf_1`` driving 647 um. The worst setup path, from
``u_kalman.u_cmul.u_shared.product[12]`` into ``u_kalman.weight_i[382]``,
passes a ``nand2_2`` that drives 158 fF with 1.30 ns of slew; whether the
reroute or the repairs loaded that net was not traced. The stages
therefore stay out of the chain. The repair has to size what it adds on
the new nets' estimated wires before the reroute; that change has not
been written or run yet.

Port register clocks, tried on their own
----------------------------------------

``flow/lib/port_clocks.tcl`` finds the registers on timed paths from the
input ports and to the output ports in functional mode, with the same
count as sign-off (292 on ``clk``, 299 on ``axi_clk``), and brings each
one outside a window around its clock's mean arrival back inside: an early
one gets delay buffers on its clock pin, and a late one moves to the
nearby leaf of its own branch whose registers arrive closest to the mean.
On r12's route with the corner extraction above (an OpenROAD session of
its own, no rerouting), the mean arrival of ``clk`` was 6.579 ns against
sign-off's 6.599 ns, and::

    [flow] u_kalman.u_factor_b.rdata[4]$_DFFE_PP_/CLK -0.538 ns: 2 delay buffers on its clock pin
    [flow] spare_354_0/CLK +0.598 ns: moved to clknet_leaf_182_clk_regs (+0.191 ns)

The other moves in that trial shifted registers between +0.31 and +0.44 ns
to leaves only a little earlier; the step now leaves a register where no
leaf in reach arrives inside the window, and the window is 0.35 ns. The
step is part of the routed repair stage from the commit that adds this
record, and has not yet run inside it.
