copy-17: the copy of record candidate on the earlier pin order
===============================================================

copy-17 is the copy level built from a1e5b1e (the pin order of the top's
nets, as restored by dc90064, the copy's signal M6 kept out of its west
1.28 um) at eight threads in build ``copy``: synthesis to the tree in the
session before, then ``make copy-views FLOW_CORES=8`` from its tree. Its tree
is also the abstract under top15 and top16 (runs/top-route-5.rst).

Global route stage
------------------

4,171 s (pin access 606 s; first route 633 s, with 22 extra rounds to no
overflow at 50.95% usage; repairs 784 + 1,334 + 376 s). An earlier attempt
at the same stage, beside other runs on the machine, was still in
its first slew repair after four hours when the machine's session ended;
alone at eight threads the same repair took 13 minutes.

.. list-table::
   :header-rows: 1

   * - Item
     - copy-17
     - copy-16 (response pins moved, reverted)
   * - Overflow after the stage
     - 0
     - 0
   * - Setup at SS after the stage (the flow's report)
     - -126.0 ps (the response outputs)
     - -63.7 ps
   * - Hold after the stage
     - -2.5 ps at ``u_frontend/req[17]_reg/SI``, 3 hold buffers
     - -

The copy's mean clock arrival at SS on the global route's parasitics is
258.5 ps from the SDC's clock driver (``mean_clock_arrival`` of the sign-off
SDC helper, read in an OpenROAD session), against 257 ps in copy-5, so the
top's ``DDRC_COPY_INSERTION`` of 232 ps after the pin still holds.

Detailed routing
----------------

``flow/copy/config.mk``'s detailed route at eight threads, beside top15's
route for its first passes. Violations after each pass:

48,970, 15,372, 14,397, 2,207, 932, 471, 375, 300, 236, 234, 119, 114,
111, 98, 59, 31, 29, 29, 11, 11, 11, 5, 5, 5, 5, 5, 5, 5

After the 28th pass five markers stayed for seven passes; the 21st pass's
eleven were on M2 and M3 (end-of-line, its keep-out, one spacing and two
shorts).

The old order converges more slowly than copy-16's (38,404 after the first
pass and 0 after the 9th), since the response outputs' long wires cross the
copy's east-west cut. The route was still running (its limit is 64 passes) when this commit
landed, and a landing stops every run; no ``5_route`` database, GDS, views or sign-off of copy-17 are in
this commit.
