=======================================
Whole sign-off runs after the closure
=======================================

Both levels were rebuilt at commit 48af6ca, with the three RTL changes after
freeze (reset synchronisers on the chains, the FIFO over eight banks, release
parking), the frozen outlines, and the flow's port slew limits, re-read
constraints, repeater sizing ahead of every slice input and the slice's
shallower clock tree. The whole runs were made side by side, each with
``signoff run signoff/LEVEL.toml -j 4 --record``. Neither ends in SIGNOFF PASS.

The slice
=========

The slice's run passes 27 checks and fails one::

    FAIL  electrical   11 of 13 items passed, 1213 s
            fail slew/func/SS: 1 pins over; worst hold24957/A 0.3281 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst hold24957/A 0.3281 ns (at most 0.32)
    SIGNOFF FAIL fre_slice (not signed off): 27 passed; failed: electrical

The pin is the input of a hold buffer in front of ``wd_in[16]`` of the hold
store's bank 2, at the far end of a write-data net that one BUFx6f drives
across both hold-store channels. Hold repair put the buffer there after the
flow's last slew repair, and no later step looked at slew. A slew pass after
hold repair, followed by a hold pass limited to the ends that then miss,
cleared it in the slice (runs/slice_slew.rst: setup +13.7 ps, hold +5.2 ps at
FF, worst slew 0.2868 ns), but the top rebuilt against that slice failed its
electrical check on three slew pins and a bare ``rst_n`` port, so the change
is out of the flow and the miss stays listed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL (commit 8c21980)
     - Commit 48af6ca
   * - Setup, func SS
     - +15.1 ps
     - +10.2 ps
   * - Hold, FF
     - +5.1 ps
     - +5.2 ps
   * - Static IR drop
     - 0.64% (VSS)
     - 0.85% (VSS), 0.78% (VDD)
   * - Power, workload at TT
     - 130.14 mW
     - 130.29 mW
   * - Mean clock arrival (midway), skew, clock slew
     - 331 ps, n/a, n/a
     - 298.7 ps, 72.3 ps, 46.1 ps
   * - Coverage, lines and branches
     - 98.4% and 98.2%
     - 98.5% and 98.3%
   * - Mutants, all and control
     - 27 of 30 and 18 of 20
     - 28 of 30 and 19 of 20
   * - Utilisation, routed
     - 56.1%
     - 56.9%
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0

The top
=======

The top's run passes 27 checks, with the crossings and rtl checks that
failed in its second run now passing (5 of 5 and 7 of 7). Setup is +20.2 ps
at func SS (+3.4 ps before) and hold +11.8 ps at FF, with no DRC or router
violation, 98.8% of lines and 98.6% of branches covered and every mutant of both
draws caught. The throughput goal is open at 0.99983 (runs/closure_function.rst),
and the levels check fails::

    FAIL  levels       0 of 1 items passed, 0 s
            fail fre_slice: no run of its own has judged this GDS
    SIGNOFF FAIL fre_top (not signed off): 27 passed; failed: levels; open: goals

The slice's own run had ended in FAIL, so it judged no slice GDS that the
top could use. The top's power check therefore counted the slices at nothing,
110.7 mW in all against about 630 mW with their own figures, and its IR
figure (0.47% on VDD) leaves their current out. Neither figure stands until
a slice run passes and the top is run again.

Across the levels
=================

The project's own checks ran in a clean-clone trial of the landing checks at
commit 2670aca, whose layouts are those of 48af6ca:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, SS and FF, both modes
     - pass, setup +6.3 ps at func SS (``u_slice0/u_hold.offer_column[17]``),
       hold +6.0 ps at FF
   * - Clock insertion and skew over every sink
     - pass, 587.8 ps and 118.9 ps at SS against 640 and 120 ps (467.8 and
       105.1 ps at TT, 404.5 and 101.5 ps at FF)
   * - SLVT share
     - pass, 12.7% slice, 17.4% top
   * - Slice utilisation and channels
     - pass, 56.9%, channels 10.26, 9.83 and 9.83 um
   * - Scan shift, four-state reset
     - pass, 24 and 112 chains (longest 837 and 867 flops), every control
       output known after each reset

The skew over all sinks is 1.1 ps inside its limit. The slice's own spread
rose from 56.5 ps to 80.4 ps on the flow's measure with the walk queue's 24
new gated entries, against the specification's 60 ps for the slice, and that
spread is what the total takes in. It is listed in the README as open.

The landing checks took 38 min 14 s in that trial (26 steps pass, and the
ECO change count fails as listed), with the top's whole run going on beside
them.
