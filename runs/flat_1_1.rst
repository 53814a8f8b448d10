=====================================
Release 1.1: flat timing and the top
=====================================

The first clean run of release 1.1 (commit c93c65e) signed off all four
level runs but failed the flat check at both revisions: hold -4.5 ps at FF
on ``out_data[174]`` at the base, and at the ECO period setup -13.7 ps at SS
on ``u_ingress.u_skid_data.q[7]`` and hold -5.2 ps on ``out_data[174]``.
The top's own runs read +9.5 ps hold and +7.9 ps setup on the same paths.
This record gives the cause, the fix in the top's flow and the trial
layouts F1 to F4. The slice is not laid out again, so its layouts stay
those of R13 and E7, bit for bit.

Cause
=====

The port budgets count from the register nearest the mean clock arrival.
At the top's own run the slices are hardened blocks, so the mean is taken
over the top's registers only; in the flat check it is taken over every
register of the block, four fifths of them in the slices. On the layouts of
c93c65e the two means were 20 ps apart at SS and 12 ps at FF, in late
arrivals (``make check-clock-skew``, run R14)::

    clock: clk at ss
      level       sinks   mean ps    min ps    max ps
      fre_top     12613     528.4     505.5     565.9
      u_slice1    20087     553.5     528.6     585.4

so the flat check times every input later and every output's hold tighter
than the top's run does. The same path reads the reference 21.2 ps apart::

    flat:      545.0  clock network delay (propagated)   setup +1.1 ps
    top run:   523.8  u_ingress.overflow_valid$_DFF_P_/CLK   setup +22.3 ps

The top's clock tree is meant to be delayed at its root to the slices' mean
sink arrival (specification, section Clock tree). The flow took that mean
from the slice's timing view as the clock pin's arrival plus the middle of
the view's earliest and latest sink, 321.3 ps from the pin at SS. The view
gives only those two sinks, and the earliest is an early arrival. The
slice's registers' mean late latency from the pin is 347.8 ps at SS in the
flat check (548.5 ps at u_slice0 less its pin at 200.7 ps), 26 ps later, so the top was balanced about 20 ps early.

Fix
===

The slice's view session now writes, beside each corner's view, the mean
early and late clock latency of the slice's registers at pin slews of 0 and
40 ps (``fre_slice_ss.clock`` and so on), measured in the same one-corner
session as the view. The timing views themselves come out bit for bit as
before. The top's clock balance reads that file at the pin's own slew::

    views: ss clock at 0 ps slew, 20087 registers, mean 289.2 to 337.0 ps
    views: ss clock at 40 ps slew, 20087 registers, mean 297.3 to 345.9 ps

With the top about 20 ps later, the route stage's repairs left the top's
setup at +2.3 ps and the ECO's at -2.1 ps on sign-off's slack check (F1).
Three causes were found in the paths and mended in the top's flow:

- Hold repair frees the delay cells, and the later setup and slew repairs
  then used them as buffers. After the ECO an HB1 drove 19 fF from a slice
  output at 316 ps of slew, and that path missed by 13 ps (F2). The delay
  cells are now barred again as soon as hold is repaired.
- Hold repair left up to four delay cells on ``scan_in`` paths into the
  merge stages, 54 ps past hold at FF on sign-off's wires. The route stage
  now steps such cells down where setup is short of its margin, as the ECO
  round does.
- A delay cell on ``in_valid`` served both a register that needed it and
  the skid buffer's clock gate, whose enable met setup by 1.6 ps with 98 ps
  of hold to spare. The route stage now takes loads that need no hold delay
  off shared delay cells (one load moved).

Trials
======

Every trial reuses the top's placement, and F2 to F4 its clock tree stage,
which the changes in the route stage and the ECO do not touch. Setup is at
SS and hold at FF on sign-off's ``slack`` check (``signoff run ... --only
slack``). The flat check ran on the same parasitics with the slices' runs
R13 and E7.

.. list-table::
   :header-rows: 1
   :widths: 8 28 16 16 16 16

   * - Trial
     - Change
     - Top setup / hold (ps)
     - ECO setup / hold (ps)
     - Flat, base
     - Flat, ECO
   * - R14, E8
     - release 1.1 as in c93c65e
     - +22.3 / +9.5
     - +7.9 / +9.5
     - hold -4.5
     - setup -13.7, hold -5.2
   * - F1
     - balance to the registers' mean
     - +2.3 / +10.5
     - -2.1 / +10.5
     - pass (hold +5.6)
     - not run
   * - F2
     - and the hold-cell trade at routing
     - +4.6 / +10.2
     - -13.0 in the flow
     - not run
     - not run
   * - F3
     - and the delay cells barred after hold repair
     - +1.6 / +10.2
     - +5.2 / +10.2
     - pass (hold +5.7)
     - pass (setup +6.5)
   * - F4
     - and loads taken off shared delay cells
     - +21.3 / +10.2
     - +5.7 / +10.2
     - pass (hold +5.6)
     - pass (setup +7.4, hold +5.7)

On F4 the flat check and the top's run agree within 6 ps on the paths that
had differed by 21 ps. The top's mean late arrival at SS is 551.1 ps against
the slices' 543.4 to 553.6 ps; the latest sink is 590.6 ps at SS (49.4 ps
inside the 640 ps limit, 54.6 ps on R14) and the skew 72.2 ps (79.9 ps on
R14). The ECO round changed 10 of 51,357 top instances.

The late-slice-clock case of ``make test-flat-timing`` still fails as it
must on F4 (``u_slice1 -6.1 ps`` among three misses).
In a clean checkout of commit 5ad459a, where no level run stands beside it,
the same case printed its worst misses on port paths (setup -76.5 ps at a
``scan_in`` path into a merge stage, hold -59.1 ps at ``scan_out[109]``),
because the late slices also move the block's mean clock arrival from which
the port budgets count. The test accepted only a printed miss inside a slice
or at a merge stage's capture register, so the landing checks failed on it.
The test now also reads the check's setup endpoint report, which lists
``u_merge0.u_captured_data`` at -61.1 ps, and passes on that (see the case's
README); on the unchanged layouts that report lists no miss.

What was left
=============

The slice's flow frees the delay cells in the same way, but the slice was
not laid out again, so its route stage keeps that order. The top's setup
margin at the ECO period, +5.7 ps, is 2.2 ps below E8's, on a
``scan_in`` path into a merge stage.
