Boaster-PIMC integration notes
==============================

``pimc`` is the PIM canceller of the radio's front-end ASIC. It is one flat
sky130hd block with six SRAMs, clocked at 78.75 MHz. It takes both TX
branches on its west edge, returns one residual per RX sample and branch on
its south edge and is set up through an AXI4-Lite slave on its north edge.
These notes give what you need to place it in the chip, for revision A0 and
for the metal-only respin A1. The ports and registers are described in
*Boaster-PIMC interface*, and the processing in *Boaster-PIMC
specification*.

Both revisions are signed off and released as release 1.1. Run r23, one
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
a2631d1, built A0 and then A1 on A0's final database, and both sign-offs
gave SIGNOFF PASS at the release bars in both modes at every corner, with
the own checks of both revisions passing. Its final databases are
byte-identical to those of run r21 (A0) and trial r22a1b (A1), whose
figures the sections below give where they name those runs.

Outline
-------

The die is a 1.4:1 rectangle that was frozen with the RTL, and every later
netlist keeps it. Coordinates are in um from the lower left corner of the
die. A margin of about 20 um between core and die holds no rows, and the
block's own wires use it to reach the pins on the outer edges of the SRAMs.

============================  =================================================
item                          value
============================  =================================================
die                           2,788.28 x 1,992.00 um
core                          (20.24, 21.76) to (2,768.28, 1,972.00)
utilization                   46.0% at the floorplan, 53.0% after routing
process monitor area          150 x 150 um, centred at (1,115.31, 1,095.60)
keep-out with its 10 um halo  (1,030.31, 1,010.60) to (1,200.31, 1,180.60)
============================  =================================================

Utilization counts the standard cells and macros over the core less the
keep-out and its halo. The keep-out is centred at 40% of the die width from
the west edge and 55% of the die height from the south edge.

The four window banks form two rows at the west end, and the two factor
banks sit in the east corners. Banks 0 and 2 stand against the west edge of
the core and the factor banks against its east edge. Every macro lies
within 5 um of the north or south edge of the core.

.. list-table::
   :header-rows: 1
   :widths: 34 36 10 20

   * - Instance
     - Macro
     - Orientation
     - Place
   * - ``u_window.g_bank[0].u_bank.u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - MY
     - north-west corner
   * - ``u_window.g_bank[1].u_bank.u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - R0
     - north edge, 60 um east of bank 0
   * - ``u_window.g_bank[2].u_bank.u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - R180
     - south-west corner
   * - ``u_window.g_bank[3].u_bank.u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - MX
     - south edge, 60 um east of bank 2
   * - ``u_kalman.u_factor_a.u_macro``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - R0
     - north-east corner
   * - ``u_kalman.u_factor_b.u_macro``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - MX
     - south-east corner

Pins
----

The block has 347 signal pins on its four edges. Each interface is held to
the span of its edge that faces the logic behind it, and no pin comes closer
than 10 um to a macro's side or a die corner. Within a span the pin placer
chooses the positions, so they can move from one run to the next. Take them
from the LEF of the build that you integrate.

.. list-table:: West edge
   :header-rows: 1
   :widths: 40 30 8 8 14

   * - Ports
     - Span
     - Layer
     - Pins
     - Order
   * - ``tx_valid``, ``tx_i0``, ``tx_q0``, ``tx_i1``, ``tx_q1``
     - between the two rows of window banks
     - met3
     - 65
     - free

.. list-table:: South edge
   :header-rows: 1
   :widths: 40 30 8 8 14

   * - Ports
     - Span
     - Layer
     - Pins
     - Order
   * - ``rx_valid``, ``rx_i0``, ``rx_q0``, ``rx_gain_step0``, ``rx_i1``,
       ``rx_q1``, ``rx_gain_step1``
     - from window bank 3 to factor bank B, shared with the residuals
     - met2
     - 67
     - free
   * - ``res_valid``, ``res_i0``, ``res_q0``, ``res_i1``, ``res_q1``
     - the same span
     - met2
     - 65
     - free

.. list-table:: North edge
   :header-rows: 1
   :widths: 40 30 8 8 14

   * - Ports
     - Span
     - Layer
     - Pins
     - Order
   * - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``
     - the first 60 um east of window bank 1
     - met2
     - 4
     - free
   * - ``s_axi_*`` (AXI4-Lite slave, 12-bit address, 32-bit data)
     - from there to factor bank A
     - met2
     - 112
     - free

.. list-table:: East edge
   :header-rows: 1
   :widths: 40 30 8 8 14

   * - Ports
     - Span
     - Layer
     - Pins
     - Order
   * - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``test_mode``
     - from factor bank B to factor bank A
     - met3
     - 34
     - fixed, from the south

The east edge is the only ordered one. Chain ports come in pairs from the
south (``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]`` and so on), and the
two test inputs come last, at the north end of the span. The RX and residual
pins share one span, so they can interleave.

Clocks
------

``clk`` and ``axi_clk`` must come from one source and be in phase at the
block's ports, with ``axi_clk`` at half the rate of ``clk``. The rising
edges of ``axi_clk`` fall on every second rising edge of ``clk``. The
constraints declare ``axi_clk`` as ``clk`` divided by 2, so the paths
between the two domains are timed as synchronous paths.

==============  ==================  ===================================
clock           functional period   scan shift period
==============  ==================  ===================================
``clk``         12.70 ns            40 ns
``axi_clk``     25.40 ns            40 ns, in phase with ``clk``
==============  ==================  ===================================

The block is timed with 0.38 ns of setup uncertainty, 0.05 ns of hold
uncertainty and a 5% derate, early and late, on cells and nets. Each clock
port drives a tree through a ``clkbuf_16`` beside the pin. Both trees are
balanced toward one arrival, and the paths between ``clk`` and ``axi_clk``
inside the block are timed with the arrivals that the trees give. The SRAM
clock pins hang on the nearest leaf of the ungated ``clk`` tree.

Every port budget below counts from the mean clock arrival at the block's
registers, not from the clock pin, and the top balances its registers
against that insertion delay. ``make clock-report`` gives the mean, least
and greatest arrival of both trees at each corner on sign-off's extraction.
In run r21:

===============  ==================  =========================  =============
corner           ``clk`` mean (ns)   ``clk`` least to greatest  ``axi_clk``
                                     (ns)                       mean (ns)
===============  ==================  =========================  =============
ss_100C_1v60     6.745               6.078 to 7.298             6.971
tt_025C_1v80     3.767               3.414 to 4.052             3.804
ff_n40C_1v95     2.514               2.294 to 2.704             2.526
===============  ==================  =========================  =============

The insertion delay is longer than the plan's 4 ns at the slow corner and
may shrink in a later revision of the clock tree, so take the figures of the
run that you integrate.

In functional mode, sign-off holds the registers on port paths within
0.5 ns of the mean arrival of ``clk`` and within 0.762 ns of that of
``axi_clk``. In run r21 the worst of the 292 ``clk`` port registers lies
0.363 ns from the mean and the worst of the 299 ``axi_clk`` port registers
0.304 ns, both at ss.

Resets
------

Both resets are active low. Each is sampled as data by the two flops of its
own ``reset_sync`` at its clock's rising edge, so assertion and release both
take effect at that clock's edge. Drive each reset synchronously to its own
clock, within the port budget below. In ``test_mode`` the synchronizers pass
the ports straight through.

=============  ===========  ======================  ====================================
reset          clock        minimum length          clears
=============  ===========  ======================  ====================================
``rst_n``      ``clk``      4 ``clk`` cycles        the core, its status counters and
                                                    flags, and the samples in flight
``axi_rst_n``  ``axi_clk``  4 ``axi_clk`` cycles    the AXI4-Lite slave and every
                                                    setting, which clears the enables
both           both         4 ``axi_clk`` cycles    both of the above
=============  ===========  ======================  ====================================

The minimum lengths hold in functional mode only. While ``scan_en`` is 1 the
synchronizer flops shift scan data, so a reset that has to clear them must
hold ``scan_en`` and ``test_mode`` at 0 for its minimum length before the
release. *Boaster-PIMC interface*, section Resets at the ports, gives the
cycles around each reset edge in which a transfer is refused.

Port budgets
------------

The constraints hold two modes, ``func`` and ``shift``. An input delay is
the part of the clock period that your logic and wires use before the
block's pin, and an output delay the part they need after it. Both count
from the mean clock arrival at the block's registers. The minimum input and
output delay is 0 ns on every port, so hold is checked against a launch at
that arrival.

.. list-table:: Functional mode (``func``)
   :header-rows: 1
   :widths: 44 12 22 22

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``tx_*``
     - ``clk``
     - 5.7 ns
     -
   * - ``rx_*`` (samples and gain-step flags)
     - ``clk``
     - 5.1 ns
     -
   * - ``res_*``
     - ``clk``
     -
     - 5.7 ns
   * - ``s_axi_*``
     - ``axi_clk``
     - 13.0 ns
     - 13.0 ns
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[14:0]``,
       ``scan_out[14:0]``
     - ``clk``
     - 45% of the period (5.715 ns)
     - 45% of the period (5.715 ns)
   * - ``axi_rst_n``, ``scan_in[15]``, ``scan_out[15]``
     - ``axi_clk``
     - 45% of the period (11.43 ns)
     - 45% of the period (11.43 ns)

In the shift mode every port has 40% of the 40 ns period (16 ns) each way.
The ``s_axi_*`` ports, ``axi_rst_n``, ``scan_in[15]`` and ``scan_out[15]``
count on ``axi_clk``, and all others on ``clk``.

The budgets assume the same electrical conditions in both modes:

================================  ==============================================
item                              assumption
================================  ==============================================
driver of every input             ``sky130_fd_sc_hd__buf_2``
load on every port                20 fF
slew limit                        0.75 ns, also on the SRAM address and mask pins
================================  ==============================================

In functional mode ``scan_en`` and ``test_mode`` must be held at 0, and the
constraints time the block with both at 0.

Power
-----

The block has one supply domain, with ``VDD`` and ``VSS``. The SRAM supply
pins (``vccd1``, ``vssd1``) are joined to them inside the block.

=======  ==================  ===========  ==========  ==================================
layer    use                 width        pitch       direction and extent
=======  ==================  ===========  ==========  ==================================
met1     rails               0.48 um      cell rows   along the rows
met4     straps              1.6 um       27.14 um    north to south, over the core
met5     straps, pins        1.6 um       27.2 um     west to east, out to the die edges
=======  ==================  ===========  ==========  ==================================

The met5 straps are the block's part of the chip grid and carry nothing but
supply. The 72 ``VSS`` straps are centred at y = 35.36 + 27.2 k um and the
71 ``VDD`` straps at y = 48.96 + 27.2 k um. Join both ends of every met5
strap to the chip grid, at the west and east die edges. The drop analysis
feeds each strap at those two points (``signoff/pimc_power.toml``, made by
``make power-sources``), so the figures below hold only when you feed them
all.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Source
   * - power on the workload run, typical corner
     - 182.05 mW
     - run r21, sign-off
   * - static drop in the block, per rail
     - 0.44% (7.96 mV) on ``VDD``, 0.45% (8.04 mV) on ``VSS``
     - run r21, sign-off
   * - limit per rail, block and chip together
     - 3%
     - the specification
   * - left to the chip's grid, per rail
     - 2.55%
     - the two rows above

The drops of the chip's grid and of the block add, so your grid must stay
within that remainder at the block's met5 strap ends. The drop is static
only. The SRAM power in it is an estimate (see SRAM models).

Keep-out and process monitor
----------------------------

The keep-out holds the chip's process monitor. Its position is given under
Outline. Over the monitor area and its 10 um halo, 170 x 170 um in all, the
block holds:

* a hard placement blockage, with no cell rows under it,
* routing obstructions on met1, met2 and met3,
* no obstruction on met4 and met5, so the block's met4 signals, its met4
  straps and its met5 straps can cross the keep-out.

The floorplan check fails on any cell and on any met1 to met3 wire or via,
of a signal or a supply net, that reaches into the 170 x 170 um. In run r21
it checked 168,264 routed signal nets and 266,548 supply shapes and found
no cell inside and no met1 to met3 shape over the area. The hand-off LEF
cuts the same 170 x 170 um out of the met1, met2 and met3 obstructions, so
your router sees the monitor and its halo free on those layers. Its edges
lie at x = 1,030.312 and 1,200.312 um, off the 5 nm grid by 2 nm, as the
keep-out's centre gives them.

Routing layers
--------------

======  ===========================================================
layer   use in the block
======  ===========================================================
met1    signals, cell rails
met2    signals, pins on the north and south edges
met3    signals and clock nets, pins on the west and east edges
met4    signals and clock nets, supply straps
met5    supply straps only
======  ===========================================================

Signals use met1 to met4, and clock nets met3 and met4. In run r21 the
floorplan check found no signal shape on met5, and sign-off found no net
above met4. Apart from the keep-out, the block has soft
placement blockages in the 60 um channels between the window banks, which do
not concern the top.

Scan
----

The netlist has full scan in 16 chains, stitched by location. No chain mixes
the two clocks.

==========  ===========  ========================  ========
chains      clock        flops per chain (r21)     ports
==========  ===========  ========================  ========
0 to 14     ``clk``      828 or 829                ``scan_in[14:0]``, ``scan_out[14:0]``
15          ``axi_clk``  300                       ``scan_in[15]``, ``scan_out[15]``
==========  ===========  ========================  ========

The chains hold 12,733 flops, the spare flops among them, whose clock is the
ungated ``clk``. Shift at 25 MHz (40 ns) with ``scan_en`` and ``test_mode``
both at 1 and both clocks in phase. ``scan_en`` also enables every clock
gate for test, and ``test_mode`` passes both reset ports straight through
the synchronizers. The shift simulation of run r21 held ``rst_n`` and
``axi_rst_n`` high, and every chain shifted its own length.

Each chain starts on the functional register nearest its ``scan_in`` pin and
ends on the one nearest its ``scan_out`` pin. Spare flops, the first flop of
each reset synchronizer and the registers that capture SRAM read data never
start or end a chain.

SRAM models
-----------

The kit gives the SRAMs a typical Liberty view only (``TT_1p8V_25C``), and
the block uses that view at every corner. Every figure that an SRAM path or
the SRAM power enters is therefore an estimate, and so are the SRAM paths in
the block's Liberty models at each corner.

* SRAM cell delays carry a 10% derate, early and late, in place of the 5%
  of the logic.
* The Liberty slew limit of 0.04 ns on the address and mask pins is the edge
  of the typical characterization, which no driver meets at the slow corner.
  These pins are held to the 0.75 ns limit of the constraints instead.
* The drop analysis takes 8 mW for each 512x32 macro and 5 mW for each
  256x32 macro. Both are estimates.

Revision A1
-----------

A1 is a metal-only respin of the A0 layout, and it adds, moves or removes
no instance. It changes met1 to met4 and the vias between them (via, via2
and via3), and no li1 shape or mcon. A1 makes two changes to the function,
each from spare gates that A0 already holds:

.. list-table::
   :header-rows: 1
   :widths: 10 45 25 20

   * - Change
     - What you see
     - Patch
     - Spare gates
   * - \(a)
     - A gain-step flag on branch r cancels the update of branch r that its
       own sample would commit, and passes the turn to the other branch.
       ``UPDATES0`` and ``UPDATES1`` count only updates that ran to their
       end.
     - ``eco/a1a_gain_step.patch``
     - 19 (a ``mux2i``, a ``nand2``, an inverter and an ``o21ai`` wired as
       an inverter beside the residual flag's register, four and six
       inverters that repeat the two branches' flags from the RX side, and
       for the turn two repeaters, a ``nand2``, an inverter and a ``mux2i``)
   * - \(b)
     - Residuals saturate at -32,767 and +32,767, so 0x8000 never appears on
       ``res_i0`` to ``res_q1``.
     - ``eco/a1b_saturate.patch``
     - 30 (7 per output: four ``nor4``, an ``and4``, an ``a21oi`` and an
       inverter, and two inverters that repeat ``res_i1[3]`` to its
       ``nor4``)

Everything else stays as in A0: the outline, the macros, the pins and their
layers, the power grid, the keep-out, the register map and the port budgets.
A1 is held to the same limits as A0. Change (b) adds gates between the
residual registers and the ``res_*`` pins. The dry run of r9, on placement
parasitics, estimated the slack of that output path at 3.716 ns with the
change against 5.393 ns without it, inside the same 5.7 ns output budget.
On the routed A1 of trial r22a1b, built on run r21's A0, the flow's timing
report on its own extraction puts the worst path through change (a)'s gates
at +6.269 ns and through change (b)'s at +4.437 ns at ss.
A1's sign-off of that layout gave SIGNOFF PASS at the release bars in
both modes at every corner (setup +0.358 ns at ss, hold +0.041 ns at ff,
the residual outputs +3.372 ns at ss), and A1's own checks passed on it.
*Boaster-PIMC interface*, section Revision A1, gives the port behaviour of
both changes.

Spare gates for your own metal ECOs
-----------------------------------

The spare groups stand on a grid over the rows, so every row point lies
within 100 um of one. Each group has a tie cell (``spare_<group>_tie``),
one scan flop on the ungated ``clk`` in a scan chain, and a few gates
(``spare_<group>_<index>``: ``nand2``, ``nor2`` or ``nor4``, ``and4``,
inverter, ``mux2i``, ``a21oi``, ``o21ai``). Every gate input is tied low
through met1, so its mcon is already drawn. Every gate output that A0 could
land carries an mcon inside its li1 pin and a met1 pad on a one-pin net
named ``<instance>_<pin>_landing``, which the netlist and the SPEF list like
any other net. A metal ECO of your own can therefore connect a spare gate
with met1 to met4 alone: take the pad of the output, and the mcon of each
input where its tie branch is cut, as A1 does. A gate whose output could
not be landed, because a wire of A0 crosses the pin, has no landing net and
carries the property ``spare_landing`` with the reason in the database, and
it needs a new mcon to be used. ``build/pimc/reports/5_5_landing_open.txt``
lists those gates (213 of 3,044 outputs in run r21). Connect a
new pin to a net's existing wiring where you can, rather than routing the
net again: the landing pad carries no gate, so a router that reaches it
alone does not see the antenna ratio of the net's other pins.

Rebuilding the views
--------------------

``make handoff`` writes the views of revision A0 into ``build/pimc/handoff``
from the final database, ``build/pimc/6_final.odb``, and first builds every
stage before it that is out of date. ``make handoff-a1`` writes the same
views of revision A1 into ``build/a1/handoff`` from the database of the A1
ECO stage, ``build/a1/6_final.odb``. You need the tools and the PDK that the
README lists under Building and testing. Each view has its own make rule, so
a later call writes again only the views whose database, script or
constraints changed.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - View
     - File
     - Contents
   * - GDS
     - ``pimc.gds``
     - a copy of the final GDS, streamed with the PDK's cell and SRAM layouts;
       the top cell holds NPC rectangles that merge the gaps under 0.27 um
       between abutting cells (rule npc.2), so the cells' own NPC is not
       all of the layer
   * - LEF
     - ``pimc.lef``
     - the abstract: every pin, and one obstruction over the wells and over
       each layer from li1 to met5, with the keep-out and its halo cut out
       of the met1, met2 and met3 obstructions
   * - netlist
     - ``pimc.v``, ``pimc_pg.v``
     - the final netlist without supply pins, and with them for LVS
   * - SPEF
     - ``pimc_ss_100C_1v60.spef``, ``pimc_tt_025C_1v80.spef``,
       ``pimc_ff_n40C_1v95.spef``
     - the OpenRCX extraction of the final database with the PDK's maximum,
       nominal and minimum rules (``rules.openrcx.sky130A.max.calibre`` and
       so on), in that order
   * - Liberty
     - ``pimc_ss_100C_1v60.lib``, ``pimc_tt_025C_1v80.lib``,
       ``pimc_ff_n40C_1v95.lib``
     - a timing model of the block at each corner, on that corner's SPEF
   * - SDC
     - ``pimc_func.sdc``, ``pimc_shift.sdc``
     - the constraints of each mode, as the timer holds them on the final
       layout

The extraction sets the resistance of each via layer first, because neither
the extraction rules nor the technology LEF give it. The values are those of
the routed repair stage (``flow/pimc/eco.tcl``).

Each Liberty model is written in an OpenROAD session that loads only its own
corner, so that no model takes another corner's delays. The session reads
the flow constraints, which are the functional ones with ``scan_en``
released and ``test_mode`` held at 0. The models therefore hold the scan
arcs as well as the functional ones, and ``test_mode`` has no arc. Clocks are propagated, so each
clock-to-output delay includes the insertion delay of the block's clock
tree. The session ignores the constraints' ``set_driving_cell`` (a
``sky130_fd_sc_hd__buf_2`` on every input), so each arc starts at the port
and holds no driver's delay: the chip's own driver of ``clk`` and of each
input is timed at the chip level and is not counted twice. The SRAM paths in every model rest on the typical SRAM view and are
estimates (see SRAM models).

The SDC of each mode is written by OpenROAD's ``write_sdc`` after the mode's
file in ``constraints/`` has been read on the final database, with clocks
propagated and the three SPEFs loaded. The port budgets in
``constraints/`` count from the mean clock arrival through a helper of the
sign-off command. In the written file each budget counts instead from a
``-reference_pin``, the clock pin of the register nearest the mean arrival
at all three corners. The written file therefore sources nothing and can be
read with ``read_sdc`` on the hand-off netlist alone. The reference register
belongs to one layout, so use each SDC with the netlist and SPEF of the same
folder.

The views were first written from the final database of run r21 (A0) and
from that of trial r22a1b (A1), whose ECO stage ran on r21's A0. Written
again from the databases of release 1.1 (run r23), every view equals
those but for the date line of each SPEF and the record dates of the GDS.
``make -j 2 handoff HANDOFF_THREADS=1`` built the A0 views in 10 min, and
``make -j 2 handoff-a1 HANDOFF_THREADS=1`` built the A1 views in 9 min
35 s. The two builds ran at the same time, beside a CI run. Each view was
read back in a new session, and the A1 column gives only what differs from
A0:

.. list-table::
   :header-rows: 1
   :widths: 12 22 42 24

   * - View
     - Read back with
     - Result in run r21 (A0)
     - Result in trial r22a1b (A1)
   * - GDS
     - KLayout
     - one top cell ``pimc``, 2,788.28 x 1,992.00 um. No li1, met1, met2 or
       met3 shape lies in the monitor area or its halo.
     - as A0
   * - LEF
     - ``read_lef`` in OpenROAD after the technology LEF, and a parse of
       the file
     - 347 signal pins (225 inputs and 122 outputs) and 2 supply pins on
       met5, each with shapes. The met1, met2 and met3 obstructions cover
       the die less the 170 x 170 um of the monitor and its halo (x from
       1,030.31 to 1,200.31 um, y from 1,010.60 to 1,180.60 um), and
       nothing inside it.
     - the same pins and obstructions, with the pins in another order
   * - netlist, SPEF, SDC
     - OpenSTA: ``read_verilog``, ``link_design``, ``read_sdc`` of each
       mode, ``read_spef`` of each corner
     - no error or unknown name. OpenSTA warns that no path inside the
       block leads from ``clk`` to ``axi_clk`` (Warning 1062), which is
       expected of a clock divided outside the block. The 2,240 drivers
       without parasitics have no wire to extract. They are 1,264 dummy
       clock load outputs, 213 spare gate outputs without a landing pad,
       192 outputs of the unused SRAM read ports, the 561 unused tie cell
       outputs and 10 inputs that nothing reads (the two low address bits
       and the protection bits of both AXI4-Lite address channels). In
       ``func`` the worst setup slack is +0.363 ns at ss and the worst hold
       slack +0.041 ns at ff.
     - the same 2,240 drivers without parasitics. In ``func`` the worst
       setup slack is +0.358 ns at ss and the worst hold slack +0.042 ns
       at ff.
   * - Liberty
     - ``read_liberty`` in OpenSTA
     - all three models read. Each corner's tables have a load index of
       their own, which reaches 0.742 pF at ff, 0.561 pF at tt and
       1.192 pF at ss. On all 120 outputs with a clock-to-output arc,
       every delay entry is smaller at ff than at tt, and at tt than at
       ss. Compared entry by entry, the rise transition at the last index
       point is larger at ff than at tt on 100 outputs, because the ff
       load there is larger. At equal loads every transition is in order.
       ``res_valid`` at a 24 fF load takes 3.14, 4.75 and 8.65 ns at ff,
       tt and ss (falling output, the slower edge).
     - the rise transition at the last index point is larger at ff than
       at tt on 112 outputs, and in order at equal loads.
       ``res_valid`` as A0.

The slacks above come from OpenSTA on the hand-off files of run r21 and
trial r22a1b, not from sign-off.
The netlist without supply pins also holds the filler and tap cells, which a
timer without their Liberty reads as empty boxes.

For A1, ``make a1-rtl`` copies the sources to ``build/a1/src`` and applies
both patches (``A1_CHANGES=a`` or
``A1_CHANGES=b`` applies one change), and ``make a1-cases`` writes the A1
test cases. ``make a1`` runs the A1 ECO stage on A0's final database and
writes its database, netlist, DEF and GDS. ``make handoff-a1`` built the
A1 views above from the database of trial r22a1b, whose sign-off gave
SIGNOFF PASS at the release bars.
