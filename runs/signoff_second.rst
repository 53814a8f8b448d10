==============================
Second sign-off of both levels
==============================

This record follows the top's first whole sign-off run (runs/routing_first.rst),
which failed rtl, structure, crossings, ir and levels. It covers the slice's
run again, the top's reset crossing, the top's power grid and the top's second
whole run. The picture is `the routed top <images/fre_top_routed.png>`_, drawn
by flow/lib/picture.tcl at 1,200 pixels from the layout of commit 8c21980.

Slice
=====

GDS files are now written without dates (commit d825521). The slice was laid
out again, since the flow's comments had changed after its last layout: its
DEF (sha256 48ac3d63...) and GDS (c3547a9b...) came out bit-identical. The slice's whole run on that GDS (``signoff run
signoff/fre_slice.toml -j 4 --record``) ends in SIGNOFF PASS with the same
figures as before: setup +15.1 ps, hold +5.1 ps, 60,296 cells after
synthesis, 130.14 mW on the workload.

Reset crossing at the top
=========================

The crossing search of mode ``func`` read ``rst_n`` reaching 22 registers
beside the synchroniser's first stage. The path runs through the reset
synchroniser's scan bypass, ``scan_mode ? rst_n : sync``, which synthesis
builds as one OA222 cell, (~scan_mode | rst_n)(scan_mode | sync)(rst_n |
sync): a hazard-free multiplexer, whose third term is the consensus of the
other two. With ``scan_mode`` held at 0 the cell gives ``sync`` whatever
``rst_n`` does, but the third term has no ``scan_mode`` input, and the search
holds the constant cell by cell, pin by pin.

Five syntheses of the top, each alone in a scratch folder, tried to give the
bypass another form. In each the bypass came out as the same OA222 cell, and
a cell-by-cell trace with ``scan_mode`` and ``scan_en`` at 0 found ``rst_n``
at 23 registers (the first stage and the 22):

.. list-table::
   :header-rows: 1

   * - Trial
     - Bypass in the RTL or the synthesis script
     - Cell
   * - v0
     - as committed, ``scan_mode ? rst_in_n : sync`` (netlist identical to
       the flow's)
     - OA222, consensus term
   * - v1
     - the multiplexer in a module of its own, kept as a level of hierarchy
     - OA222, consensus term
   * - v2
     - ``rst_n`` and ``tb_rst_n`` cut off by a false path in synthesis
     - OA222, consensus term
   * - v3
     - ``(rst_in_n | ~scan_mode) & (sync | scan_mode)``
     - OA222, consensus term
   * - v4
     - ``(rst_in_n & scan_mode) | (sync & ~scan_mode)``
     - OA222, consensus term

The item stays open as a tool row in signoff/pending, and no RTL changed.
``make check-reset-paths`` (scripts/check_reset_paths.py) stands in for it.
It holds the same constants, takes pins that share a net as one variable at
each cell, and on the final top finds each reset at its first synchroniser
stage alone (``u_reset_ctrl.u_core_sync.meta``,
``u_reset_ctrl.u_timebase_sync.meta``). With ``scan_mode`` held at 1 it finds
``rst_n`` at the 22 port and reset-copy registers, as the bypass intends, and
``make test-reset-paths`` moves the ingress ready flop's D onto ``rst_n`` and
passes only if the check fails there. The check sees a term that cancels
within one cell, not one that cancels over several cells.

Power grid at the top
=====================

The first whole run read 2.54% on VDD at the release FIFO's register files.
Its drop analysis gave each slice no power (0 W in its instance list), so
that figure leaves out the slices' 520 mW. The check run ``s7.top_check``
(``--only slack,electrical,ir,grid,routing``) on a top with M5 and M6 straps
at 2.7 um read 2.11% on VDD and 1.86% on VSS, worst at the slices, with each
slice at its own run's 130.14 mW (630 mW in all); the spine's cells and
macros then read at most 5.5 mV (0.79%).

The choice of pitches came from what-if analyses of that routed top: its DEF
with the grid built again at other pitches, signal wires removed, and
OpenROAD's analyze_power_grid fed over the M9 pin shapes with the instance
powers of run s7.top_check. Trial k0 repeats that run's grid and gave its
figure, 2.11%.

.. list-table::
   :header-rows: 1

   * - Trial
     - M5, M6 (um)
     - M7 (um)
     - M8, M9 (um)
     - VDD drop
   * - k0
     - 2.7
     - 10.8
     - 10.8
     - 2.11% (slices 14.8 mV)
   * - k1
     - 2.7
     - 5.4
     - 10.8
     - 1.30%
   * - k4
     - 2.7
     - 10.8, and 10.8 aligned to each slice
     - 10.8
     - 1.14%
   * - k3
     - 2.7
     - 5.4
     - 5.4
     - 1.05%
   * - k2
     - 2.7
     - 2.7
     - 10.8
     - 0.81%
   * - k8
     - 2.7
     - 2.7
     - 5.4
     - 0.62% (slices 4.3 mV, spine 3.7 mV)

The layout takes k8 (commit 8c21980). M7 carried 1.1% of its routing
capacity in the global route before the change. The denser straps left four
violations after the repairs' routing (at a FIFO macro's corner on M4, and on
M2), which a second pass of the router cleared. The flow's figures after
routing: setup +8.3 ps at SS, hold +11.5 ps at FF, no router violation.

Second whole run of the top
===========================

``signoff run signoff/fre_top.toml -j 4 --record`` on the layout of commit
8c21980 (excerpt in signoff/fre_top.txt) ends in SIGNOFF FAIL with 24 checks
passed, rtl, crossings and goals open, and ir and levels failed. Both failed
only because their pending rows had nothing left to cover: the drop is 0.62%
on VDD and 0.46% on VSS (4.3 mV, against 1%), and the levels check passed.
With the two rows removed, run ``s9.top_ir`` (``--only ir``) passed 2 of 2
and ``s10.top_levels`` (``--only levels``) 1 of 1. The whole run gave each
slice its own run's 130.14 mW, 630 mW in all; the first whole run, whose
levels check had failed, had given them none.

Its figures: setup +3.4 ps at SS and hold +11.9 ps at FF, 0 router and 0 DRC
violations (the deck ran on 601 of 3,003 windows), coverage 98.8% of lines
and 98.6% of branches, 20 of 20 mutants, clock insertion 544.8 ps at SS and
skew 42.9 ps at the top's own sinks. The structure check passes with the
reserved descriptor bits listed.

``make signoff``'s own checks on these layouts:

- Flat timing (SS and FF, both modes) fails on one endpoint: setup -2.1 ps
  at ``out_data[57]`` in func at SS, where the top's own run reads +3.4 ps.
  The path runs from the release FIFO's output register through two BUFx2
  repeaters with 155 ps of slew. The output delay counts from the mean clock
  arrival at the registers, and flat, with the slices' registers counted, the
  reference register is a slice register with 497.8 ps of capture arrival.
  Hold is +5.1 ps at FF. The miss is listed in signoff/pending.
- Clock insertion 604.5 ps and skew 69.6 ps at SS over every sink of both
  levels (479.7 / 65.8 ps TT, 413.7 / 64.3 ps FF), against 640 and 120 ps.
- SLVT share 11.5% in the slice and 16.7% at the top; slice utilisation
  56.1%; channels of 10.26, 9.83 and 9.83 um.
- Reset paths: each reset reaches its synchroniser's first stage alone.
- Scan shift through 24 and 112 chains, and the four-state reset at both
  levels, pass.
