===============================
Trial placement at 1.36 GHz
===============================

Both levels were placed on their designed floorplans at 735.29 ps. The final
runs (P3, P4 and the clock tree C1) used the RTL of commit d7e468e and the
flow of commit fb19917. The pictures are `the slice <images/fre_slice_placed.png>`_
and `the top <images/fre_top_placed.png>`_.

First placement
===============

The first slice run (P1) missed by 541.8 ps. Its worst paths ran from the S1
request register through the ager's state decode and from the input FIFO's
head into its pointers, about 30 logic levels::

    timing: ss setup WNS -541.8 ps, TNS -305146.0 ps
    worst: s1_data -> u_ager.state, u_fifo.head_held -> head_reg

The first top run (P2) missed by 314.7 ps on the broadcast from the spine
register to the outer slices. Placement repaired only slew and load, so the
600 um net got a chain of BUFx2 and BUFx3 repeaters, and the first slice view
asked 206 ps of setup at ``req_data``::

    u_spine.u_req_data.q[312] -> u_slice3/req_data[312]   821.4 arrival
    u_slice3/clk library setup                            -206.5
    slack (VIOLATED)                                      -314.7

Fixes
=====

- The RTL took the ager and the FIFO pointers off the S1 path and captured
  every slice output in a flop at the top before any logic.
- Setup repair now runs after legalisation at both levels.
- The spine register stands in a region at the middle of the spine, halfway
  between the outer slices' request pins, and long nets are estimated on M4
  and M5.
- The release FIFO's macros face the output stage from both sides (west four
  MY, east four R0), because all pins of a register file are on one edge. With
  all eight facing east, every read bit crossed the row on M6 alone and global
  routing overflowed at the east end.
- Regions that held the merge stages under their slices, and a blockage over
  the FIFO row, crowded the routes (up to 28,120 overflowed tracks) and were
  dropped.
- Repair aims 60 ps past zero at the top, because global routing reads the
  broadcast to the outer slices up to about 100 ps worse than the placer.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (P1, P2)
     - After (P3, P4)
   * - Slice WNS at placement
     - -541.8 ps
     - +34.8 ps
   * - Slice WNS on global-route wires
     - not run
     - +2.6 ps (S2 compare)
   * - Top WNS at placement
     - -314.7 ps
     - +76.4 ps
   * - Top WNS on global-route wires
     - not run
     - -35.8 ps (spine to ``u_slice3``)
   * - Global-route overflow
     - 0 and 0
     - 0 and 0
   * - Slice utilisation
     - 54.8%
     - 54.6%

The worst paths of the slice's groups at placement are S5 +34.8 ps, hold
store +37.1, S4 +39.3, outputs +43.8, S1 and inputs +43.9, S2 +45.7. At the
top they are ingress +76.4, the groups from the slices about +83, the spine to
``u_slice0``, ``u_slice3``, ``u_slice1`` and ``u_slice2`` +88.9, +93.6,
+149.4 and +158.0, and the merge +100.0. On global-route wires the outer
slices are worst (``u_slice3`` -35.8 ps, ``u_slice0`` -11.4 ps), inside the
5% target of -37 ps but with no margin.

The slice's clock tree (C1) reached +1.1 ps of setup and +10.0 ps of hold at
FF, with 18,912 sinks at a mean insertion of 335.9 ps and a spread of
27.8 ps. The mean is 36 ps over the plan's 300 ps, and hold repair added
about 9,200 buffers, most of them on scan inputs that are timed in the
functional mode.

Open
====

- The slice's pin-to-S1 path pays for the head register's load multiplexer
  (about 215 ps from the pin), and the slice view then asks 150 to 260 ps of
  setup at ``req_data``. A plain input register at the pins, with the FIFO
  behind it, would give the top about 150 ps on the broadcast at the cost of
  one cycle of latency (17 of 18).
- The top's clock tree and the slice views written after the clock tree are
  not built yet. The views used at the top come from the placed slice with
  ideal clocks, so the top's slack is an estimate.
- Equivalence and sign-off were not run on these layouts.
