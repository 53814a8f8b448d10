====================
Lander-FRE interface
====================

This document gives what you see at the ports of ``fre_top`` and
``fre_slice``. The block has no register interface. Its only settable state is
the configuration, which arrives in-band on the ingress stream and can't be
read back. The bit positions of the descriptor, the configuration and the
internal formats are in the specification, section Formats, and the rules that
decide each outcome in its section Entry update and outcomes.

Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 14 7 7 12 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Description
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock
   * - ``tb_clk``
     - in
     - 1
     -
     -
     - 100 MHz chip timebase, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - Core reset, active low
   * - ``tb_rst_n``
     - in
     - 1
     - async
     -
     - Timebase reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     -
     - Parser stream, west edge
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - 0
     - Driven from a flop
   * - ``in_data``
     - in
     - 416
     - ``clk``
     -
     - Descriptor (``fre_desc_t``)
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - 0
     - Lookup stream, east edge, driven from a flop
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     -
     -
   * - ``out_data``
     - out
     - 416
     - ``clk``
     - not reset
     - Descriptor (``fre_desc_t``), reserved bits zero. Undefined while
       ``out_valid`` is low.
   * - ``scan_en``
     - in
     - 1
     -
     -
     - Scan shift enable, also the test enable of the clock gates
   * - ``scan_mode``
     - in
     - 1
     -
     -
     - Test mode, high in ``shift``. No logic in the block reads it.
   * - ``scan_in``
     - in
     - 112
     - chain's clock
     -
     - Scan chain inputs, numbered as in Scan below
   * - ``scan_out``
     - out
     - 112
     - chain's clock
     - 0 in RTL
     - Scan chain outputs, stitched in layout

Streams
=======

Both streams follow the AXI4-Stream handshake. A transfer happens at a rising
``clk`` edge at which valid and ready are both high. The sender holds valid and
data stable from the cycle it raises valid until the transfer. ``in_ready``
doesn't depend combinationally on ``in_valid``, and ``out_valid`` doesn't
depend combinationally on ``out_ready``. The block may lower ``in_ready`` in any
cycle. Once it raises ``out_valid``, it holds it until the transfer, except
when a core reset starts.

Each accepted fragment and each descriptor of a reserved kind leaves on
``out_*`` once. A configuration packet leaves nothing. Every released
descriptor carries ``kind``, ``key``, ``handle``, ``offset``, ``length`` and
``mf`` as received, ``ports`` and ``code`` as in the table below, and zero
``reserved`` bits. Nothing leaves that wasn't accepted.

Outcomes
========

.. list-table::
   :header-rows: 1
   :widths: 40 8 24 28

   * - Case
     - Code
     - Ports
     - When it leaves
   * - First fragment, entry not poisoned, no overlap found
     - 0
     - Its own
     - At once
   * - Non-first fragment after its first fragment
     - 0
     - The first fragment's
     - At once
   * - Non-first fragment before its first fragment
     -
     -
     - Held until one of the next three rows
   * - Held fragment, its first fragment arrives
     - 0
     - The first fragment's
     - After the first fragment
   * - Held fragment, its entry is poisoned
     - 2
     - The entry's (zero)
     - After the poisoning fragment
   * - Held fragment, its entry expires
     - 1
     - Zero
     - See Ageing below
   * - Fragment that poisons its entry
     - 2
     - Its own if first, else the entry's
     - At once
   * - Fragment of a poisoned entry
     - 2
     - The entry's
     - At once
   * - Fragment with no entry, bucket full
     - 3
     - As received
     - At once
   * - Fragment that would be held, no hold-store word free
     - 3
     - As received
     - At once, and its entry is not changed
   * - Descriptor of kind 2 or 3
     - 3
     - As received
     - At once
   * - Configuration packet
     -
     -
     - Nothing leaves

"At once" means that the descriptor waits only for room in its slice's release
path and for the walks of its own key that are already queued. When nothing
contends, it leaves within the latency below.

An entry is freed when its datagram completes or expires. A later fragment of
the same key then starts a new entry, so a late duplicate of a non-first
fragment is held until that new entry expires. This holds from the update that
frees the entry, also while its held fragments are still being released.

Walks
-----

Held fragments leave through a walk of their list. The table gives what you
see for a walk and for the fragments of its key that arrive while it runs.
Fragments of one walk leave in any order among themselves. A walk takes its
code and ports from the update that starts it, so they don't change with what
happens to the key later.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Case
     - What leaves
     - Order
   * - The first fragment arrives for held fragments, and may complete the
       datagram
     - The first fragment with code 0 and its own ports. The held fragments
       with code 0 and the first fragment's ports.
     - The first fragment before every held one
   * - A non-first fragment arrives during that walk, before the datagram
       completes
     - It leaves at once with code 0 and the first fragment's ports
     - Free against the walked fragments
   * - A late copy of a held fragment arrives during the walk of a datagram
       that completed
     - The walked fragments with code 0 and the first fragment's ports. The
       copy is held in a new entry and leaves later as any held fragment,
       with code 1 and zero ports if no new first fragment comes.
     - The copy after every walked fragment
   * - An entry expires with held fragments, and a non-first fragment of the
       key arrives during the timeout walk
     - The expired fragments with code 1 and zero ports, once each. The new
       fragment is held in a new entry.
     - The new fragment after every expired one
   * - As above, but a first fragment arrives during the timeout walk
     - The expired fragments with code 1 and zero ports. The first fragment
       at once with code 0 and its own ports, in a new entry.
     - Free between the first fragment and the expired ones
   * - A fragment poisons an entry that holds fragments
     - The poisoning fragment with code 2, its own ports if it is first and
       zero otherwise. The held fragments with code 2 and zero ports. Later
       fragments of the key at once with code 2 and zero ports until the
       entry expires.
     - The poisoning fragment before every held one. Later fragments free
       against the held ones.

The lists of one key are released one after the other, in the order that
their walks started. A fragment is never added to a list that is being walked.

A slice whose release path is full parks the release in its hold store and
sends it later through a walk, as described under Latency and throughput. The
order in the table above holds for parked releases as well. A first fragment
that is parked while it releases held fragments still leaves before every one
of them.

Ageing
------

An entry expires once ``(time_now - stamp) mod 128`` reaches the timeout. Since
``stamp`` is the unit count at creation, the entry's age reaches the timeout
between ``timeout - 1`` and ``timeout`` units after it was created, while the
timebase runs. The ager then finds it within one sweep (specification, section
Sizes and margins), and its held fragments leave after their walk. Note that
the ager skips an entry whose key holds a window slot. A key that receives a
fragment at least once every 63 cycles can keep its slot, and its entry is then
not swept until that traffic pauses. With lookup ready, a fragment accepted
while its entry's age is two or more units below the timeout is applied to the
entry. A later one may meet the entry or find it gone, and both outcomes are
correct. A fragment that finds no entry starts a new one.

Configuration
=============

A configuration packet is a descriptor of ``kind`` 1. Its fields and reset
values are in the specification, section Configuration. The top waits until
all four slices have a request credit and then sends the packet to all of
them, so a full slice delays the packets behind it. The settings apply in
stream order:

* Descriptors accepted before the packet are handled under the old
  ``timeout``, ``ager_enable`` and ``overlap_enable``, and those accepted
  after it under the new ones.
* A new ``unit_log2`` applies to the whole block from the cycle the packet
  leaves the top's decode stage. The other settings apply a few cycles later,
  when the packet reaches each slice. In between, an entry's age can read
  older or younger than it is. Entries that exist during a unit change may
  therefore expire early or late, once, and the specification leaves that
  outcome open.
* After a change of the age rule, each existing entry expires no later than one
  timeout, in the new unit, plus one sweep, with the same caveat for a key
  that keeps its slot as in Ageing above.

A core reset returns the configuration to its reset values, so you must send
the packet again after each core reset.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Resource
     - Outcome
   * - One key
     - All requests of a key go to one slice and are applied in stream order.
       The order of their releases is free, except that the first fragment
       leaves before every fragment held for it and the lists of the key
       leave in turn, as in Walks above.
   * - One bucket
     - Keys get ways in stream order. While four entries of other keys are
       valid, a new key leaves with code 3. While fewer than four entries of
       other keys are valid, a new key gets a way. A way freed by a completion
       is free for every fragment accepted after the one that completed the
       entry. A way freed by expiry becomes free at a point that the ports
       don't show, so for a fragment that arrives around an expiry in its
       bucket, code 3 and a new entry are both correct. Two kinds of fragment
       can still leave with code 3 after a way frees: those that closely
       follow a fragment of the same key that met a full bucket, and those of
       a key whose freed way another key has taken over. For both, code 3 and
       a new entry are correct until the key has had no descriptor in the
       block for 64 cycles, counted from the cycle its last release leaves on
       ``out_*``.
   * - One way
     - A way belongs to one key at a time. A fragment that meets its entry
       while the entry is written back to the table, or a miss that reads
       the bucket at that time, is applied as if the entry had stayed in the
       window. Nothing is visible at the ports.
   * - One hold-store bank
     - Nothing is visible at the ports.
   * - The last free hold-store words
     - A fragment is refused with code 3 only when no word is free. Words that
       hold parked releases count as taken. A word that the walker has just
       popped may count as taken for at most 3 cycles after the pop, which end
       before its fragment leaves on ``out_*``. A fragment that would be held
       in those cycles may leave with code 3 or be held. Both outcomes are
       correct.
   * - A slice's release path
     - A release that finds the slice's release queue full is parked and
       leaves later, and the slice goes on taking requests until parked
       releases fill its walk queue or pin its slots (Latency and
       throughput). A parked release
       may leave after later releases of other keys, which is free as between
       any two keys. Releases of one key keep the order given under Walks.
   * - The walker
     - Held fragments of one entry leave in any order. A fragment that arrives
       while its entry's list is walked is never added to it. It leaves
       directly while the entry is valid, in any order against the walked
       fragments, and is held in a new entry once the entry has been freed.
       Walks of different entries may interleave with other releases in any
       order.
   * - The merge chain
     - The order between slices is free. Under full load each slice gets a
       quarter of the output.
   * - The release FIFO
     - Backpressure from ``out_ready`` loses nothing. It fills the slices'
       release queues and then parks releases in their hold stores, until a
       slice stops its requests for one of the reasons given under Latency
       and throughput. ``in_ready`` then falls.
   * - A configuration packet
     - As in Configuration above.
   * - An expiry and a fragment of one key
     - As in Ageing above.

Latency and throughput
======================

Pass-through latency is counted from the edge at which ``in_*`` transfers to
the edge at which the release transfers on ``out_*``, with ``out_ready`` high
and nothing else in the block.

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 22 22

   * - Slice
     - Merge stages
     - Miss that waits for its table cycle
     - Miss on its table cycle
     - Window hit, or reserved kind
   * - 0
     - 4
     - 16
     - 15
     - 14
   * - 1
     - 3
     - 15
     - 14
     - 13
   * - 2
     - 2
     - 14
     - 13
     - 12
   * - 3
     - 1
     - 13
     - 12
     - 11

A miss is a fragment whose key holds no window slot, so the slice reads the
table for it. A miss waits for its table cycle when its read would fall on an
odd cycle. The specification's limit of 18 cycles is a maximum, which the
worst case of slice 0 meets with 2 cycles to spare. Under load no bound in
cycles is given; with ``out_ready`` high every release that is due leaves.

The block accepts one descriptor a cycle while lookup takes one a cycle, the
keys spread over the slices, and each slice's releases fall due no faster than
the merge chain takes them. In-order fragments of datagrams of any size meet
this. Fragments out of order can make a slice's releases fall due faster,
since a first fragment releases its held fragments at once, and the input then
stalls: the README lists these stalls, with their traffic and figures. A slice
takes one request a cycle into its pipeline, and a table operation every
second cycle, so it handles at least 15 misses in 32 cycles while the ager
takes its reserved cycle. Window hits need no table operation. Each slice's
input FIFO of 8 entries absorbs short bursts to one slice.

Under full load the merge chain gives each slice a quarter of the output,
while walks can make one slice release more than that for a while. The slice
then parks the excess in its hold store instead of stopping its requests. A
slice stops its requests only in these cases:

- its walk queue of 32 places is reserved in full, by parked releases and
  list walks,
- a new key finds every window slot pinned, by requests in flight or by
  walks (each parked release keeps the slot of its key),
- a descriptor of kind 2 or 3 finds its release queue nearly full,
- fewer than 8 of its hold-store words are free, and a fragment then finds no
  release place, or its key has a walk or another fragment in flight.

A fragment that arrives while a walk of its key is queued or running can
leave after that walk, and its latency then includes the walk's.

Reset at the ports
==================

No port accepts a transfer while the logic behind it is in reset. Counted from
the first ``clk`` edge that samples ``rst_n`` low (edge R):

* A transfer on ``in_*`` or ``out_*`` can still happen up to edge R+2.
  Descriptors accepted up to then are lost with the rest of the core state.
* ``in_ready`` and ``out_valid`` are low from edge R+2 to at least edge D+2
  below.

Counted from the first edge that samples ``rst_n`` high (edge D):

* ``in_ready`` can rise after edge D+2, and the first transfer can happen at
  edge D+3. The top then holds up to 3 descriptors until the slices grant
  credits.
* Each slice sends its first request credit at edge D+262, when it has
  cleared its table and freed its hold-store words, so full-rate traffic
  starts at edge D+266.
* Nothing accepted before the reset leaves after it.

A timebase reset changes nothing at the ports, apart from pausing the ageing.
The minimum lengths are in the specification, section Resets.

Slice ports
===========

All slice ports are on the south (spine) edge and belong to ``clk``. Every
input is captured by a flop and every output is driven by one.

.. list-table::
   :header-rows: 1
   :widths: 14 7 7 12 60

   * - Port
     - Dir
     - Width
     - Reset
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     -
     - Synchronous reset, active low, from the top's register for the slice
   * - ``req_valid``
     - in
     - 1
     -
     - A request is on ``req_data`` in this cycle
   * - ``req_data``
     - in
     - 393
     -
     - Request (``fre_req_t``)
   * - ``req_credit``
     - out
     - 1
     - 0
     - One input FIFO place freed
   * - ``rel_valid``
     - out
     - 1
     - 0
     - A release is on ``rel_data`` in this cycle
   * - ``rel_data``
     - out
     - 389
     - not reset
     - Release (``fre_rel_t``)
   * - ``rel_credit``
     - in
     - 1
     -
     - One release credit returned
   * - ``time_now``
     - in
     - 7
     -
     - Current time in configured units, modulo 128
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``scan_in``
     - in
     - 24
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - 0 in RTL
     - Scan chain outputs

The port budgets are in the specification, section Slice port budgets.

Request and release formats
---------------------------

The top builds a request from the descriptor and adds the bucket. It drops
``code`` and ``reserved``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Field
     - ``fre_req_t``
     - ``fre_rel_t``
     - Content
   * - ``kind``
     - 392:391
     - 388:387
     - As in the descriptor
   * - ``key.ipv6``
     - 390
     - 386
     -
   * - ``key.source``
     - 389:262
     - 385:258
     -
   * - ``key.destination``
     - 261:134
     - 257:130
     -
   * - ``key.ident``
     - 133:102
     - 129:98
     -
   * - ``key.protocol``
     - 101:94
     - 97:90
     -
   * - ``bucket``
     - 93:86
     -
     - ``hash[7:0]``
   * - ``handle``
     - 85:62
     - 89:66
     -
   * - ``offset``
     - 61:49
     - 65:53
     -
   * - ``length``
     - 48:33
     - 52:37
     -
   * - ``mf``
     - 32
     - 36
     -
   * - ``ports``
     - 31:0
     - 35:4
     -
   * - ``code``
     -
     - 3:0
     - Release code

The top places a release in ``out_data`` bits 415:27 and sets the 27
reserved bits to zero.

Credits
-------

Both directions between the top and a slice use valid and credit. A credit
pulse is one cycle high and returns one credit, so a pulse that lasts n cycles
returns n.

Request credits. The top keeps a counter for each slice. It resets to 0, rises
by one for each ``req_credit`` pulse and falls by one for each request sent.
The top raises a slice's ``req_valid`` only while that counter is above 0. A
configuration packet uses one credit of each slice. After its table clear, a
slice sends 8 pulses, one for each entry of its input FIFO, and then one each
time a request leaves the FIFO. The counter, the credits on their way back to
the top, the requests in flight and the FIFO's entries (its S1 head
included) therefore always add up to 8. A credit comes back 5 cycles after
the request that used it was sent, when the slice takes the request at once.

Release credits. Each slice keeps a counter that resets to 4, the number of
releases that the top's capture register and merge buffer for the slice hold
together. It falls by one for each release it sends and rises by one for each
``rel_credit`` pulse. The slice raises ``rel_valid`` only while it holds a
credit. It may spend a pulse in the cycle after the edge that samples it, so
``rel_valid`` can rise at the next edge even when the counter was 0. The top
sends a pulse each time a release of that slice leaves for the chain. The
counter, the releases in flight, the releases held in the top and the pulses
in flight always add up to 4. The loop takes 4 cycles, so one slice alone can
release one descriptor a cycle.

The top leaves reset one cycle before the slices. Its request counters are
then 0 and its merge buffers empty, which matches the slices' state when they
leave reset.

Scan
====

The scan ports of ``fre_top`` are 112 bits wide. Chain k is:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - k
     - Chain
   * - 0 to 95
     - Chain c of slice s, with k = 24 s + c
   * - 96 to 110
     - The top's ``clk`` chains
   * - 111
     - The top's ``tb_clk`` chain

A slice's ``scan_in[c]`` and ``scan_out[c]`` carry its chain c. Each chain has
one clock and at most 1,000 flops. In ``shift`` you must drive ``scan_en`` and
``scan_mode`` high and run both clocks at 100 MHz. In ``func`` both must be
low. The RTL ties ``scan_out`` to zero, and the chains are stitched during
placement. The stitched netlist gives the order and polarity of each chain,
since the kit's scan flops have an inverting output.
