rqueue-1: the R queue off axi_rready's path
============================================

At the top's tree on either pin order, the R queue's head register, its
clock gates and the ring's clock gates missed setup from the ``axi_rready``
port (runs/copy-16.rst). This record compares the top at its tree before and
after an RTL change to the R queue that keeps its function.

Cause
-----

``axi_rready`` selected the head's 256-bit data multiplexer (through
``r_from_ring``) and, through ``r_to_ring``, every ring entry's clock gate
enable, besides the head's own gate. Its net fanned out to more than 300
loads spread over the head registers along the R port, and the path from the
port to the head's split gates ran 490 ps through eleven buffers and gates at
SS, against the 590 ps input delay that the AXI port's budget leaves outside.

Change
------

``rtl/ddrc_axi_port.sv`` (R QUEUE):

- The head's data multiplexer selects the ring whenever the ring holds a
  beat (``!r_ring_empty``, from the registered count). The head loads only
  when it is free, and when it is free and the ring holds a beat it loads
  from the ring, so the loaded value is the same in every cycle where the
  head's gate opens. The same holds for RLAST's own register.
- A ring entry's gate opens on every offered beat at the write pointer
  (``resp.r_valid``), no longer only when the beat goes to the ring. The only
  added writes are those of a beat that goes straight to the head, which
  happen when the ring is empty, so they write a free entry. As before, the
  R builder offers a beat only against ``r_space``, so no beat meets a full
  ring with the head held.

``axi_rready`` now reaches the head's gate enable and the queue's pointers
only.

Bench
-----

``signoff run signoff/ddrc.toml --only lock,design,bench,coverage,mutants``
on the changed RTL (the content of 0f5cb72): lock, design, bench (19 of 19
items; sequential workload 200, read latency 11 cycles), coverage (lines
99.77%, 2,637 of 2,643; branches 99.61%, 1,031 of 1,035) and mutants
(29 of 30 over all modules, 19 of 20 in control logic) pass. The survivors
are the two listed before: a voted copy of the retry log's corrected entry
stuck at 1 and the write-flag term of copy B's queue.

Result at the top's tree
------------------------

Both runs build the top from the same flow (a1e5b1e) on the same copy
abstract (the copy of record's tree, ``make copy-abstract`` from build
``copy`` at a1e5b1e), synthesis to the tree at four threads. Figures are
setup at SS with placement parasitics, read from each run's ``4_cts.odb``
and ``4_cts.sdc`` by ``scripts/tns_by_unit.tcl``.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - top-pins-base (a1e5b1e)
     - rqueue trial (R queue change)
   * - All failing
     - 422, TNS -24,789.3 ps, worst -189.4 ps (response loop)
     - 55, TNS -2,261.3 ps, worst -157.5 ps (response loop)
   * - R queue (head data, RID, RRESP, RLAST, ring gates, read pointer, head gates)
     - 370, TNS -22,910.2 ps, worst -163.2 ps (head split gate enable)
     - 11, TNS -382.7 ps, worst -45.6 ps (head split gate enable)
   * - W staging entries of the AXI port (``w_a``, ``w_b``)
     - 6, TNS -302.4 ps, worst -72.0 ps
     - 0
   * - Fault unit
     - 38, TNS -993.7 ps, worst -46.9 ps
     - 33, TNS -1,396.3 ps, worst -66.9 ps

The remaining misses are the response loop (copy response, compare,
``resp_taken`` into the copy) and the fault unit's registers behind the same
compare, the scan outputs, and the head's split gates, whose clock pins sit
about 90 ps ahead of the top registers' mean arrival (372.8 ps at SS in the
base run) because they hang on gate taps of the trunk.

The trial's database continues into the global route stage as the next top
of record on the new RTL.
