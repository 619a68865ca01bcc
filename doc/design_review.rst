Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan alone. Each row
gives the failing case that was shown, its severity, the fix now in the
specification, and the test or run that covers it. Run names are those of
the testbench (``+test=NAME``) and of the flow.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Process-noise updates that read one factor bank and write the other
       flip the bank bit after the first axis, so the second axis reads a
       stale column and the next measurement update starts from a factor
       that is neither P nor P + Q.
     - high
     - Rank-one updates work in place in the current bank, and the next
       measurement update of the branch waits for them.
     - ``workload``: residuals bit-exact to the model through at least two
       process-noise rounds per branch
   * - R2
     - Sample counters started at the enable pair RX with TX data whose age
       depends on the enable's phase in the sample interval, and an overrun
       shifts the pairing.
     - high
     - Pairing from arrival at the first RX sample after the enable, one
       entry per later RX sample, re-pairing after an overrun or a
       ``DELAY`` write, and D held at 5 or more.
     - ``pairing`` (enable at every phase), ``overrun`` (each stream)
   * - R3
     - The factor was initialized only at reset, with the reset value of
       p0, so a disable and re-enable kept the old weights and the
       converged factor.
     - medium
     - A branch is initialized at reset and at each rising edge of its
       ``adapt_en``, with p0 taken at the start of the initialization,
       and no update starts before this ends.
     - ``restart``
   * - R4
     - The rank-one step was counted at 12 cycles, but its loop through the
       SRAM read, the magnitude, the reciprocal square root, the
       coefficients and the rotation is about 17, which misses the update
       rate at 10 weights.
     - high
     - The step is budgeted at its real depth. The measurement update
       starts its column pass at the estimate start, so only the weight
       step waits for the residual. The rate is measured at the chosen size.
     - ``workload``: ``FIGURE updates_per_s``
   * - R5
     - A receive budget with a 2-stage complex multiplier gave 10 and 11
       cycles from RX sample to residual, over the limit at 10 weights.
     - high
     - The estimate of the next sample is computed in the interval after
       the current one, and the RX sample is delayed a fixed number of
       cycles to meet it.
     - every run: ``FIGURE rx_latency_cycles``, largest over all runs
   * - R6
     - A one-cycle status event on a ``clk`` edge that coincides with an
       ``axi_clk`` edge ends before the next ``axi_clk`` edge, so half the
       events are lost with every path met. A one-cycle AXI command is seen
       twice by ``clk`` logic.
     - medium
     - Events are counted and held in the ``clk`` domain. AXI commands
       become one ``clk`` cycle by the ``axi_clk`` phase.
     - ``gainstep`` (every phase, exact count), ``axi`` (W1C against a new
       event)
   * - R7
     - An asynchronously asserted AXI reset clears the settings at any
       point in a ``clk`` cycle, where core registers that sample them can
       go metastable, and timing analysis never sees it.
     - medium
     - Each reset is asserted and released at its own clock's edge through
       ``reset_sync``. Core-domain registers accessed during a core reset
       answer SLVERR.
     - ``resets`` (each reset alone, in mid-traffic, at every cycle of a
       transfer between the clocks), recovery and removal in sign-off
   * - R8
     - With one TX branch silent, the unobserved axes gain process noise
       without bound and the live entries round to zero. A measurement
       noise variance of 0 gives the reciprocal square root of 0.
     - medium
     - The measurement noise has a floor of 16 codes, rsqrt(0) has a
       defined code and a sticky flag, and an axis whose variance has
       reached p0 takes no process noise.
     - model study of 10,000 updates with one TX branch silent; ``silent``
   * - R9
     - The control edge of bank 0 faced the die edge, only 84 um were left
       for two channels, and port 1's tied pins could not be reached.
     - medium
     - Orientations MY, R0, R180 and MX put the control edges face to face
       across one channel of at least 60 um, with a 20 um margin without
       rows around the core.
     - floorplan check in CI; run r9's global route, with no overflow on
       any layer
   * - R10
     - About 140 spare groups of the first size came to 2.75% to 4.2% of
       the cell area, and "every core point" included the SRAMs and the
       margin.
     - medium
     - Two small alternating group types with coverage measured over the
       rows, sized at 2.5% of the projected final cell area (first planned
       at about 2.2%, which came to 2.09% of r12's final area).
     - floorplan check: spare area share between 2.3% and 2.7% and largest
       distance to a group (run r13: 2.42% and 90.1 um on the final database)
   * - R11
     - The east-west buses could not cross the keep-out on met4, which
       runs north and south.
     - low
     - Both buses pass north or south of the keep-out on met2 and met3.
     - run r9's global route: no overflow on any layer, around the keep-out
       or elsewhere

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - TX and RX valids keep a spacing that alternates by one cycle, so
       pairing with the newest entry visible at the RX sample gives two
       alignments one sample apart, depending on which sample follows the
       enable.
     - high
     - The pairing takes the newest TX sample that arrived at least S
       cycles before the RX valid, S being a setting, and ``SPACING``
       reports the least and greatest spacing so that S can be set clear of
       the variation.
     - ``pairing``
   * - S2
     - A disable and re-enable during a measurement update let the old
       update finish afterwards and overwrite the new factor, weights and
       bank bit.
     - high
     - An initialization request cancels the branch's running update first.
       Clearing ``adapt_en`` cancels it without commit.
     - ``restart``
   * - S3
     - Weights that change in the middle of an estimate give a residual that
       matches neither weight set.
     - medium
     - The broadcast changes only at an estimate start, all of a branch's
       weights together.
     - bit-exact residuals in every model case
   * - S4
     - The estimate of a sample was not finished when the sample arrived, so
       the stated 3-cycle receive path could not hold.
     - medium
     - The RX sample is delayed a fixed number of cycles to meet the
       estimate, and a pairing sample passes uncancelled and starts no
       update.
     - ``FIGURE rx_latency_cycles`` with samples 5 cycles apart
   * - S5
     - The plan gave both an asynchronous reset assertion and one at the
       clock's edge. Asserted asynchronously, the AXI reset clears settings
       that core registers sample without synchronizers.
     - medium
     - Assertion and release both pass through the synchronizer flops in
       functional mode, and every other register sees only its output.
       The minimum reset lengths include the synchronizer.
     - ``resets``
