r2: repair of the scan enable and the spare share
================================================

The netlist of this run had 168,020 cells (1,000,168 um2). Global placement
without timing took 229 s and reached an overflow of 0.0995. The spare and
scan stage added 248 spare groups on the 135 um grid and stitched 16 chains
(15 of 746 or 747 ``clk`` registers, one of 300 ``axi_clk`` registers) in
22 s.

Scan enable
-----------

``repair_design`` in the placement stage had not finished after 75 minutes.
A stack sample showed it rebuilding Steiner trees and their reduced
parasitics in ``est::EstimateParasitics::updateParasitics`` under
``rsz::RepairDesign::repairNet``. The widest signal net was the scan enable,
which reaches every scan flop and clock gate::

    scan_en (in)   fanout 11584   63.958 pF   slew 478.4 ns

Before repair its slew alone set the worst slack at -471.2 ns. The next
widest nets that are no clocks were ``core_rst_n`` (1,356 loads) and
``axi_core_rst_n`` (223 loads).

The scan enable is now buffered by the flow before ``repair_design``: its
loads are driven through a buffer for each 60 um tile, and those buffers
through one for each 480 um tile, 838 leaf and 27 branch buffers built in a
few seconds. ``repair_design`` then took 273 s in r3.

Spare share
-----------

At 135 um the grid gave 248 groups, 16,623 um2 or 1.55 % of the cell area,
because the cell area is more than twice the plan's. The grid pitch is now
the smaller of 135 um and the pitch that gives 2.2 % of the cell area. In r3
that is 105.3 um, with 393 groups (26,324 um2, 2.46 %).

=============================  ==================  ==================
figure                         r2                  r3
=============================  ==================  ==================
``repair_design``              stopped at 75 min   273 s
spare groups                   248                 393
spare share of cell area       1.55 %              2.46 %
farthest row point to a group  95.7 um             80.0 um
=============================  ==================  ==================
