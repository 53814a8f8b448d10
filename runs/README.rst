==========
Run record
==========

Each row is one run of the flow that decided something. Slack is setup at the
SS corner with scan flops, clock gates, 5% OCV and the setup uncertainty in,
and hold is at FF. Figures before detailed routing are estimates of the
placer's or the global router's wires. The records below the table give the
paths, the causes and the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 12 14 10 10 12 10 9 8 12

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Util.
     - Cell area (um2)
   * - S1
     - fre_slice
     - synthesis
     - -84.3
     - -20,727
     - not run
     - n/a
     - n/a
     - n/a
     - 29,458
   * - S2
     - fre_top
     - synthesis
     - -136.4
     - -961
     - not run
     - n/a
     - n/a
     - n/a
     - 6,804
   * - P1
     - fre_slice
     - placement
     - -541.8
     - -305,146
     - not run
     - 0
     - not run
     - 54.8%
     - 12,471
   * - P2
     - fre_top
     - placement
     - -314.7
     - -331,900
     - not run
     - 0
     - not run
     - n/a
     - 6,489
   * - P3
     - fre_slice
     - placement
     - +34.8 (+2.6 at global route)
     - 0
     - not run
     - 0
     - not run
     - 54.6%
     - 12,235
   * - P4
     - fre_top
     - placement
     - +76.4 (-35.8 at global route)
     - 0
     - not run
     - 0
     - not run
     - n/a
     - 7,089
   * - C1
     - fre_slice
     - clock tree
     - +1.1
     - 0
     - +10.0
     - not run
     - not run
     - 56.4%
     - 13,271

   * - R0
     - fre_slice
     - GDS
     - +12.7 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0
     - 56.0%
     - 13,024
   * - R1
     - fre_slice
     - GDS, sign-off PASS
     - +15.1 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 56.1%
     - 12,860
   * - R2
     - fre_top
     - GDS
     - +13.2 (flow extraction)
     - 0
     - +11.8
     - 0
     - 0
     - n/a
     - 7,925
   * - R3
     - fre_top
     - GDS, straps at 2.7 um on M5 and M6
     - +0.1 (flow extraction), +7.9 (sign-off)
     - 0
     - +11.8
     - 0
     - 0
     - n/a
     - 7,828
   * - R4
     - fre_top
     - GDS, straps at 2.7 um on M5 to M7, 5.4 um on M8 and M9
     - +8.3 (flow extraction), +3.4 (sign-off)
     - 0
     - +11.5
     - 0
     - 0
     - n/a
     - 7,779
   * - L1
     - fre_top
     - GDS, reset synchronisers on the chains, FIFO over 8 banks
     - -8.0 (flow extraction), -5.0 (sign-off)
     - -60.5 (flow), -9.6 (sign-off)
     - +11.4 (flow), +11.6 (sign-off)
     - 0
     - not run (0 router violations)
     - n/a
     - 7,705
   * - E1
     - fre_slice
     - ECO trial round at 709.22 ps, GDS
     - +13.8 (sign-off), -10.9 before
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 56.1%
     - 13,085
   * - E2
     - fre_top
     - ECO trial round at 709.22 ps, GDS
     - -10.2 (sign-off), -10.9 before
     - -10.2
     - +7.0 (sign-off)
     - 0
     - 0
     - n/a
     - 7,777
   * - R5
     - fre_slice
     - GDS, clock leaves at 50 ps
     - +14.7 (sign-off)
     - 0
     - +4.5 (sign-off)
     - 0
     - 0
     - 56.1%
     - 13,103
   * - R6
     - fre_top
     - GDS, output slew 80 ps, broadcast sized after the repairs
     - +2.6 (flow extraction), +10.8 (sign-off)
     - 0
     - +11.6 (sign-off)
     - 0
     - 0
     - n/a
     - 7,691
   * - R7
     - fre_slice
     - GDS, release parking, whole sign-off run (commit 48af6ca)
     - +10.2 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     - 56.9%
     - 13,341
   * - R8
     - fre_top
     - GDS against R7's views, whole sign-off run (commit 48af6ca)
     - +29.4 (flow extraction), +20.2 (sign-off)
     - 0
     - +11.8 (sign-off)
     - 0
     - 0
     - n/a
     - 7,667
   * - R9
     - fre_slice
     - GDS, slew repair after hold repair, whole sign-off run (commit e16851a)
     - -12.8 (global route), +13.7 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     - 56.9%
     - 13,342
   * - R10
     - fre_top
     - GDS against R9's views, slew repair on the routed wires, whole
       sign-off run (commit e16851a)
     - +6.2 (flow extraction), +16.2 (sign-off)
     - 0
     - +11.2 (sign-off)
     - 0
     - 0
     - n/a
     - 7,498

   * - S3
     - fre_slice
     - synthesis
     - -188.1
     - -31,580
     - not run
     - n/a
     - n/a
     - n/a
     - 29,668
   * - P5
     - fre_slice
     - placement
     - +21.9
     - 0
     - not run
     - 0
     - not run
     - 55.5%
     - 12,759
   * - E3
     - fre_slice
     - counted ECO round at 709.22 ps on the base of commit e16851a, GDS,
       whole sign-off run (commit e688643)
     - +11.6 (sign-off), -10.2 before
     - 0
     - +5.0 (sign-off)
     - 0
     - 0
     - 56.9%
     - 13,568
   * - E4
     - fre_top
     - counted ECO round at 709.22 ps against E3's views, GDS
     - +5.3 (sign-off), -9.7 before
     - 0
     - +11.7 (sign-off)
     - 0
     - not run (0 router violations)
     - n/a
     - 7,652
   * - R11
     - fre_slice
     - R9's layout rebuilt bit for bit by make signoff from a clean checkout
       (commit 59c9022), whole sign-off run, release 1.0
     - +13.7 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     - 56.9%
     - 13,342
   * - R12
     - fre_top
     - R10's layout rebuilt bit for bit, whole sign-off run against R11,
       release 1.0
     - +16.2 (sign-off)
     - 0
     - +11.2 (sign-off)
     - 0
     - 0
     - n/a
     - 7,498
   * - E5
     - fre_slice
     - E3's layout rebuilt bit for bit, whole sign-off run, release 1.0
     - +11.6 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0
     - 56.9%
     - 13,344
   * - E6
     - fre_top
     - E4's layout rebuilt bit for bit, whole sign-off run against E5,
       release 1.0
     - +5.3 (sign-off)
     - 0
     - +11.7 (sign-off)
     - 0
     - 0
     - n/a
     - 7,498
   * - R13
     - fre_slice
     - GDS, release 1.1 RTL, release register by its pins, whole sign-off run (clean checkout of c93c65e)
     - +17.0 (sign-off), +8.0 (flow extraction)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 57.0%
     - 13,410
   * - R14
     - fre_top
     - GDS against R13's views, slices' own clock trunk, output strip, whole sign-off run (clean checkout of c93c65e)
     - +22.3 (sign-off), +22.1 (flow extraction)
     - 0
     - +9.5 (sign-off)
     - 0
     - 0
     - n/a
     - 7,848
   * - E7
     - fre_slice
     - ECO round on R13, whole sign-off run, release 1.1
     - +8.5 (sign-off), +9.4 (flow extraction)
     - 0
     - +8.2 (sign-off)
     - 0
     - 0
     - 57.0%
     - 13,411
   * - E8
     - fre_top
     - ECO round on R14, whole sign-off run against E7, release 1.1
     - +7.9 (sign-off), +6.4 (flow extraction)
     - 0
     - +9.5 (sign-off)
     - 0
     - 0
     - n/a
     - 7,848
   * - F1
     - fre_top
     - top, tree balanced to the slice registers' mean latency, routed and ECO round
     - +2.3 (sign-off), -2.1 at the ECO
     - 0
     - +10.5 (sign-off)
     - 0
     - not run
     - n/a
     - n/a
   * - F2
     - fre_top
     - F1 with the hold-cell trade at routing, routed and ECO round
     - +4.6 (sign-off), -13.0 at the ECO (flow extraction)
     - 0
     - +10.2 (sign-off)
     - 0
     - not run
     - n/a
     - n/a
   * - F3
     - fre_top
     - F2 with the delay cells barred after hold repair, routed and ECO round
     - +1.6 (sign-off), +5.2 at the ECO
     - 0
     - +10.2 (sign-off)
     - 0
     - not run
     - n/a
     - n/a
   * - F4
     - fre_top
     - F3 with loads taken off shared delay cells, routed and ECO round
     - +21.3 (sign-off), +5.7 at the ECO
     - 0
     - +10.2 (sign-off)
     - 0
     - not run
     - n/a
     - n/a
   * - R15
     - fre_slice
     - R13's layout rebuilt bit for bit, whole sign-off run (clean checkout of be20bc2)
     - +17.0 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 57.0%
     - 13,410
   * - R16
     - fre_top
     - F4's layout rebuilt bit for bit, whole sign-off run against R15 (clean checkout of be20bc2)
     - +21.3 (sign-off)
     - 0
     - +10.2 (sign-off)
     - 0
     - 0
     - n/a
     - 8,169
   * - E9
     - fre_slice
     - E7's layout rebuilt bit for bit, whole sign-off run (clean checkout of be20bc2)
     - +8.5 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 0
     - 57.0%
     - 13,411
   * - E10
     - fre_top
     - ECO round on R16, whole sign-off run against E9 (clean checkout of be20bc2)
     - +5.7 (sign-off)
     - 0
     - +10.2 (sign-off)
     - 0
     - 0
     - n/a
     - 8,170

Synthesis slack (S1 to S3) is by ideal clocks and wires by fan-out alone,
before any repair. The ECO rows E1 to E10, and the F rows' ECO figures, are timed at 709.22 ps, all others
at 735.29 ps. The top's utilisation counts the four slices as macros, so
it is not a target figure. DRC is not run before detailed routing.

Records
=======

- `First synthesis and the window size <synthesis_first.rst>`_ (S1, S2)
- `Trial placement at 1.36 GHz <placement_trial.rst>`_ (P1 to P4, C1)
- `First routing and sign-off of both levels <routing_first.rst>`_ (R0 to R2)
- `Second sign-off of both levels <signoff_second.rst>`_ (R3, R4)
- `Reset synchronisers on the chains, FIFO over 8 banks <reset_scan_fifo.rst>`_ (L1)
- `First ECO round at 1.41 GHz <eco_first.rst>`_ (E1, E2)
- `Trial layout of release parking <parking_trial.rst>`_ (S3, P5)
- `Timing closure of the layout flow <closure_timing.rst>`_ (R5, R6)
- `Slice slew after hold repair <slice_slew.rst>`_ (trial of route and final)
- `Throughput: release parking in the slice <closure_function.rst>`_ (bench and model)
- `Whole sign-off runs after the closure <closure_signoff.rst>`_ (R7, R8)
- `Counted ECO round at 1.41 GHz <eco_rounds.rst>`_ (E3, E4)
- `Final slew repairs and the whole sign-off runs <closure_final.rst>`_ (R9, R10, and the whole runs of E3 and E4)
- `Release 1.0: make signoff from a clean checkout <release_1_0.rst>`_ (R11, R12, E5, E6)
- `Flow after release 1.0: clock insertion, outputs, threads <flow_rel11.rst>`_ (top layout on release 1.0's
  slice, and its slack and electrical run)
- `Throughput: the five stalls of release 1.0 <throughput_1_1.rst>`_ (trials on workload seeds 1 to 17)
- `Release 1.1: the layouts <layout_1_1.rst>`_ (slice trials, the top's routing)
- `Release 1.1: make signoff from a clean checkout <release_1_1.rst>`_ (R15, R16, E9, E10, the release
  bars B1 to B4, and the first clean run R13, R14, E7, E8)
- `Release 1.1: flat timing and the top <flat_1_1.rst>`_ (F1 to F4)
- Sign-off excerpts of the release 1.1 runs, made by ``signoff/excerpt.sh``: `slice <signoff/fre_slice.txt>`_, `top
  <signoff/fre_top.txt>`_, `ECO slice <signoff/fre_slice_eco.txt>`_, `ECO top <signoff/fre_top_eco.txt>`_

``signoff.csv`` is generated: each whole sign-off run made with ``--record``
writes its level's main figures there, and later runs compare theirs with it.
