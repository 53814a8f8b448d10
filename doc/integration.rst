=============================
Lander-FRE integration notes
=============================

Lander-FRE (``fre_top``) is one hard block, 768.4 by 384.2 um, that sits
between the parser on its west edge and conntrack lookup on its east edge. Its
clocks, resets and scan pins are on the south edge. These notes give what you
must provide around it and what the project hands over. The ports are listed in
the interface document and the limits in the specification, section Targets.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 1.36 GHz (base), 1.41 GHz (ECO revision), 100 MHz in scan shift
     - Enters at the middle of the south edge. The block's own tree adds
       about 530 ps on average at SS, and at most 640 ps, to its sinks.
   * - ``tb_clk``
     - 100 MHz
     - The chip timebase, asynchronous to ``clk``. Ageing counts its
       microseconds, so it must run whenever entries should age.

Balance the chip's tree to the block's mean insertion of about 530 ps at SS.
The block keeps its skew within 120 ps at every corner.

Port timing
-----------

The block's constraints assume these budgets at its pins, measured from the
mean clock arrival over all of the block's registers, the slices' included.
That is the mean insertion to which you balance the chip's tree:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Budget outside the block
   * - ``in_valid``, ``in_data``
     - The parser's path to the pin takes at most 45% of the period.
   * - ``in_ready``
     - The parser's path from the pin takes at most 45% of the period.
   * - ``out_valid``, ``out_data``
     - Lookup's path from the pin takes at most 40% of the period.
   * - ``out_ready``
     - Lookup's path to the pin takes at most 40% of the period.
   * - Other ports
     - 40% of the period in either direction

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
gives the reasoning.

At power-up:

#. Start ``clk`` and ``tb_clk``.
#. Hold ``rst_n`` and ``tb_rst_n`` low for at least 4 cycles of their own
   clocks. They may overlap in any way.
#. Release them in any order.
#. Send a configuration packet if the reset settings don't suit you.

``in_ready`` can rise 3 cycles after ``rst_n`` is released. The block then
takes a few descriptors and waits while each slice clears its table, so full
rate starts about 265 ``clk`` cycles after the release. Descriptors accepted
in that time are held, not lost.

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
chain from the hand-off netlist. ``scan_en`` is also the test enable of the
clock gates. No logic in the block reads ``scan_mode``, but drive it as the
table shows, since the block's constraints assume it.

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

The block's supply pins are on M8 and M9. Its signals use M1 to M7 and its grid
M7 to M9, so no chip signal can cross it. The block's static IR-drop limit of
3% a rail is measured from those pins, which its analysis treats as ideal, so
the drop up to the pins belongs to the chip's own budget. For power analysis
the block assumes 3 mW per ``fakeram_256x128``, 2 mW per ``fakeram_256x64``
and 1.5 mW per ``fakeregfile_128x64``.

Hand-off views
==============

``make handoff`` builds the views for each revision from a clean checkout:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - The block's layout with the slices and the kit's cells and macros
       merged in
   * - LEF
     - The block's abstract, with its pins and obstructions, and the slice's
       abstract
   * - Liberty
     - Timing models at SS, TT and FF, each written from the routed database
       in a session of its own
   * - Netlist
     - The final Verilog netlist with scan chains stitched
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - The constraints for ``func`` and ``shift``

The ECO revision comes with the list of instances changed in each round. Its
outline, pins, macros, grid and clock tree structure are the base's, so it
drops into the same place on the chip.

The kit's SRAM views are typical only. The block's timing at SS and FF carries
a 10% derate on the macros, and its Liberty figures that depend on them are
estimates.
