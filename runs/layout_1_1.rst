=========================
Release 1.1: the layouts
=========================

Release 1.1 changes the slice's RTL (runs/throughput_1_1.rst), so both
levels and both revisions were laid out again. The top's flow also changed
after release 1.0: the slices' clock pins have a trunk of their own, the
lookup outputs' registers sit in a strip along the east edge, and every stage
runs at the one thread count (runs/flow_rel11.rst). All figures below are the
flow's own, on its extraction at SS, unless a sign-off run is named.

The slice
=========

The first layout of the new RTL, without the walker's turn that the review
added, met timing at +2.1 ps with release 1.0's flow. The RTL with the turn,
one more flop and a few gates, came out far worse, and the trials showed why:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Slice trial
     - Setup
     - Hold (FF)
     - Worst group
   * - RTL without the turn, release 1.0 flow
     - +2.1 ps
     - +7.3 ps
     - outputs, +2.1 ps
   * - RTL with the turn, other pins kept 1 um off the clock pin
     - -17.1 ps
     - -5.0 ps
     - release, -17.1 ps
   * - RTL with the turn, release 1.0 flow
     - -40.7 ps
     - +3.2 ps
     - outputs, -40.7 ps
   * - RTL with the turn, release register held by its pins
     - +8.0 ps
     - +8.7 ps
     - hold store, +8.0 ps

In the third trial the S7 register sat far from the release pins, placed by
its fan-in from the release queue::

    u_release.rel_data[224]$_DFF_P_/QN (SDFHx1)   85.8  419.97
    rebuffer19824/Y (BUFx3)                       40.3  460.28
    rebuffer13767/Y (INVx3)                       62.9  523.16
    rebuffer13766/Y (INVx3)                       43.1  566.25
    rebuffer8951/Y (INVx2)                        67.6  633.89
    output11679/Y (BUFx2)                         59.1  692.95
                                                        -40.71 slack (VIOLATED)

That is 273 ps from the flop to the pin, where the specification's port
budget gives 145 ps (section Slice port budgets). The outputs had been the
slice's worst group in release 1.0 too (-0.3 ps on the flow's extraction).
The place stage now holds the 390 flops of ``u_release.rel_*`` in an
inclusive region, 20 um high above the release pins, which other cells may
share. The outputs then meet with +54.5 ps, and the slice routes at +8.0 ps,
with 0 router violations and 57.0% utilisation. The window's write-back
proposal, which the early write-back joins, is the next group at +9.1 ps
(``u_window.idle[14][3]`` to ``u_window.leaving[0]``), as the review
expected (design review, Q6).

Sign-off's slack and electrical checks of that slice (run ``t11.slice``):

.. code-block:: text

    PASS  slack        36 of 36 items passed, 434 s
    figures: period_ns=0.73529 setup_slack_ns=0.016956 hold_slack_ns=0.008291

The slice's clock reaches its sinks at 322.3 to 380.8 ps from its pin at SS
(mean 347.9 ps), against 290.7 to 349.9 ps in the first trial. The ECO round
on this base changes 244 of 87,042 instances (2 added, 242 resized) and meets
709.22 ps at +9.4 ps.

The top
=======

The first top against the new slice stopped at global routing, with 4 tracks
of overflow on two gcell edges just under the clock pins of slices 0 and 2::

    violation type: Vertical congestion
        srcs: net:clknet_leaf_0_clk
        comment: capacity:2 usage:3 congestion:2
        bbox = (92.9100, 59.8500) - (93.4800, 60.4200) on Layer -

The tree had given the nets into the slice pins double spacing, among the
slices' control pins. The slices' own trunk of the new flow drives the pins
with nets of single spacing, and the top then routes with 0 violations.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top figure
     - Flow's extraction
     - Sign-off (run ``t11.top``)
   * - Setup at SS
     - +22.1 ps
     - +22.3 ps
   * - Hold
     - -26.9 ps at FF with the FIFO macros' 50 ps margin in
     - +9.5 ps
   * - Slice clock pins at SS
     - 172.9 to 206.2 ps, within 7.6 ps
     -
   * - Latest slice sink at SS
     - 562.3 ps
     -

The ECO round on this base adds 5 instances of 49,420 and meets 709.22 ps at
+6.4 ps, with one FIFO macro input 3.6 ps inside its 50 ps hold margin.

What was not checked here
=========================

The whole sign-off runs of both levels and revisions, and the project's own
checks on them, are in the release record (runs/release_1_1.rst).
