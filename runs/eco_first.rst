=============================
First ECO round at 1.41 GHz
=============================

The ECO revision takes the base revision's routed databases from 735.29 ps
to 709.22 ps. This trial round sizes the gap on today's layouts: the slice
of commit 138caf9 (rebuilt at commit 9ecf7ca, bit-identical) and the top of
commit 8c21980. The base will be routed again before the counted rounds, so
these figures show the size and kind of the work, not the final result.
The round is the flow of commit 2481f05, which gives the same ECO DEFs on
every run.

The round
=========

``make eco`` runs one round at each level, the slice first, since the top's
round reads the ECO slice's views. Each round runs ``flow/LEVEL/eco.tcl`` on
``build/LEVEL/final`` with ``constraints/LEVEL.eco.func.sdc`` and the final
stage's own parasitics at SS and FF, and writes the database, DEF, netlist,
SPEF, reports and GDS to ``build/LEVEL/eco``. The steps are:

#. Time the base at 709.22 ps (reports ``*_base``).
#. Repair setup, with threshold swaps, sizes and buffers only. The slice lets
   repair size its scan flops, which its base stages keep fixed.
#. Step hold cells down a size where their path is still late and hold keeps
   10 ps at every corner.
#. Repair hold where it misses, then slew and load.
#. Lock every cell that the repairs left alone, legalise, and unlock.
#. Take the wires off every net of a changed cell, finish the incremental
   global route, fill, connect the supplies and route in detail.
#. Save, extract, and report timing, the tree and utilisation.

The round changes no RTL and no test, so it has no patch to apply.
``make check-eco-changes`` then counts the instances that differ from the
base's final DEF (fillers and decaps left out) and fails above 4% at either
level. The list of changed instances is in
``build/checks/eco_changes/LEVEL.tsv``.

Slice
=====

At 709.22 ps the base misses setup at sign-off by 10.9 ps on 38 endpoints.
Of these, 33 are the hold store's offer path
(``u_hold.offer_row`` to ``u_hold.offer_column``), three are the S4 carry
chain (``r3_req`` to ``r4_limit``), one is ``u_window.leaving`` and one
``r4_settle``::

    fail setup/func/SS: -0.010937 ns (at least 0), u_hold.offer_row[63]$_DFFE_PP_/QN
         to u_hold.offer_column[56]$_DFFE_PP_/D; 38 of 39795 endpoints miss, by 0.1883 ns in all

The first version of the round, with scan flops kept out of repair, mended
the hold store but left the S4 chain at -1.9 ps at sign-off. That chain is
SLVT from end to end, and it starts on ``r3_req[49]``, an SDFHx1 whose clock
comes 69 ps after the capture flop's (the ``u_r3_gate`` subtree against the
``u_r4_gate`` subtree). With the scan flops free, repair swapped and sized
116 flops along it and the other late paths, and the slice passed.

The round resized 317 cells and added, removed or moved none. The global
route closed with no overflow and the router left no violation.

Top
===

At 709.22 ps, against the ECO slice's views, the base top misses setup at
sign-off by 10.9 ps on 12 endpoints. Nine are parser inputs into
``u_ingress.u_overflow_data``. The others are ``time_now`` into
``u_slice3``, a release FIFO write from ``u_merge3`` and a scan input::

    fail setup/func/SS: -0.010909 ns (at least 0), in_data[284] to
         u_ingress.u_overflow_data.q[253]$_DFF_P_/D; 12 of 28281 endpoints miss, by 0.05141 ns in all

The parser inputs run from the west edge through hold cells that the base's
route stage put in (an HB4xp67 takes 143 ps at SS), and they meet hold at
FF by 40 ps or more. Sign-off reads them about 15 ps later than the flow,
because the mean clock arrival from which their input delay counts comes out
13 ps later there (the reference register's clock at 583 ps, against 570 ps
in the flow). The first version of the round, with a setup margin of 10 ps
and no step-down of hold cells, cleared the internal paths but left 12
parser inputs at -11.0 ps. With a margin of 25 ps and the hold cells stepped
down (247 steps), one endpoint is left::

    fail setup/func/SS: -0.010196 ns (at least 0), in_data[173] to
         u_ingress.u_overflow_data.q[142]$_DFF_P_/D; 1 of 28281 endpoints miss, by 0.0102 ns in all

That input drives 300 um of wire through one BUFx2 (161 ps at SS), and
repair did not size it. Two passes that gave the late buffers faster masters
(117 and 126 of them, the second sparing the other loads of each input net)
read -12.4 and -14.9 ps after routing, at ``u_ingress.u_skid_data``. In the
second the router laid the clock wires again around the larger cells: the
four slice pins spread over 28.7 ps against 16.0 ps, and the top's registers
came 27.5 ps after the slices' mean against 4.7 ps. Both passes were dropped.

The round resized 292 cells (246 hold cells stepped down, 16 hold cells
taken to buffers, 18 threshold swaps, 12 logic and flop sizes) and added 18
hold buffers.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure at 709.22 ps (sign-off, func SS unless named)
     - Slice before
     - Slice after
     - Top before
     - Top after
   * - Setup WNS
     - -10.9 ps
     - +13.8 ps
     - -10.9 ps
     - -10.2 ps
   * - Setup TNS
     - -188.3 ps
     - 0
     - -51.4 ps
     - -10.2 ps
   * - Endpoints that miss setup
     - 38
     - 0
     - 12
     - 1
   * - Hold WNS (FF)
     - +5.1 ps
     - +5.1 ps
     - +11.9 ps
     - +7.0 ps
   * - Slice clock pin against the view's minimum period
     - n/a
     - n/a
     - -6.4 ps
     - met
   * - Setup WNS, flow's extraction
     - -21.0 ps
     - +5.2 ps
     - -17.8 ps
     - -2.2 ps
   * - Instances changed (of the base's, fillers left out)
     - n/a
     - 317 of 85,001 (0.37%)
     - n/a
     - 310 of 45,685 (0.68%)

The top's minimum period item came from the slice's first ECO views, whose
own slack on the flow's extraction was -6.4 ps. The top's "before" run used
those views.

.. list-table::
   :header-rows: 1

   * - Run (commands as in ``make`` and ``signoff``)
     - Time
   * - Slice round, ``flow/fre_slice/eco.tcl``, 4 threads
     - 0.3 min
   * - Top round, ``flow/fre_top/eco.tcl``, 4 threads
     - 0.4 min
   * - ``make eco``, both rounds with GDS and the slice's views
     - 1.9 min
   * - ``signoff run signoff/fre_slice_eco.toml --only slack -j 4``
     - 7.6 min
   * - ``signoff run signoff/fre_top_eco.toml --only slack -j 4``
     - 4.7 min

The "before" figures come from the same configurations with
``-D stage=final``, which times the base's final DEF with the ECO
constraints. Their runs are in ``build/signoff/eco.LEVEL_base_slack``, and
those of the round in ``build/signoff/eco.LEVEL_slack``.

Checks of the round
===================

Both ECO netlists are equivalent to the RTL (``make equiv-LEVEL`` with
``EQUIV_NETLIST_LEVEL=build/LEVEL/eco/LEVEL.v``). Sign-off's frozen check
(``--only frozen``) passes at both levels against the base's final DEF:
logic, clock tree, ports, pins, pin order and outline at both, and M8 and
M9 at the top. It counts 317 resized cells and 19 of them moved at the
slice, and 18 added, 292 resized and 5 moved at the top. Its moved cells are
resized cells that legalisation shifted, which the project's count takes as
resized.

The project's own checks ran on the ECO layouts against the ECO levels'
slack runs, as ``make signoff`` runs them in the steps ``eco_flat_timing``,
``eco_clock_insertion_skew`` and ``eco_slvt_share``:

.. list-table::
   :header-rows: 1

   * - Check on the ECO layouts
     - Limit
     - Result
   * - Clock insertion and skew over every level, SS
     - 640 ps, 120 ps
     - 604.5 ps, 69.7 ps (as the base)
   * - SLVT share
     - 25%
     - 11.6% slice, 16.7% top
   * - Flat setup, func SS
     - no worse than the level runs
     - -10.3 ps at ``out_data[57]``, as the top's run (-10.2 ps)
   * - Flat hold, func FF
     - no worse than the level runs
     - -3.4 ps at ``u_ingress.u_overflow_data.q[27]``, a miss

The flat hold miss is on a parser input whose hold cells the round stepped
down to 10 ps of hold in the top's own session. Flat, the mean clock arrival
from which the input delay counts takes in the slices' registers and comes
earlier, so the same path keeps less. A floor of 25 ps for the step-down was
tried: it left sign-off hold at +1.4 ps and flat hold at -9.0 ps on another
parser input, whose cause was not found, and was dropped.

Not run: the whole sign-off runs of both ECO configurations, and the
outline check on the ECO layouts.

A rebuild of the top at commit 9ecf7ca, which make started once in this
work, stopped in its route stage: with the slices now 10.26 um apart, the
first detailed route left 13,564 violations and extraction refused the
layout for 77 faults. The trial therefore used the top of commit 8c21980.

What the counted rounds need
============================

- The new base's final databases go through ``make eco`` unchanged. The
  round reads only the final stage's files, so a new netlist needs no edit.
- At the slice, repair with the scan flops free. The S4 carry chain and the
  hold store's offer path are the late classes, and the chain is already
  SLVT, so a larger miss there needs the launch flops' clock earlier or the
  capture flops' later, by resizing tree cells within the 640 ps insertion.
- The slice must also close on the flow's own extraction, since its views
  are written from it and the top's minimum period item reads them.
- At the top, the parser inputs need about 15 ps more than the flow shows.
  The hold cells on them can be stepped down, but single drivers across
  the spine, such as the BUFx2 on ``in_data[173]``, need a larger cell with
  room beside it, or a repeater halfway.
- Compare each round's clock figures (``clock:`` lines of the ECO log) with
  the base's before taking the round. The router may lay the clock wires
  again where changed cells stand beside them.
- Time the parser inputs' hold flat, or from the flat mean arrival, before
  stepping their hold cells down.
- Both levels together changed under 0.7% of their instances in this round,
  far inside the 4% that three rounds may use.
