r3: reset distribution
======================

Run r3 was the first to reach a placed database: 9.8 minutes from the
netlist, of which ``repair_design`` took 273 s. Its worst recovery check
showed how ``repair_design`` had buffered the core reset, 1,356 loads
spread over the die: a chain of 17 buffers from the synchronizer, 6.2 ns
long::

    Startpoint: test_mode (input port clocked by clk)
    Endpoint: u_kalman.port_we[1]$_DFF_PN0_ (recovery check)
         1    0.20    5.92 ^ test_mode (in)
         ...
        12    0.35    9.11 ^ wire4405/X (sky130_fd_sc_hd__buf_12)
        20    0.38    9.48 ^ wire4350/X (sky130_fd_sc_hd__buf_12)
         ...
        11    0.37   14.91 ^ wire4320/X (sky130_fd_sc_hd__buf_12)
                      -2.28   slack (VIOLATED)

Fix
---

The tiled tree that r2 introduced for the scan enable is now built, before
``repair_design``, for every net that is no clock and has more than 200
loads. In this netlist that is the scan enable, ``core_rst_n`` (148 leaf
and 14 branch buffers) and ``axi_core_rst_n`` (19 and 3). The same
recovery check then passes through two tree buffers::

        16    0.60   11.14 ^ core_rst_n_branch_11/X (sky130_fd_sc_hd__buf_8)
         1    0.41   11.55 ^ core_rst_n_leaf_134/X (sky130_fd_sc_hd__buf_4)
                       1.16   slack (MET)

==========================================  ===========  ===========
figure (slow corner, placed)                r3           r4
==========================================  ===========  ===========
worst recovery slack, ns                    -2.28        1.16
setup TNS, ns                               -2941.39     -2766.55
setup WNS, ns                               -11.235      -11.491
setup WNS with ``test_mode`` held at 0, ns  -5.688       -5.707
``repair_design``, s                        273          216
==========================================  ===========  ===========

The worst setup paths of both runs start at ``test_mode`` and end at
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``. The flow
constraints release ``test_mode``, and the reset bypass reaches these
outputs through the AXI reset, so a ``clk`` input with a 5.7 ns budget is
timed to an ``axi_clk`` output with a 13 ns budget. That is a property of
the constraints, not of the layout. With ``test_mode`` held at 0, as in
functional mode, the worst paths are those listed in r4.
