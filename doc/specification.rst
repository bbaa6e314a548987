Ibar-ICF specification
======================

Ibar-ICF is the instance cull and mask filter of the ray-tracing core. Top-level
traversal hands it up to eight candidates a cycle, each a ray and an instance that
the ray's path enters. The block looks up the instance record in a flag cache,
applies the instance mask, the hidden bit and the opacity overrides against the ray
flags, and gathers the surviving rays into batches of up to 32 rays that share one
instance. Full or aged batches leave for transform fetch as two 256-bit beats.

The block is built in ASAP7 at 1.0625 GHz (941.2 ps) at the SS corner (0.63 V,
100 C). It contains four hardened copies of one partition (``icf_partition``,
instances ``u_partition0`` to ``u_partition3``) and the top level (``ibar_icf``).
The top instantiates the partition with no parameter override. Both levels take
``LANES`` (default 2, legal 1 to 3) and every shared constant from the package
``icf_pkg``. Ports, formats, protocols and registers are given in the interface
specification.

Data flow
---------

Instance ID bits 3:2 select the partition. The top registers the candidate port,
forms one valid mask for each partition and broadcasts the 448-bit candidate word
with the four masks to the partitions. Each partition queues its own candidates,
looks them up in its flag cache on ``LANES`` lanes and sends survivors back to the
top. A partition whose lookup misses requests the line from the L1 through the top
and replays the candidate when the fill has been written.

The top's batch table has four groups of 16 slots. Group g takes the survivors of
``u_partition<g>`` only, because a partition's instances all have bits 3:2 equal
to its index. Each group owns two register-file banks, in which its batches are
built. A closed batch is read from its two banks and leaves on the batch port.

Cull rule
---------

This is the only statement of the rule. The reference model and the testbench use
exactly this rule. The field names are those of the candidate and instance record
formats in the interface specification.

::

   opaque_eff = ray.force_opaque ? 1 : ray.force_non_opaque ? 0 :
                rec.force_opaque ? 1 : rec.force_non_opaque ? 0 : rec.opaque

   survive = ((ray_mask & rec.mask) != 0) && !rec.hidden
             && !(rec.procedural ? ray.skip_procedural : ray.skip_triangles)
             && !(opaque_eff ? ray.cull_opaque : ray.cull_non_opaque)

The ray's overrides take precedence over the record's, and at each level force
opaque takes precedence over force non-opaque. The record's opaque bit applies only
when no override is set. Ray flag bits 54 and 55 and record bits 15:13 are not
tested.

Partition
---------

Candidate queue
~~~~~~~~~~~~~~~

The queue holds 32 candidates (``CAND_QUEUE_DEPTH``) in eight single-write banks of
four entries. The valid slots of one transfer are ranked in slot order, and rank r
is written to bank (w + r) mod 8, where w is the bank after the last one written.
Each entry therefore needs no eight-input multiplexer. Up to ``LANES`` candidates
leave a cycle in arrival order, and each freed entry returns one credit
(``cand_credit``). The queue keeps 54 bits of each candidate, because ray flag bits
54 and 55 are not used. Instance bits 3:2 are kept, since a partition is not told
its own index and returns the whole instance ID with each survivor.

Flag cache
~~~~~~~~~~

Each lane owns one copy of a two-way cache of four-instance lines. A copy is a tag
SRAM (``fakeram7_128x64``, one row a set) and a data SRAM (``fakeram_256x64``,
address {set, way}, record i at bits 16i+15:16i). Replacement is first in, first
out per set, and it changes only when a fill writes, so the two copies always hold
the same lines. The tag SRAM has no write mask, so a row is always written whole.

.. list-table:: Tag row
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63:29
     - zero
   * - 28
     - way 1 valid
   * - 27:15
     - way 1 tag (instance bits 23:11)
   * - 14
     - way 0 valid
   * - 13:1
     - way 0 tag
   * - 0
     - FIFO bit, the way that the next writing fill replaces

After each core reset, a sequencer writes all 128 rows of both tag copies with
zero (both ways invalid) in 128 cycles and then raises ``init_done``. The partition
takes no candidate before that, and the top holds ``cand_ready`` low until every
partition reports ``init_done``.

Lane pipeline
~~~~~~~~~~~~~

Each lane issues one lookup a cycle. At issue the tag SRAM is read with the set
(instance bits 10:4). In the next cycle the tags are compared with instance bits
23:11, and the hit way drives the data SRAM address. In the third cycle the record
selected by instance bits 1:0 goes through the cull rule, and a survivor is
registered. A tag read that finds neither way valid with a matching tag is a miss.

Issue takes, in order of priority, the two cycles of a fill, then candidates from
the replay queue that are ready, then new candidates from the queue head. Issue
also stops while the survivor FIFO could not take every lookup already issued, and
new candidates issue only while the replay queue can take every candidate already
past issue.

Miss tracking and replay
~~~~~~~~~~~~~~~~~~~~~~~~

Eight miss entries hold the 20-bit partition line addresses (instance bits 23:4)
that are being fetched. A miss is compared with the entries, with the other lane's
miss in the same cycle and with the allocations of the cycles still in the
pipeline, so one line never holds two entries. A miss whose line has no entry
allocates one and queues the line for ``miss_line``. The request queue has eight
places, one for each entry, so it never refuses an allocation. A request leaves it
only against a miss credit. The ``miss_credit`` port takes the place of a ready
signal, because a ready signal cannot cross the channel register stages without
losing or repeating transfers.

Every miss is parked in the 32-entry replay queue, tagged with its entry. When
all eight entries are busy and the line has none, the candidate is parked with the
mark "no entry". Such candidates become ready whenever any miss entry is free, and
on replay they look up again, so they hit, join an entry, or allocate one. When an
entry is released, its parked candidates become ready. A replayed candidate keeps
its replay place until it hits, and a second miss parks it again in the same
place, so a replay never needs a free place. Ready candidates replay in any order.

Fill
~~~~

Fills wait in a two-entry fill buffer (``FILL_BUF_DEPTH``) and take two issue
cycles on both lanes. In F1 both tag copies read the set's row. In F2 the merged
row is written to both tag copies, and the line to both data copies at way = FIFO
bit, and the FIFO bit toggles. A fill whose line is already present writes
nothing. A lookup whose tag read came before F1 reads its data during F1, so it
still sees the old contents. A miss that meets the line being filled in the
pipeline goes straight to the replay queue and becomes ready after F2. The entry
is released after F2 and its parked candidates become ready. A fill that matches
no entry is dropped. Every fill, written, present or dropped, frees its buffer
place and returns one ``fill_credit``, which takes the place of a ready signal
for the same reason as on the miss port.

Survivor FIFO
~~~~~~~~~~~~~

Survivors of all lanes enter a 16-entry FIFO. Up to ``LANES`` survivors leave a
cycle, oldest first on the lowest lane, each against one survivor credit. The
partition's survivor credit counter starts at 16 (``SURV_BUF_DEPTH``, the size of
the top's buffer for this partition).

BIST
~~~~

On ``bist_start`` the partition finishes everything in flight until its queue,
replay queue, miss entries and survivor FIFO are empty. Fills and credits go on as
usual meanwhile, and the top sends no candidate after ``bist_start``. The
partition then runs March C- (10N) on its four SRAMs, reruns the tag
initialization, and raises ``bist_done`` with one fail bit for each
SRAM. ``init_done`` is low from
``bist_start`` until the initialization ends, so no stale tag (such as 0x1FFF with
valid set) survives a BIST.

Top
---

Input stage and broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~

The candidate port registers sit on the west edge of the band. The top keeps one
queue credit counter for each partition, starting at 32, and ``cand_ready`` is a
register that is high only when every partition can take eight more candidates,
so any split of eight is accepted. One register stage carries the candidate word
and the four masks to the partitions. The top puts the same number of register
stages (one each way in the RTL) on every path to and from every partition.

Survivor return
~~~~~~~~~~~~~~~

Survivors pass one channel register stage and enter a 16-entry buffer for their
partition. The buffer is bypassed when it is empty, and it returns one
``surv_credit`` for each survivor that leaves it. A survivor that cannot be placed
waits in the buffer, and the wait reaches the partition through the credits and
``cand_ready`` through the queue credits.

Batch table and banks
~~~~~~~~~~~~~~~~~~~~~

Each of the 64 slots (four groups of 16) holds the instance ID, two column counts
c0 and c1 (0 to 16), an age counter and its state (free, open, closed awaiting its
last write, closed, being read). Group g owns banks 2g and 2g+1
(``fakeregfile_64x64``, one write port with a bit mask and one read port).

.. list-table:: Bank organisation
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Rule
   * - Slot s of group g
     - rows 4s to 4s+3 of bank 2g and of bank 2g+1
   * - Column b of the slot (b = 0, 1)
     - bank 2g+b, holding up to 16 entries, count cb
   * - Entry number cb of column b
     - row 4s + (cb >> 2), bits 16(cb & 3)+15 to 16(cb & 3), by the write mask
   * - Survivors a cycle
     - at most two for each group, one to each bank

The two survivors of a cycle are given distinct banks, each where its batch has
room. A survivor whose batch has room in both columns prefers the column with the
smaller count. When both prefer the same bank, the older survivor gets it unless
the other can use only that bank. No bank is written twice in a cycle. With
``LANES`` = 3 the third survivor waits.

The slot compare is computed a cycle ahead. Each survivor is compared with the 16
slots of its group and the match is registered. In the update cycle the stored
match is masked by each slot's current open state, so a batch that closed in the
previous cycle is never joined, and corrected by the previous cycle's allocations,
so a batch opened then is joined. A survivor that finds no open batch of its
instance opens one. Two survivors of one instance in one cycle join the same batch,
or open one together, while it has room. The one-cycle loop holds only the count
update, the allocation and the choice between two banks.

A batch opens with its first entry. Its age is the number of ``clk`` cycles since
the table update that opened it, and it stops at 4095. The batch closes at the
first update at which any of these holds:

* it holds 32 entries,
* its age is at least ``AGE_LIMIT`` (unless the limit is zero),
* a flush command is carried out, or the BIST sequencer requests a flush,
* its group needs a slot, none is free and none is closed awaiting readout, and
  it is the oldest open batch of the group.

The reset value of ``AGE_LIMIT`` is 1024 cycles. Aging is meant for instances
that receive few rays, so the limit must be well above the time that a batch of
the sustained workload takes to fill. With 16 instances in a group, two survivors
a cycle and seven in eight candidates surviving, a batch fills in about
16 x 32 / (2 x 0.875) = 293 cycles. At the earlier value of 256 the workload's
batches closed by age at 28 to 30 entries and the rate fell to 7,833 candidates
per 1,000 cycles (see the run table).

A survivor that finds no free slot waits. A closed slot becomes eligible for
readout only after its last bank write, and a slot is reused only after its rows
have been read. The first write to a reused slot comes at least one edge after
the last read of its rows.

Readout
~~~~~~~

Readouts start one at a time, round robin over the groups that have a slot
eligible, and at most once every three cycles. A readout reads rows 4s to 4s+3 of
both banks of the slot's group on four consecutive cycles. Each even row is held,
and the odd row after it completes a beat, so beat 1 is complete two cycles after
beat 0. Beats enter a small output FIFO that drives the port, so the two beats of
a batch leave in order with no beat of another batch between them. The slot is
freed once its fourth row has been read. Beat j, word k (``batch_data`` bits
64k+63 to 64k) is:

.. list-table:: Readout word order
   :header-rows: 1
   :widths: 15 85

   * - k
     - Source
   * - 0
     - bank 2g, row 4s+2j (column 0, entries 8j to 8j+3)
   * - 1
     - bank 2g, row 4s+2j+1 (column 0, entries 8j+4 to 8j+7)
   * - 2
     - bank 2g+1, row 4s+2j (column 1, entries 8j to 8j+3)
   * - 3
     - bank 2g+1, row 4s+2j+1 (column 1, entries 8j+4 to 8j+7)

``batch_mask`` follows from c0 and c1, because each column fills from entry 0.
When the bank write that fills a batch's 32nd entry is at edge W and the port is
idle, the slot becomes eligible at W+1, the readout starts at W+2, and after two
row reads beat 0 is valid after edge W+4. This is the readout latency R_OUT given
in the interface specification. Every batch leaves as two beats. At eight
survivors a cycle and full batches, a batch leaves every four cycles, within the
readout's rate of one every three, and the port is half busy.

L1 unit and link
~~~~~~~~~~~~~~~~

Each partition's miss requests enter a four-entry buffer (``MISS_BUF_DEPTH``) in
the top, which returns a ``miss_credit`` to the partition for each request that
leaves it. A round-robin arbiter puts the four streams onto ``l1_req_*``. Fills
enter four fill buffers and are routed by ``l1_fill_line`` bits 1:0 to the
partitions' fill ports, against two fill credits for each partition. The block
never has two requests for one line in flight, because a partition holds one entry
for each line and lines of different partitions differ in bits 1:0.

The link runs on credits in both directions:

.. list-table:: L1 link credits
   :header-rows: 1
   :widths: 25 15 60

   * - Credit
     - Count
     - Held by
   * - request (``REQ_CREDITS``)
     - 4
     - the block's request counter, returned by ``l1_req_credit``
   * - fill (``FILL_CREDITS``)
     - 4
     - the L1's fill counter, equal to the top's four fill buffers, returned by
       ``l1_fill_credit``

The core reset returns the block's request counter to 4 and empties the fill
buffers. The L1 must reset its end of the link with the same ``rst_n``, which
returns its fill counter to 4 and discards the requests it holds. From the core
reset until every partition first reports ``init_done`` after it, the block
ignores ``l1_fill_valid`` and ``l1_req_credit``, so a fill or credit that was
already on its way from the L1 is dropped at both ends. A fill that finds no miss
entry is dropped with its credit returned. A BIST does not stop the link, because
the partitions' drain needs their fills and ``init_done`` is low throughout a
BIST.

APB registers and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB slave runs on ``apb_clk``. Commands (flush, BIST) cross to the core by a
four-phase handshake, in which the APB side holds a request until it sees the
core's acknowledge. Commands written during a handshake are merged and sent after
it. The core's request synchronizer and acknowledge are kept through a core reset,
so a command the core has taken is never taken again. ``AGE_LIMIT`` crosses as a
word qualified by a toggle, which the core loads three cycles after it sees the
toggle change. Status
crosses by two-flop synchronizers, which have no reset on the APB side so that
they track the core in and after an APB reset. The qualified word paths are
constrained to one ``clk`` period. The BIST sequencer raises ``bist_done`` four
``clk`` cycles after the last fail bit can change, so no ``apb_clk`` edge sees the
new ``BIST_DONE`` with an old fail bit.

BIST sequencer
~~~~~~~~~~~~~~

A BIST command forces ``cand_ready`` low, waits eight cycles for candidates in
flight to reach the queues, and pulses ``bist_start`` to all partitions. When all
report ``bist_done``, it requests a flush until the survivor buffers, the batch
table and the readout are empty, runs March C- with a solid and a checkerboard
background on all eight banks in parallel through their wrappers, and then raises
``bist_done`` with the 24 fail bits and releases ``cand_ready``. The partitions
drain before the top, and the top drains before its banks are tested, so no ray
is lost. The batch port must accept the flushed batches for the BIST to end.

Latency
-------

A hit without contention is written to its bank ten edges after the candidate's
port transfer (edge 0), against the limit of 13 cycles. The three spare cycles
are kept for register stages that placement may show are needed. Such a stage is
added to every partition's paths alike.

.. list-table:: Hit latency
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Stage
   * - 0
     - top input register
   * - 1
     - top broadcast register (channel)
   * - 2
     - partition input register
   * - 3
     - queue write with bypass to issue, tag SRAM read
   * - 4
     - tag compare, data SRAM read
   * - 5
     - mask and cull test, survivor register
   * - 6
     - partition output register
   * - 7
     - top survivor register (channel)
   * - 8
     - group input register (survivor buffer or its bypass), slot compare ahead
   * - 9
     - batch table update, bank write request
   * - 10
     - bank write

Three paths set the cycle. The tag read to the data SRAM address holds the SRAM's
output delay (240 ps with its 10% derate), the compare and way select, the
wrapper multiplexer and 55 ps of setup. The batch table's one-cycle loop holds
the count update, the allocation and the choice between two banks. The broadcast
to ``u_partition0`` runs about 300 um on M7, which is why a channel stage may be
added in ch12.

Throughput and buffer sizes
---------------------------

With two candidates of each partition in every cycle, all hits, and at most 16
instances in a group, the block takes eight candidates a cycle. Each buffer that a
credit loop covers is sized for its round trip at full rate.

.. list-table:: Credit loops
   :header-rows: 1
   :widths: 25 35 40

   * - Loop
     - Round trip
     - Size
   * - candidate queue
     - 8 cycles from a transfer to the use of its returned credit, at two a
       cycle for a partition, so 16 credits in flight
     - 16 in flight plus the 8 that ``cand_ready`` keeps is 24, against 32
   * - survivor buffer
     - 7 cycles from a survivor leaving the partition to the reuse of its
       credit, at two a cycle, so 14 credits in flight
     - 16
   * - miss buffer, fill buffer, L1 link
     - misses are rare at full rate
     - 4, 2 and 4, set by area

A group takes at most two survivors a cycle, which equals a partition's output at
``LANES`` = 2. When every candidate survives, a group has no spare intake, and a
cycle in which a survivor waits (for a slot in readout, or for the one bank that
its batch still has room in) is lost for good and soon lowers ``cand_ready``. The
workload run measures the rate (see the run table).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 24 16 10 8 8 8

   * - Use
     - Macro
     - Size (um)
     - Power (mW)
     - Partition
     - Top
     - Total
   * - flag cache data, one a lane
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 2.0
     - 2
     -
     - 8
   * - flag cache tags, one a lane
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 1.2
     - 2
     -
     - 8
   * - batch banks
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 1.0
     -
     - 8
     - 8

The power figures are the estimates at full rate used for IR analysis (0.05 mW
each in shift). The macro views have a typical corner only, so every timing and
power figure that rests on them is an estimate. Every macro sits behind a wrapper
that holds the BIST multiplexer and the test bypass. In test mode the read data is
replaced by a register of the macro's own write data, so no scan flop captures an
unknown.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - port
     - 941.2 ps
     - core, top and partitions
   * - ``apb_clk``
     - port
     - 10 ns
     - APB registers, asynchronous to ``clk``
   * - ``scan_clk``
     - port
     - 1.0 ns
     - shift clock generator only
   * - ``shift_clk0`` to ``shift_clk3``
     - shift clock generator
     - 4.0 ns, offsets 0, 1, 2, 3 ns
     - scan shift

Setup uncertainty is 28 ps and hold uncertainty 8 ps on every clock. The shift
clock generator has a two-bit counter on ``scan_clk`` that is held at zero while
``scan_en`` is low. Phase N is ``scan_clk`` passed by a clock gate
(``ICGx1_ASAP7_75t_R``) enabled when the count is N, so each phase is a 0.5 ns
pulse every 4 ns, every phase is low while ``scan_clk`` is low, and ``shift_clk0``
gives the first pulse after ``scan_en`` rises. Each generated clock is defined on
its gate's output.

Clock multiplexers in the top, selected by ``scan_en``, feed each domain:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Domain
     - ``scan_en`` = 0
     - ``scan_en`` = 1
   * - ``u_partition<p>`` pin ``clk``
     - ``clk``
     - ``shift_clk<p>``
   * - top core domain
     - ``clk``
     - ``shift_clk0``
   * - top APB domain
     - ``apb_clk``
     - ``shift_clk0``

``scan_en`` may change only while ``clk``, ``scan_clk`` and ``apb_clk`` are all
low. Every input of every multiplexer is then low, so the switch makes no edge in
any domain.

.. list-table:: Modes
   :header-rows: 1
   :widths: 20 15 15 50

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk``, ``apb_clk``
   * - shift
     - 1
     - 1
     - ``shift_clk0`` to ``shift_clk3``
   * - capture
     - 1
     - 0
     - launch on capture at ``clk``

The capture constraints are the functional ones with the test case analysis
added.

Resets
------

``rst_n`` resets the core domain and ``apb_rst_n`` the APB domain. Both are active
low and asynchronous at the port. Each is synchronized by two stages on its own
clock and used synchronously, because no ASAP7 scan flop has an asynchronous
reset. The first stage clears with the port, so a reset asserts at the first or
second edge and releases two edges after the port rises. In test mode the port
drives the reset directly. The partitions take the top's synchronized core reset
through the channel register stage and register it at their port, so their reset
follows the top's by two edges. The clocks must run during a reset.

No port accepts a transfer while the logic behind it is in reset. ``cand_ready``
and ``batch_valid`` are low, the link inputs are ignored and ``l1_req_valid`` is
low, ``apb_pready`` is low, and the top sends nothing to a partition in reset.

Core reset
~~~~~~~~~~

A core reset clears the queues, replay queues, miss entries, survivor FIFOs and
buffers, the batch table, the readout, the L1 unit and every credit counter. Open
and closed batches are lost, and a batch whose first beat has left is cut. A BIST
in progress is abandoned and the BIST status clears. After the reset the tag
initialization runs for 128 cycles plus the pipeline, so ``cand_ready`` rises no
later than 150 ``clk`` cycles after ``rst_n`` rises.

The APB side runs on. Its registers keep their values, and the core reloads
``AGE_LIMIT`` from the register after the reset. A command that the core took
before the reset is not carried out again, even when the reset cut it short (a
BIST cut short leaves BIST_DONE low). A command not yet taken is carried out
right after the reset, and a BIST taken then starts in the partitions when their
tag initialization ends.

``rst_n`` must be low for at least 8 ``clk`` cycles. Counting from the first edge
at which it is low:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - 1, 2
     - the synchronizer asserts (the first sample may resolve either way)
   * - 3
     - the top's registers, including its channel stages, are cleared
   * - 4, 5
     - the reset crosses the channel stage and the partition's port register
   * - 6
     - the partitions' registers, including their output registers, are cleared
   * - 7
     - the top's channel registers hold the cleared partition outputs
   * - 8
     - one cycle for the asynchronous fall of ``rst_n`` between edges

APB reset
~~~~~~~~~

An APB reset returns the APB registers to their reset values. A command that the
core has not taken is dropped, and one it has taken runs to completion. After the
reset the APB side sends the ``AGE_LIMIT`` toggle once, so the core uses 1024
within one ``apb_clk`` cycle and four ``clk`` cycles of the end of the reset.
Traffic on the candidate, batch and L1 ports goes on unchanged.

``apb_rst_n`` must be low for at least 4 ``apb_clk`` cycles. Two cycles assert the
synchronizer, the third clears the APB registers and drops a held command request,
and in the fourth the core sees the request low and drops its acknowledge, which
takes at most four ``clk`` cycles (3.8 ns). The APB side therefore leaves reset
with the handshake idle.

Test
----

Every flop is a scan flop except the shift clock counter and the first stage of
each synchronizer. There are eight chains in each partition and eight in the top,
balanced to within 2% at each level, with 40 scan inputs and outputs at the top.
No chain crosses levels or phases, so none needs a lockup latch. If balancing ever
makes a chain cross phases, a lockup latch (``DLLx1``) is inserted there. Clock
gates use ``ICGx1_ASAP7_75t_R`` with ``SE`` driven by ``scan_en``. Scan is inserted
by the flow's own script, which swaps flops for ``SDFH`` cells and stitches by
placement.

Capture runs at speed, and the wrappers' test bypass keeps the SRAM outputs away
from the scan flops. At-speed capture is needed for faults that only a two-pattern
test detects ("Applying Advanced
SAT-Based Techniques to Circuit Testing", section 4, Testing Transistor
Stuck-Open Faults). An unknown that reaches a scan flop leaves faults only
possibly detected (same dissertation, section 6, Accurate Characterization of
Possibly Detected Faults).

Floorplan
---------

Partition
~~~~~~~~~

The partition sizes are estimates pending the first synthesis. About 4,400 scan
flops (0.3645 um2 each) and 19,600 other cells (about 0.07 um2) come to 2,976 um2,
or 3,422 um2 with 15% for the clock tree and repair. The four SRAMs add 2,127 um2.
At 54% utilization the core is 10,276 um2, or about 101 x 101 um. Each further
1,000 flops adds about 780 um2 of core. The storage that the queue, the replay
queue and the survivor FIFO need is already about 4,300 bits, so the flop count
is more likely to grow than to shrink.

The four SRAMs lie in a row along the north edge, opposite the pins, each with its
pin edge toward its lane's logic. The candidate queue, the survivor FIFO and the
port registers sit at the south edge, and the lanes between. Every port is on the
south edge and registered inside. The partition routes M1 to M6.

Top
~~~

The outline is an L, a rectangle W by H with its northeast quarter (x > W/2,
y > H/2) notched out for the neighbouring unit. The four partitions are placed in
R0 with their pin edges facing south. ``u_partition2`` and ``u_partition3`` stand
on the band, the top's main region along the south edge, and ``u_partition1``
and ``u_partition0`` stand on ``u_partition2`` in turn.

::

   y=H  +--------+--+
        |  P0    |e |                 notch
        +--ch01--+a |
        |  P1    |s |
        |        |t +---------------------+ y=H/2
        +--ch12--+  | L1 link, APB, BIST  |
        |  P2    |  +---------------------+
        |        |  |  P3                 |
        +--------+--+---------------------+ y=t+h
        | band: input registers, survivor buffers, batch table, banks |
        +-------------------------------------------------------------+ y=0

The band's height t follows from what it holds. The top counts about 10,600 flops
and 18,100 other cells (see the cell budget), or 5,900 um2 with the tree and
repair. The L1 unit, the APB slave, the BIST sequencer and the clock and reset
logic (565 um2) sit in the region above ``u_partition3``. The band holds the rest
and the eight banks (1,873 um2), 7,208 um2 in all, so at 54% it needs 13,350 um2,
and t = 60 um over the width of 226 um. This figure is an estimate pending the
first synthesis, and the floorplan takes t as a parameter.

.. list-table:: Outline
   :header-rows: 1
   :widths: 30 30 40

   * - Size
     - Value
     - Derivation
   * - partition a x b
     - 101 x 101 um
     - from 54% utilization
   * - channel c
     - 12 um
     - the limit for top channels
   * - band t, halo h
     - 60 um, 4 um
     - band contents at 54%
   * - W
     - 226 um
     - 2a + 2c
   * - H
     - 391 um
     - t + h + 3b + 2c
   * - area
     - 66,300 um2
     - three quarters of W x H

M7 is vertical and belongs to the top over the partitions. The wires of
``u_partition1`` leave its pins in ch12 and run down to the band on M7 over
``u_partition2``. Those of ``u_partition0`` leave in ch01 and run down over two
partitions. One set of 448 broadcast wires rises over ``u_partition2``, drops to
the pins of ``u_partition1`` in ch12 and goes on to those of ``u_partition0`` in
ch01. No east-west top wire crosses a partition.

A partition has 228 private signal pins besides the 448 broadcast pins. Across
101 um, M7 (64 nm pitch) has 1,578 tracks. Over ``u_partition2`` the top needs
448 + 2 x 228 = 904 wires, or 57% before the power straps, and over
``u_partition1`` 676, or 43%. A 12 um channel holds 44 cell rows. A register stage
for the paths of ``u_partition0``, if placement needs it in ch12, takes about
660 flops, or 20% of the channel's row length.

The east channel (x from a to a + c) runs from the north edge down to the band and
separates ``u_partition2`` from ``u_partition3``. It is the only channel that
carries wires along its length, the APB, scan and test wires from the north edge
(about 166). On M3, M5 and M7 it has about 770 vertical tracks, of which about 578
are usable, so it is 29% full.

.. list-table:: Top pin edges
   :header-rows: 1
   :widths: 35 30 35

   * - Edge
     - Ports
     - Count
   * - west, at the band
     - ``cand_*``, ``clk``, ``rst_n``
     - 459
   * - south, under the banks
     - ``batch_*``
     - 299
   * - notch, horizontal inner edge
     - ``l1_*``
     - 112
   * - north, at the east channel
     - ``apb_*``, ``scan_*``, ``test_mode``
     - 166

The eight banks sit in the band near its south edge, each group's pair side by
side, with their pin edges toward the group's logic. Every macro pin is on M4 on
the macro's west edge. The top routes M1 to M7.

Power grid and IR drop
----------------------

The partition has M1 and M2 rails, M5 straps, and M6 straps that are its supply
pins. A grid of M5 straps crosses the SRAMs' M4 rails. The top adds M7 straps,
which join the partitions' M6 pins, and M8 and M9 straps fed by VDD and VSS
bumps, each on a 50 um pitch over the whole outline and offset from each other by
25 um, so there are about 26 bumps of each supply.

The static IR limit is 3% per rail at 1.25 times the power. Static drop scales
with current, so the limit is 2.4% at the measured power. Because the drops of
the two levels add, it is shared as 1.8% at the top (bumps to the partition pins
and the top's own cells, 11.3 mV) and 0.6% inside a partition (3.8 mV). The same
split applies in shift with activity from the scan shift simulation. The SRAMs
draw 6.4 mW in each partition and 8.0 mW in the top at full rate, 33.6 mW in all,
and 1.2 mW in shift.

Cell budget
-----------

These counts are estimates. The first synthesis reports each unit at both levels,
and the sizes above are then set from it. At most 32% of the cells may be SLVT,
and flops and clock buffers are LVT or RVT.

.. list-table:: Partition
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Cells
   * - candidate queue
     - 6,000
   * - lanes
     - 3,000
   * - miss tracking and replay
     - 6,000
   * - survivor FIFO
     - 1,500
   * - SRAM wrappers
     - 2,000
   * - BIST
     - 1,000
   * - port registers
     - 3,000
   * - rest
     - 1,500
   * - total
     - 24,000

.. list-table:: Top
   :header-rows: 1
   :widths: 52 16 16 16

   * - Unit
     - Flops
     - Other
     - Cells
   * - input stage and credit counters
     - 480
     - 400
     - 880
   * - broadcast register stage
     - 480
     - 300
     - 780
   * - other channel stages
     - 810
     - 100
     - 910
   * - survivor buffers (4 x 16 x 40 bits)
     - 2,560
     - 3,200
     - 5,760
   * - group input registers and slot compare
     - 450
     - 4,400
     - 4,850
   * - batch table (64 slots)
     - 2,940
     - 5,200
     - 8,140
   * - bank wrappers, write path, readout and output
     - 1,840
     - 2,700
     - 4,540
   * - L1 unit
     - 800
     - 700
     - 1,500
   * - APB, crossings, BIST, clocks and resets
     - 200
     - 1,100
     - 1,300
   * - total
     - 10,560
     - 18,100
     - 28,660

Model checking
--------------

The miss and fill link and the partition's lookup pipeline are model-checked in
Murphi (``make model``) before their RTL is final. The link model has two
partitions, three lines, two miss entries and buffers and credits of one, with the
channel registers as separate places, and a core reset in any state. It checks
credit conservation in every counter, that every sent miss is owed a fill, and
that every miss entry is answered once resets stop. In it, the L1 forgets the
requests it held at the reset, and a fill or credit already on its way arrives
during the initialization and is dropped. The pipeline model is to cover two lanes,
the miss entries, the replay queue and the two fill cycles, and is to check that
no line holds two entries and that every parked candidate hits in the end. It is
not yet written. Neither model covers data values, the batch table or the APB
side. Their results, and a test for each counterexample, are listed in the design
review record.

RTL freeze
----------

The RTL is not yet frozen. The sizes and budgets above stay estimates until the
first synthesis, and the outline joins the sign-off limits at the freeze.
