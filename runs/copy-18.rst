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
