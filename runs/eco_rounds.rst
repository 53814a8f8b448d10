=============================
Counted ECO round at 1.41 GHz
=============================

The ECO revision takes the base revision's routed databases to 709.22 ps.
The counted round ran on the base of commit e16851a, whose layouts are the
flow of commit c9c5520: the slice repairs slew after hold repair, and the
top repairs slew on its routed wires and buffers its bare ports after its
last repair. One round at each level was enough. Both levels pass setup,
hold and the electrical limits at sign-off at 709.22 ps, and the round
changes 0.51% of the slice's instances and 0.02% of the top's, against 4%.
No second or third round was made, so these counts are the totals.

The round is ``make eco`` at commit b9252e1, with the repair options of
commit 76792b5. It is the stage that ``runs/eco_first.rst`` describes, with
two changes at the top: setup is repaired to zero except on the two classes
of path that sign-off reads later than the flow, and repair changes a few
cells at a time and steps no cell down.

The base at 709.22 ps
=====================

On the flow's extraction the slice misses setup by 19.7 ps on 138
endpoints: the hold store's offer path, the window's write-back (S5), the S4
carry chain from ``r3_req``, the ager and the release outputs. Sign-off
(``-D stage=final``) finds 32 endpoints that miss::

    fail setup/func/SS: -0.010174 ns (at least 0), time_q[0]$_DFF_P_/QN
         to u_ager.pending[1]$_DFFE_PP_/D; 32 of 42205 endpoints miss, by 0.0951 ns in all

The top misses by 19.4 ps on three endpoints on the flow's extraction,
against the ECO slice's views. At sign-off it misses on two, both bit 269
of the spine broadcast::

    fail setup/func/SS: -0.009687 ns (at least 0), u_spine.u_req_data.q[269]$_DFF_P_/QN
         to u_slice3/req_data[269]; 2 of 28282 endpoints miss, by 0.01376 ns in all

The bit starts on an SDFHx1 that takes 152 ps from clock to output into an
INVx3 and four BUFx6f repeaters along the spine. The other endpoint is the
same bit at slice 0 (-4.1 ps).

Flow and sign-off on the base
=============================

The flow's setup slack of every endpoint under 60 ps was set against
sign-off's on the same base. The offset is sign-off's slack less the
flow's, so a negative offset is a path that sign-off reads later:

.. list-table::
   :header-rows: 1

   * - Class (by start and end)
     - Endpoints
     - Worst offset
     - Median
     - Worst offset, flow under 20 ps
     - Least flow slack
   * - Parser inputs
     - 450
     - -15.7 ps
     - -3.6 ps
     - +0.8 ps
     - +15.6 ps
   * - Slice inputs (broadcast, scan, timebase)
     - 521
     - -10.0 ps
     - +5.2 ps
     - -4.7 ps
     - -19.6 ps
   * - Release FIFO writes
     - 386
     - +5.6 ps
     - +10.6 ps
     - +5.6 ps
     - -5.7 ps
   * - Slice outputs
     - 82
     - +4.0 ps
     - +21.0 ps
     - +4.6 ps
     - +11.4 ps
   * - ``out_ready`` and top scan inputs
     - 12
     - -4.7 ps
     - -3.7 ps
     - none
     - +27.0 ps
   * - Other top registers
     - 51
     - +4.2 ps
     - +10.1 ps
     - none
     - +21.8 ps

The parser inputs count their budget from the register nearest the mean
clock arrival. The round picks it when it reads the constraints, before the
base's parasitics (``u_merge0.u_captured_data.q[101]``), and sign-off picks
``u_ingress.u_overflow_data.q[14]`` on its own extraction. The slice inputs
cross the spine, whose long wires sign-off extracts slower. ``out_ready``
and the top's scan inputs also read up to 4.7 ps later, but keep 27 ps or
more on the flow, and sign-off reads every other class earlier.

Cause of the first round's count
================================

The first round repaired every endpoint to 25 ps past zero, and on the base
of commit 48af6ca the repair went on from sizing to a buffering pass that
added 2,261 buffers and resized 1,494 cells (10.93% of the top). The same round on this base
resized 259 cells, 91 of them to a smaller size, and read -40.8 ps after
routing at ``u_slice0/req_data[326]``. Of the stepped-down cells 89 were
repeaters, which repair had made smaller to unload late branches. On the bit
that came out worst no cell of the path was changed, but the load on its
register's output went from 5.3 to 13.6 fF, which cost 55 ps there.

The fix
=======

The top's round now repairs setup to zero on the flow's extraction, with a
margin only for the two classes above. The parser inputs are repaired
against an input delay 16 ps later, and the slices' clock pins carry 5 ps
more setup uncertainty, the worst offset of the slice inputs that the flow
leaves under 20 ps. Both constraints are set back before hold repair and
before the reports. The ECO hook keeps setup repair to a few cells a step
and to no step-downs (``tools/README.rst``). The slice's round is as
before, and without step-downs it changes 433 cells instead of 452.

Trials of the top's round on this base, on the flow's extraction after
routing:

.. list-table::
   :header-rows: 1

   * - Top round
     - Instances changed
     - Setup WNS after routing
   * - 25 ps on every endpoint (the first round's settings)
     - 250
     - -40.8 ps
   * - Class margins, step-downs and buffering allowed
     - 10
     - -10.4 ps
   * - Class margins, no step-downs (the counted round)
     - 11
     - -1.5 ps (+5.3 ps at sign-off)
   * - As counted, with 10 ps on the slice inputs and 15 ps on the parser
       inputs
     - 31
     - -5.7 ps

A wider margin on the slice inputs made the result worse, because each
changed repeater sends more broadcast nets back to the router, and the nets
around them come back up to 13 ps slower with no cell of their own changed.

The counted round
=================

At the slice, repair resized 429 cells (358 of them threshold swaps alone,
the other 71 to larger sizes) and added four hold buffers. At the top it
resized nine cells and added two hold buffers:

.. list-table::
   :header-rows: 1

   * - Cells
     - Change
   * - ``u_spine.u_req_data.q[186]``, ``q[269]``
     - SDFHx1 RVT to LVT
   * - ``u_spine.u_req_data.q[249]``
     - SDFHx1 to SDFHx2 (SLVT)
   * - ``rebuffer3318``
     - BUFx6f to BUFx12f (SLVT)
   * - ``load_slew12798``, ``load_slew13682``, ``load_slew13848``
     - threshold swaps
   * - ``load_slew12707``
     - BUFx5 RVT to BUFx4f LVT
   * - ``hold14830``
     - HB3xp67 to BUFx3, a hold cell on a late path
   * - ``hold20214``, ``hold20215``
     - added by hold repair at inputs of a release FIFO register file, which
       the flow holds to its 50 ps macro margin

The flow still reads -1.5 ps at ``u_slice3/req_data[44]`` after routing,
whose cells the round left as they were. Sign-off reads the same endpoint
as the worst of the top at +5.3 ps::

    pass setup/func/SS: 0.005269 ns (at least 0), u_spine.u_req_data.q[44]$_DFF_P_/QN
         to u_slice3/req_data[44]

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
     - -10.2 ps
     - +11.6 ps
     - -9.7 ps
     - +5.3 ps
   * - Endpoints that miss setup
     - 32
     - 0
     - 2
     - 0
   * - Hold WNS (FF)
     - +5.2 ps
     - +5.0 ps
     - +11.2 ps
     - +11.7 ps
   * - Slice clock pin against the view's minimum period
     - n/a
     - n/a
     - +9.4 ps
     - +8.8 ps
   * - Worst slew (func SS), limit 320 ps
     - not run
     - 276.2 ps
     - not run
     - 248.5 ps
   * - Setup WNS, flow's extraction
     - -19.7 ps
     - +7.7 ps
     - -19.4 ps
     - -1.5 ps
   * - Instances changed (fillers and decaps left out)
     - n/a
     - 433 of 85,666 (0.51%)
     - n/a
     - 11 of 46,098 (0.02%)

The sign-off runs are in ``build/signoff``: ``eco2.slice_base`` and
``eco2.top_base`` (``--only slack`` with ``-D stage=final``), and
``eco2.slice_r1`` and ``eco2.top_r1`` (``--only slack,electrical``). The
top's base run read the ECO slice's views of a first trial of the slice's
round with step-downs, whose worst slice input on the flow differs from the
counted views by 0.3 ps. Excerpts are in ``runs/signoff/fre_slice_eco.txt``
and ``runs/signoff/fre_top_eco.txt``.

Checks of the round
===================

``make check-eco-changes`` passes at both levels::

    eco: pass fre_slice 433 of 85666 base instances changed (0.51%), limit 4% (3426)
    eco: pass fre_top 11 of 46098 base instances changed (0.02%), limit 4% (1843)

Both ECO netlists are equivalent to the RTL (``make equiv-LEVEL`` with
``EQUIV_NETLIST_LEVEL=build/LEVEL/eco/LEVEL.v``, as the landing checks run
them). Sign-off's frozen check (``--only frozen``, runs
``eco2.slice_r1_frozen`` and ``eco2.top_r1_frozen``) passes against the
base's final DEF: logic, clock tree, ports, pins, pin order and outline at
both levels, and M8 and M9 at the top.

The project's own checks ran on the ECO layouts against the runs
``eco2.slice_r1`` and ``eco2.top_r1``, with the arguments that ``make
signoff`` gives its ``eco_*`` steps:

.. list-table::
   :header-rows: 1

   * - Check on the ECO layouts
     - Limit
     - Result
   * - Flat setup and hold, func and shift, SS and FF
     - no slack worse than the level runs'
     - pass: setup +1.4 ps at ``out_data[163]`` (func SS), hold +1.0 ps at
       ``u_ingress.u_overflow_data.q[344]`` (SS)
   * - Clock insertion and skew over every sink, SS
     - 640 ps, 120 ps
     - pass: 639.2 ps at ``u_slice3``, skew 94.7 ps
   * - Clock insertion and skew, TT and FF
     - 640 ps, 120 ps
     - pass: 507.7 ps and 85.0 ps at TT, 437.3 ps and 84.8 ps at FF
   * - SLVT share
     - 25%
     - pass: 12.9% slice, 17.7% top

The insertion at SS is 0.8 ps inside its limit. The round changed no
clock cell, and its ``clock:`` lines match the base's within 0.1 ps, so
the figure belongs to the base's trees.

Not run: the whole sign-off runs of both ECO configurations, the outline
check on the ECO layouts, and the scan shift and four-state simulations of
the ECO netlists.

The round reads the constraints before the base's parasitics, so the
register that the port budgets count from is chosen on arrivals without
wires. Reading them again once the parasitics are in, as the base's stages
do, may remove most of the parser inputs' offset. That was not tried.
