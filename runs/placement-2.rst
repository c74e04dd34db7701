Placement convergence
=====================

Until this run the placement never converged. The first trial (``trial-1``) and the CI run (``ci-gp``) stopped at a global placement that the placer gave up on, with 74% of its routing tiles overflowed in its own estimate, and detailed placement failed in copy B. Resizing that placement then added 72,933 buffers, 43,000 of them BUFx12f and BUFx16f, and the worst path had about 70 repeaters on it. The runs below, all on eight or fewer threads at SS, found the cause and the settings that the flow now uses.

Cause
-----

The floorplan script made five regions: one for each copy, a band for the fault unit and the registers between the macro rows, a band for the AXI port registers and one for the DFI output registers along the pins. The global placer keeps every cell that is not in a region out of all regions. The five regions and the macros covered the whole core, so the remaining cells (write buffer read-out, deskew, lanes, about 11,900 cells) had nowhere to go::

    [INFO GPL-0032] ---- Initialize Region: Top-level
    [INFO GPL-0015] Region area:                 56408.883 um^2
    [INFO GPL-0017] Fixed instances area:        51671.258 um^2
    [INFO GPL-0018] Movable instances area:       1707.066 um^2
    ...
         2900 |   0.9984 |  4.256893e+06 |   +0.00% |  8.57e+32 |
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

With the routability mode on, the placer instead inflated cells against an estimate of 76% overflowed tiles and reverted to an iterate at 25% overflow, which is where the earlier runs stopped.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Regions
     - Routability mode
     - Result
   * - ci-gp, trial-1
     - 8412a15 and earlier
     - copies and three bands
     - on
     - reverted at 25% overflow, DPL-0017 in copy B
   * - exp-2
     - 8412a15
     - copies and three bands
     - off
     - GPL-0305 after 25 min
   * - exp-3
     - 8412a15
     - copies and three bands, no timing-driven mode, density 0.66
     - off
     - GPL-0305 after 5 min (the log above)
   * - exp-1
     - 8412a15
     - none
     - off
     - converged (+3.75% area), 153 buffers at resizing, legal
   * - exp-4
     - 8412a15
     - copies only, at density 0.555
     - off
     - converged (+4.92%), DPL-0017 in copy B
   * - exp-5
     - 284f355
     - copies only, at density 0.47
     - off
     - the copies needed 166 um west of the command pins (FLW-0933)

Global routing of exp-1's legal placement (M2 to M7, the flow's layer adjustments) had no overflow at 30% usage, and its timing with ideal clocks and global-route parasitics was far better than the trial's::

    Total          8009297       2383089           29.75%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1712538 um
    tns max -169187.42
    wns max -268.58

Its worst endpoints were ``aw_ready`` and ``syn_busy`` in both front ends, about 250 ps short. So the trial's -3.6 ns came from the placement, not from the logic depth.

Fix
---

- Only the two copies have regions. The fault unit, the port registers and the DFI outputs find their places beside the macros and pins from their connections.
- The routability mode is off (``GPL_ROUTABILITY_DRIVEN = 0``).
- The copies' regions are sized at a density of their own (``DDRC_COPY_DENSITY``), because the placer's pin density adjustment and its timing-driven buffers add about 15% to their area.

Not checked here: clock trees, routing and hold, which follow in the next runs.
