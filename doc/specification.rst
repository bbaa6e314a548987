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
A bank takes at most one candidate a cycle, so its four entries share one input
multiplexer, and each entry is written through its own clock gate. Up to ``LANES``
candidates leave a cycle in arrival order, and each freed entry returns one credit
(``cand_credit``). While the queue holds fewer candidates than there are lanes, the
lanes past the stored entries take arriving candidates straight from the input
register. The queue keeps 54 bits of each candidate (bits 53:0), because ray flag
bits 54 and 55 are not used, and the partition's input register drops them.
Instance bits 3:2 are kept, since a partition is not told its own index and
returns the whole instance ID with each survivor.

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
(instance bits 10:4). In the compare stage the tags are compared with instance
bits 23:11, and the hit way drives the data SRAM address. A tag read that finds
neither way valid with a matching tag is a miss, and the hit or miss is registered
at the end of the compare stage. In the select stage the record selected by
instance bits 1:0 goes through the cull rule, a survivor is registered, and a miss
is handed to miss tracking. A hit without contention reaches the partition's
output register four edges after it was taken into the partition's input register.

Issue takes, in order of priority:

1. F1 and F2 of a fill, which take the issue slots of both lanes,
2. ready candidates from the replay queue, which take lanes from the top down,
3. new candidates from the queue head, which take the remaining lanes from lane 0
   upward in queue order, so lane 0 holds the older of two new candidates.

Lookups of both kinds stop while the survivor FIFO's entries, the lookups in the
compare and select stages and the survivor register, and ``LANES`` more would
exceed its 16 entries. A fill never stops for the survivor FIFO. New candidates
issue only while the free replay places at the start of the cycle number at least
the new candidates in the compare and select stages plus ``LANES``. A place freed
by a hit is counted one cycle late, and a replayed candidate keeps its own place,
so it needs none.

Miss tracking and replay
~~~~~~~~~~~~~~~~~~~~~~~~

Eight miss entries hold the 20-bit partition line addresses (instance bits 23:4)
that are being fetched. The entry of a miss is chosen in the select stage and
written at the select stage's edge. The miss is compared with the entry table,
which already holds every allocation of earlier cycles, and lane 1 is also
compared with lane 0's miss of the same cycle, so one line never holds two
entries. A miss whose line has no entry allocates the lowest free entry, lane 0
first, and queues the line for ``miss_line``. The request queue has eight
places, one for each entry, so it never refuses an allocation. A request leaves it
only against a miss credit. The ``miss_credit`` port takes the place of a ready
signal, because a ready signal cannot cross the channel register stages without
losing or repeating transfers.

Every miss is parked in the 32-entry replay queue (``REPLAY_DEPTH``), tagged with
its entry. When all eight entries are busy and the line has none, the candidate is
parked with the mark "no entry". Such candidates become ready in every cycle in
which an entry is free, and on replay they look up again, so they hit, join an
entry, or allocate one. When an entry is released, its parked candidates become
ready. A replayed candidate keeps its replay place until it hits, and a second miss
parks it again in the same place, so a replay never needs a free place.

.. list-table:: Replay place states
   :header-rows: 1
   :widths: 20 80

   * - State
     - Meaning
   * - free
     - holds no candidate
   * - waiting
     - parked on miss entry e, ready when e is released
   * - no entry
     - parked with no entry, ready while any entry is free
   * - ready
     - may be picked for issue
   * - in flight
     - issued as a replay, back to free on a hit or parked again on a miss

Place s belongs to lane group s mod ``LANES``, and each group offers its lowest
ready place, chosen a cycle ahead from registers. A place made ready by its own
park waits one more cycle. New misses take the free places picked a cycle ahead,
lane 0 first.

Fill
~~~~

Fills wait in a two-entry fill buffer (``FILL_BUF_DEPTH``) and take two issue
cycles on both lanes, F1 and F2 directly after it, and no lookup issues in either.
In F1 both tag copies read the set's row and the fill's line is looked up in the
entry table. In F2 the merged row is written to both tag copies, and the line to
both data copies at way = FIFO bit, and the FIFO bit toggles. A fill whose line is
already present writes nothing. A second fill's F1 may follow the first fill's F2
directly. A lookup whose tag read came before F1 reads its data during F1, so it
still sees the old contents.

The line being filled is the line of any fill in the fill buffer, including the
one in F1 or F2. Its entry stays live until F2, so a miss on that line finds the
entry and is parked on it, and it is parked ready when it reaches the select stage
in the F2 cycle. It cannot replay before F2. The entry is released at F2 and its
parked candidates become ready. A fill that matches no entry still takes F1 and F2,
writes nothing and releases nothing. Every fill, written, present or unmatched,
frees its buffer place and returns one ``fill_credit``, which takes the place of a
ready signal for the same reason as on the miss port. For a fill that crosses the
L1 port at edge E while the top holds a fill credit of its partition that no older
fill needs, ``l1_fill_credit`` is high right after edge E+2, or up to three edges
later when older fills go first.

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
initialization, and raises ``bist_done`` with one fail bit for each SRAM.
``init_done`` is low from ``bist_start`` until the initialization ends, so no
stale tag (such as 0x1FFF with valid set) survives a BIST. Without traffic a
partition's BIST takes 2,690 cycles from the edge that registers ``bist_start`` to
the rise of ``bist_done``, of which 2,560 are the march over 256 rows, 128 the
initialization and two the start and the drain.

Top
---

Input stage and broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~

The candidate port registers sit on the west edge of the band. The top keeps one
queue credit counter for each partition, starting at 32, and ``cand_ready`` is a
register that is high only when every partition can take eight more candidates,
so any split of eight is accepted. One register stage carries the candidate word
and the four masks to the partitions. The candidate word is registered twice,
in two equal copies, one for ``u_partition2`` and ``u_partition3`` in the band and
one for ``u_partition1`` and ``u_partition0`` in ch12, so that neither copy drives
a wire across more than one partition (Floorplan). Each copy is a module instance
of its own, so that synthesis does not merge them. The top puts the same number of register
stages (one each way in the RTL) on every path to and from every partition. The
core reset is the exception, since each partition registers it at its own port.

Survivor return
~~~~~~~~~~~~~~~

Survivors pass the channel register at the partition's pins and the survivor
return register beside their group, and enter a 16-entry buffer for their
partition (``SURV_BUF_DEPTH``). The buffer is built as banks that are written in
arrival order, two banks of eight entries for ``LANES`` of 1 or 2 and four banks
of four for ``LANES`` = 3, so each bank takes at most one write and gives at most
one read a cycle. Every arrival is written, each entry through its own clock gate.
The group takes the two oldest survivors, straight from the survivor return
register while the buffer holds fewer than two, and the read side steps over the entries taken
that way. The two oldest stored survivors are held in a register of their own.
Each cycle the buffer looks up the survivors at positions 0 to 3 from its head
with its pointers alone, with a write of that cycle forwarded where it lands,
and the group's take count (0, 1 or 2) picks two of them for the register. The
batch table's lookup then starts from that register through the bypass
multiplexer, and not from the buffer's read multiplexers, which took 360 ps of
the 941 ps cycle in group 1's slot compare on the routed layout of run
top-route-12. Into the register the take count, which settles late, drives a
three-way choice. Timing and behaviour at the ports are unchanged.
One ``surv_credit`` returns for each survivor that the group takes.
While the group takes fewer survivors than arrive, the backlog reaches the
partition through the credits and ``cand_ready`` through the queue credits.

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
* its group needs a slot, none is free and none is closed (awaiting its last
  write, awaiting readout or being read), and it is the oldest open batch of the
  group.

The reset value of ``AGE_LIMIT`` is 1024 cycles. Aging is meant for instances
that receive few rays, so the limit must be well above the time that a batch of
the sustained workload takes to fill. With 16 instances in a group, two survivors
a cycle and seven in eight candidates surviving, a batch fills in about
16 x 32 / (2 x 0.875) = 293 cycles. At the earlier value of 256 the workload's
batches closed by age at 28 to 30 entries and the rate fell to 7,833 candidates
per 1,000 cycles in bench run workload.

A survivor that finds neither an open batch of its instance with room nor a free
slot is moved into the group's park queue (``PARK_DEPTH`` = 4 survivors, oldest
first) while the queue has room, and otherwise waits in its place. While any
survivor is parked, a survivor from the buffer never takes a free slot and is
parked behind it instead, so a survivor waiting for a slot is never passed over by
a younger one. The survivors behind a parked one go on joining open batches, two a
cycle. The oldest parked survivor goes back in ahead of the buffer when an open
batch of its instance has room, when the group holds a free slot, or when the
readout frees one of the group's slots in that cycle. It then joins or opens a
batch like any new survivor, and the free slot is kept for it. The next parked
survivor can follow two cycles later. A survivor taken back from the queue that
again finds no place keeps the first place of the survivor stage. Of the two
survivors in that stage the first is always the older, so a waiting second
survivor moves up when the first leaves. The oldest parked survivor needs a slot in
the sense of the eviction rule above when no open batch of its instance has room.

While ``batch_ready`` stays high, a survivor that finds no slot is given one within
70 cycles. At most five survivors of its group wait for a slot ahead of it (four
parked and one in the survivor stage), and each is given one within eleven cycles
of the one before it: one to mark the group short of a slot, one to close its
oldest open batch, one to offer it, at most six for the starts of three other
groups that are short of a slot, and two to free the slot and put the parked
survivor back. Bench runs with ``batch_ready`` high saw at most 24 cycles.

A batch that closes full is offered for readout from the table update that places
its 32nd entry, one edge before that entry's bank write. The last entry of each
column lies in the slot's fourth row, which is read four edges after the readout
starts, and the first row is read two edges after the offer. A batch that closes
for another reason is offered only after the bank write of a survivor placed at
its closing update. The
readout frees the slot on the edge that reads its first row, and the group can
hand the slot out on that same edge, since its state and counts clear there. The
table update that opens a new batch in the slot follows one edge later and its
first bank write, to row 0, one edge after that. A new batch reaches row k of a
bank only after 4k further writes to it, while rows 1 to 3 are read on the next
three edges, so every write to a row of a reused slot comes after the read of that
row. The free is gated by the same stall as the first read. While the read
pipeline is stopped with a freed slot of a group still unread, that group places
no survivor, so no write can overtake a read. The push of beat 1 still needs the
fourth row from the bank's output register, which a write never changes.

Readout
~~~~~~~

Each group offers its oldest batch that is ready for readout.
Readouts start at most once every two cycles, and at most once every four cycles
for the same group, so that the port can carry one beat every cycle. Both
spacings count only the cycles in which the read pipeline moves, and no readout
starts while the skid entry is full. A burst of closes in one group therefore
drains at a batch every four cycles, half the port's rate. Only groups that may
start take part in the ranking below. Each readout keeps its own slot, group,
key and counts from its start, so that beat 1 never sees the counts of a new
batch in a slot that its fourth-row read has already freed. A group goes
first when one of its survivors found no slot in the previous cycle, which
includes its oldest parked survivor, and a round robin chooses among the groups of
equal rank. A
readout reads rows 4s to 4s+3 of both banks of the slot's group on four
consecutive cycles. Rows 0, 1 and 2 are each held in a register of their own as
they arrive. Beat 0 is pushed into the output register from the row 0 and row 1
registers on the cycle that row 2 arrives, and beat 1 on the next cycle from the
row 2 register and the bank's output, which then holds row 3. The two beats of a
batch therefore leave on consecutive cycles, and a batch that starts two cycles
after another pushes its beat 0 on the cycle after the other's beat 1. A beat
that finds the output register held by the port goes into one skid entry. While
the skid entry is full, the whole read pipeline stops with the bank reads off, and
the banks keep their read data, because a bank's output changes only on a read.
``batch_ready`` therefore loads only the output register and the skid entry, and
reaches no deeper logic within its 470 ps input delay. The two beats of
a batch therefore leave in order with no beat of another batch between them. The
slot is freed on the edge that reads its first row. Beat j, word k (``batch_data``
bits 64k+63 to 64k) is:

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
idle, the batch is offered from edge W-1, the readout starts at edge W, rows 0 to
3 are read at edges W+1 to W+4, and beat 0 is valid after edge W+4 and beat 1
after edge W+5. This is the readout latency R_OUT = 4 given in the interface
specification. A batch that closes for another reason at the table update of
edge U leaves like a full batch whose last write is at edge U+2. Every batch
leaves as two beats. At eight survivors a cycle and full batches, a batch leaves
every four cycles and the port is half busy. The readout's rate of one batch
every two cycles lets it drain a burst of closes at the port's full rate.

L1 unit and link
~~~~~~~~~~~~~~~~

Each partition's miss requests enter a four-entry buffer (``MISS_BUF_DEPTH``) in
the top, which returns a ``miss_credit`` to the partition for each request that
leaves it. A round-robin arbiter puts the four streams onto ``l1_req_*``. Fills
enter four fill buffers and are routed by ``l1_fill_line`` bits 1:0 to the
partitions' fill ports, against two fill credits for each partition. Each
partition receives its fills in the order in which they crossed the L1 port. The
block never has two requests for one line in flight, because a partition holds one
entry for each line and lines of different partitions differ in bits 1:0.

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
buffers. The link is enabled by a register that is set at the first edge after a
core reset at which every partition reports ``init_done``, and only the core reset
clears it. While it is clear, the block sends no request and ignores
``l1_fill_valid`` and ``l1_req_credit``. A BIST does not stop the link, because
the partitions' drain needs their fills while their ``init_done`` is low.

The L1 must reset its end of the link with the same ``rst_n``, which returns its
fill counter to 4. At the reset it must discard every request it holds, both those
still in its input and those it has accepted and returned a credit for, and it must
never send a fill for any of them. Every fill or credit in the link's register
stages at the reset must arrive before the link is enabled, so that it is ignored.
With such an L1 a fill always finds its miss entry. A fill that finds none is
still carried through F1 and F2 in its partition, writes nothing and returns its
credit.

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

The BIST run on the final netlists starts every flop from a seeded random state,
on three seeds, with healthy memories and with one stuck cell. This is needed
because synthesis builds the reset of one sequencer register as a loop through
that register's own output, which four-state simulation holds unknown however
long the reset lasts. A random start stands for a power-up with defined but
unknown flop states. It cannot show that the reset clears every state, since
only the states that the seeds draw are simulated, and it cannot show that no
flop stays unknown after reset, which the four-state simulation covers for every
other control output.

Latency
-------

A hit without contention is written to its bank eleven edges after the
candidate's port transfer (edge 0), against the limit of 13 cycles. Of the three
spare cycles that the first plan left, one holds the survivor return register
(edge 8), which placement showed is needed (Floorplan, Regions); the other two
are kept for register stages that placement may still show are needed. Such a
stage is added to every partition's paths alike.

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
     - top survivor register (channel, at the partition's pins)
   * - 8
     - survivor return register, beside the group
   * - 9
     - group input register (survivor buffer or its bypass), slot compare ahead
   * - 10
     - batch table update, bank write request
   * - 11
     - bank write

Three paths set the cycle. The tag read to the data SRAM address holds the SRAM's
output delay (240 ps with its 10% derate), the compare and way select, the
wrapper multiplexer and 55 ps of setup. The batch table's one-cycle loop holds
the count update, the allocation and the choice between two banks. The broadcast
to ``u_partition0`` runs about 260 um on M7, and the upper broadcast copy in ch12
(edge 1) splits it into two runs of about 130 um.

A survivor credit leaves the partition's counter at the edge that registers the
survivor at its output and serves the partition's output again seven edges later.

.. list-table:: Survivor credit loop
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Stage
   * - 6
     - partition output register, credit counter down
   * - 7
     - top survivor register (channel)
   * - 8
     - survivor return register
   * - 9
     - group input register or its bypass, and the survivor return's credit
       register (a survivor moved to the park queue has left the buffer, so
       its credit returns too)
   * - 10
     - top survivor credit register (channel)
   * - 11
     - partition's credit input register
   * - 12
     - credit counter up
   * - 13
     - partition output register, on the returned credit

Throughput and buffer sizes
---------------------------

With two candidates of each partition in every cycle, all hits, and at most 16
instances in a group, the block takes eight candidates a cycle. A partition fed
alone with hits takes ``LANES`` candidates a cycle, or as many as give two
survivors a cycle where that is fewer. In the second case it takes about 1% less
on 16 instances (run workload-sweep-4), since its group then has no intake to
spare. Each buffer that a
credit loop covers is sized for its round trip at full rate.

.. list-table:: Credit loops
   :header-rows: 1
   :widths: 25 35 40

   * - Loop
     - Round trip
     - Size
   * - candidate queue
     - a credit leaves the counter at the edge after its transfer and is back
       four edges later, so at two a cycle for a partition 8 credits are out
     - 8 out plus the 16 that ``cand_ready`` holds back while high (8 for a
       transfer not yet counted and 8 for the next) is 24, against 32
   * - survivor buffer
     - a credit is out for seven edges (Survivor credit loop), so at two
       survivors a cycle 14 credits are in flight
     - 16
   * - miss buffer, fill buffer, L1 link
     - misses are rare at full rate
     - 4, 2 and 4, set by area

A group takes at most two survivors a cycle, which equals a partition's output at
``LANES`` = 2. In the workload seven in eight candidates survive, so a group has
an eighth of its intake to spare, and intake lost while a survivor waits (for a
slot, or for the one bank that its batch still has room in) is made up only
slowly. With 16 instances and 16 slots in a group, every batch that closes leaves
its instance without a slot until the readout frees one. The table update that
reuses the slot comes at the earliest three cycles after the update that filled
it (one to start the readout, one to the read of the first row and one to put a
parked survivor back). Readouts of one group start at least four cycles apart,
because each reads the group's banks on four consecutive cycles, so the second
of two batches that fill together waits four cycles more. Each survivor parked
meanwhile takes a second place of the group's intake when it goes back. The park
queue keeps the other survivors moving while an instance waits, and the
readout's order serves the groups that are short of a slot first.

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
unknown. The register holds the whole write word, so outside a bank's write mask
it holds the ray repeated in every position, and a bank's read data can change on
any write, not only on a read. The flag cache SRAMs are disabled in test mode and
the banks are not. Since the tag initialization then writes only the bypass
register, a core reset in functional mode must follow test mode before traffic.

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
clock generator has a two-bit counter on ``scan_clk`` that is cleared
asynchronously while ``scan_en`` is low (``DFFASRHQNx1``, not a scan flop), so a
shift always starts on phase 0, even when ``scan_clk`` stopped in mid-sequence.
Phase N is ``scan_clk`` passed by a clock gate (``ICGx1_ASAP7_75t_R``, with
``SE`` tied low) enabled when the count is N, so each phase is a 0.5 ns pulse
every 4 ns, every phase is low while ``scan_clk`` is low, and ``shift_clk0`` gives
the first pulse after ``scan_en`` rises. Each generated clock is defined on its
gate's output.

Clock multiplexers in the top, selected by ``scan_en``, feed each domain. Each is
an ``INVx1_ASAP7_75t_R`` and an ``AO22x1_ASAP7_75t_R`` instantiated in the RTL, so
synthesis cannot restructure the clock path. The flow swaps each AO22x1 for an
``AO22x2_ASAP7_75t_R`` before the clock tree, because the multiplexer is the
tree's root and the AO22x1 drove it at a 192 ps slew.

The clock trees are built on M5 with ``BUFx12_ASAP7_75t_L``. The SRAM and bank
clock pins are taken off before the tree, since the tree builder would clock
them on a tree of their own, and each macro then gets a buffer beside the leaf
buffer of its nearest register, fed from that buffer's input. The scan chains
are stitched again after the tree with the flops of each clock net kept
together, so that a chain changes leaf only between groups, and hold repair
follows at the slow and fast corners. No chain starts on an ``apb_clk`` flop:
the first flop of another clock in the chain's order moves to the front. The
scan inputs' functional input delay counts from a core register's clock pin,
so a chain that started in the APB domain made the port a crossing whose bound
also counts the core tree's latency, which no wire can meet (-541 ps after the
first tree of run top-route-17). At placement of that run three chains would
have started on APB flops.

At the top the tree builder puts the clock gates on a tree of their own as macro
sinks. They are clustered at most two to a buffer and 60 um across, which cut
the gated registers' spread from 236 to 153 ps (run top-cts-3). The port
budgets count from the mean clock arrival at the registers on port paths, which
must lie within 5% of the period (47 ps) of that mean. After the tree, the
registers at the ``cand_*``, ``batch_*``, ``l1_*`` and scan ports are measured.
Each one more than 20 ps early gets a delay cell of its own on its clock pin,
and each one more than 20 ps late moves one level up the tree. On the tree of
run top-route-7 this took 318 registers from 553 to 698 ps to 677 to 698 ps
with 22 delay cells (run top-cts-3).

The tree builder makes one tree for the top's clock gates and banks and another
for its ungated registers, each balanced on its own over the L-shaped outline,
whose partitions take no buffer. On the routed top of run top-route-12 the
registers of ``clk`` then arrived from 732 to 995 ps at SS, and 531 of the 540
setup misses passed with the launch and capture registers at one arrival. After
the tree, and ahead of the APB delay and the port register balance, every unit of
the core tree is therefore brought up to a common target by delay cells on its
clock input (``flow/ibar_icf/clock_balance.tcl``): each clock gate by the mean
arrival of the registers under it, each leaf buffer of the ungated tree by its
registers' mean, each bank's clock buffer by its pins, and each partition's clock
pin by its arrival plus the partition's own insertion delay of 230 ps at SS (its
sign-off reads 291 ps of clock latency, 58 ps of them in the port's driver), so
that the partition's registers meet the top's. The partition's timing views are
written one corner a session and without the constraints' driving cells, so
they carry no port driver either: the slow view's clock tree path is 236.3 ps.
Written with ``set_drive 0`` over the constraints' driving cells, which OpenSTA
keeps and prefers, it read 289.4 ps, and every output of the view came 54.6 ps
late at SS, which hid hold misses from the partitions' outputs at the top and
gave the top's inputs into the partitions about 39 ps of setup that they do not
have (run top-route-18). The target is the arrival that
all but 5% of the registers reach. On the tree of run top-route-13 this took
1,461 delay cells; the registers went from 654 to 865 ps to 744 to 865 ps, the
port registers to 744 to 780 ps, and the units left later than the target are
the upper broadcast copy's leaves in ch12 and the channel registers' leaves in
ch01. What remains between two registers is the spread inside a unit (up to
96 ps under a clock gate whose registers stand apart) and the 5% derates on the
part of the tree that the two do not share.

Three rules of the balance come from run top-route-14. The tree builder clones a
clock gate or multiplexer whose loads lie in groups far apart, and a clone of
the core clock multiplexer took 2,800 registers onto a root that the balance
does not follow, so the clock gates and multiplexers are locked while the tree
is built. A leaf buffer that also feeds buffers below it takes its chain on its
register side, since on its input the chain delayed the leaves below it a
second time (190 ps late in ch01). A partition's chain goes on its clock
multiplexer's input from the ``clk`` port, not on its clock pin, so that it
delays the functional clock only: behind the multiplexer it delayed the shift
clock as well, and the top's scan inputs into the partition then missed hold in
shift by up to 280 ps. The register branch of the tree starts behind the tree
builder's own delay buffers (270 ps on the tree of run top-route-15), which
match it to the clock gates' branch and are shared by every register.

A port path counts from the input delay's reference register, and OpenSTA
removes no reconvergence pessimism between that register's clock path and the
capture register's, so the 5% derates act on the whole latency at both ends:
about 100 ps at SS and 60 ps at FF on a tree of about 1,000 ps, which the
candidate port's 376 ps outside and its hold repair must both carry. The hold
repairs after the tree and at global route work on estimated parasitics and
leave delay cells that the routed layout does not need: at global route of run
top-route-17 the worst setup path, the candidate port into
``u_input_stage/part_data[186]`` (-87.1 ps at SS), kept three HB4 cells and
+96.6 ps of hold at FF. The routed ECO therefore first reads, one mode and one
corner a session, each hold cell on a path under 10 ps of setup
(``flow/ibar_icf/hold_surplus.tcl``), and takes out the cells that leave at
least 18 ps of hold after their own delay in every mode at both corners, at
most one for each hold endpoint (``flow/ibar_icf/eco_trim.tcl``), before its Vt
swaps and its own hold repair (run top-route-18). Hold in shift mode is
repaired ahead of it, one corner a session on the routed parasitics
(``flow/ibar_icf/eco_shift_hold.tcl``): HB4 cells go in front of each partition
scan input and at the driver of each scan output port that misses hold by
less than 15 ps of margin, one at a time, because the ECO itself reads only the
functional constraint and the top's scan inputs into the partitions missed
shift hold by up to 161.7 ps at SS after the route. Only the nets that the ECO
merges or cuts and those of the violations that detailed route left lose their
wires. The first form of the ECO also routed again the nets of every cell
beside a new cell, 4,912 of its 6,156 nets, which came back longer and cost
128 ps of setup at SS (run top-route-18), so it was dropped; the second form
routed 1,244 nets and left TNS at -12.7 ns against -26.3 ns (run top-eco-2).
Its hold repair, which reads both corners in one session, puts each delay cell
at the driver, and for an input port that is the die's edge: on
``part_data[273]`` an HB4 there drives the port's long wire, turns a 10.2 ps
hold miss at FF into +156 ps, and costs 288 ps of setup at SS. Input-port
endpoints need their delay cell at the register.
One global route of every net through the flow's wrapper (partitions read as
core cells, shadow layer open) gives the unrouted nets guides, since the
incremental global route stopped on loading the routed top's stored guides
(GRT-0703), and detailed route routes them.

The APB tree is delayed at its multiplexer until its registers sit as far
behind their multiplexer as the core registers sit behind theirs, since in
shift both multiplexers pass the same phase. Aligned from the clock ports
instead, the APB registers stood 233 ps behind the core registers in shift,
because the ``clk`` port's own buffers ahead of its multiplexer are not on the
shift path (run top-route-13).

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
added, and with the resets bounded as the tester applies them (below).

Timing exceptions
~~~~~~~~~~~~~~~~~

Every exception of the top's constraints, with its reason. The partition's
constraints have none besides case analysis.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Exception
     - Modes
     - Reason
   * - ``set_max_delay 941.18 -ignore_clock_latency`` and ``set_false_path
       -hold`` between ``clk`` and ``apb_clk``, both ways
     - func, capture
     - Commands, ``AGE_LIMIT``, the acknowledge and the status bits cross
       through two-flop synchronizers with a four-phase handshake or a toggle,
       so each crossing is bounded to one core period and has no hold check.
   * - ``set_max_delay 941.18 -ignore_clock_latency`` and ``set_false_path
       -hold`` from ``rst_n`` and ``apb_rst_n``
     - func
     - Both resets are asynchronous at the port and pass two synchronizer
       stages (Resets).
   * - ``set_max_delay`` from ``rst_n`` (1,882.36 ps, two core periods) and
       from ``apb_rst_n`` (5.5 ns), and ``set_false_path -hold`` from both
     - capture
     - The test bypass takes both resets straight to the registers, to
       ``cand_ready`` and to ``apb_pready``. The tester changes a reset only
       while the clocks are stopped, at least two core periods before the next
       pulse and never between a launch and its capture (Integration guide,
       Scan and test). ``apb_rst_n`` keeps the APB period less the APB port's
       4.5 ns outside. Timed as an input with the candidate port's 376 ps,
       ``rst_n`` missed setup by 458 ps at SS across the top's reset tree (run
       top-signoff-4).
   * - ``set_false_path -setup`` from ``scan_in*`` to ``clk``'s registers,
       and ``set_max_delay 941.18 -ignore_clock_latency`` from ``scan_in*`` to
       each ``apb_clk`` register that starts a chain (found on the netlist;
       none before scan insertion)
     - func, capture
     - ``scan_en`` is held at 0, so every scan flop takes its D input and
       nothing that enters at ``scan_in`` is captured. ``scan_enable_check``
       proves on each level's final database that every scan flop's ``SE`` and
       every partition's ``scan_en`` pin follow ``scan_en`` through buffers and
       an even number of inverters only. Hold from ``scan_in`` stays checked.
       A top chain that starts at an APB register read as a core-to-APB
       crossing with the port's delay counted from ``clk`` (-184 ps at SS, run
       top-signoff-4); such a path keeps the crossings' bound of one core
       period, since a crossing with no bound fails sign-off (chain 6 started on
       an APB status synchronizer, run top-early-stitched-1). The bound counts
       the reference pin's clock arrival and cannot be met after the tree
       (-541 ps, run top-route-17), so the stitch now starts no chain on an
       APB flop, and the bound applies to no pin; it stays so that a chain that
       did start there fails sign-off's timing rather than its crossings.
   * - ``set_false_path -setup`` and ``-hold`` to the partitions' functional
       input pins
     - shift
     - ``scan_en`` is held at 1, so every partition's input registers take their
       scan inputs, and nothing that reaches the functional pins is captured.
       The same check proves it on the partition's database. Timed from
       ``shift_clk0`` to the partition's phase a quarter period later, the
       upper broadcast copy's path into ``u_partition1`` missed setup by 70 ps
       at SS (run top-signoff-4).
   * - ``set_false_path -hold`` from the top's registers and the partitions'
       clock pins to the ``D`` pins of the top's scan flops
     - shift
     - For the same reason every scan flop of the top takes ``SI``, not ``D``;
       ``scan_enable_check`` proves that every ``SE`` follows ``scan_en``. Setup
       into ``D`` stays checked. Repaired as real, these checks put 1,466 cells
       on functional paths in the shift hold session and took the functional
       setup of group 3's survivor heads from -49.6 to -341.3 ps (run
       top-route-15). Paths from the ports keep their hold checks, as every
       port timed for setup must. The synthesized netlist has no scan flop
       yet, so the exception applies from scan insertion on.

   * - ``set_case_analysis`` on ``test_mode``, ``scan_en`` and, in shift, both
       resets
     - every mode
     - The modes themselves (table above); the tester holds the resets high
       through shift.

The flow's own constraint (``flow/ibar_icf/flow.sdc``) reads the functional one
and leaves ``test_mode`` and ``scan_en`` free, holding the clock multiplexers on
``clk`` and ``apb_clk`` at their select pins instead. It adds two exceptions that
only the flow reads: no path from ``scan_en`` and ``test_mode``, which are static
in every mode and are left to the electrical repair, and no path from the resets
to the outputs, which exists only through the test bypass. Hold in shift is
repaired in sessions of their own with the shift mode's constraints
(``flow/mode_hold.tcl``), one corner a session, since the flow's constraint times
a scan hop between an APB and a core register as a crossing without a hold
check. With both corners loaded, OpenSTA mixes the corners in the latency of the
shift phases, which are generated clocks: on top-route-16's tree it read the APB
read data outputs 180 ps short of hold at FF, where the fast corner alone reads
them met. That session sees
only the shift mode, so a repair there must not touch a functional path: hence
the shift mode's hold exceptions to the scan flops' ``D`` pins above.

Resets
------

``rst_n`` resets the core domain and ``apb_rst_n`` the APB domain. Both are active
low and asynchronous at the port. Each is synchronized by two stages on its own
clock and used synchronously, because no ASAP7 scan flop has an asynchronous
reset. Both stages sample the port, so a reset asserts at the first or second edge
at which the port is low and releases two edges after the port rises. In test mode
the port drives the reset directly. The partitions take the top's synchronized
core reset without a channel stage and register it at their port, so their reset
follows the top's by one edge. The clocks must run during a reset.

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
     - the top's registers, including its channel stages, are cleared, and the
       partitions' port registers take the reset
   * - 4
     - the partitions' registers, including their output registers, are cleared
   * - 5 to 7
     - spare, so that a channel stage can be added on the reset path without
       changing the minimum
   * - 8
     - one cycle for the asynchronous fall of ``rst_n`` between edges

At the release the top leaves reset one edge before the partitions, while their
outputs are still cleared.

APB reset
~~~~~~~~~

An APB reset returns the APB registers to their reset values. A command that the
core has not taken is dropped, and one it has taken runs to completion. After the
reset the APB side sends the ``AGE_LIMIT`` toggle once, so the core uses 1024
within one ``apb_clk`` cycle and four ``clk`` cycles of the ``apb_clk`` edge at
which ``apb_pready`` rises. Traffic on the candidate, batch and L1 ports goes on
unchanged.

``apb_rst_n`` must be low for at least 4 ``apb_clk`` cycles. Two cycles assert the
synchronizer, the third clears the APB registers and drops a held command request,
whose command word stays unchanged because the core may still be loading it,
and in the fourth the core sees the request low and drops its acknowledge, which
takes at most four ``clk`` cycles (3.8 ns). The APB side therefore leaves reset
with the handshake idle. ``apb_pready`` is the synchronized APB reset itself. It is
low from the first or second ``apb_clk`` edge at which ``apb_rst_n`` is low until
the second edge after ``apb_rst_n`` rises, so an access in that window waits.

Power-up
~~~~~~~~

At power-up the APB side's command request is unknown until the APB reset clears
it, and the core's request synchronizer has no reset, so that a core reset
neither repeats nor loses a command. Both resets must therefore be applied
together at power-up, and ``rst_n`` must stay low until the fourth ``apb_clk``
edge at which ``apb_rst_n`` is low, as well as for its own 8 ``clk`` cycles. With
a shorter core reset the core can take an unknown command, which the four-state
simulation of the netlist shows.

Test
----

Every flop is a scan flop except the shift clock counter and the first stage of
each synchronizer. There are eight chains in each partition and eight in the top,
balanced to within 2% at each level, with 40 scan inputs and outputs at the top.
No chain crosses levels or phases, so none needs a lockup latch. If balancing ever
makes a chain cross phases, a lockup latch (``DLLx1``) is inserted there. Scan is
inserted by the flow's own script, which swaps flops for ``SDFH`` cells and
stitches by placement.

Clock gates use ``ICGx1_ASAP7_75t_R`` with ``SE`` driven by ``scan_en``, except
the four of the shift clock generator. The partition has 102, one on each storage
row: 32 in the queue, 32 in the replay queue, 16 in the miss tracker, 2 in the
fill buffer, 16 in the survivor FIFO and one on each SRAM wrapper's bypass
register. ``test_mode`` and ``scan_en`` enter the partition without a register and
go straight to the wrappers' bypass and the gates' ``SE``. This is the one
exception to the registered partition ports. A register on either would be a scan
flop whose value the shift overwrites, and both are static within a mode and set
by case analysis in each mode's constraints, so they need no register for timing.

The tester holds both resets high through shift. With ``scan_en`` high every scan
flop takes its scan input, so a reset changes no shifted bit, and the shift mode's
constraints set both resets by case analysis. In capture the resets reach the
registers through the test bypass. The tester changes them only while the clocks
are stopped, at least two core periods before the next pulse, and the capture
constraints bound them so (Timing exceptions).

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

The partition's core is sized from its cells after the clock tree and hold repair.
The routed partition of flow run part-eco-2 held 7,206 um2 of cells, taps, SRAMs
and hold buffers, 52.0% of a 117.72 um core. At 54% the same cells need
13,344 um2, so the core is 115.56 um square (the 2.16 um grid of rows and M4
tracks) in a die of 116.64 um square. The routed partition must stand at 54%
within half a point.

The four SRAMs lie in a row along the north edge, opposite the pins, each with its
pin edge toward its lane's logic. The candidate queue, the survivor FIFO and the
port registers sit at the south edge, and the lanes between. Every port is on the
south edge and registered inside, except ``test_mode`` and ``scan_en``. The
partition routes M1 to M6.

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

The band's height t follows from what it holds, and the floorplan takes it as a
parameter. H is kept a multiple of two rows (0.54 um), so that the notch's edge at
H/2 falls between rows.

.. list-table:: Outline
   :header-rows: 1
   :widths: 30 30 40

   * - Size
     - Value
     - Derivation
   * - partition a x b
     - 116.64 x 116.64 um
     - the partition's die
   * - channel c
     - 11.88 um
     - 44 cell rows, within the limit of 12 um for top channels
   * - band t, halo h
     - 67.23 um, 2.97 um
     - the largest band that the outline's area allows
   * - W
     - 257.04 um
     - 2a + 2c
   * - H
     - 443.88 um
     - t + h + 3b + 2c
   * - die
     - 258.12 x 444.96 um
     - the core and 0.54 um on every side, 114,853 um2 against the limit of 114,933 um2

Regions
~~~~~~~

Each top unit is meant to stand near what it talks to. The input stage sits at
the band's west end by the ``cand_*`` pins, each batch group and survivor return
beside its two banks, and the readout in the middle of the band over the
``batch_*`` pins. The L1 unit, the APB slave, the BIST sequencer and the shift
clock generator sit in the region under the notch by the ``l1_*`` pins. The
channel registers of ``u_partition2`` and ``u_partition3`` and the lower broadcast
copy are in the band under their pins. Those of ``u_partition1`` and the upper
broadcast copy are fenced in the middle 20 rows of ch12, and those of
``u_partition0`` in the middle 16 rows of ch01. They are found by query, as the
registers at the pins of each partition, and each starts under the mean x of
the pins that it serves, with its inverters and buffers beside it. An output
inverter goes along when it drives partition pins alone, directly or through
the buffers that timing-driven global placement keeps, and those buffers go
with it. Without the buffers in that rule, 432 of the upper copy's 448 output
inverters stayed in the band, each candidate bit of ``u_partition0`` and
``u_partition1`` crossed ``u_partition2`` twice, and global route overflowed in
16,158 gcells; with them, in 292 (runs top-route-10 and top-route-11). Placed
from where the global placer had left them, the channel registers of
``u_partition1`` crowded the 17 um of ch12 next to the east channel (about 330
cells), and global route overflowed there (run top-route-7).

The survivor outputs (``surv_valid``, ``surv_ray``, ``surv_instance``) pass two
register stages. Their channel registers stand at the partition's pins like the
others, and the survivor return registers stand beside the group's survivor
buffer. With one stage, that buffer stood 200 um from one of its sides: fed
straight from registers in ch01, the wire down to the band and the group's logic
took 877 ps of the 941 ps cycle (run top-route-7); with those registers placed
at their loads, the global placer put the survivor buffers of groups 0 and 1
under the notch and split group 0's between the band and the region under the
notch, and the path from its read index through its read multiplexer to the slot
compare missed setup by 176 ps after repair at global route (run top-route-11).
Moving the buffer whole in either direction only shifted the long wire to its
other side (runs top-route-8 and top-place-9). With the return stage, the long
wire runs from register to register in a whole cycle. During global placement
the return registers of each group stand fixed over the middle of the group's
two banks, and the core-side age limit registers over the middle of the band,
so that each survivor buffer lies between its return registers and its batch
group and the slot state stays with its group. Left free, the placer put the
survivor buffers of groups 1 and 3 whole under the notch and that of group 2
under ``u_partition2``, 90 um from its batch group (run top-place-13). The rest
of every channel, the east channel, the strip east of ``u_partition3`` and the
region under the notch, but for a strip of 13.5 um along the notch's edge, are
kept free of logic in global placement, so that only repeaters, clock buffers
and hold buffers stand there. So are the rows by the ``cand_*`` pins, 10.8 um
wide at the band's west end above the banks' keep-out, which are left to the
port's buffers and hold cells. With group 0's survivor buffer there, the rows
filled to 96% and detailed route stalled in them (runs top-route-20 and
top-place-15).

Only the channel registers are fenced. The global placer fails on fences (run
top-place-8), so the fences are made after global placement and detailed
placement moves their members in. Global placement also leaves cells inside
the blockages, the partitions and the notch, where its density force no longer
moves them, and the legaliser took such cells up to 126 um away. After global
placement each of them, and each cell of the band's units above the band, goes
to the middle of the cells in the band that it connects to, or of its own unit
(run top-place-13).

The budget below takes each unit's cell area from the top's synthesis (RTL
08e24c1, flow run top-place-14) and the free area of its region after the
macros and their keep-outs. Placement repair, the clock tree and hold repair
added about 20% to the synthesized area in earlier runs.

.. list-table:: Region budget
   :header-rows: 1
   :widths: 30 30 20 20

   * - Region
     - Contents
     - Cells (um2)
     - Density at synthesis
   * - band, 14,743 um2 free
     - batch groups 5,498, survivor returns 2,156, readout 719, bank wrappers
       593, input stage 213, lower broadcast copy 163, survivor return
       registers, channel registers and clock and reset logic about 300
     - about 9,640
     - 65%
   * - strip under the notch, 1,701 um2
     - L1 unit 585, BIST sequencer 92, APB slave 28, shift clock generator 2
     - about 710
     - 42%
   * - ch12 fence, 630 um2
     - upper broadcast copy 163, channel registers of ``u_partition1`` about 60,
       its survivor channel registers about 25
     - about 250
     - 40%
   * - ch01 fence, 504 um2
     - channel registers of ``u_partition0``, with its survivor channel
       registers
     - about 85
     - 17%

The band's height is the largest that the outline's area allows, and its
density at synthesis is 65%, above the 55% that the floorplan was sized for,
because the park queues and the registered survivor heads added 1,500 um2 to
the batch groups and survivor returns after it was sized. Global placement
therefore runs at a density of 0.78. The band's power density also sets the
grid below.

M7 is vertical and belongs to the top over the partitions. The wires of
``u_partition1`` leave its pins in ch12 and run down to the band on M7 over
``u_partition2``. Those of ``u_partition0`` leave in ch01 and run down over two
partitions. The broadcast word leaves the input stage for two register copies. The lower
copy in the band drives ``u_partition2`` and ``u_partition3``. The upper copy in
ch12 takes 448 wires up over ``u_partition2`` and drives the pins of
``u_partition1`` beside it and those of ``u_partition0`` in ch01 over
``u_partition1``. No east-west top wire crosses a partition.

A partition has 228 private signal pins besides the 448 broadcast pins. Across
115.56 um, M7 (64 nm pitch) has about 1,800 tracks. Over ``u_partition2`` the top
needs 448 + 2 x 228 = 904 wires, or 50% before the power straps, and over
``u_partition1`` 676, or 38%.

A wire that crosses a partition can be repeated only in the channels and the band
on either side of it, so a crossing's longest unrepeated segment is a partition's
height and its halos, about 125 um on M7. At 12.5 ohm and 0.147 fF a micron, that
segment has 1.6 kohm and 18 fF, and with a BUFx4 at each end it takes about 70 ps
at SS. The table gives each crossing's budget within the 941 ps cycle.

.. list-table:: Crossing wire budgets
   :header-rows: 1
   :widths: 34 22 22 22

   * - Crossing
     - Length and layer
     - Repeaters
     - Delay at SS
   * - input stage to the upper broadcast copy in ch12
     - 130 um, M7 over ``u_partition2``
     - band edge
     - about 80 ps
   * - upper broadcast copy to ``u_partition1``
     - under 20 um, M4 and M5
     - none
     - under 20 ps
   * - upper broadcast copy to ``u_partition0``
     - 130 um, M7 over ``u_partition1``
     - the copy's own driver in ch12
     - about 70 ps, within the 565 ps outside the partition
   * - ch01 channel registers to the band
     - 260 um, M7 over two partitions
     - ch12 and the band's halo
     - about 150 ps
   * - ch12 channel registers to the band
     - 130 um, M7 over ``u_partition2``
     - the band's halo
     - about 80 ps
   * - survivor channel registers in ch01 to their return registers by group 0,
       and its credit registers back
     - about 260 um, M7 over two partitions, and up to 60 um along the band
     - ch12 and the band's halo
     - about 190 ps, register to register in a whole cycle
   * - survivor channel registers in ch12 to their return registers by group 1,
       and its credit registers back
     - about 130 um, M7 over ``u_partition2``, and up to 60 um along the band
     - the band's halo
     - about 120 ps, register to register in a whole cycle
   * - miss and fill registers in ch01 and ch12 to the L1 unit
     - up to 120 um along the channel and 230 um down the east channel, M4 to M7
     - every 60 um in the channels
     - about 200 ps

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
   * - west, at the band above the banks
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
side, with their pin edges toward the group's logic. Each pair stands in the
middle of a quarter of the band's width, so that the groups' logic spreads along
the band and stays clear of the east channel's foot. Every macro pin is on M4 on
the macro's west edge. The top routes M1 to M7.

The west edge's pins lie between the top of the banks' keep-out (34.4 um) and the
band's top edge, on M4 and M6. The banks obstruct M1 to M4, so a pin beside them
would send its wire north through the 17 um strip west of the first pair, which
held most of the router's violations on the earlier pin range (run top-route-8).

Power grid and IR drop
----------------------

The partition has M1 and M2 rails, M5 straps, and M6 straps that are its supply
pins. A grid of M5 straps crosses the SRAMs' M4 rails. The top adds M7 straps,
which join the partitions' M6 pins, and M8 and M9 straps fed by VDD and VSS
bumps, each on a 50 um pitch over the whole outline and offset from each other by
25 um, so there are about 31 bumps of each supply.

The static IR limit is 3% per rail at 1.25 times the power. Static drop scales
with current, so the limit is 2.4% at the measured power. Because the drops of
the two levels add, it is shared as 1.8% at the top (bumps to the partition pins
and the top's own cells, 11.3 mV) and 0.6% inside a partition (3.8 mV). The same
split applies in shift with activity from the scan shift simulation. The SRAMs
draw 6.4 mW in each partition and 8.0 mW in the top at full rate, 33.6 mW in all,
and 1.2 mW in shift.

M8 and M9 carry no signals. M8 is a mesh of 1.6 um straps of both nets at a
2.6 um pitch, and each bump line of M9 carries a bundle of five straps of its net,
1.6 um wide and 1 um apart (the layers allow 2 um), with a second M9 strap of
each net between the bump lines. A bump is taken to have a pad 16 um across,
centred on the crossing of its net's bump lines, so it lands on all five straps
of its bundle. Sign-off is fed at 25 points a bump, where the bundle's straps
cross the pad's rows at a 2.6 um pitch (``scripts/bumps.py``). The chip's bump
plan must keep the pads on these lines.

With a single 1.6 um strap of each net on a bump line and a single feed point a
bump, VDD dropped 7.16% (run top-signoff-3). Rebuilt on that routed layout with
the present grid and feed points, it dropped 2.41% with the banks at sign-off's
power and 1.34% with the banks at the requirements' 1.0 mW (run top-grid-trials).

Sign-off adds the bank power that the limits give (1.0 mW a bank) to the power of
the banks' Liberty view, 5.85 mW a bank at TT, so its IR check counts each bank at
6.85 mW and the eight banks at 47 mW above the requirements' estimate. Its top
figure is therefore listed as a tool item, and ``scripts/ir_func.py`` stands in.
It solves the top's drop again in OpenROAD with the workload's cell power from
sign-off's report and each bank at 1.0 mW, and adds the partition's own sign-off
figure. In shift the summed drop is 1.62% on VDD against 3% (run netsim-5).

Cell budget
-----------

The requirements estimate 24,000 cells for a partition and 18,000 for the top,
114,000 in all, and the sign-off limits are twice the estimates (48,000 and
36,000). At most 32% of the cells may be SLVT, and flops and clock buffers are LVT
or RVT.

The tables give the plan's budget beside the first mapped counts of the RTL, made
with Yosys at the ASAP7 cells with each unit kept as its own module. These counts
are estimates before placement. Unit counts come from the unit's own module and do
not add up exactly to the total.

.. list-table:: Partition
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Plan
     - Mapped
   * - candidate queue
     - 6,000
     - 7,727
   * - lanes with cull test (2)
     - 3,000
     - 730
   * - miss tracking and replay (replay queue 8,172, miss tracker 2,629)
     - 6,000
     - 10,801
   * - survivor FIFO
     - 1,500
     - 3,546
   * - SRAM wrappers (4)
     - 2,000
     - 1,918
   * - BIST
     - 1,000
     - 373
   * - port and boundary registers
     - 3,000
     - about 660
   * - rest (fill 570, issue 309)
     - 1,500
     - 879
   * - total
     - 24,000
     - about 26,600, of which 6,117 flops

.. list-table:: Top, with the partitions and banks as black boxes
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Plan
     - Mapped
   * - input stage and credit counters
     - 880
     - 823
   * - broadcast and other channel register stages
     - 1,690
     - in the total only
   * - survivor buffers, as survivor return (4)
     - 5,760
     - 8,016 (4 x 2,004)
   * - batch table with group registers and slot compare, as batch groups (4)
     - 12,990
     - 29,744 (4 x 7,436)
   * - readout
     - 4,540, with the bank wrappers
     - 1,852
   * - bank wrappers (8)
     -
     - 5,424 (8 x 678)
   * - L1 unit
     - 1,500
     - 3,461
   * - APB, crossings, BIST sequencer, clocks and resets
     - 1,300
     - 923 (BIST sequencer 640, APB 283)
   * - total
     - 28,660
     - 47,610, of which 10,244 flops

The partition is 11% over the estimate. Its storage is where the plan fell short.
The candidate queue and the replay queue each hold 32 candidates of 54 bits, and
the survivor FIFO 16 survivors of 40 bits, so these three units alone hold about
4,400 flops. The lanes, the BIST and the port registers came in well under their
budgets.

By the mapped unit counts the top is 2.6 times the estimate and 1.3 times its
planned size. The batch
groups make up most of the excess. Each holds 16 slots with their keys, counts,
age counters and age order, the slot compare a cycle ahead for two survivors and
the placement of two survivors a cycle. With four partitions at about 26,600 the
mapped block comes to about 154,000 cells against the estimate of 114,000.

The flow's own synthesis (ORFS, with the abc speed script) gives more cells. In
flow run part-synth-1 the partition mapped to 39,651 cells, which fall to 31,152
as placed in part-place-2, with 18.1% SLVT. Flow run top-synth-1 gave 87,289 cells
for the top before the survivor buffers and the readout were reduced. The reduced
top synthesized to 64,455 cells and placed at 66,700 with 17.4% SLVT in run
top-place-2, so the placed block comes to about 191,000 cells.

``LANES`` is 2. It gives exactly the 24 macros of the requirements (four SRAMs in
each of the four partitions and eight banks), and it is the smallest legal value
that sustains eight candidates a cycle, since ``LANES`` = 1 gives four.
``LANES`` = 3 would add eight SRAMs and a third lane of logic in every partition,
moving the block further from the estimate. It reaches 8,000 candidates per
1,000 cycles in the workload (``make lanes3``), as ``LANES`` = 2 does. The port
still carries at most eight candidates a cycle and a group still takes at most
two survivors.

Model checking
--------------

The miss and fill link and the partition's lookup pipeline are checked by two
Murphi models (``make model``, outside CI). The link model has two partitions,
three lines, two miss entries each and every credit count 1, with the channel
register stages as separate places and a core reset in any state. The pipeline
model has two lanes, one set of two ways, three lines, two miss entries, two or
three replay places, one fill place and four candidates. Wider runs take every
credit count to 2 and five candidates. The models found the rules given under
miss tracking, fill and the L1 link above, and with them they report no error.

The link model leaves out the lane pipeline, the candidate and survivor paths,
BIST and the four-deep counts of the design. The pipeline model leaves out the
queue's banks, the survivor FIFO (a stall input only), the cull rule, more than
one set, the request queue and miss credits, resets, BIST and ``LANES`` of 1 or
3. Neither covers data values beyond a line's own number, the batch table or the
APB side. The models' description (Murphi models, sections Running and Limits)
gives the sizes, results and limits in full, and a testbench scenario for each
counterexample.

RTL freeze
----------

The RTL was frozen at commit e9e85cb, once the batch group's bank write registers
(flow run top-place-5) had closed the group's path after placement. The outline
joined the sign-off limits at the freeze as a goal of at most 114,933 um2 for the
die's bounding box. The planned size of the top was corrected to 60,000 cells at
the same time, since the estimate had left out most of the batch table's storage.

Every RTL change after the freeze has a failing check or review as its reason.

.. list-table:: RTL changes after the freeze
   :header-rows: 1
   :widths: 20 45 35

   * - Commit
     - Change
     - Reason
   * - def3341
     - The readout starts a batch every other cycle and sends both beats on
       consecutive cycles (R_OUT 5).
     - The workload goal read 7,996 against 8,000 candidates per 1,000 cycles in
       sign-off run top-signoff-2, with the readout limited to a batch every
       three cycles.
   * - def3341
     - The broadcast word is registered in two copies, one for the upper
       partitions in ch12.
     - Setup missed by 1,400 ps at SS in top-signoff-2. The worst path ran from
       the one broadcast register in the band to ``u_partition0``, about 290 um
       away with no repeater.
   * - c1597af
     - A parked survivor that is put back into its group no longer counts as
       short of a slot on the following edge.
     - Bench test readout_reuse, written for design review D1, saw an open batch
       of one entry close with no closing rule met, because the eviction read the
       park register of the edge before.
   * - 45d28ee
     - Each partition's survivor outputs pass a second register, the survivor
       return register beside the group (hit latency 11).
     - Setup missed by 176 ps after repair at global route in flow run
       top-route-11, at group 0's survivor buffer, which the placer had split
       200 um apart between the band and the region under the notch.
   * - ccaee06
     - The two stored survivor heads are registered, looked up from the
       buffer's pointers and chosen by the take count (Survivor return).
     - Setup missed by 53 ps after repair at global route in flow run
       top-route-13, with the clock units balanced, at group 3's slot compare.
       On the routed layout of top-route-12 the same path of group 1 spent
       360 ps of the cycle in the survivor buffer's read multiplexers.
   * - 44efad3
     - An APB reset clears the command request and the queued commands but keeps
       the command word.
     - Read from the RTL: an APB reset cleared the word while the core's
       synchronized request could still be high, so the core could load part of
       it. Bench test command_reset, in the build with the hierarchy assertion,
       saw the word change under a high request at 16 of 19 offsets of the two
       resets' release.
   * - c9f2e95, 594ae72
     - Park queue of four survivors, no slot taken from the buffer while a
       survivor is parked, the older of two waiting survivors first, a slot freed
       on the read of its first row, and a full batch offered from its last table
       update (R_OUT 4).
     - Bench test park_order saw a parked survivor passed over by every younger
       survivor that needed a slot. Bench tests rate_stream_a and rate_stream_b,
       with all 16 instances of each group surviving, read 7,976 and 7,168
       candidates per 1,000 cycles at worst, against 8,000.
