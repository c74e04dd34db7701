copy-18: the copy level of the frozen RTL through detailed routing
===================================================================

copy-18 is the copy level built from the RTL of a600e90 at eight threads in
build ``copy`` (``make copy-grt`` then ``make copy-route``, flow of
a1e5b1e's copy configuration, on a replaced machine, beside the bench and
mutant runs). Synthesis to the global route stage took 30 minutes, the
global route stage 812 s and the detailed route 86 minutes.

.. list-table::
   :header-rows: 1

   * - Item
     - copy-17 (RTL 0f5cb72)
     - copy-18 (RTL a600e90)
   * - Overflow after the global route stage
     - 0
     - 0 (50.0% usage)
   * - Setup at SS after the stage (the flow's repair)
     - -126.0 ps (response outputs)
     - -72.3 ps at ``resp[65]``, 59 endpoints
   * - Hold after the stage
     - -2.5 ps
     - +15.0 ps (the repair's margin)
   * - Detailed route
     - 5 violations after 28 passes, stopped
     - 0 after 28 passes

Violations after each pass:

43,986, 14,939, 11,512, 1,618, 611, 425, 319, 265, 126, 85, 78, 40, 32,
17, 13, 8, 8, 8, 7, 5, 4, 4, 1, 1, 1, 1, 1, 0

Not run at this commit: the copy's final stage, its views and its sign-off,
and the top on its views. The figures above are the flow's own reports.

Final stage, views and sign-off
-------------------------------

The final stage and the views followed the detailed route in the same
build (``make copy-views FLOW_CORES=8``, 12 minutes, each corner's timing
view written in a session of its own). Sign-off ran with ``--record``
(``make copy-signoff SIGNOFF_ARGS=--record``, 51 minutes beside the top's
tree and global route)::

  SIGNOFF FAIL ddrc_copy (not signed off): 22 passed; failed: gatesim, clocks; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Item
     - copy-14 (RTL before the freeze of a600e90)
     - copy-18 (RTL a600e90)
   * - Output setup at SS / TT / FF
     - -127.6 / -80.4 / -51.1 ps
     - -127.6 ps at ``resp[33]`` from ``u_datapath/r_data[9]_reg`` (213 of 1,218 outputs, -5.3 ns) / -76.6 ps (28) / -47.0 ps (5)
   * - Setup at SS on registers and inputs
     - -118.9 ps, 1,356 endpoints
     - -115.3 ps, ``u_frontend/u_wstage/plan_valid_reg`` to ``u_datapath/wb[314]_reg`` (1,011 of 26,482 endpoints, -29.0 ns)
   * - Hold
     - met
     - met (+9.7 ps)
   * - Signal slew over 320 ps
     - 209 / 37 / 39 pins at SS / TT / FF
     - 1 pin in each corner (``_060368_/A``, 366 ps at SS)
   * - Clock slew over 60 ps
     - none
     - 7 of 12,824 clock pins at TT, worst 82.6 ps at ``u_cmd/retire_tag[4]_reg/CLK``
   * - Gate-level runs
     - pass
     - ``faults`` fails from seed 3 on the synthesized and the final netlist

Every other check passed: placement, size, structure, grid, crossings, LVS,
equivalence (with ``scan_en`` low), parasitics, corners, bench, coverage,
DRC, power (20.8 mW), routing, IR, RTL, mutants, exceptions, constraints
and SDC.

The ``faults`` failure is the RTL's, not the netlist's. The RTL bench run
with the same arguments (``+test=faults +verilator+rand+reset+2
+verilator+seed+3``) ends the same way::

  faults: point 1, copy 0 as the log fills at 22425.144 ns
  BENCH FAIL 23100.756 ns: DRAM: WR of burst 0x0000033 beat 0 has check bits 72, 7e expected

In all sixteen beats the check bits differ from the expected ones by the
same pattern (0x0c), as data encoded with another burst's address would.
This matches the symptom of the lost retire of protocol model
finding P3, which the project's bench does not reach at its own seed. The
clock slew sits on leaves of the command unit's tree, which the flow's tree
stage judged on its estimates; it was not repaired in this run.
