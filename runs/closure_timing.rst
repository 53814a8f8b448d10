==================================
Timing closure of the layout flow
==================================

This record follows the second sign-off (runs/signoff_second.rst), whose
layouts (commit 8c21980, runs R1 and R4) are the starting point here. It
covers the repeaters on the top's output ports, the top's setup margin for the
ECO revision and the slice's clock tree. The slice run R5 and the top run R6
used the flow of commit 1b2e47c, with the layout pinned at four threads
for the slice and eight for the top. Their sign-off figures come from the runs
``flow.slice_slack`` and ``flow.top_slack`` (``signoff run ... --only
slack,electrical -j 4``), and the figures across both levels from ``make
check-flat-timing check-clock-skew TOP_STAGE=final`` with ``SLICE_RUN`` and
``TOP_RUN`` pointed at those two runs. Figures marked STA come from a session
of the timer on the routed top with the sign-off run's own parasitics and the
constraints read after them, as sign-off reads them.

Output ports
============

Flat timing missed setup by 2.1 ps at ``out_data[57]`` (func, SS). The path
ran from the release FIFO's output register through two BUFx2 repeaters::

     Cap   Slew  Delay   Time   Description
     23.4  154.8   72.3  771.6 ^ rebuffer4804/Y (BUFx2_ASAP7_75t_L)
     17.6  144.3  139.3  910.9 ^ load_slew13197/Y (BUFx2_ASAP7_75t_R)
          148.6   14.5  925.3 ^ out_data[57] (out)

Nothing limited the slew at the top's output ports, and inside the block the
library's 320 ps let such stages stand. On R4's sign-off parasitics the lookup
outputs reached up to 369 ps at the pins (``out_data[248]``). The flow now sets
80 ps on every output of the top with the constraints of each stage, so that
repair gives the port paths proper repeaters, and the repairs on routed wires
keep a fifth of the library's limit in hand (``route_slew_margin``), because
each net that they change is routed again. The slice's repairs on global
routes keep the same margin and repair slew once more after setup repair,
ahead of hold repair. R5's first sign-off runs (``flow.slice_slack``, since
replaced) failed the electrical check::

    fail slew/func/SS: 21 pins over; worst rebuffer14429/A 0.3606 ns (at most 0.32)

The net was on the ``scan_en`` tree, where an INVx1 that setup repair had put
in drove ten inverters. Case analysis holds ``scan_en`` constant, so repair
saw no slew there while sign-off reads the tree's slews in every mode. The
slice's slew repairs, and the top's last one, now run with the case analysis
on ``scan_en`` lifted. Holding the slice's tree as built instead read 477 ps
at its own buffers, and the top's tree, held so, read 357 ps on R6's first
layout. After the
changes the worst lookup output reads +43.5 ps (``out_data[114]``) in flat timing and
``out_data[57]`` reads +104.9 ps, with no output over 100 ps of slew.

The top's own run and the flat run count the output budget from different
registers. The constraints take the register whose clock arrival is nearest
the mean arrival over the registers, and time the port against its capture
edge. In the top's own run the slices are timing models, so that mean covers
the top's 13,002 registers alone, and on R4 the reference was
``u_merge3.g_entry[2].u_data.q[215]``, a register whose clock path shares most
of the top's tree with the FIFO's output register. The timer credits the
common part back (50.7 ps, STA). Flat, the mean takes in the slices' 75,648
registers too, and the reference was ``u_slice0/u_fifo.head_data[229]``, with
a capture arrival of 497.8 ps against 507.3 ps and only 6.4 ps of common path
credit, because its clock path leaves the top's tree near the root. The same
path therefore read +75.5 ps at the top's sign-off and -2.1 ps flat. The
integration notes gave the budgets against the mean arrival at the block's port
registers, which is neither. The chip's tree is balanced to the mean insertion
over all of the block's sinks, and the chip gives no credit for a clock path
inside the block, so the flat figure is the one that holds at the pins. The
integration notes now say so.

The flow also read the constraints before any wire was estimated, so its
repairs timed every port against a register chosen on arrivals without wires.
On R4's sign-off parasitics setup read +6.7 ps with that choice and +2.4 ps
with the register chosen on the extracted wires (sign-off: +3.4 ps). The top
now reads its constraints again after the tree is estimated, after global
routing and after each extraction.

Top setup margin
================

At 709.22 ps a path between registers loses 26.1 ps, a path from an input
with 45% of the period outside 14.3 ps, and one to an output with 40% outside
15.6 ps. The 20 worst setup ends of the top at sign-off (func, SS) fall in
these classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst 20, R4
     - Worst 20, R6
     - Worst, R4
     - Worst, R6
   * - Ingress (``in_data`` and ``in_valid`` to the skid and overflow registers and their gates)
     - 19
     - 2
     - +3.4 ps
     - +10.8 ps
   * - Merge chain
     - 1 (from ``scan_in[104]``)
     - 0
     - +14.4 ps
     - +27.3 ps
   * - Release FIFO writes
     - 0
     - 11
     - +19.5 ps
     - +16.4 ps
   * - Spine broadcast to the slices
     - 0
     - 3 (all to ``u_slice3``)
     - +41.2 ps
     - +20.3 ps
   * - Other (timebase and scan ports to the slices)
     - 0
     - 4 (``scan_in`` to ``u_slice2`` and ``u_slice3``)
     - +19.4 ps
     - +11.0 ps
   * - Lookup outputs
     - 0
     - 0
     - +75.5 ps
     - +127.8 ps

The timer's breakdown of the flow's worst paths (report of failing paths on
the routed top) shows where the time goes. The broadcast to ``u_slice0``
spent 268 ps in five repeaters over 335 um, about 1 ps/um against 0.33 ps/um
for the best wire, because the repairs after the first upsizing put BUFx2 and
BUFx3 stages back with 95 to 130 ps of slew. The flow now sizes the
broadcast's repeaters up again after the last repair, and the broadcast left
the worst 20. The ingress and FIFO paths are short in wire but carry delay
cells from hold repair: an ingress path keeps two to four HB cells (150 to
210 ps at SS), because against a reference register at the mean its capture
needs about 60 ps of data delay at FF, and the FIFO writes keep theirs for the
50 ps hold margin of the typical-only register files. After repair these ends
still hold 45 to 57 ps of hold slack at FF (STA), so one or two delay cells
an end are more than hold needs. That is what is left for the ECO, and it is
not a wire or placement effect.

A first top layout with these changes, against the slice views of R5's first
try, read +21.4 ps of setup and +8.9 ps of hold at sign-off, and +7.0 ps of
setup with the period changed to 709.22 ps in a copy of the functional
constraints (STA). That slice then failed sign-off on slew, and once it was
mended synthesis took the top again against the new views (27,068 cells
against 26,935). R6, on that netlist, reads +10.8 ps at sign-off and -9.9 ps
at 709.22 ps (STA), with the FIFO writes, from ``u_merge3.buffer_count``
through delay cells, now the largest class. The ECO thus has 9.9 ps to find at
the top, against about 23 ps on R4 (+3.4 ps less 26.1 ps), and the margin
moves by some 17 ps between netlists of the same RTL.

Slice clock tree
================

The slice's tree took eleven levels and a mean insertion of 357.5 ps against
the plan's 300 ps. The clock gates whose registers span the slice
(``u_release.g_store``, ``u_window.g_slot[*].u_key_gate``, ``u_fifo.g_store``)
set the depth, because the builder balances every other branch against their
subtrees. Trials on R1's placement, judged at the clock tree stage and routed
where they looked useful:

.. list-table::
   :header-rows: 1

   * - Tree setting
     - Levels
     - Mean, spread (tree stage)
     - Mean, spread (routed)
   * - Leaves at 37.5 ps (R1)
     - 11
     - 350.3, 30.4 ps
     - 357.5, 55.8 ps
   * - Leaves at 50 ps
     - 9
     - 327.0, 37.2 ps
     - 327.1, 57.9 ps
   * - Leaves at 60 ps
     - 9
     - 321.3, 35.8 ps
     - 325.2, 55.6 ps
   * - Leaves at 60 ps, BUFx16f allowed
     - 10
     - 314.7, 41.9 ps
     - not routed
   * - Leaves at 75 ps
     - 10
     - 308.1, 33.2 ps
     - not routed
   * - Clock gates may be copied
     - 11
     - 350.3, 30.4 ps (no change)
     - not routed
   * - ``set_max_transition -clock_path 50``
     - 13
     - 373.6, 23.9 ps
     - not routed

The sign-off bounds the clock slew at TT to 60 ps. R1 read 49.0 ps at SS in
the flow and 41.7 ps at TT at sign-off. Leaves at 50 ps read 64.2 ps at SS in
the flow and 55.9 ps at TT at sign-off, so leaves at 60 ps would pass the
limit. The slice takes 50 ps leaves (R5). As the flow counts it (late arrivals with
the 5% derate) the mean is 326.6 ps, and as sign-off counts it (midway between
early and late) 299.7 ps against 331.2 ps before (``flow.slice_clocks``: clock
slew 55.9 ps at TT, skew 52.1 ps, all 10 items passed). By sign-off's count the
slice now meets the plan's 300 ps. The specification's clock tree section
now states which count each figure uses.

The whole tree did not come out shorter. The top's tree balances its
registers against the latest sinks of the slice view and then puts one BUFx4
in front of each slice pin to bring the two means together, so the trunk took
224 to 246 ps (late) against about 215 ps before, and the insertion over every
sink is 600.2 ps at SS against 604.5 ps. That leaves 39.8 ps under the 640 ps
limit for the ECO revision to resize tree cells. The skew over every sink rose
from 69.6 to 83.5 ps, because ``u_slice1``'s pin arrives 22 ps before the
others.

Router leftovers
================

With the new slice views the top's router left three violations and an open
``scan_en`` net after the FIFO edge strips were cleared, which stopped
extraction, and after the repairs two ``Lef58EolKeepOut`` violations on M5 at
a register file's pin column (``u_release_fifo.g_bank[0]``) that 20 rounds of
the router did not close. Each detailed route now gets up to two more passes
and then one with the wires taken off every net that has a pin within 1.5 um
of a violation (21 nets there), which closed both.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (R1, R4)
     - After (R5, R6)
     - Run
   * - Top setup, func SS
     - +3.4 ps
     - +10.8 ps
     - top sign-off run, ``flow.top_slack``
   * - Top hold, worst corner
     - +11.9 ps (FF)
     - +11.6 ps (FF)
     - top sign-off run, ``flow.top_slack``
   * - Top setup at 709.22 ps, STA
     - -22.7 ps (+3.4 less 26.1, estimate)
     - -9.9 ps
     - STA on the sign-off parasitics
   * - Slice setup, func SS
     - +15.1 ps
     - +14.7 ps
     - slice sign-off run, ``flow.slice_slack``
   * - Slice hold, FF
     - +5.1 ps
     - +4.5 ps
     - slice sign-off run, ``flow.slice_slack``
   * - Flat setup, worst endpoint
     - -2.1 ps at ``out_data[57]``
     - +16.2 ps at ``u_release_fifo.g_bank[0]`` (PASS)
     - ``make check-flat-timing``
   * - Flat hold, FF
     - +5.1 ps
     - +4.6 ps (slice, PASS)
     - ``make check-flat-timing``
   * - Worst slew at an output port, SS
     - 369 ps (STA)
     - 49.6 ps at ``out_data[77]`` (STA)
     - STA, flat
   * - Slice clock mean and spread (flow)
     - 357.5 ps, 55.8 ps
     - 326.6 ps, 56.5 ps
     - slice final stage
   * - Insertion and skew over every sink, SS
     - 604.5 ps, 69.6 ps
     - 600.2 ps, 83.5 ps
     - ``make check-clock-skew``
   * - Insertion and skew, TT
     - 479.7 ps, 65.8 ps
     - 469.3 ps, 76.9 ps
     - ``make check-clock-skew``
   * - Insertion and skew, FF
     - 413.7 ps, 64.3 ps
     - 402.9 ps, 79.2 ps
     - ``make check-clock-skew``
   * - Top cells (no fill, decap or taps)
     - 40,422 (9,221 buffers, 3,492 delay cells)
     - 40,766 (9,297 buffers, 3,678 delay cells)
     - final DEF
   * - Slice cells (no fill, decap or taps)
     - 77,334 (6,404 buffers, 6,227 delay cells, 1,519 clock buffers)
     - 77,071 (6,299 buffers, 5,696 delay cells, 1,359 clock buffers)
     - final DEF
   * - Router violations
     - 0 and 0
     - 0 and 0
     - route stages
   * - Layout time, stages in minutes
     - slice 2.7, top 4.8
     - slice 1.9, top 3.4
     - stage logs

What failed or was not checked
==============================

- No whole sign-off run was made. The runs above check slack and the
  electrical limits only. The clocks check, which holds the slice's clock slew
  at TT to 60 ps, was run on its own for the slice (``flow.slice_clocks``, 10 of 10 items passed, clock slew 55.9 ps at TT).
- The first top layout with the new slice views stopped at extraction on the
  open net above. R5's first two sign-off runs and R6's first failed on the
  slews above, and a slice slew pass after hold repair left one end 7.5 ps
  short of hold at FF in the flow. Each is fixed in the flow, and the figures
  above come from the layouts after the fixes.
- The top was synthesized again against each new slice view, as make does,
  and R6's margin at 709.22 ps (-9.9 ps) is some 17 ps below that of the first
  layout on the first views (+7.0 ps). Where the ECO takes its room from is
  therefore open: the delay cells on the FIFO writes and the ingress paths are
  the first candidates.
- The flow's placement with a 100 ps slew limit on every data net, and with a
  200 um wire limit, placed the top at -155 ps and was dropped. A 150 ps data
  limit with the port limit placed at +40.7 ps against +85.6 ps with the port
  limit alone, and was dropped too.
- The delay cells that hold repair leaves beyond its margin on the ingress and
  FIFO paths are not removed. The ECO can take them out.
