====================================================
Reset synchronisers on the chains, FIFO over 8 banks
====================================================

Two RTL changes after freeze, each for a failure in the top's second whole
sign-off run (runs/signoff_second.rst). Both levels were synthesized and laid
out again, and the failed checks were run alone on the new layout.

Reset synchronisers
===================

The crossing search read ``rst_n`` reaching 22 registers through the
synchroniser's scan bypass, ``scan_mode ? rst_in_n : sync``. The bypass was
there only because the scan flow kept both synchroniser flops off the chains.
Every register behind the synchronisers resets synchronously, so the bypass
is removed and both flops of each synchroniser are swapped for scan flops and
stitched like any other. The rule that no chain ends on a synchroniser's first
stage stays. In test the second stage now drives the reset, and ``rst_n``
reaches only the first stage's D pin. No test reason against this was found.
In shift, every scan flop takes its scan input whatever its reset, and in
capture the reset is ordinary logic that a pattern loads.

``scan_mode`` is still a port, but no logic reads it, so the structure check
lists it as an unread input. The project's stand-in for the crossing search,
``make check-reset-paths``, is removed with its bad-input case.

The new layout puts ``u_reset_ctrl.u_core_sync.meta`` at the head of chain
103 and ``u_reset_ctrl.u_timebase_sync.meta`` at the head of chain 111. The
floorplan check now fails on any register that is not a scan flop. On a copy
of the placed top with ``u_reset_ctrl.u_core_sync.sync`` put back as a plain
``DFFHQNx1`` it reported::

  check: FAIL scan chain rules: 13011 scan flops, 834 on no chain, longest chain 867, 2 faults
    {scan_in[107] ends at ''} {u_reset_ctrl.u_core_sync.sync$_DFF_P_ is no scan flop}

Release FIFO
============

A release took the low 389 bits of a 512-bit row, so the eighth register file
held only bits that no release reads. The RTL reader dropped it as unread,
while synthesis kept the plan's eight, and the RTL check failed on
``macros: only in the final netlist: u_release_fifo.g_bank[7].u_rf.u_macro``.
Each bank now stores 49 bits of the release, 392 in all with 3 spare in bank
7, and the wrapper writes the top 15 bits of each word as zero. Bank order and
placement are unchanged.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Before
     - After
   * - Crossings, ``reset/rst_n``
     - fail, 22 registers
     - pass, 5 of 5 items
   * - RTL check, macros
     - fail, bank 7 only in the netlist
     - pass, 2,884 of 2,884 macro inputs
   * - Structure
     - pass
     - pass, with ``scan_mode`` listed
   * - Top cells after synthesis
     - 26,929 (13,012 registers)
     - 26,957 (13,012 registers)
   * - Top flops swapped for scan flops
     - all but the 4 synchroniser flops
     - 13,012
   * - Top chains
     - 15 on ``clk`` (longest 867), ``tb_clk`` 8 flops
     - 15 on ``clk`` (866 to 867), ``tb_clk`` 10 flops
   * - Top setup at SS, flow extraction
     - +8.3 ps (commit 8c21980)
     - -8.0 ps (TNS -60.5 ps)
   * - Top setup at SS, sign-off slack check
     - +3.4 ps (commit 8c21980)
     - -5.0 ps, 3 of 28,282 endpoints
   * - Top hold at FF, sign-off slack check
     - +11.9 ps
     - +11.6 ps
   * - Router violations at the top
     - 0
     - 0

The slice's RTL is unchanged. Its layout ran again, since the scan library
changed, and gave the same DEF (sha256 48ac3d63...) and GDS (c3547a9b...),
so its sign-off run still stands. Its crossings, rtl and structure checks pass
on it.

Setup at the top
================

The slack check's worst path, and the only failing group, is the ingress
clock gate's enable::

  fail setup/func/SS: -0.004971 ns (at least 0), in_valid to
    u_ingress.u_skid_data.u_gate.u_icg/ENA; 3 of 28282 endpoints miss, by 0.009584 ns in all

The other two endpoints are also parser inputs, into the ingress skid and
overflow registers (``in_data[68]`` -3.1 ps, ``in_data[218]`` -1.5 ps). The gate's clock arrives
at 397 ps, while the input delay counts from the
mean clock arrival at the registers (555 ps), and the data passes the port
buffer, two gates and a repeater. Neither change touches that path.
It moved with the new placement. The flow's own worst path is a write of the
release FIFO (``u_merge3.g_chain.share_count[1]`` to bank 1's
``wdata_in[35]``, -8.0 ps), which carries four hold cells from the repair of
the macros' hold margin. The sign-off check meets that path. The miss is
listed in signoff/pending.

``make signoff``'s own checks on the new layouts:

- Flat timing fails on func SS setup, -8.0 ps at the same FIFO write. The top
  has no current whole sign-off run, so the check reads the flow's
  parasitics of the top and has no level run to compare with. Hold is
  +3.8 ps at FF. The miss at ``out_data[57]`` on the layout before no longer
  shows. The miss is listed in signoff/pending.
- Clock insertion 593.1 ps and skew 76.2 ps at SS over every sink of both
  levels (469.5 / 70.8 ps TT, 404.7 / 69.5 ps FF), against 640 and 120 ps.
- SLVT share 11.5% in the slice and 16.4% at the top. Slice utilisation
  56.1%, channels of 10.26, 9.83 and 9.83 um.
- Scan shift through 24 and 112 chains, the four-state reset at both levels,
  equivalence of both final netlists, and every check's bad input, pass.

Not run: the whole sign-off of either level, and the bench, coverage and
mutant checks of the sign-off command (``make bench`` passed all 12 runs).
