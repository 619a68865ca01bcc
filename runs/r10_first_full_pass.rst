r10: the first pass to GDS and a whole sign-off run
===================================================

Run r10 took the frozen RTL (netlist of commit 33b9d40) through every stage
at 12 threads, with the flow of commit f16116f: ports buffered at placement
(the ``test_mode`` input too, with its case analysis released for the
repair), a second slew, capacitance and hold repair after the antenna
diodes at global route, and the spare gaps filled 8 um short of the reach.
The finished database was judged by ``signoff run signoff/pimc.toml -j 4
-D layout=build/r10pre``, in both modes and at all three corners. Its
verdict::

    SIGNOFF FAIL pimc (not signed off): 20 passed; failed: gatesim, rtl, structure, antenna, ir, slack,
    clocks, electrical, record; open: size; not applicable: frozen, rebuilt, levels, faults

Stages
------

=================================  ===========  ===========  ============  ==================
figure                             placement    clock tree   global route  detailed route
=================================  ===========  ===========  ============  ==================
functional setup WNS at ss, ns     +1.512       +0.219       -0.149        -0.199 (sign-off)
functional setup TNS at ss, ns     0            0            -0.28         -0.22 (sign-off)
hold WNS at ff, ns                 +0.125       +0.038       +0.049        +0.006 (sign-off)
cells                              161,476      166,343      171,025       171,463
utilization                        50.3%        51.8%        52.2%         52.2%
stage time                         351 s        529 s        1,353 s       7,599 s
=================================  ===========  ===========  ============  ==================

The stage figures come from the flow's reports with its own parasitics.
The last column is sign-off's, on the extracted layout.

Global route ended with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            630490        280145           44.43%             0 /  0 /  0
    met2            660865        266931           40.39%             0 /  0 /  0
    met3            705491        218783           31.01%             0 /  0 /  0
    met4            452382         97290           21.51%             0 /  0 /  0

Detailed routing went from 85,058 markers after its first pass to none
after 11 passes (49,311, 46,793, 10,187, 1,775, 655, 170, 76, 31, 4, 0)
in 5,176 s, with 6,170,570 um of wire and 1,163,214 vias. Antenna repair
then found 125 nets over a ratio and added 410 diodes and 8 jumpers, and
the second route again ended with no marker. Ten nets were still over the
side-area ratio on met3, up to 810 against 400.

Sign-off verdict
----------------

========================  =======  ==================================================
check                     result   figure
========================  =======  ==================================================
lock, design, bench       PASS     15 of 15 bench items
coverage                  PASS
equiv                     PASS     with scan_en and test_mode at 0
crossings                 PASS
placement, grid, macros   PASS
routing                   PASS     no router marker, open or short
lvs                       PASS     SRAMs as black boxes
corners, parasitics       PASS
sdc, constrained          PASS
exceptions                PASS
power                     PASS     177.8 mW on the workload run (SRAMs at their stated power)
size                      OPEN     144,530 cells against 111,000 (pending)
structure                 FAIL     two constant outputs and four unread inputs unlisted
antenna                   FAIL     10 nets, worst ratio 810.06 against 400 on met3
gatesim                   FAIL     ``test=resets`` on the final netlist from 3 of 4 starts
slack                     FAIL     func setup at ss -0.199 ns, 2 of 25,254 endpoints
electrical                FAIL     934 pins over the 0.75 ns slew limit at ss, 1 SRAM pin over capacitance
clocks                    FAIL     port skew 0.527 ns against 0.5, clock pin slew 254.61 ps at tt
ir                        ERROR    feed points of an older die lay on no strap; rerun: PASS, 0.43%
rtl                       FAIL     6,129 of 12,582 registers differ from the RTL over random cycles
drc                       PASS     the kit's deck, 6,076 s into the run; density not checked
record                    ERROR    no runs/signoff.csv recorded yet
========================  =======  ==================================================

The tool's lines for the misses::

    FAIL  slack        47 of 48 items passed, 1701 s
            fail setup/func/ss_100C_1v60: -0.19867 ns (at least 0), u_kalman.u_rsqrt.out_mant[5]$_SDFF_PP1_/Q
            to u_kalman.u_scale.u_vector_q.u_booth.sum[29]$_DFF_P_/D; 2 of 25254 endpoints miss, by 0.2221 ns in all
    FAIL  antenna      0 of 1 items passed, 425 s
            fail nets: 10 nets break an antenna rule: _102146_ on met3 at _180338_/A1 (ratio 434.29, at most 400.00),
            _113314_ on met3 at _192607_/A (ratio 810.06, at most 400.00), ...
    FAIL  gatesim      21 of 22 items passed, 1345 s
            fail final/test=resets: fails from seed1, seed2, ones: BENCH FAIL: 27 errors in run resets, after:
            ERROR cycle 8225: AXI ready high before edge 8226 while axi_rst_n holds the slave in reset
    FAIL  clocks       13 of 16 items passed, 2939 s
            fail port_skew/func/ss_100C_1v60/clk: 0.52658 ns (at most 0.5),
            u_kalman.u_rotate.u_dk_i.product[7]$_DFF_P_/CLK at 6.941, mean 6.415; 9 of 292 port registers over
            fail slew/func/tt_025C_1v80: 254.61 ps (at most 150), u_mac.res_cancelled$_DFF_P_/CLK; 37 of 12654 pins over

Worst paths
-----------

Setup at ss in functional mode misses on two endpoints of the Kalman
engine's scale unit, both fed by the reciprocal square root's mantissa on
the same gated branch (``u_kalman.pipe_clk``)::

    Endpoint: u_kalman.u_scale.u_vector_q.u_booth.sum[29]$_DFF_P_
         7   39.1536    0.0953    0.3925    6.8581 ^ clkbuf_leaf_252_u_kalman.pipe_clk/X
                        0.0953    0.0007    6.8588 ^ u_kalman.u_rsqrt.out_mant[5]$_SDFF_PP1_/CLK
                                           18.7195   data arrival time
        13   39.8786    0.0977    0.3893   18.9861 ^ clkbuf_leaf_276_u_kalman.pipe_clk/X
                                           18.5208   data required time
                                           -0.1987   slack (VIOLATED)

The worst hold path at ff, with +0.006 ns in both modes, runs from the MAC
array's estimate register into the scan input of its neighbour
(``u_mac.est_q1[4]`` to ``u_mac.hold_gain[0]/SCD``)::

    Endpoint: u_mac.hold_gain[0]$_DFF_P_
                        0.0583    0.0032    2.2254 ^ u_mac.est_q1[4]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         2    8.3939    0.0662    0.2094    2.4347 ^ u_mac.est_q1[4]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                                            2.4350   data arrival time
                        0.1448    0.0030    2.5368 ^ u_mac.hold_gain[0]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                            2.4294   data required time
                                            0.0056   slack (MET)
 The flow's own
extraction of the finished database, which uses one nominal RC set for
both corners, read hold at -0.478 ns at ff with 821 endpoints, where
sign-off's corner extraction finds none below zero.

Project checks on the final database
------------------------------------

``scripts/check_floorplan.tcl`` passes on the final database: utilization
52.2%, 384 spare groups of 25,869 um2 (2.09% of cell area), the farthest
row point 91.6 um from a group, no cell and no met1 to met3 wire over the
monitor, and only supply shapes on met5. Its first run on the filled
database failed the spare share (0.71%), because it counted decap and
filler cells as cell area. The scan shift simulation of the final netlist
passes: 12,654 flops in 16 chains, each shifting its own length (213 s).

The A1 dry run (``scripts/a1_dry_run.tcl``) on the final database first
failed: it took the residual port buffers, which now stand at the pins, for
the saturation stage, and found 3 NOR4 gates in reach of them. Stepping back
through the buffers, it finds::

    dry run: change (a) site at (1640.6, 1270.9) um from 4 registers
    dry run: (a) sky130_fd_sc_hd__a21oi_1   need  2, within reach   2
    dry run: change (b) site at (1554.4, 116.1) um from 64 drivers
    dry run: (b) sky130_fd_sc_hd__nor4_1    need 16, within reach  17
    dry run: (b) sky130_fd_sc_hd__and4_1    need  4, within reach  17
    dry run: (b) sky130_fd_sc_hd__a21oi_1   need  4, within reach  18
    dry run: (b) sky130_fd_sc_hd__inv_1     need  4, within reach  18
    dry run: residual output slack 4.935 ns now, about 3.255 ns with change (b) (1.680 ns added)
    dry run: PASS

The slack estimate uses placement parasitics.

Cause and next steps
--------------------

* The ten antenna nets are long met3 runs that the rerouting after the
  diodes created. The routed repair stage now adds diodes on them before it
  routes, but it has not completed: its incremental global route stopped
  with GRT-0116 on the congestion of 138 hold buffers (added against the
  flow's nominal extraction), and with ``-allow_congestion`` the detailed
  router stopped with DRT-1010 on non-orthogonal wires of nets that it had
  not been asked to reroute. ``make eco`` therefore stays out of the chain.
* Slew: the repairs met 0.75 ns on the global-route estimates, which
  sign-off's maximum-RC extraction at ss exceeds on 934 pins, most by less
  than 0.1 ns. The worst, 1.018 ns, is a buf_4 driving ten loads over about
  300 um in the Kalman engine. A repair margin on the extracted wires is
  the fix, which needs the routed repair stage.
* Clock pin slew at tt reaches 254.61 ps (limit 150 ps) on 37 register
  clock pins, all behind leaf buffers that carry more wire than the tree's
  estimate assumed.
* The gate-level failure of ``test=resets`` appears only on the final
  netlist and only from random start states: the first AXI write after an
  ``axi_rst_n`` pulse was accepted one ``axi_clk`` cycle early. The
  synthesized netlist passes from the same starts, and equivalence with it
  holds with the test inputs low. Its cause is not yet found.

* The comparison with the RTL pairs every register but 162 of the RTL's
  and 46 of the netlist's, among them ``u_kalman.job`` and
  ``u_kalman.noise_phase``, which Yosys re-encoded as state machines. From a
  random start the re-encoded machines behave differently, which is the
  likely cause of the 6,129 differing registers. Synthesis without FSM
  re-encoding is the fix to try.

The drop analysis was rerun alone (``signoff run signoff/pimc.toml --only
ir -D layout=build/r10pre``) after the feed points in
``signoff/pimc_power.toml`` were regenerated from the present floorplan::

    PASS  ir           2 of 2 items passed, 1228 s
            note: static, with ideal supplies: VDD at the 142 points of power.sources; VSS at the 144 points of power.sources

It gives 0.43% (7.75 mV). The routed repair stage did not complete (above).
