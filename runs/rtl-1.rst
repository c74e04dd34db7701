rtl-1: the rtl check's failing registers
========================================

Run-1's full sign-off failed ``rtl`` (the final netlist against the RTL) on 1,327 of 35,565 registers, all in the front end's W staging, B table and R builder and in the datapath's ``wb`` register, with 627 registers of the netlist left without a partner. Synthesis and the final netlist were proved equal, so the difference lay between the RTL and synthesis.

Cause
-----

The pairs were wrong, not the logic. Yosys's memory passes widen an array before mapping it to flops, so a table such as ``u_btable.id`` (32 entries of 8 bits) became 4 rows of 64 bits, and its flops were named by row and bit::

    differs registers u_copy_a.u_frontend.u_btable.id[1][0]
    only in the final netlist: u_copy_a.u_frontend.u_btable.id[0][10]_reg

Here ``id[0][10]`` is entry 1, bit 2. The check then paired flops that hold different entries, and the rest had no partner.

Fix
---

The synthesis script maps every array to flops right after ``proc``, before the memory passes can share or widen it (flow/synth.tcl, commit 9ab3df5). The flops then carry the RTL's names (``u_btable/id[31][7]``, ``u_stage/data[7][255]``). The netlist grew by 1,323 cells (157,408 against 156,085) and 0.5% of area.

Result
------

``signoff run --only rtl`` on that synthesized netlist (flat design at commit 9ab3df5, as a database of the unplaced netlist):

.. list-table::
   :header-rows: 1

   * - Item
     - Run-1 final netlist
     - Synthesized netlist, arrays mapped first
   * - registers
     - 1,327 of 35,565 differ or unmatched, 717 undecided
     - 35,544 of 35,553 proved, 9 undecided
   * - random runs
     - not reached
     - 0 differences in 64 runs of 20,000 cycles
   * - verdict of the check
     - fail
     - pass (the 9 undecided points rest on the random runs)

The check ran on the synthesized netlist only, not on a routed one; the routed netlists of the two levels will be checked by their full sign-off runs.
