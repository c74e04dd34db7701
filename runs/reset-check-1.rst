reset-check-1: the four-state reset check judges all 42 control outputs
========================================================================

The reset check's vector was declared 60 bits wide around a 61-bit
concatenation of 42 control outputs and 19 constant zeros, so the top bit
(``axi_awready``) was dropped and a third of the judged bits were constants.
Its fault case opened the flop behind ``reg_ack``, which sat inside the
vector, so it could not show the hole.

Change
------

- ``tests/reset/ddrc_reset_tb.sv``: the vector is exactly the 42 outputs it
  names, and the PASS line prints the width of the vector itself.
- ``tests/cases/reset_open_flop.py`` takes the port as a second argument, and
  a second fault case (``reset_open_awready`` in ``signoff/ddrc.toml``) opens
  the flop behind ``axi_awready``.

Runs
----

Both levels' synthesized netlists of the top17 trial (RTL e4d6b9a, which
differs from 87403c6 in a comment only), with ``scripts/reset_sim.sh``:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Check before (60-bit vector)
     - Check after (42 outputs)
   * - As synthesized
     - PASS
     - PASS, "42 control outputs known for 400 cycles after reset"
   * - D of ``axi_awready_reg`` opened
     - PASS (the miss)
     - FAIL, 405 unknown control values from cycle 9

Not run here: the check on the routed netlists (there is no routed top on
this machine), and the ``rtl`` mode of ``scripts/reset_sim.sh``, which Icarus
13 does not build (a variable part-select in ``ddrc_frontend.sv`` and a
declaration after use in ``ddrc_fault.sv``).
