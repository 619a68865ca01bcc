r3: first placed timing
=======================

With the scan enable buffered by location (r2), the placement stage finished
in 353 s: ``repair_design`` 273 s, detailed placement 13 s. The netlist had
168,020 cells after synthesis and 178,276 after repair and the spare groups,
with 1,210,808 um2 of cells and a utilization of 49.9% as the floorplan
defines it. Slack with placement parasitics and ideal clocks, from
``build/pimc/reports/3_place_timing.txt``::

    corner          setup_wns    setup_tns   hold_wns     hold_tns
    ss_100C_1v60      -11.235     -2941.39      0.319         0.00
    ff_n40C_1v95       -8.132       -24.01      0.064         0.00

The target for this stage, -0.64 ns at the slow corner, is missed. The
report has three causes.

* The three worst paths start at ``test_mode`` and end at
  ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` (-11.235,
  -10.971 and -10.449 ns). The flow's SDC leaves ``test_mode`` free so that
  shift paths get hold repair, so the reset bypass multiplexer of
  ``reset_sync`` is timed as a port-to-port path through the AXI reset. The
  functional mode holds ``test_mode`` at 0, where these paths do not exist.
  The flow's report must time the functional SDC as well.
* The worst register paths start at ``u_kalman.branch`` and end in the
  first stage of the engine's shared complex multiplier
  (``u_kalman.u_cmul.u_shared.part_high``), -5.69 ns. The branch select
  drives the operand multiplexers of several wide buses, about 60 gate
  levels in all before the partial-product register. Before placement no
  register path had less than 2.27 ns of slack. The RTL must register the selected
  operands before the multiplier, or duplicate the select per bus.
* Recovery at the engine's registers with an asynchronous clear misses by up
  to 2.28 ns, from the 1,356 loads of the synchronized core reset. The
  clock tree stage and a reset tree by location are the planned fixes.

Not run: clock trees, routing, the whole sign-off. Hold is met at both
corners before the clock tree.
