copy-9: output registers held under their pins, judged at global route
======================================================================

The copy's output budget leaves about 180 ps from the clock to each pin, and every output comes from a register. After copy-6's first routing pass, a repair on the router's own extraction (``flow/copy/eco.tcl``) took setup from -240.2 to -130.2 ps and left 227 endpoints, led by the response outputs::

    u_datapath/r_data[100]_reg/QN (SDFHx4)      58.4   366.4
    _059210_/Y (INVx11)                          11.4   380.1
    output2269/A (BUFx12f)      slew 428.3      142.7   522.8
    resp[124] (out)                                     594.9
    slack (VIOLATED)                                   -130.2

The response registers stood beside the read data correctors at the copy's west end, and their wires ran 250 um east to the response pins. This trial set each of the 1,198 registers that drive an output (through at most three single-input cells) in the rows under its pin before global placement, each keeping its own width free beside it, which took 26 rows along the north edge. They were held through global placement and released for legalization and the tree. Everything else was copy-6's flow and floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - copy-6
     - copy-9
   * - setup after the tree (flow estimate, SS)
     - -30.0 ps / -0.15 ns
     - -18.7 ps / -0.49 ns
   * - overflowed gcells at global-route rounds 5, 10
     - 66, 36
     - 1,099, 760
   * - peak of the nets crossing a vertical line (placed pins)
     - 2,133 at x = 168 um
     - 2,333 at x = 156 um, over 2,000 from x = 100 to 172 um

The overflow lay at x = 100 to 180 um over the whole height. With the response and write data registers under their pins, the logic that feeds them stayed with its own inputs, so the wide buses crossed the copy ahead of the registers as before, and the cut rose over a 70 um stretch instead of one column. The global route was stopped after round 10, and the hook was not kept. The response outputs stay open in the copy's slack row; the next attempt should buffer those long wires at a short maximum length in the repair, or take the registers east with the last stage of their logic.
