r12: make signoff from a clean checkout, streamed with the SRAM views
=====================================================================

Run r12 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 1033065 with an empty build folder, on 2026-12-23: synthesis, every
flow stage at 12 threads, the GDS, the whole ``signoff run
signoff/pimc.toml -j 8 --record`` in both modes at all three corners, and
the project's own checks on the final database. It took 2 h 41 min and
ended with make's error, as the target does when any step fails. It differs
from r11 in the stream, which now names the SRAM views, and in the clock
tree stage, which repeats clock wires longer than 400 um.

Its verdict::

    SIGNOFF FAIL pimc (not signed off): 21 passed; failed: drc, slack, electrical;
    open: size, rtl, antenna, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

The DRC and the capacitance items failed only on pending rows that nothing
fails under any more, and the setup row likewise. Those rows are removed.

Stages
------

=================================  ===========  ===========  ============  ==================
figure                             placement    clock tree   global route  detailed route
=================================  ===========  ===========  ============  ==================
functional setup WNS at ss, ns     +1.512       +0.322       +0.027        +0.026 (sign-off)
functional setup TNS at ss, ns     0            0            0             0 (sign-off)
hold WNS, ns                       +0.125 (ff)  +0.047 (ff)  +0.050 (ff)   -0.039 (ff, sign-off)
cells                              161,476      166,033      170,842       171,291
utilization                        50.3%        51.7%        52.2%         52.2%
stage time                         219 s        317 s        728 s         4,146 s
=================================  ===========  ===========  ============  ==================

Global route ended with no overflow (met1 44.45%, met2 40.52%, met3 30.96%,
met4 21.36%, 35.24% in all). Detailed routing reached no marker after 17
passes (84,799, 49,035, 46,135, 9,603, 1,671, 433, 157, 72, 62, 62, 29,
29, 1, 1, 1, 1, 0) in 2,939 s. The antenna check found 110 nets; 449
diodes and 11 jumpers were added over five iterations, the second route
again ended with no marker (13 passes, from 12,544), and 3 nets stayed
over a ratio. 6,168,539 um of wire and 1,161,187 vias. The finishing stage
took 152 s.

The 400 um limit on clock wires took the clock pin slew at tt from
253.86 ps on 37 pins (r11) to 151.33 ps on 7, and the functional setup
slack at global route from -0.149 to +0.027 ns.

Sign-off
--------

=====================  ========  =====================================================================
check                  result    figure (run r12)
=====================  ========  =====================================================================
design, bench          PASS      15 of 15 bench items
coverage               PASS      3 of 3 items
mutants                PASS      two survivors, each shown unreachable (README)
gatesim                PASS      22 of 22
equiv                  PASS      final against synthesized, scan_en and test_mode at 0
structure, crossings   PASS
placement, grid        PASS
macros, routing        PASS      no router marker, open or short
parasitics, corners    PASS
power                  PASS      178.15 mW on the workload run at tt
ir                     PASS      static, fed at both ends of every met5 strap
lvs                    PASS      11 of 11 items
drc                    PASS      no marker from the kit deck (density not checked); the item failed on two stale rows
sdc, constrained       PASS
exceptions, goals      PASS
size                   OPEN      144,530 cells against 111,000
antenna                OPEN      3 nets, worst 874.92 against 400 on met3
electrical             FAIL      922 pins over 0.75 ns at ss (worst 1.171 ns); capacitance passes
clocks                 OPEN      port skew 0.580 ns (2 of 292); clock pin slew 151.33 ps at tt (7 pins)
slack                  FAIL      setup passes (+0.026 ns); hold -0.039 ns at ff (3), -0.008 ns at tt (2)
rtl                    OPEN      42 of 12,676 registers, cause found (below)
=====================  ========  =====================================================================

The slack lines::

    fail hold/func/ff_n40C_1v95: -0.038673 ns (at least 0), u_kalman.port_addr[11]$_DFF_P_/Q
    to u_kalman.u_scale.u_vector_i.product[20]$_DFF_P_/SCD; 3 of 25254 endpoints miss, by 0.08505 ns in all
    fail hold/func/tt_025C_1v80: -0.008296 ns (at least 0), u_kalman.port_addr[11]$_DFF_P_/Q
    to u_kalman.u_scale.u_vector_i.product[20]$_DFF_P_/SCD; 2 of 25254 endpoints miss, by 0.01249 ns in all

The worst setup path at ss in func mode (``timing/func/ss_100C_1v60/setup.rpt``,
clock buffers left out)::

    Startpoint: u_kalman.u_cmul.u_real.product[19]$_DFF_P_
    Endpoint: u_kalman.weight_i[382]$_DFF_P_
         0.6740    1.1972    8.0563 ^ u_kalman.u_cmul.u_real.product[19]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_4)
         ...       (26 gates of the weight update's adder)
         0.2720    0.0043   18.3188 ^ u_kalman.weight_i[382]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                            18.3450   data required time
                             0.0262   slack (MET)

Port skew::

    fail port_skew/func/ss_100C_1v60/clk: 0.58042 ns (at most 0.5), spare_354_0/CLK at 7.179,
    mean 6.599; 2 of 292 port registers over

The functional constraints time the scan ports too, so the first and last
flop of every chain are port registers. spare_354_0 is the last flop of
chain 9, beside ``scan_out[9]`` on the east edge. Traced on placement
estimates, its leaf buffer at x = 2,685 um hangs on a level-5 buffer at
x = 2,289 um through the two repeaters that the 400 um limit added, which
the branch balancing does not see, since it balances whole gated branches.
At the other end, ``u_kalman.u_factor_b.rdata[4]`` (the end of chain 0)
arrives 0.56 ns before the mean on the same estimates. A trial of the tree
stage that let the tree builder place the repeaters itself
(``-distance_between_buffers 400``, trial r13a on r12's placement at 4
threads) left the spread as it was (-0.605 to +0.261 ns on estimates) and
hold after the tree worse (-0.549 against -0.281 ns), so it was not kept.

The comparison with the RTL
---------------------------

The failing registers and the unpaired ones come from synthesis removing
flops whose input is a constant 1 (``Setting constant 1-bit at position 38
on ...u_ck_i.u_booth.$driver$sum ($dff)`` in the synthesis log): the top sum
bit of seven Booth trees in ``u_kalman.u_rotate``, where the last row's sign
constant falls on the top bit, and bit 16 of the reciprocal square root
seed, which every table entry sets, in all three pipeline stages. The
comparison starts the RTL's copy of such a flop free, and so finds the
product bits after it different and the Booth rows of
``u_rsqrt.u_first_step`` unmatched. Flops removed as a constant 0 passed.
The same 42 registers failed on r12's synthesized netlist alone (an
OpenROAD database written from ``1_synth.v``, ``signoff run --only rtl
-D layout=...``, 439 s), so the layout plays no part.

Commit de4cb2c adds the sign constant after the register and drops the
seed's bit 16 from the pipeline. On its synthesized netlist (149,749
cells) the same check passes every register and fails only on the stale
pending row; bench, coverage and mutants pass on it. No layout of that
commit has been built yet, so r12's row stays.

Project checks on the final database (same make)
------------------------------------------------

* ``check_floorplan.tcl``: all checks passed (utilization 46.0% by the
  plan's definition, spares 384 groups, 25,869 um2, 2.09%, farthest row
  point 91.6 um, keep-out free of cells and of met1 to met3 wires, pins on
  their edges, 143 supply shapes and no signal on met5, 12,654 scan flops
  in 16 chains).
* Scan shift: PASS, 12,654 flops in 16 chains (161 s); the bad twin fails
  on chain 5.
* Four-state: PASS, no control output unknown after reset (35 s); the bad
  twin fails with 1,210 unknown samples.
