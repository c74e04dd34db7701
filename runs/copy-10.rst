copy-10: the repair stage on the routed copy, routed again from its guides
==========================================================================

copy-8's routed copy (no router violation, ``build/copy/results/5_2_route.odb``) went through the repair stage (``make copy-eco``, ``flow/copy/eco.tcl`` and ``flow/copy/eco_route.tcl`` of commit 7defec7) at seven threads, on a machine shared with the top's runs and a local run of CI.

Repair
------

The stage extracts the routed wires with the platform's rules, so its figures are its own, not sign-off's. Before repair it read the same worst setup as sign-off did on copy-8 (-204.3 ps at SS) and -5.4 ps of hold.

.. list-table::
   :header-rows: 1

   * - Step
     - What it did
     - After it
   * - repair_design
     - 96 nets over the slew or capacitance limit: 68 buffers, 6 cells resized
     - no net over a limit on its own extraction
   * - repair_timing -setup, every violating endpoint (TNS_END_PERCENT = 100, copy-8's trial used the flow's 20)
     - 1,395 cells resized (606 to a larger size, 789 to a faster threshold), 2 buffers, pins swapped on 27
     - -123.9 ps (endpoint TNS -64.1 ns after repair_design -> -3.3 ns, 1,537 -> 102 violating endpoints); the worst is the output ``resp[124]``
   * - repair_timing -hold, margin 5 ps (copy-8's trial used the flow's 15)
     - 46 endpoints, 41 hold buffers
     - +5.0 ps

1,064 cells changed in all (1,656 in copy-8's trial, which spent 657 hold buffers at a 15 ps margin on an endpoint that its estimates no longer moved: the new buffers' nets have no extracted parasitics, EST-0027). Legalization moved only new and resized cells, at most 7.5 um.

Why the router broke down on the changed nets
---------------------------------------------

copy-8's trial unrouted the changed cells' nets and their abutting neighbours' (8,459 nets) and routed again: over a million markers at 30% of the router's first pass. Every net of the copy, routed or not, carries its guides in the database. To see whether the router took the routed nets' guides as work, a scratch run took the guides off every net that kept its wires (63,775 nets) and left them on the 8,827 unrouted ones. Track assignment then saw only those (79,169 vertical wires against 365,224), yet the first pass reported the same::

    Completing 30% with 1091517 violations.

So the guides are not the cause; the routed nets' wires, read back from the database, are in conflict with what the router builds around them, for a reason this run did not find. The stage therefore takes the wires off every signal net and routes all of them from their guides (``COPY_ECO_REROUTE_ALL = 1``): the unchanged nets from copy-6's global route, the changed ones from the incremental one.

Route
-----

The full route of the repaired copy (seven threads, ``DDRC_ROUTE_END_ITER = 64``) converged far more slowly than copy-8's route of copy-6's global route (ten threads):

.. list-table:: Markers after each pass
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - copy-8
     - 43,597
     - 13,270
     - 11,457
     - 1,205
     - 288
   * - copy-10
     - 69,293
     - 33,108
     - 32,429
     - 22,426
     - 21,276

After pass 2 the difference is mostly on M2 and M4: shorts on M2 4,395 against 493, on M4 2,811 against 929, and end-of-line keep-outs on M2 4,881 against 2,163 and on M4 4,403 against 1,804. Passes 0 to 3 took 49, 46, 40 and 58 minutes. The cause was not found in this session. The changed cells are the likely place (606 of them grew in size where they stood, and legalization moved only them), but no marker report was written before the fifth pass to show where the markers lie.

Pass 4 took about an hour and left 21,276 markers; the sixth pass (pass 5) stood near 21,000 at 40% when the machine that ran it was shut down. A router stopped in a pass writes nothing, so copy-10 has no routed database, and the stage stays out of the copy's chain to the GDS.

copy-11: long wires buffered
----------------------------

The worst path after copy-10's repair is ``u_datapath/r_data[100]_reg`` to ``resp[124]``. On copy-8's sign-off extraction its register's inverter (``INVx5``) drives 47.8 fF: 143 ps of wire to the output buffer, which then sees 427 ps of slew and takes 67 ps; the register stands about 250 um from its pin. The timing repair could not rebuffer it (``RSZ-0075 makeBufferedNet failed`` on ``r_data[100]``, with no estimate for new nets, EST-0027). ``repair_design -max_wire_length`` buffers such wires before the timing repair:

.. list-table::
   :header-rows: 1

   * - Trial (scratch on copy-8's routed copy, or the stage)
     - Long wires found
     - resp[124] or worst setup after it
   * - scratch, repair_design at 100 um alone
     - 392 (441 buffers on 439 nets)
     - resp[124] -132.8 -> +16.8 ps; worst setup -181.1 ps
   * - stage at 150 um (stopped during its timing repair)
     - 23 (89 buffers on 104 nets)
     - resp[124] still -123.9 ps
   * - stage at 100 um (copy-11, commit 2236de9)
     - 392 (441 buffers on 439 nets)
     - worst -45.8 ps (``resp[139]``), 25 violating endpoints, endpoint TNS -56.1 -> -0.40 ns; hold +5.0 ps with 41 buffers; 1,228 cells changed, 6,598 nets unrouted

These figures read the old wires' extraction and no wire at all for the new buffers' nets, so they are optimistic until the copy is routed again. copy-11's database (``build/copy/eco11/results/5_2_route_eco.odb``) was not routed in this session.

Gate-level simulation
---------------------

``signoff run signoff/ddrc_copy.toml -D stage=eco10_netlist --only gatesim -j 5`` on copy-10's repaired database (the one its route starts from, copied to ``build/copy/results/eco10_netlist.odb``): all ten bench runs passed on the synthesized netlist and on this netlist, from seeds 1 to 3 and from all ones (1,226 s). The check then failed only on its pending row (``ddrc_copy:gatesim``), which was written for copy-8's routed netlist, never simulated; the row stays until a routed copy database has been simulated.
