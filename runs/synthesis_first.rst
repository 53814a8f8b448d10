===================================
First synthesis and the window size
===================================

The first synthesis of the full RTL, with ``PENDING_SLOTS`` at 16, counted
the cells of each level at the SS corner (runs S1 and S2, commit 57faaa7).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Planned cells
   * - ``fre_slice``
     - 61,177
     - 18,691
     - 60,000
   * - ``fre_top`` (slices as black boxes)
     - 25,428
     - 11,435
     - 30,000

The window is about half the slice, so each slot costs about 1,900 cells.
Moving ``PENDING_SLOTS`` by one slot moves the slice by about 3% and leaves
the top unchanged, so 16 is the setting in the range 4 to 24 that comes
nearest 60,000 cells a slice. The top's count does not depend on the window
and stays below its plan.

The flop counts also set the scan ports. At 16 chains a slice and 8 at the
top, the chains would hold 1,168 and 1,632 flops against the limit of 1,000,
so the package now gives 24 chains a slice and 16 at the top (112 in all).

After the RTL fixes of commit d7e468e the counts are 60,312 cells and 18,896
flops a slice, and 26,862 cells and 13,012 flops at the top. The top grew by
the capture registers of the slice releases and the reset copies.
