==================================================
Final slew repairs and the whole sign-off runs
==================================================

The whole runs of commit 48af6ca (runs/closure_signoff.rst) left the slice's
electrical check failing at one pin, and with it the top's levels check. The
fix in the slice was known (runs/slice_slew.rst), but the top rebuilt against
that slice had failed its own electrical check on three slew pins and a bare
``rst_n``. This record gives the two changes to the top's flow that cleared
those, the rebuild of both levels at commit e16851a, and the whole sign-off
runs R9 (slice) and R10 (top) on those layouts, each made with ``signoff run
signoff/LEVEL.toml -j 4 --record``.

The slice
=========

The slice's route stage runs ``repair_design`` with the route margin after
hold repair, and then a second hold pass on the ends that it took below the
margin, as the trial in runs/slice_slew.rst did. The rebuild repeated the
trial's figures exactly (global routes after repair: setup -12.8 ps, TNS
-52.8 ps, hold +10.2 ps at FF).

The top
=======

Bare port after the last repair
-------------------------------

The flow buffers bare ports once, at the clock tree. A repair buffer stood
on ``rst_n`` in front of the reset synchroniser there, so the port got no
buffer of its own, and a later repair took that buffer out. The route stage
now buffers bare ports again after its last repair, before the repairs are
routed. In the rebuild it buffered one port, ``rst_n``
(``port_buffer20205``, a BUFx4), and none after the slew pass below.

Slew on the routed wires
------------------------

After the repairs on the extracted wires had been routed, extraction read
three pins over the limit, all on one net that a BUFx2 from slew repair
(``load_slew13883``) drove to a merge stage's select::

    _36523_/A2                            320.00  359.65  -39.65 (VIOLATED)
    _36523_/A3                            320.00  359.62  -39.62 (VIOLATED)
    _38284_/A                             320.00  359.60  -39.60 (VIOLATED)

The repairs work on the global routes of the nets that they change, and this
one came out longer and on thinner layers once routed in detail. The route
stage now extracts the routed wires, repairs slew once more against the same
20% margin with ``scan_en`` free, buffers bare ports, and routes that repair.
The pass found 8 nets over the margin, resized 8 drivers and put in 8
buffers. Afterwards the flow's extraction read no pin over the limit, and
setup and hold on the flow's extraction were unchanged (+6.2 ps, and -9.2 ps
at FF with the FIFO macros' 50 ps hold margin in).

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 48af6ca (R7, R8)
     - Commit e16851a (R9, R10)
   * - Slice verdict
     - SIGNOFF FAIL, electrical (1 pin at 0.3281 ns)
     - SIGNOFF PASS, 28 checks
   * - Slice setup at func SS, hold at FF
     - +10.2 ps, +5.2 ps
     - +13.7 ps, +5.2 ps
   * - Slice static IR drop, power at TT
     - 0.85%, 130.29 mW
     - 0.87%, 130.29 mW
   * - Slice mean clock arrival, skew
     - 298.7 ps, 72.3 ps
     - 298.4 ps, 74.7 ps
   * - Slice mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Slice utilisation
     - 56.9%
     - 56.9%
   * - Top verdict
     - SIGNOFF FAIL, levels
     - SIGNOFF OPEN, 28 checks pass, goals open (throughput)
   * - Top setup at func SS, hold at FF
     - +20.2 ps, +11.8 ps
     - +16.2 ps, +11.2 ps
   * - Top static IR drop, power
     - 0.47% without the slices' current, 110.7 mW the top alone
     - 0.62%, 630.84 mW the block with each slice at R9's power

Own checks
==========

The project's own checks ran after R10, with ``make signoff
SIGNOFF_STEPS="flat_timing clock_insertion_skew slvt_share slice_outline
scan_shift four_state_reset eco_changes"``, on the netlists and parasitics
of R9 and R10. All seven steps passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, SS and FF, both modes
     - pass, setup +13.1 ps at func SS (``u_slice0/u_hold.offer_column[17]``),
       hold +1.1 ps at func SS (``u_ingress.u_overflow_data.q[344]``)
   * - Clock insertion and skew over every sink
     - pass, 639.3 ps and 94.9 ps at SS against 640 and 120 ps (507.8 and
       85.2 ps at TT, 437.3 and 85.0 ps at FF)
   * - SLVT share
     - pass, 12.7% slice, 17.7% top
   * - Slice utilisation and channels
     - pass, 56.9%, channels 10.26, 9.83 and 9.83 um
   * - Scan shift, four-state reset
     - pass, 24 and 112 chains, every control output known after each reset
   * - ECO change count
     - pass, 433 of 85,666 slice and 11 of 46,098 top instances

The top's hold at func SS reads +16.9 ps in its own run and +1.1 ps flat, at
an ingress register whose input budget counts from the flat mean arrival of
every register in the block (runs/closure_timing.rst).

Clock insertion
===============

Insertion over every sink rose from 587.8 ps to 639.3 ps at SS, 0.7 ps under
the specification's 640 ps, while skew fell from 118.9 to 94.9 ps. The
slice's own tree did not change (mean arrival 298.4 ps). The top's tree
did: resynthesized against the new slice views, the top's netlist gave the
tree builder other sinks, and it built 601 buffers in 4 to 16 levels where
the top of commit 2670aca had 742 in 3 to 17. Its latency at the clock tree
stage went from 133.3-510.4 ps to 185.9-560.8 ps, so the slices' clock pins
arrive about 50 ps later (224 to 268 ps on the flow's extraction, against
159 to 219 ps). The ECO may resize tree cells only within the 640 ps cap, so
it has 0.7 ps of room, and the ECO round of runs/eco_rounds.rst resized
none. The tree is left as built, because any change to it redoes the top's
layout and its whole run, and the limit is met.

The ECO revision's whole runs
=============================

The ECO layouts are those of the counted round (runs/eco_rounds.rst, E3 and
E4), which ``make eco`` builds on these bases. The ECO slice's first whole run
failed its power check, because the workload that gives the activity ran at
the base period::

    fail period/clk: the workload test=workload runs clk at 0.73529 ns, and the
         mode func signs it off at 0.70922 ns; pass the bench that period in power.workload

Both ECO configurations now pass ``+period_ns=0.70922`` to the workload. The
second run ends in SIGNOFF PASS with 29 checks (setup +11.6 ps, hold +5.0 ps
at FF, IR 0.91%, 133.42 mW, frozen 6 of 6, mutants 28 of 30 and 18 of 20).

The ECO top's whole run failed its structure check on ``scan_mode``, which
the base configuration lists as an unread input and the ECO configuration
did not. The whole run was stopped 13 minutes in, when the machine ran short
of memory with the base top's run beside it, and it was not made again.
Before it stopped it had passed design, frozen (8 of 8), equiv, parasitics,
electrical, slack (36 of 36), corners and crossings. The row is now added,
and a run of structure, design and frozen alone passed all three (run
``s12.top_eco_structure``).

What failed or was not checked
==============================

- The top's tree has 0.7 ps of insertion margin at SS.
- The ECO top's whole run was not made to its end (see above), so the ECO
  revision is not signed off at the top.
- The ECO slice's configuration has no extra bench, which the base's has
  (the directed runs ``way_takeover``, ``reset_settings`` and
  ``release_path_full``). Its control mutants read 18 of 20 against the
  base's 19 of 20, and whether the extra bench makes that difference was
  not checked.
- A first whole run of the base top was killed by the machine's memory
  limit, with the ECO slice's run and a clean-clone trial of the landing
  checks beside it. R10 is that run made again, with the ECO top's run and
  then a second clean-clone trial beside it.
- The throughput goal stays open at 0.99983 (row
  ``fre_top:goals:bench_ingress_per_cycle``).
