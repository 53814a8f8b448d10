============================
Slice slew after hold repair
============================

The slice with release parking (whole sign-off run of commit 48af6ca) failed
one electrical item in both modes::

    fail slew/func/SS: 1 pins over; worst hold24957/A 0.3281 ns (at most 0.32)

This record traces the cause on the same layout and gives a trial of the fix.
The trial reran the route and final stages on 2 threads from the copied clock
tree database, which was built on 4, so it is not the run that a rebuild
repeats.

Cause
=====

``hold24957`` is an HB1xp67 in front of ``u_hold.g_bank[2]``'s ``wd_in[16]``.
Its input net ``net6931`` runs from one BUFx6f (``rebuffer6931``) to
``wd_in[16]`` of all four hold-store banks, across both channels, with 45 fF of
wire. The SRAM pins carry no slew limit in the flow, because their Liberty
gives only a library default, which the timer applies to outputs alone. The
slew repairs on the global routes therefore left these nets as they were, at
258 to 291 ps at the SRAM pins.

Hold repair runs after the last slew repair and pads the SRAM inputs to their
50 ps margin, so it puts delay cells on these pins, at the far ends of the
write-data nets. The cell's input then reads more than the SRAM pin that it
took over, and the limit is broken on the global routes already, before any
detailed routing. Nothing after hold repair checked slew. Slews on the global
routes (SS)::

    stage              pin                                      slew
    before hold repair u_hold.g_bank[2].u_sram.u_macro/wd_in[16] 261.6 ps
    before hold repair u_hold.g_bank[3].u_sram.u_macro/wd_in[16] 290.5 ps
    after hold repair  hold24957/A  (net6931)                   328.8 ps
    after hold repair  hold24977/A  (net6933, wd_in[18])         331.1 ps

Extraction in the final stage read 338.7 and 324.7 ps, and sign-off 328.1 ps
at ``hold24957/A`` alone. Before hold repair no cell pin read over 269.4 ps.
A slew limit on the SRAM pins alone would not have been enough, since the
delay cell on ``net6931`` read 67 ps above the SRAM pin that it replaced.

Fix
===

The slice's route stage now runs ``repair_design`` with the route margin
(20%) after hold repair, with ``scan_en`` held, since the passes before hold
repair have already repaired its tree. The pass found 7 slew violations
against 256 ps. It put 6 buffers on 6 nets, which take the far SRAM pins off
the long wire, and resized 5 drivers, four of them to a smaller cell. On
``net6931`` the delay cell of bank 2 now reads 180.6 ps and the new buffer of
banks 0 and 1 reads 171.2 ps (extracted, SS).

Splitting the nets made two bank inputs faster, and hold at FF fell from
+10.2 to -3.3 ps at ``u_hold.g_bank[3]``'s ``wd_in[18]`` and to +1.6 ps at its
``wd_in[16]`` (flow, with the SRAM margin). A second hold pass at the same
margin therefore follows, and the route stage's hook keeps it to the ends that
miss the margin. Without that option the pass also padded ends that met the
margin, and put in 2,013 delay cells. With it, 5 delay cells went in and hold
at FF is +10.2 ps again.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (trial)
   * - Sign-off slew, SS (func and shift)
     - 0.3281 ns at ``hold24957/A``, 1 pin over
     - 0.2868 ns at ``rebuffer134/A`` (``req_data[182]``), 0 pins over
   * - Sign-off setup, func SS
     - not run on this layout
     - +13.7 ps
   * - Sign-off hold, func FF (worst of every mode)
     - not run on this layout
     - +5.2 ps
   * - Sign-off hold, func SS
     - not run on this layout
     - +9.3 ps
   * - Flow, global routes after repair: setup SS, TNS, hold FF
     - -13.1 ps, -32.2 ps, +10.2 ps
     - -12.8 ps, -52.8 ps, +10.2 ps
   * - Flow, extracted: setup SS, hold FF
     - +0.6 ps, +6.0 ps
     - -0.3 ps (``rel_data[302]``), +6.3 ps
   * - Flow, extracted: pins over the slew limit
     - 2 (338.7 and 324.7 ps)
     - 0
   * - Cells (no fill, decap or taps)
     - 77,988
     - 77,999 (6 buffers and 5 delay cells added, 5 resized, none moved)
   * - Router violations
     - 0
     - 0

The sign-off figures come from ``signoff run signoff/fre_slice.toml --only
slack,electrical -j 1``. In the first run every slack and electrical item of
the layout passed, and only the two pending rows for the slice's slew failed,
because nothing failed under them. With the rows removed, a second run passed
both groups (36 of 36 and 13 of 13 items) with the same figures.

What failed or was not checked
==============================

- The trial kept the floorplan to clock tree databases of the copied build.
  The hook change moves the input hash of every stage, so a rebuild redoes the
  slice from its floorplan, and the recorded run can differ from this trial.
- ``make ... LAYOUT_THREADS_fre_slice=2`` alone still ran the stages on 4
  threads. Each stage's command is expanded when its rule is made, before the
  per-stage thread count applies, so the stages take ``THREADS`` (default 4)
  and the top's stages run on 4, not 8. The trial was made with ``THREADS=2``
  as well. The flow's make rules are left as they are.
- Only the slack and electrical checks were run. The top and the ECO
  revision were not rebuilt against the new slice views.
- The worst slew left is on the input ports' nets (``req_data[182]``, 286.8 ps
  at SS), which this change does not touch.

The full rebuild and why the change is out of the flow
======================================================

Both levels were rebuilt from the change at commit 6f6d8ce. The slice came
out as in the trial: ``signoff run signoff/fre_slice.toml --only
slack,electrical -j 4`` (run ``head.slice_slack``) passed both groups with
setup +13.7 ps, hold +5.2 ps at FF and a worst slew of 0.2868 ns. The top,
synthesized again against the new slice views, then failed its own
electrical check (run ``head.top_slack``), which passed on the layout of
commit 48af6ca::

    fail slew/func/SS: 3 pins over; worst _36523_/A2 0.3409 ns (at most 0.32), _36523_/A3 0.3409 ns
    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The slew is on a net that a repair buffer (a BUFx2) drives about 80 um to a
merge stage's select, after the last repair on the top's extracted wires. The
port buffer that ``rst_n`` had in front of the reset synchroniser was a
repair buffer, not one of the flow's port buffers, and a later repair took it
out. The flow buffers bare ports only once, at the clock tree. Both are
causes in the top's flow that the slice's change only uncovered, and the
layouts of this landing stay those of the whole runs (runs/closure_signoff.rst)
until the top's flow buffers bare ports after its last repair and repairs
slew on the final wires. The slice's change is taken out of the flow with
them, and goes back in together with those two fixes.
