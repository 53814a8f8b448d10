=============================
Lander-FRE integration notes
=============================

Lander-FRE (``fre_top``) is one hard block, 768.4 by 384.2 um, that sits
between the parser on its west edge and conntrack lookup on its east edge. Its
clocks, resets and scan pins are on the south edge. The block comes in two
revisions of the same RTL. The base revision is closed at 1.36 GHz. The ECO
revision takes the base's routed databases to 1.41 GHz by sizing, threshold
swaps, buffering and the moves that legalise them. It keeps the base's
outline, pins, macros, power grid, clock tree structure and scan chains, so
either revision drops into the same place on the chip. These notes give what you must provide around the
block and what the project hands over. The ports are listed in the interface
document and the limits in the specification, section Targets.

Pins
====

Both revisions have the same pins in the same places. The supply pins ``VDD``
and ``VSS`` are straps on M8 and M9 over the whole block. The signal pins are
on the die edge:

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 48

   * - Ports
     - Edge
     - Layers
     - Position
   * - ``in_valid``, ``in_ready``, ``in_data``
     - west
     - M4, M6
     - Within the spine, below the slices, ``in_data`` in bit order
   * - ``out_valid``, ``out_ready``, ``out_data``
     - east
     - M4, M6
     - Between the top of the release FIFO row and the top of the spine, not
       in bit order
   * - ``clk``
     - south
     - M5
     - In the middle of the edge
   * - ``tb_clk``, ``rst_n``, ``tb_rst_n``, ``scan_en``, ``scan_mode``,
       ``scan_in`` and ``scan_out`` 96 to 111
     - south
     - M3, M5
     - Within 30 um of ``clk``
   * - ``scan_in`` and ``scan_out`` 24 s to 24 s + 23
     - south
     - M3, M5
     - Under slice s (``u_slice0`` in the west), between 35% and 65% of the
       slice's width

No chip signal can cross the block, because its signals use M1 to M7 and its
grid M7 to M9. Take the exact pin shapes from the hand-off GDS, where they are
drawn on the pin datatype of each layer.

The slice's abstract and timing models come with the views, for tools that
read the block by its hierarchy. A slice has all its signal pins on its south
(spine) edge on M3 and M5, over the middle 60% of the edge, with ``clk`` on M5
in the middle, requests west of it and releases east of it. Its supply pins
are on M6 and its signals use M1 to M6.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 1.36 GHz (735.29 ps) in the base revision, 1.41 GHz (709.22 ps) in
       the ECO revision, 100 MHz in scan shift
     - Enters at the middle of the south edge
   * - ``tb_clk``
     - 100 MHz in both revisions
     - The chip timebase, asynchronous to ``clk``. Ageing counts its
       microseconds, so it must run whenever entries should age.

The block's own tree runs from the ``clk`` pin to every register and macro of
both levels. Its latest insertion must stay within 640 ps and its skew within
120 ps at every corner. The measured figures of each revision are in Measured
figures below. Balance the chip's tree to the block's mean sink arrival over
both levels. ``make check-clock-skew`` prints the mean of each level at each
corner, in late arrivals with the 5% derate, while the port constraints count
from the midway between early and late arrivals, which is about 5% earlier.
The plan puts the slices' mean at 550 to 580 ps in late arrivals at SS
(specification, section Clock tree). On the layouts of release 1.1 the
mean over each level's sinks at SS is 551.1 ps at the top and 543.4 to
553.6 ps in the slices, in late arrivals, and the latest sink, a register of
the top's merge stage, is at 590.6 ps at SS, 49.4 ps inside the limit,
471.7 ps at TT and 412.9 ps at FF (``make check-clock-skew`` on runs R15 and
R16 of release 1.1). The ECO round adds no tree cell, and its figures are
within 0.1 ps of these.

Port timing
-----------

The block's constraints assume these budgets at its pins, measured from the
mean clock arrival over all of the block's registers, the slices' included.
That is the mean insertion to which you balance the chip's tree:

.. list-table::
   :header-rows: 1
   :widths: 26 34 20 20

   * - Ports
     - Budget outside the block
     - Base
     - ECO revision
   * - ``in_valid``, ``in_data``
     - The parser's path to the pin takes at most 45% of the period.
     - 330.9 ps
     - 319.1 ps
   * - ``in_ready``
     - The parser's path from the pin takes at most 45% of the period.
     - 330.9 ps
     - 319.1 ps
   * - ``out_valid``, ``out_data``
     - Lookup's path from the pin takes at most 40% of the period.
     - 294.1 ps
     - 283.7 ps
   * - ``out_ready``
     - Lookup's path to the pin takes at most 40% of the period.
     - 294.1 ps
     - 283.7 ps
   * - Other ports in ``func``
     - 40% of the period in either direction
     - 294.1 ps
     - 283.7 ps

The minimum delay of every port is 0 against the same reference. The ports of
the timebase chain (``scan_in[111]``, ``scan_out[111]``) count against
``tb_clk`` instead. In ``shift`` the same shares apply to the 10 ns period. The resets
are not timed against a clock. Their path into the synchronisers is bounded to
one period of ``clk`` (735.3 ps, or 709.22 ps in the ECO revision).

Every input is modelled as driven by a ``BUFx4_ASAP7_75t_R`` and every output
as loaded with 5 fF, and every output switches within 80 ps at SS.
``in_ready`` and ``out_valid`` come straight from flops, and no path runs
combinationally from an input to an output.

The block's own sign-off times the top level with the slices as timing
models, so its mean takes in the top's registers alone, and its reference
register shares most of its clock path with the port registers. The common
part of that path is credited back, about 50 ps on the lookup outputs, which
your chip's tree does not give. The flat timing of the block with its slices
counts from the mean that you see, with a reference register inside a slice
whose clock path leaves the top's tree near its root, so that figure is the
one that holds at the pins.

Resets
======

Both resets are active low and may be asserted and released at any time. The
block synchronises both edges of each in its own domain, so you need no
reset synchroniser outside it. Each reset needs its clock running while it is
low, for at least 4 cycles of that clock. The specification, section Resets,
gives the reasoning. The reset sequence is the same in both revisions.

At power-up:

#. Start ``clk`` and ``tb_clk``.
#. Hold ``rst_n`` and ``tb_rst_n`` low for at least 4 cycles of their own
   clocks. They may overlap in any way.
#. Release them in any order.
#. Send a configuration packet if the reset settings don't suit you.

``in_ready`` can rise 3 cycles after ``rst_n`` is released. The block then
takes up to 3 descriptors and waits while each slice clears its table.
Counted from the first ``clk`` edge that samples ``rst_n`` high, each slice
sends its first request credit at edge 262, so full rate starts at edge 266.
Descriptors accepted in that time are held, not lost.

A core reset alone drops everything the block holds, without releasing it, and
restores the reset configuration. A timebase reset alone only pauses ageing.
Neither needs the other.

Configuration at start-up
=========================

The block is configured in-band by a descriptor of ``kind`` 1 on the parser's
stream. The fields are given in the specification, section Configuration. At
reset the timeout is 30 units of 1.024 ms, and the ager and the overlap check
are on.

For example, a timeout of about 10 ms with both checks on uses a unit of
128 us (``unit_log2`` = 7) and a timeout of 79 units (10.1 ms). The packet has
``in_data[415:414]`` = 1 and ``in_data[298:285]`` = 0x374F. All other bits are
ignored. The setting applies to every descriptor that follows the packet on the
stream.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at speed, ``tb_clk`` at 100 MHz
   * - ``shift``
     - 1
     - 1
     - Both at 100 MHz

The block has 112 chains of at most 1,000 flops, each on one clock. Chains 0
to 95 are the slices' (chain c of slice s is number 24 s + c), 96 to 110 the
top's ``clk`` chains and 111 its ``tb_clk`` chain. The chains pass through the
kit's scan flops, whose output inverts, so take the order and polarity of each
chain from the hand-off netlist. The ECO revision keeps every chain in the
base's order, but its round may give a scan flop another size or threshold
voltage, so a test program must be generated from the netlist of the revision
that it tests. ``scan_en`` is also the test enable of the clock gates. No
logic in the block reads ``scan_mode``, but drive it as the table shows, since
the block's constraints assume it.

Reset in test
-------------

Every flop of the reset path is on a chain: both stages of each reset
synchroniser, the top's core and slice reset copies, and the four reset flops
in each slice. ``rst_n`` and ``tb_rst_n`` reach only the D pins of the
synchronisers' first stages, so your test program can treat them as ordinary
inputs. All core logic resets synchronously, so the reset never disturbs a
shift. You can reset the block in test in two ways:

- Through the pins, as at power-up. With ``scan_en`` low and the test clocks
  running, hold ``rst_n`` low for at least 4 ``clk`` cycles and ``tb_rst_n``
  low for at least 4 ``tb_clk`` cycles. Counted from the first edge that
  samples ``rst_n`` low, the port flops clear at the third edge and the slices
  at the sixth, as the specification gives in section Resets.
- From the pattern. Shift a 0 into the second stage of a synchroniser
  (``u_reset_ctrl.u_core_sync.sync``, ``u_reset_ctrl.u_timebase_sync.sync``)
  and into each reset copy behind it. The logic behind every copy that holds 0
  is in reset at the next capture edge. This suits a test pattern. Before a
  functional run use the pins, because only a reset of the specification's
  length also clears what was in flight between the top and the slices.

Power
=====

The block is fed over its M8 and M9 pins. Its static IR-drop limit of 3% a rail
is measured from those pins, which its analysis treats as ideal, so the drop
up to the pins belongs to the chip's own budget. Inside the block the 3% is
shared out because the drops of the two levels add. The top has 1%, from its
M9 pins down to the slices' M6 pins and to its own cells, and each slice has
2%, from its M6 pins to its cells. Both revisions keep the same grid.

For power analysis the block assumes 3 mW per ``fakeram_256x128``, 2 mW per
``fakeram_256x64`` and 1.5 mW per ``fakeregfile_128x64``. The top's analysis
gives each ``fre_slice`` instance the power of the slice's own sign-off run,
and counts a slice at nothing when no passing run of the slice is there. The
figures that it used are in the table below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run of the top
     - Power of each slice
     - Power of the block
     - Drop at the top
   * - R4 (commit 8c21980)
     - 130.14 mW, from the slice's run R1
     - about 630 mW
     - 0.62% VDD, 0.46% VSS
   * - R8 (commit 48af6ca)
     - none, because the slice's run R7 failed
     - 110.7 mW, the top alone
     - 0.47% VDD, without the slices' current
   * - R10 (commit e16851a), R12 (release 1.0, the same layout)
     - 130.29 mW, from the slice's run R9 (R11)
     - 630.84 mW
     - 0.62% VDD, 0.46% VSS
   * - E6 (ECO revision, release 1.0)
     - 133.42 mW, from the ECO slice's run E5
     - 646.77 mW
     - 0.63% VDD, 0.47% VSS
   * - R16 (release 1.1)
     - 130.04 mW, from the slice's run R15
     - 633.22 mW
     - 0.62% VDD and 0.46% VSS
   * - E10 (ECO revision, release 1.1)
     - 133.21 mW, from the ECO slice's run E9
     - 649.80 mW
     - 0.63% VDD and 0.47% VSS

The power figures are for the sustained workload at TT, at 735.29 ps for the
base revision and 709.22 ps for the ECO revision.

Hand-off views
==============

``make handoff`` builds the views of both revisions and collects them into
``build/handoff/base`` and ``build/handoff/eco``. Make first builds every view
that is missing or out of date, through the layout and the ECO round, and it
never runs the sign-off command. ``make handoff-base`` and ``make handoff-eco``
collect one revision. Each folder has this layout:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``gds/fre_top.gds``
     - The block's layout with the slices and the kit's cells merged in
   * - ``gds/fre_slice.gds``
     - The slice's layout with the kit's cells merged in
   * - ``lef/fre_slice.lef``
     - The slice's abstract, with its pins and obstructions
   * - ``lib/fre_slice_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - The slice's timing models at SS, TT and FF, each written from the
       routed database with that corner's libraries alone
   * - ``netlist/fre_top.v``, ``netlist/fre_slice.v``
     - The final Verilog netlists with the scan chains stitched
   * - ``spef/LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Parasitics of each routed level, one file for each corner name
   * - ``sdc/LEVEL.func.sdc``, ``sdc/LEVEL.shift.sdc``
     - The constraints of each mode, which both source ``sdc/LEVEL.sdc``
   * - ``changes/LEVEL_round1.tsv``
     - In the ECO revision, the instances that the round added, resized,
       moved or removed, with their base and new masters
   * - ``MANIFEST``
     - Each file with the stage that wrote it, its source and its SHA-256

The collecting script checks that the manifest lists every view above, that
each file is there with its sum, and that the functional constraints set the
revision's period.

Note these limits of the views:

- The platform has one set of extraction rules, so each level is extracted
  once. Its SS, TT and FF SPEF files are copies of that one extraction under
  three names. The manifest says the same.
- The kit's SRAM and register-file views are typical only. The block's timing
  at SS and FF carries a 10% derate on the macros, and the slice Liberty
  figures that depend on them are estimates. The macros have no layout and
  stay empty cells in the GDS.
- The constraints source the sign-off installation's SDC procedures
  (``/opt/signoff/sdc.tcl``), which are not among the views. They place each
  budget against the register whose clock arrival is nearest the mean, as
  Port timing describes. A timer without them must give the budgets the same
  reference.
- The ECO revision's functional constraints are handed off as
  ``LEVEL.func.sdc`` with its own period. Its shift constraints are the base's.
- The block's own abstract and timing model are not among the views.

Measured figures
================

Every figure below comes from a recorded run: ``make signoff`` in a clean
checkout of commit be20bc2, release 1.1 (run record "Release 1.1: make
signoff from a clean checkout"). Its whole sign-off runs are R15 (slice) and
R16 (top) at the base revision and E9 and E10 at the ECO revision, and the
project's own checks ran on those runs' netlists and parasitics.

.. list-table::
   :header-rows: 1
   :widths: 22 16 22 16 24

   * - Figure
     - Limit
     - Base, 1.36 GHz
     - Run
     - ECO revision, 1.41 GHz
   * - Sign-off verdict, slice
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks
     - R15
     - SIGNOFF PASS, 29 checks (E9)
   * - Sign-off verdict, top
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks
     - R16
     - SIGNOFF PASS, 30 checks (E10)
   * - Setup, func SS, slice
     - slack >= 0
     - +17.0 ps
     - R15
     - +8.5 ps (E9)
   * - Setup, func SS, top
     - slack >= 0
     - +21.3 ps
     - R16
     - +5.7 ps (E10)
   * - Hold, FF
     - slack >= 0
     - +8.3 ps slice, +10.2 ps top
     - R15, R16
     - +8.2 ps slice, +10.2 ps top (E9, E10)
   * - Flat timing over both levels, SS and FF, both modes
     - no slack worse than the level runs'
     - top setup +23.3 ps at SS, hold +5.6 ps at FF on ``out_data[174]``
     - ``make check-flat-timing`` on R15 and R16
     - top setup +7.4 ps, hold +5.7 ps (on E9 and E10)
   * - Clock insertion and skew over every sink
     - 640 ps, 120 ps
     - 590.6 ps and 72.2 ps at SS, 471.7 ps and 59.8 ps at TT, 412.9 ps and 58.8 ps at FF
     - ``make check-clock-skew`` on R15 and R16
     - 590.7 ps and 72.2 ps at SS, 471.7 ps and 59.8 ps at TT, 412.9 ps and 58.8 ps at FF (on E9 and E10)
   * - Worst slew, slice
     - 320 ps
     - 266.8 ps at ``hold26097/A``
     - R15
     - 266.9 ps at ``hold26097/A`` (E9)
   * - Static IR drop
     - 2% slice, 1% top
     - 0.72% VDD and 0.69% VSS in the slice, 0.62% VDD and 0.46% VSS at the top
     - R15, R16
     - 0.74% VDD and 0.72% VSS in the slice, 0.63% VDD and 0.47% VSS at the top
       (E9, E10)
   * - Power, sustained workload at TT
     - none
     - 130.04 mW a slice, 633.22 mW the block
     - R15, R16
     - 133.21 mW a slice, 649.80 mW the block (E9, E10)
   * - Instances changed by the ECO round
     - 4% of each level
     - n/a
     - n/a
     - 244 of 87,042 slice instances (0.28%) and 10 of 51,357 at the top (0.02%) (``make check-eco-changes``)
   * - Scan chains that shift
     - every chain
     - 24 of 24 (slice), 112 of 112 (top)
     - ``make scan-shift``
     - not run on the ECO netlists. The ECO configurations' frozen check
       keeps the base's logic, and with it the chains.
   * - Pass-through latency and throughput
     - 18 cycles, 1 descriptor a cycle
     - 16 cycles, 1.00000 a cycle
     - R15, R16 (bench runs ``latency`` and ``workload``)
     - as the base, since the RTL and the bench are the same
   * - Die area
     - 58,940 um2 slice, 295,250 um2 top
     - 58,936 um2 and 295,221 um2
     - R15, R16
     - the base's outline, which the ECO round keeps
