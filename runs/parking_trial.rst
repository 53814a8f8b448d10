===============================
Trial layout of release parking
===============================

The slice RTL with release parking (commit 92a1ba8) was synthesized (S3) and
then floorplanned and placed in the frozen outline (P5) at 735.29 ps, to check
the S5 and S2 paths that parking lengthens and the utilisation before the
slice's freeze is reopened. Placement ran on 2 threads, while the recorded
slice runs are pinned to 4, so P5 is not the run that a rebuild repeats.

Synthesis
=========

The walk queue's 24 new entries, each behind a clock gate, bring most of the
new flops. The cells grow by 305 only, because the entries need no load
multiplexers. Synthesis slack is before any repair. Its worst path is now the
walks counter of a window slot, which the decode of the walk push slot
reaches through an unbuffered fan-out of 34::

    walk_slot[2] -> INVx1 (fanout 34, 227.0 ps) -> ... -> u_window.walks[14][5]
    slack -188.1 ps

Placement buffers that fan-out, and the counter is not among the worst paths
there. Building the counter as a selected increment or decrement was tried
and dropped, since it gave 789 more cells and a worse layout estimate.

Placement
=========

The placer's worst path (+21.9 ps) is inside the hold store's offer, from one
offered row to the next offered column, and does not pass through the new
logic. The paths that parking added or lengthened, at placement:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
   * - S5 release through the park test to the hold store's offer
     - +84.4 ps
   * - S5 to the walk push registers
     - +100.0 ps
   * - Every path into the walking bit (``r4_walking``)
     - +92.8 ps
   * - The walking bit to the hold store's offer
     - +294.7 ps
   * - Release place count (``release_pending``)
     - +139.2 ps
   * - Free-word count and flag
     - +37.5 ps
   * - Release place count to the table address through S2
     - +84.1 ps
   * - Free-word flag to the table address through S2
     - +105.6 ps
   * - Fallback check (``r2_fallback_ok``) to the table address
     - +151.1 ps

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL (freeze, P3)
     - Release parking (S3, P5)
   * - Cells after synthesis
     - 60,312
     - 60,617
   * - Registers
     - 18,896
     - 20,085
   * - Synthesis worst slack, before repair
     - -90.8 ps (``r4_view``)
     - -188.1 ps (window walks counter)
   * - Synthesis layout estimate
     - +3.8 ps
     - +3.4 ps (S5 to the window's fields)
   * - Placement WNS
     - +34.8 ps
     - +21.9 ps
   * - S5 group
     - +34.8 ps
     - +34.2 ps (walks count to the write-back proposal)
   * - Hold store group
     - +37.1 ps
     - +21.9 ps
   * - S2 group
     - +45.7 ps
     - +36.2 ps (window compare)
   * - Utilisation at placement
     - 54.6%
     - 55.5%
   * - Longest scan chain
     - 788
     - 837

The frozen synthesis figures come from a synthesis of commit 798d5c3 with the
same tool version, outside the build folder.

Not run
=======

Global routing, the clock tree, routing, the slice views and the slice's
sign-off were not run on this netlist, and the top was not laid out against
it. The sign-off steps rtl, structure and crossings need the routed DEF, so
they could not run either.
