========================
Lander-FRE design review
========================

The plan was reviewed by reading, against the requirements alone, before any
design work. A first round gave findings R1 to R13. A second round over the
revised plan gave cases S1 to S6, all found by reading, with nothing run.
Pipeline stages are written as stage S1 to stage S7 to keep them apart from
these cases. Each row gives the failing case, its severity, what changed and
what covers it. Bench runs are named as in the testbench (``+test=NAME``). The
counterexamples of the pipeline model follow in their own section.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Two fragments of a resident key arrive one cycle apart. Both read the
       slot's copy in stage S3 and write it in stage S5, so the second writes a
       stale copy. The first one's push and byte count are lost, and its
       descriptor is never released.
     - High
     - Each change to a slot's copy is one read-modify-write in stage S5, in
       request order.
     - ``same_bucket`` (2 to 8 fragments right behind the allocating
       miss), the pipeline model
   * - R2
     - With lookup stalled, a request waits in stage S4 after its table read. A
       write-back and an ager read replace the macro outputs, and stage S4
       hands out a way of the wrong row that is still live.
     - High
     - Stage S4 registers the hit bits and non-key fields, and a read starts
       only when that register will be free. A slot stays masked until earlier
       reads of its bucket have passed way select.
     - ``same_bucket``, the pipeline model with stalls
   * - R3
     - The ager finds K's way expired while a fragment of K misses in stage S2.
       The ager loads K into a second slot and the fragment takes a free way,
       so K ends up with two slots and two ways.
     - High
     - Expiry requests enter stage S2 in stream order. A masked way whose key
       matches is a hit on the slot that holds it.
     - ``ageing``, the model's one-way property
   * - R4
     - The rule "ends past the total" needs a total that the entry had no room
       for. After a first fragment of 0 to 1,480 and a last one of 3,000 to
       4,000, a fragment of 3,504 to 4,304 fits in the 1,520 bytes outstanding
       and is forwarded.
     - High
     - The entry is laid out bit by bit in 384 bits with a 16-bit total, a
       one-pointer stack and a 7-bit stamp. A hole balanced by an overlap is
       still not seen, and the specification states that outcome.
     - ``overlap``
   * - R5
     - Appending to a forward-linked hold list rewrites the old tail's whole
       word, three accesses on banks that the walker shares. An append in the
       cycle that the walker reads the tail is never walked.
     - High
     - The list is a stack with one write per push and one read per pop. Each
       bank offers its own free word, so a push avoids the walker's bank, and
       fragments that arrive during a walk leave directly.
     - ``late_first``, ``workload``
   * - R6
     - A 43-fragment walk makes the next datagram's walk wait. Its slot goes
       idle, is written back with five fragments held, and nothing restarts the
       walk.
     - Medium
     - A slot with a walk queued or running is not idle and can't be a victim.
       Walks run in queue order.
     - ``late_first`` (two first fragments together, one with 40 held)
   * - R7
     - A transfer completes in the cycle in which the logic behind the port
       resets. At release, credits granted to a slice that leaves reset a cycle
       later are lost, and that slice never releases.
     - Medium
     - The port flops and the boundary valids and credits clear before the
       core. Slices grant request credits after their clear, and release
       credits reset to the merge buffer depth.
     - ``core_reset``, ``timebase_reset``, ``both_resets``
   * - R8
     - The kit's SRAM models OR each write into the word, so the table clear
       leaves X and freed ways stay valid until buckets fill. The register
       file's model is single-port, unlike its LEF and Liberty.
     - High
     - The project has its own models that overwrite and have the LEF's pins,
       and sign-off uses them as the macros' models.
     - ``core_reset``, ``both_resets``, the four-state simulation
   * - R9
     - The trunk reaches the slice pins and the top's registers together at
       about 300 ps, while slice sinks sit near 600 ps. Skew is 260 to 300 ps
       against 120, and the paths from the slices lose about 300 ps. The top's
       own skew report doesn't show it.
     - High
     - The top's sinks are balanced to the slices' mean sink arrival, with the
       budget in the specification, section Clock tree.
     - The flat clock script at every corner
   * - R10
     - Slice 0's path has 19 register hops, 20 cycles from transfer to transfer
       and 21 with the wait for the table cycle, against 18.
     - High
     - One spine stage, stage S1 as the tap, and the FIFO bypass into the
       output register give 16 cycles, counted from edge to edge.
     - ``latency``
   * - R11
     - After the SRAM's 240 ps (derated), stage S4 has 458 ps at 1.36 GHz and
       432 ps at 1.41 GHz. Compare, way select to 1,536 multiplexer inputs and
       the multiplexer need about 550 ps, in a cone larger than the ECO may
       touch.
     - High
     - Stage S4 registers the four hit bits and the non-key bits. Way select
       and the multiplexer run in stage S5.
     - Placed timing of stages S4 and S5 at SS
   * - R12
     - The 170 by 60 um band along the spine edge keeps 7,391 um2 after the
       four 256x64 macros. The window and port registers need about 4,800 um2,
       65% of it at 16 slots and 96% at 24.
     - Medium
     - The 256x64 macros move to the lower ends of the channels, the window may
       spill into the lower channels, and the floorplan script reports the
       density of each region.
     - The placement density map
   * - R13
     - At 1.1 to 1.5 W/mm2 a top-level drop of 1.3% to 2.7% is usual with bump
       feed, against the top's share of 1%.
     - Medium
     - No change. The block is fed over its M8 and M9 pins, so the top's share
       covers only M9 down to the slice pins and its own cells. A miss is met
       by strengthening the grid.
     - The IR-drop runs at both levels
   * - S1
     - A slot is written back or reused while a fragment that hit it is between
       stages S2 and S5. The fragment's update then lands on a slot that holds
       another entry.
     - High
     - Each slot counts the requests between stages S2 and S5 that hit it. It
       isn't written back or reused while the count is non-zero or a walk of it
       is queued or running.
     - ``victim``, an RTL assertion
   * - S2
     - Steady misses into one slice leave the ager no idle even cycle. A full
       table never recovers, and after 128 units the stamps wrap and old
       entries look young.
     - High
     - The ager has one even cycle in 16 reserved, and its expiry requests
       enter stage S2 ahead of the input FIFO. The timeout is clamped to 120,
       so a sweep (8,192 cycles, 6.0 us) fits before the wrap. The bound
       leaves out a key whose steady traffic keeps its window slot, which the
       ager skips until the slot writes back.
     - ``ageing``
   * - S3
     - The synchronised reset asserts asynchronously, so its edge reaches the
       parser and lookup through ``in_ready`` and ``out_valid`` at any point in
       the cycle.
     - High
     - Assertion is synchronised too. The port flops clear first and the core
       one cycle later, and the minimum reset length covers this chain.
     - ``core_reset``, ``both_resets``, the crossing check of sign-off
   * - S4
     - The top's IR-drop analysis has no load for the slices, so it passes with
       the slices drawing nothing.
     - Medium
     - The top's analysis gives each ``fre_slice`` instance the power of the
       slice's own sign-off run, which the sign-off command takes by default
       for a hardened block. A missing figure fails the check.
     - The IR-drop runs at both levels
   * - S5
     - A first fragment, 129 copies of one middle fragment and the last one add
       up to zero in a 17-bit count, so the datagram completes and is
       forwarded.
     - High
     - The entry is poisoned when the bytes received would exceed 65,535 before
       the last fragment, judged on the unwrapped sum.
     - ``overlap``
   * - S6
     - The plan has no budgets for the slice ports, so a slice could close
       against constraints that the top can't meet at every position.
     - Medium
     - Budgets of 55% and 5% on inputs and 50% and 0 on outputs, in both
       levels' constraints and the slice limits. The specification derives why
       they close at all four positions.
     - The flat timing script, sign-off timing at both levels

Release parking
===============

The change that parks releases in the hold store was reviewed in the same way
over its specification, its interface text and the pipeline model, before its
RTL was written. It gave cases P1 to P16. The reviewers ran the model's
pipeline check and two of its new variants, and nothing else. Slack figures in
this table come from a synthesis and a placement of the RTL that resolves the
findings, with 2 layout threads.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - With fewer than 8 hold words free every fragment claims its release
       place at S2 and S5 claims none. With one credit every 4 cycles the
       count moves between 6 and 7, and the walker, which needs fewer than
       6, never pops. Held lists and timeout walks never run, and fragments
       that must be held leave with code 3.
     - High
     - S2 claims only while the place count plus a waiting walker is below
       7, as the frozen slice did. The claims of one cycle still never pass
       8, and the claim order (S5, walker, S2) is the model's. Release 1.1
       keeps this below 8 free words only, where it matters, and gives the
       walker a turn otherwise (Q1).
     - The pipeline model, the ``full`` run, which fills every hold store
       to its last word
   * - P2
     - The model that the specification cites was not committed, and it
       serves the walker ahead of S2 with one release place, so its freedom
       from deadlock did not cover the claim order of the specification.
     - High
     - The model is committed with the specification. With P1 its claim
       order is the specification's, and its description says so. Variants
       11 to 13 are listed below. No variant was added for P5, which was not
       taken.
     - The pipeline model
   * - P3
     - S5 was the slice's worst group at placement (+34.8 ps). Routing the
       release through the park test into the hold-word take, the release
       count and a free-word counter adds length to S5 and two endpoints.
     - Medium
     - The walking bit is registered with the slot view at the S4 to S5 edge,
       with S5's own walk push forwarded, and the full flag comes from flops.
       The S5 claim and the take are counted from the S6 registers.
     - Placement: S5 to the hold store +84.4 ps, to the walk push +100.0 ps,
       release count +139.2 ps, S5 group +34.2 ps (window write-back)
   * - P4
     - The fallback's slot test at the encoded hit slot would lengthen the S2
       path into the table address, which was the slice's worst on
       global-route wires (+2.6 ps).
     - Medium
     - The test is built from the one-hot match and per-slot bits of the
       window and registered, so a fallback fragment spends at least one
       more cycle in S2.
     - Placement: S2 group +36.2 ps (window compare), the registered test
       to the table address +151.1 ps, the free-word flag +105.6 ps
   * - P5
     - Every release of a slot with any walk is parked. A 44-fragment
       datagram whose first fragment comes fifth parks its 39 later
       fragments behind the 4-word walk, which fills the walk queue and
       delays the last of them by about 70 cycles.
     - Medium
     - Not taken. Built for release 1.1 with a bit in each walk entry and a
       count of parked walks per slot, it gave more stall cycles on the
       workload, not fewer (19 against 8 over seeds 1 to 9, with the release
       1.1 changes in both), because releases that no longer park claim
       release places ahead of the walker. The slot waits that it was meant
       to shorten came from the late start of write-backs, not from pinned
       slots (specification, section Request credits). The cost stays as
       stated.
     - The ``workload`` run on seeds 1 to 9
   * - P6
     - A key that met a full bucket parks each code 3 release behind the
       previous one, which keeps its slot pinned, so it keeps leaving with
       code 3 after a way has freed.
     - Medium
     - Not taken. Built for release 1.1 (a slot that was loaded without a
       way parks its releases only when the queue is full), it left the
       workload's figures unchanged on seeds 1 to 9. Its benefit, fewer code
       3 releases after a way has freed, was not measured, and it needs a
       bit of the S4 view on S5's park decision and a new model rule. The
       interface, row One bucket, states that code 3 can recur while the
       key's releases are parked.
     - The ``workload`` run on seeds 1 to 9
   * - P7
     - In normal operation S5 claims ahead of the walker, so parked releases
       and walks get a place only in cycles in which S5 claims none.
     - Medium
     - The specification, section Parked releases, states why every walk
       still starts. No walker turn was added.
     - No bench case yet
   * - P8
     - The cost table left out the 32:1 read of the walk queue and the
       feedback multiplexers of plainly enabled entries, and took too small a
       mean cell area.
     - Low
     - Each walk-queue entry has its own clock gate and keeps 2 bits of code.
       Synthesis gives 60,617 cells and 20,085 registers (60,312 and 18,896
       before), placement 55.5% (54.6% before) and chains of 837 flops.
     - Synthesis and placement of the slice
   * - P9
     - The throughput figures came from a copy of the RTL outside the
       repository, without the fallback, and the fit argument did not add up.
     - Low
     - The branch RTL with the fallback takes a descriptor in 29,995 of
       30,000 workload cycles, with 5 stall cycles.
     - The ``workload`` run
   * - P10
     - The margin of 8 free words was stated from terms that did not match the
       pipeline.
     - Low
     - The specification derives it: at most 5 takes are missing from the
       flag. A simulation check holds the count to the bitmaps, offers and
       words on their way, and the count rises by 4 in each clear cycle.
     - Every bench run, through the RTL's checks
   * - P11
     - Progress with every slot pinned by parked walks was not argued.
     - Low
     - The specification, section Parked releases, gives the argument.
     - No bench case yet
   * - P12
     - A push can meet the first read of a walk on one bank, so a one-word
       walk takes 3 or 4 cycles.
     - Low
     - No change. The specification gives 3 or 4 cycles.
     - None needed
   * - P13
     - The interface listed two reasons for a slice to stop its requests, and
       there are more.
     - Low
     - The specification and the interface each list them in one place.
     - None needed
   * - P14
     - The ager's sweep bound assumes that S2 moves, and parking adds two
       reasons for S2 to wait.
     - Low
     - The specification, section Ager sweep, names both waits. No design
       change.
     - Open
   * - P15
     - A parked release would give back at S6 a place that it never claimed,
       and several counts widen.
     - High
     - Only a request that claimed at S2 gives its place back. The walk
       counts, the walk queue's count and the reservations have 6 bits. The
       RTL checks the place count, the reservations, that a placed request
       never sees its slot walking and that a release parked on top of its
       list has the walk's code.
     - Every bench run, through the RTL's checks
   * - P16
     - Reset, clear and the 32:1 walk-queue read were checked and found
       consistent.
     - Low
     - No change.
     - None needed

Release 1.1
===========

Release 1.1's slice changes (early write-back while slots run short, the
walker counted at S2 only below 8 free words, and the request credit a cycle
earlier) were reviewed over the specification and the interface before their
RTL was written. The reviewer worked cases through by reading, and wrote two
small cycle models of the credit loop and of the release place count. It gave
cases Q1 to Q10, and 17 cases worked through found nothing. The RTL was
written after the specification took the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Q1
     - With the walker never counted outside the fallback, kinds 2 and 3
       alternating with forwarded fragments into a slice with one release
       credit every 4 cycles hold the place count at 6 and 7. A kind 3
       waiting at S2 claims in the cycle the count reaches 6, S5 never
       meets a full queue and never parks, and the walker never pops (no
       pop in 20,000 cycles of the place count model).
     - Medium
     - A turn flop is set by an S2 claim that a waiting walker waited
       behind, and cleared when the walker pops or stops waiting. While it
       is set, S2 counts the walker as a place. The walker waits behind one
       S2 claim at most for each pop. The workload figures are unchanged.
     - The ``workload`` run on seeds 1 to 17, and the directed run
       ``code3_walker_waits`` (rule bench), whose third round sends the
       alternating stream
   * - Q2
     - The credit rule was worded by R2 taking the request, which would
       give an expiry request a credit that it never used and a
       configuration packet none.
     - Medium
     - The specification, section Request credits, sets the credit flop for
       every descriptor that leaves S1, configuration packets included, and
       never for an expiry request, as the RTL does.
     - The ``ageing`` and ``core_reset`` runs, and the top's check on credits
       beyond the input FIFO's depth
   * - Q3
     - An early credit can meet the initial grants, and the interface's sum
       of credits left out those on their way back.
     - Low
     - A credit that meets an owed grant joins the owed count. The interface,
       section Credits, counts the credits on their way back.
     - The ``core_reset`` and ``both_resets`` runs
   * - Q4
     - The budget was off by one, and its list of S2 losses left out expiry
       requests, the ager's reserved read, a hit whose slot leaves in its
       compare cycle, the full walk queue and the fallback.
     - Low
     - Restated: at full rate a slice absorbs 3 lost S2 cycles in a burst,
       and the fourth takes its last credit. The table lists every cause,
       and the text says that the workload leaves out the ager's losses.
     - None needed
   * - Q5
     - The free count of the early write-back was not defined.
     - Low
     - The specification, section Pending window, defines it: slots not
       resident, registered, the slot claimed at S2 counted as taken and
       write-backs in flight not subtracted. The thresholds do not scale
       with ``PENDING_SLOTS``. Preferring long-idle slots was not taken.
     - The ``victim`` and ``full`` runs
   * - Q6
     - The early term joins the window's write-back proposal, a tight path.
     - Low
     - Not registered per slot. The term comes from two flops, and the
       proposal's late input is the in-flight count. The slice's routed
       timing is given in the release 1.1 layout record.
     - The slice's timing at 735.29 ps and 709.22 ps
   * - Q7
     - A freed slot whose write-back is captured in the cycle of a takeover
       writes its invalid copy, where the specification said it writes
       nothing.
     - Low
     - The specification, section Pending window, states the case. The
       written copy is masked by the new owner.
     - The ``way_takeover`` run
   * - Q8
     - The pipeline model never writes back a slot whose key is at S2, a
       case that the early write-back makes common.
     - Low
     - Left to the testbench, as the specification's Open points say.
     - The ``same_bucket`` and ``victim`` runs
   * - Q9
     - Not taking P5 and P6 is sound for throughput, but P6's benefit
       (fewer code 3 releases after a way has freed) was not measured.
     - Low
     - P5 and P6 stay not taken. The P6 row gives the reason.
     - The ``workload`` run on seeds 1 to 9
   * - Q10
     - Five passages were out of date: the Hazards row on the waiting
       walker, the write-back causes under Ageing, P1's fix, the claim that
       no later release overtakes a parked first fragment, and when a
       waiting walker gets a place.
     - Low
     - Corrected. P1's fix now holds only below 8 free words, and in normal
       operation the turn flop of Q1 takes its place.
     - None needed

Pipeline model counterexamples
==============================

The slice pipeline model was checked against thirteen broken variants of the
design, each of which drops one rule. Every variant fails on a property of the
model, and its shortest trace is given in the model's description, section
Broken variants and counterexamples. Each one would lose, duplicate or misorder
a descriptor, or stop the slice, so all are high severity. The bench repeats
the traces of the first ten at the top's ports in a case named after the
variant.

.. list-table::
   :header-rows: 1
   :widths: 18 32 30 20

   * - Variant
     - Failing case
     - Rule that prevents it
     - Covered by
   * - ``writeback-in-flight``
     - A slot is written back while the first fragment that hit it is between
       stages S2 and S5. The table keeps the held fragment on its list while
       the first fragment's walk releases it too, so it leaves twice.
     - A write-back is dropped at its capture while a request counts on the
       slot, and the slot leaves only when none does.
     - The ``same_bucket`` run, case ``writeback-in-flight``
   * - ``writeback-walking``
     - A slot is written back with its walk queued. The walk is dropped and
       the held fragment never leaves (R6).
     - A slot with a walk queued or running is pinned.
     - The ``same_bucket`` run, case ``writeback-walking``
   * - ``append-to-walk``
     - An entry expires and its timeout walk is queued. A fragment of the key
       starts a new entry in the same slot and links to the walked list, so a
       held word is on two lists.
     - The walk takes its list when it is queued and the ``held`` flag is
       cleared. A new entry starts its own list, whose bottom word links to
       itself.
     - The ``ageing`` run, case ``append-to-walk``
   * - ``walker-first``
     - The walker writes the release queue ahead of stage S6, so a held
       fragment leaves before the first fragment that released it.
     - S6 takes the place ahead of the walker when both write in one cycle.
     - The ``same_bucket`` run, case ``walker-first``
   * - ``unmask-at-writeback``
     - A slot leaves the mask as soon as it is written back. A miss of
       another key that read the row before the write takes the way and
       overwrites the entry with its held list (R2).
     - The slot leaves the mask only after its write has reached the RAM,
       and stage S4 takes the mask in the cycle after the read.
     - The ``same_bucket`` run, case ``unmask-at-writeback``
   * - ``expiry-skips-s2``
     - An expiry request is loaded into a new slot without the window
       compare, while a fragment of the same key has just taken a slot. The
       key has two slots (R3).
     - Expiry requests meet the window compare in stage S2, in order with
       fragments.
     - The ``ageing`` run, case ``expiry-skips-s2``
   * - ``no-release-credits``
     - The slice's release credits reset to zero. The first release never
       leaves and the pipeline doesn't drain (R7).
     - Release credits reset to 4, the depth of the slice's merge buffer.
     - The ``core_reset`` run, case ``no-release-credits``
   * - ``walk-ports-from-copy``
     - The walker takes the ports from the slot copy. After the datagram
       completes, a late copy of a held fragment starts a new entry in the
       slot, and the rest of the walk leaves forwarded without ports.
     - Each walk-queue entry carries the list top, code and ports from the
       update that queued it.
     - The ``late_first`` run, case ``walk-ports-from-copy``
   * - ``no-same-cycle-hit-check``
     - A fragment finds its slot at stage S2 in the cycle the slot is written
       back. It goes on as a hit on a free slot and is held on a list that no
       entry owns, so it is lost.
     - A hit on a slot that leaves in the cycle of the compare becomes a miss
       in the next cycle and reads the entry from the table.
     - The ``ageing`` run, case ``no-same-cycle-hit-check``
   * - ``early-uncompare``
     - The write-back lands two odd cycles after the slot has left the
       compare. A miss of the same key reads the row without the entry and
       takes a second way, and its fragment is held as if the first had not
       come.
     - The RAM is written one cycle before the slot leaves the window.
     - The ``same_bucket`` run, case ``early-uncompare``
   * - ``park-overtaken``
     - A release of a slot whose walk is queued claims a free place. A
       forwarded fragment then leaves before its parked first fragment.
     - A release of a slot with a walk queued or running is parked behind
       that walk.
     - The pipeline model. No bench case yet.
   * - ``park-first-at-bottom``
     - A parked first fragment is linked below the held list that it
       releases, so a held fragment leaves before it.
     - The parked word is the top of the list walk.
     - The pipeline model. No bench case yet.
   * - ``park-without-word``
     - Every fragment leaves S2 without a release place. A release then meets
       a full release queue and an empty hold store.
     - Below 8 free words a fragment claims its place at S2, and a hit waits
       until its slot has no walk and no other request.
     - The pipeline model. No bench case yet.
