=========================================
First routing and sign-off of both levels
=========================================

Both levels were taken from placement through the clock tree, global and
detailed routing, extraction and GDS at 735.29 ps. The slice runs R0 and R1
used the flow of commits 9a75b82 and 138caf9, and the top run R2 the flow of
the commit that adds the top's routing stages. The pictures are `the routed
slice <images/fre_slice_routed.png>`_ and `the routed top
<images/fre_top_routed.png>`_.

Slice
=====

The first routed slice (R0) had no router violation and met setup and hold
at sign-off, but the electrical check failed on 17 ports and one slew pin, and
the grid check on 1,086 supply pins::

    fail port_buffers: 17 ports meet logic with no buffer or pad between:
         rel_credit, req_data[110], req_data[132], req_data[65], req_data[69] and 12 more
    fail slew/func/SS: 1 pins over; worst hold23856/A 0.3359 ns (at most 0.32)
    fail pins: 1086 supply pins are on no net of their kind: scan_en_tree_0_1/VDD, ...

The route stage's repairs had hung logic and buffers straight on the port
nets, and the restitch after the clock tree had wired three scan outputs from
a flop to the port. The scan_en tree's buffers were added after the last
global connect. In R1 every port but the clock gets its own buffer after the
scan_en tree, the port nets are held against later repairs, the restitch
keeps the port buffers, and a global connect follows it. The slew pin went
with the port buffers.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, SS unless named)
     - R0
     - R1
   * - Setup, func
     - +12.7 ps
     - +15.1 ps
   * - Hold, worst (FF)
     - +7.4 ps
     - +5.1 ps
   * - Ports without a buffer
     - 17
     - 0
   * - Supply pins on no net
     - 1,086
     - 0
   * - Router violations
     - 0
     - 0
   * - Utilisation
     - 56.0%
     - 56.1%
   * - Clock mean and spread at the sinks (flow)
     - 342.1 ps, 74.0 ps
     - 357.5 ps, 55.8 ps

The clock spread comes from clock gates whose registers span the whole
slice (``u_release.g_store``, ``u_window.g_slot[*].u_key_gate``,
``u_fifo.g_store``). Their subtrees are built with long trunks, which the
router lays about 1.5 times longer than estimated, and the far leaves arrive
20 to 55 ps late after routing. A non-default rule on the trunks, other buffer
distances and a tighter skew bound gave spreads of 53 to 68 ps, and none is
kept. The mean stays about 57 ps over the plan's 300 ps. The top balances its
own sinks to whatever mean the slice's view gives, so this costs insertion at
the top but not skew.

Top
===

The top's tree runs a trunk to the four slice clock pins and balances the
top's registers and the release FIFO's macro clock pins to the slices' mean
sink arrival from the slice view (R2, flow of commit d825521, eight threads,
4.4 minutes from floorplan to GDS).

.. list-table::
   :header-rows: 1

   * - Stage of R2
     - WNS (ps)
     - TNS (ps)
     - Hold WNS, FF (ps)
     - Router violations
   * - placement (estimate)
     - +80.3
     - 0
     - not repaired
     - n/a
   * - clock tree (estimate)
     - +19.6
     - 0
     - -52.8, repaired later on purpose
     - n/a
   * - global route
     - -74
     - -714
     - -42
     - n/a
   * - first detailed route, extracted
     - -78.3
     - -394
     - -53.6
     - 0
   * - repaired on extracted wires and routed again
     - +13.2
     - 0
     - +11.8
     - 0

Global routing reads the clock nets' capacitance about 60% above extraction,
which put the top's registers 50 to 90 ps late and drew some 4,500 hold cells
that nothing needed. Hold is therefore repaired on extracted wires only,
after the first detailed route. The clock tree uses the slice's SLVT buffers,
because with RVT buffers the top's mean moved from +29 ps at SS to -39 ps at
FF against the slices. After the tree, one BUFx4 stage goes in front of each
slice pin as long as it brings the worst corner closer.

The spine broadcast to ``u_slice3`` missed by 35.8 ps on global-route wires
at placement. Its clock gate now hangs two buffers higher on the tree (about
40 ps earlier launch), the spine register may be sized up to SDFHx4, the
broadcast's 1,525 repeaters are sized to BUFx6f before the repair on routed
wires, and that repair aims 35 ps past zero because sign-off's extraction
reads these wires about 5% slower than the router's. Forcing the broadcast
onto M6 and M7 gave 1.2 million router violations and was dropped.

The first detailed routes left 1,384 violations at the register files' pins.
M4 blockages over the macros' open edge strips during routing, pin columns
between M5 tracks and a 1.0 um spacing of the M8 and M9 straps took them to 0.

.. list-table::
   :header-rows: 1

   * - Clock figure (R2, extracted)
     - SS
     - FF
   * - Spread of the four slice pins
     - 7.4 ps
     - 3.5 ps
   * - Top registers' mean against the slices' mean
     - -1.5 ps
     - -9.9 ps
   * - Insertion and skew over every sink, flat
     - 581.8 ps, 77.6 ps
     - 389.6 ps, 72.3 ps

The flat figures come from ``make check-clock-skew`` on the routed levels.
The top's own IR estimate in the final stage reads 3.7% on VDD and 3.5% on
VSS against its 1% share, fed from the top straps without real activity.

Whole sign-off runs
===================

The slice's whole run (``signoff run signoff/fre_slice.toml``) before the
fixes failed gatesim, grid, IR, electrical and record. Gatesim failed in every
run from a random start, because the release FIFO's count assertion fired
before the reset had reached it. The RTL assertions now arm after eight
cycles in reset (commit dbf0ebd). After the fixes the diagnostic run of the
slice failed only record, and its mutant check was still short of the bar
with the testbench of that time.

RTL freeze
==========

These runs called for one RTL change, the arming of the assertions after
eight cycles in reset (commits a933ebb and dbf0ebd, from the gate simulations
of the slice's whole run). The RTL is frozen from there on, with
``PENDING_SLOTS`` at 16, 60,312 cells a slice and 26,862 at the top after
synthesis. At 56% utilisation the slice is 183.276 x 321.570 um (die
58,936 um2), and the block is 768.4 x 384.2 um (2:1, 295,221 um2) with four
slices in a row and channels of 10.26, 9.83 and 9.83 um. Later RTL changes
need a reason from a report, a review or a failing test. The top's crossing
finding (the reset synchroniser's bypass) is such a reason, and is still open.
