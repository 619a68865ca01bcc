r1: timing-driven global placement at full size
===============================================

The first run placed the netlist of the whole RTL (165,659 cells,
992,451 um2 without the SRAMs, 11,255 flip-flops). The floorplan stage sized
the die from that area at 46 % utilization to 2,820.48 x 2,016.48 um, placed
the six SRAMs at their planned places and orientations, and swapped every
flip-flop for its scan twin in 31 s.

Global placement ran with ``-timing_driven``. Its first timing-driven pass
did not finish: after 46 minutes the placer was still in the resizer, and a
stack sample showed where::

    rsz::Rebuffer::fullyRebuffer(sta::Pin*)
    rsz::Resizer::findResizeSlacks(bool)
    gpl::TimingBase::executeTimingDriven(bool)

The last progress line was iteration 320 at an overflow of 0.636. The run
was stopped there.

Fix
---

Global placement runs without ``-timing_driven``, and slew, capacitance and
fanout are repaired by ``repair_design`` in the placement stage. Run r2
checks what that costs in slack.

=======================  ===================  ===================
figure                   r1                   r2
=======================  ===================  ===================
global placement         stopped at 46 min    229 s
overflow reached         0.636                0.0995
=======================  ===================  ===================
