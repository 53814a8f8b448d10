=========================================================
Flow after release 1.0: clock insertion, outputs, threads
=========================================================

This record gives the flow changes of commits a14efbc to d141d27, made on the
layouts of release 1.0 (commit 13cae02). Each was judged at the stage that
it changes, and the top was then laid out to its final stage and checked.
The figures marked "flow" come from the layout's own estimates or
extraction, those marked "sign-off" from the ``signoff`` command's
extraction.

Layout thread count
===================

``flow/flow.mk`` set ``LAYOUT_THREADS_fre_slice := 4`` and
``LAYOUT_THREADS_fre_top := 8`` as target-specific ``THREADS`` of every
layout stage, and ``ECO_THREADS := 4`` for the ECO stage. None of them took
effect: the stage rules are made by ``$(eval $(call ...))``, which expands
``$(PNR_CMD)``, and with it ``-threads $(THREADS)``, when make reads the
file, before any target-specific value applies. Every stage therefore ran at
the global ``THREADS`` (4), and so did every recorded layout.

The per-level and ECO counts are removed, and every layout and ECO stage runs
at ``THREADS`` (default 4, ``tools/tools.mk``), as the comment in
``flow/flow.mk`` and ``tools/README.rst`` now say. Applying them instead would
have moved the top to 8 threads, at which no recorded layout was made, and
two top stages side by side would then take 16 of the machine's 15 cores.

The top's stages repeat exactly at 4 threads. With the inputs of release 1.0,
each of these stages was run again by make in a fresh build folder, after its
database was removed, and wrote the same DEF as the recorded build:

.. list-table::
   :header-rows: 1

   * - Stage
     - DEF SHA-256, recorded build and rerun (first 12 digits)
     - Time at 4 threads
   * - ``fre_top`` place
     - c46058ed888c, both
     - 0.5 min
   * - ``fre_top`` cts
     - f07ef8e72655, both
     - 0.5 min
   * - ``fre_top`` route
     - 6e7c448c7633, both
     - 3.3 min

The last layout of this record repeated too: the top's final DEF of the
trial in a separate folder and of ``make layout-fre_top`` in the build folder
begin 03c76e5c82a9.

Clock insertion
===============

Release 1.0 reached 639.3 ps at SS over every sink (``make check-clock-skew``
on the sign-off extractions of both levels), 635.8 ps with the top on the
flow's extraction. The latest sinks are the slices', so the insertion is each
slice pin's arrival plus the slice's own tree.

The cause
---------

The tree of the top's clock tree stage, read from its database:

- The builder hung each slice pin four levels down: the root BUFx16f beside
  the port, then two BUFx4 stages driving 88 and 79 um (west) or a BUFx8 and
  a BUFx12f driving 122 and 144 um (east), then a leaf BUFx8 or BUFx12f
  driving 60 um to the pin. The pins arrived at 176 to 200 ps late at the tree
  stage, 46 to 51 ps a BUFx4 stage.
- It balanced every other sink against each pin plus the slice view's
  insertion, for which it takes the latest sink (the mean of the
  ``max_clock_tree_path`` rise and fall values, about 375 ps at the pin's
  slew), where the slices' mean sink lies about 310 ps past the pin. Its
  latency came out 185.9 to 560.8 ps, and all 13,002 of the top's registers,
  the 16 FIFO macro clock pins and 33 clock gates hung below one BUFx4 at
  (461.8, 57.4), 13 to 16 cells from the port, with BUFx4 stages on wires of
  1 to 3 um that only delay.
- The top's mean then sat 34 ps after the slices' mean, and the stage put two
  BUFx4 delay buffers in front of every slice pin (about 25 ps each), which
  moved the slices, already the latest sinks, later again: 224.2 to 253.2 ps
  at the tree stage, 224.1 to 267.9 ps routed.
- Built alone, with the slice pins taken off the net, the builder's tree of
  the top's own sinks comes out at 274 to 299 ps in 8 to 10 levels, about
  200 ps before the slices' mean. The slices set the insertion, and the
  builder's placement of their pins in its clustering decides it; a
  resynthesised netlist with other sinks gave it another level.

The change
----------

``flow/fre_top/cts.tcl`` now takes the slice clock pins off ``clk``, lets the
builder build the tree of the top's own sinks, and drives the four pins
through a trunk of their own: an H-tree of BUFx16f (SLVT) from beside the
clock port, repeaters at most 130 um apart, a buffer at the centre of each
pair and one beside each pin (9 buffers). The nets into the pins take no
non-default rule; with the root's rule the global router overflowed at two
slice pins. The top's tree is then delayed at its root until its late
arrivals meet the slices' (each pin's late arrival plus the middle of its
view's tree insertion), first by loops of two trunk buffers each driving
130 um of wire, then by BUFx4, one at a time while the worst of SS and FF
comes closer. The route stage trims the BUFx4 again on the extracted wires.
The spine gate's advance is bounded at 40 ps at SS.

Trials that decided it, each on the placement of its own flow, judged on the
flow's extraction and the flat sessions of ``make check-clock-skew`` and
``check-flat-timing`` (top on the flow's extraction, slices on their release
sign-off extraction):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Trial
     - Outcome
   * - Trunk and BUFx4 delay buffers only, the spine gate two buffers up
     - insertion 561.2 ps; the spine gate came 58 ps early on the new tree,
       skew 107.8/113.0/117.5 ps at SS/TT/FF; flat hold at FF -9.4 ps
   * - Same, the spine gate bounded at 40 ps
     - insertion 569.6 ps, skew 84.9/76.5/86.8 ps, but the top sat 3.5 ps
       after the slices at SS and 30 ps before them at FF (flat): the wire of
       the trunk moves less between corners than buffers do, and flat hold at
       the scan outputs failed at FF (-9.8 ps)
   * - Clock trunk layers M6 to M7
     - no better between corners, flat setup -11.8 ps
   * - BUFx8 trunk
     - corners 23 ps apart, insertion 607.3 ps, flat setup -16.4 ps
   * - BUFx16f trunk on double-width wires
     - skew 127.1 ps at FF, flat hold -43.9 ps
   * - Wire loops in front of the top's tree
     - balanced at both corners by the estimate (+9.4/+4.6 ps) but 45 ps
       early after routing: the loops route on M6 and read 20% faster than
       the estimate, the trunk 10% slower; hence the route stage's trim
   * - Trim, balanced midway between early and late
     - top 16 ps late at SS in the flat check, flat hold at an ingress
       register -4.8 ps; hence the balance in late arrivals

Figures
-------

Release 1.0 against the top of this branch (``make layout-fre_top``, run
``build/signoff/flow_rel11_top`` for the top's sign-off extraction), all at
SS unless named:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - New flow (d141d27)
   * - Insertion over every sink, SS/TT/FF, sign-off extraction
     - 639.3/507.8/437.3 ps
     - 572.2/465.3/409.0 ps
   * - Skew over every sink, SS/TT/FF, sign-off extraction
     - 94.9/85.2/85.0 ps
     - 88.1/75.6/70.8 ps
   * - Insertion and skew at SS, the top on the flow's extraction
     - 635.8 and 94.3 ps
     - 563.3 and 89.8 ps
   * - Slice pins, early to late, flow's extraction
     - u_slice0 228.2-257.6, u_slice1 229.8-258.8, u_slice2 224.1-253.2,
       u_slice3 237.5-267.9 ps (within 14.1 ps)
     - u_slice0 168.7-193.3, u_slice1 162.4-186.1, u_slice2 171.0-195.9,
       u_slice3 164.9-189.0 ps (within 9.2 ps)
   * - Clock tree stage
     - 601 builder buffers in 4 to 16 levels, 8 delay buffers
     - 520 builder buffers in 9 to 12 levels, 9 trunk buffers, 2 loops (4
       BUFx16f) at the root of the top's tree, and 1 BUFx4 from the route
       stage's trim
   * - Top's mean against the slices', late arrivals, flat check, SS/TT/FF
     - +18.6/+11.2/+6.9 ps
     - -11.8/-10.2/-9.5 ps
   * - Top's sign-off, setup and hold (``--only slack,electrical``)
     - +16.2 ps, +11.2 ps (FF; +16.9 at SS)
     - +29.5 ps, +6.3 ps (SS, an ingress register; +8.4 at FF)
   * - Flat timing, worst setup and hold
     - +13.1 ps (slice), +1.1 ps (SS, ingress register)
     - +13.1 ps (slice), +0.6 ps (FF, ``scan_out[103]``); +16.4 ps at SS

The top's hold at sign-off fell from +11.2 to +6.3 ps. Its worst end is an
ingress register, whose input budget now counts from a merge register
(``u_merge1.g_entry[1].u_data.q[99]``), nearest the new tree's mean, with
less common clock path than the ingress register that served as reference in
release 1.0. The flat check's worst hold moved from an ingress register at SS
to a scan output at FF: the top is balanced within 12 ps of the slices at
every corner, and one BUFx4 of the trim moves it by 21 ps at SS and 13 ps at
FF, which would take the ingress margin at SS instead.

Release FIFO output ports
=========================

The out_* paths in release 1.0 ran from the output register, spread over the
FIFO row 40 to 200 um from the pins, through two to four BUFx2 and BUFx3
stages. ``flow/fre_top/place.tcl`` now keeps the registers that drive out_*,
and the buffers and inverters between, in a strip 30 um wide along the core's
east edge above the FIFO (x 737.8 to 767.8 um, y 35.7 to 58.5 um), found by
walking back from each port, so no register name is assumed, and the out_*
ports get a slew limit of 50 ps (80 ps for the other outputs) at every stage
that repairs. A first trial over the whole band above the FIFO's east half
(108 um) left the registers up to 65 um from the pins, driving that wire
themselves at 182 ps; its routing also ended 14.2 ps short on the broadcast
to slice 3 after the route stage's last slew repair, which now sizes up the
broadcast's repeaters as the two before it do.

At 735.29 ps, SS. "Top" is the top timed alone by the flow's constraints
(the register nearest the top's mean as reference); slews are over every
pin of the out_* paths, from the register's output to the port.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - New flow (d141d27)
   * - Worst slew on the out_* paths, flow's extraction
     - 253.8 ps (input of ``rebuffer7894``, ``out_data[42]``); 180.4 ps at a
       BUFx2's output on ``out_data[163]``
     - 132.6 ps (a register's QN net, ``out_data[334]``)
   * - Same, sign-off extraction
     - 228.4 ps
     - 126.6 ps
   * - Worst slew at the out_* pins, flow's extraction
     - 50.3 ps
     - 31.8 ps
   * - Worst setup slack at out_*, top, flow's and sign-off extraction
     - +31.8 and +58.7 ps (``out_data[163]``, 26.9 ps apart)
     - +140.6 and +141.7 ps (``out_data[312]``, 1.1 ps apart)
   * - Sign-off's own run, worst out_* setup and FF hold
     - +102.3 ps, +59.0 ps
     - +182.8 ps, +56.3 ps
   * - Flat, worst out_* setup at SS, flow's and sign-off extraction of the
       top
     - +2.7 and +17.1 ps (``out_data[163]``)
     - +150.7 and +121.0 ps (``out_data[312]``)
   * - Flat, worst out_* hold at FF, sign-off extraction
     - +22.2 ps
     - +1.6 ps
   * - Flat at 709.22 ps (the base layouts timed with the ECO constraints, no
       ECO round), sign-off extraction
     - +10.2 ps (``out_data[172]``)
     - +105.3 ps

The flat figures of the two extractions still differ by 30 ps, because the
flat budget counts from the register nearest the mean of the whole block,
which each session picks on its own parasitics; the top alone now agrees
within 1.1 ps. The out_* paths are short now, so their flat hold at FF, where
the reference is a slice register with little clock path in common, came down
to +1.6 ps.

The ECO revision
================

The ECO round (``make`` of ``build/fre_top/eco/fre_top.odb``, with the ECO
slice of release 1.0) ran on the new base: it added 1 and resized 4 of 46,582
instances (11 of 46,098 in release 1.0) and ended at +0.2 ps of setup at SS
and +11.4 ps of hold at FF on the flow's extraction, at 709.22 ps. The ECO
revision's flat checks (the steps ``eco_flat_timing`` and
``eco_clock_insertion_skew`` of ``make signoff``, the top on the flow's
extraction, since it has no sign-off run) pass: insertion 563.1/456.5/400.4 ps
and skew 89.6/76.2/71.0 ps at SS/TT/FF, flat setup +0.2 ps (a FIFO macro's
write data) and hold +5.0 ps (a slice's scan input). Flat at the ECO layouts,
the out_* paths read -24.2 ps in release 1.0 (``out_data[163]``, the top on
the flow's extraction; +1.4 ps on sign-off's) and +101.1 ps now
(``out_data[312]``).

What was not run
================

- No whole sign-off run of either level; only ``--only slack,electrical`` of
  the top. The slice is as in release 1.0 (its DEF begins e3aefe8b9520), and
  the flat checks use its release sign-off extraction.
- The ECO top had no sign-off run, so its figures are on the flow's
  extraction; the ECO slice and its views are those of release 1.0.
