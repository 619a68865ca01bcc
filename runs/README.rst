Runs
====

Every run of the physical flow on the block's own netlist is listed here,
the failed ones too. A run that decided something has a record of its own
in this folder. Slack is in ns at the slow corner (ss_100C_1v60) for setup
and at the fast corner (ff_n40C_1v95) for hold, with placement parasitics
and ideal clocks. Overflow and DRC count stay empty until the run reaches
global and detailed routing. Area is the standard-cell area after the last
stage reached, without taps, with the utilization as the floorplan defines
it (cells and macros over the core less the keep-out and its halo).

=====  ==========  =====================  ========  =========  ======  ========  =====  ==================
run    date        stage reached          WNS (ns)  TNS (ns)   hold    overflow  DRC    cell area (um2)
=====  ==========  =====================  ========  =========  ======  ========  =====  ==================
r1     2026-12-22  global placement,      ..        ..         ..                        992,451 (synthesis)
                   stopped at 46 min
r2     2026-12-22  placement,             ..        ..         ..                        1,000,168
                   repair stopped at
                   75 min
r3     2026-12-23  detailed placement     -11.235   -2,941.39  +0.064                    1,210,808 (49.9%)
=====  ==========  =====================  ========  =========  ======  ========  =====  ==================

Records: ``r1_timing_driven_placement.rst``, ``r2_high_fanout_repair.rst``
and ``r3_placed_timing.rst``. Two dots mean the run stopped before the
figure was measured.
