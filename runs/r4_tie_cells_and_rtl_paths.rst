r4: tie cells and the long RTL paths
====================================

Run r4 placed the block with the tiled trees of r3. Its slew report showed
the SRAMs' port 1 inputs far over the 0.75 ns limit::

    Pin                                    Limit    Slew   Slack
    u_kalman.u_factor_a.u_macro/clk1        0.75    7.17   -6.42 (VIOLATED)
    u_kalman.u_factor_a.u_macro/addr1[0]    0.75    7.17   -6.42 (VIOLATED)
    u_window.g_bank[0].u_bank.u_macro/clk1  0.75    6.35   -5.60 (VIOLATED)

Synthesis ties every constant input to one of two tie cells, so one tie
output reached the port 1 pins of all six SRAMs across the die.

Fix
---

The placement stage now gives each tied input its own tie cell beside it
(``repair_tie_fanout``) before any buffering: 102 tie cells took the place
of two. The spare groups' tie nets are dont_touch and keep their one tie
cell each. Leaf tiles of the buffer trees went from 60 to 40 um, because a
few scan enable leaves drove 0.76 ns edges.

==================================  ======================  ======================
figure (slow corner, placed)        r4                      r5
==================================  ======================  ======================
worst slew, ns                      7.17 (SRAM ``clk1``)    0.78
pins over the slew limit            more than 400           251
setup WNS / TNS, ns                 -11.491 / -2766.55      -11.479 / -2745.37
==================================  ======================  ======================

The pins still over the limit in r5 missed it by at most 0.03 ns after
legalization. With a 10 % repair margin, r6 left none.

Long RTL paths
--------------

With ``test_mode`` held at 0, as in functional mode, the worst setup slack
at the slow corner is -5.707 ns and the TNS -2,668.7 ns, while the fast
corner meets setup by 3.87 ns. Every failing path group is the first stage
of a multiplier, whose operand selection and half of the partial products
lie in one register stage. The worst endpoint groups:

===============================================  =============  =========
endpoint registers                               worst slack    endpoints
===============================================  =============  =========
``u_kalman.u_cmul.u_shared.part_high``           -5.71          21
``u_kalman.u_square.first_high``                 -5.14          18
``u_kalman.u_cmul.u_shared.part_low``            -4.91          21
``u_kalman.u_square.second_high``                -4.89          18
``u_kalman.u_square.second_cross``, ``first_*``  -4.75          59
``u_kalman.u_cmul.u_imag.part_high``             -3.78          17
``u_basis.g_rotate.u_product.low``               -3.67          19
``u_mac.g_branch.g_lane.u_lane.re_high_i``       -3.38          4
``u_kalman.weight_q``                            -3.11          42
``u_kalman.u_scale.u_vector_i.part_high``        -3.10          16
===============================================  =============  =========

The worst path runs from ``u_kalman.branch`` through about 50 gates of
operand selection and partial products into ``part_high[21]`` and arrives
at 17.30 ns against 11.61 ns required. These are RTL paths: the multiplier
needs its operand registered after the selection, or a third stage. No
placement or buffering change can recover 5.7 ns.
