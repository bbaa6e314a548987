Ibar-ICF interface
==================

This is what is seen at the ports of ``ibar_icf`` and ``icf_partition`` and at the
APB registers. The design behind them is described in the specification, which
also holds the cull rule, the latency limit and the minimum reset lengths.

Top ports
---------

The budget column gives the part of the period taken outside the block, as an
input or output delay to the named clock. ``LANES`` is 2.

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 10 14 47

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``clk``
     - in
     - 1
     - clock
     - 941.2 ps
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - asynchronous
     - core reset, active low
   * - ``cand_valid``
     - in
     - 8
     - ``clk``
     - 376 ps
     - one valid bit for each candidate slot
   * - ``cand_data``
     - in
     - 448
     - ``clk``
     - 376 ps
     - slot i at bits 56i+55 to 56i
   * - ``cand_ready``
     - out
     - 1
     - ``clk``
     - 376 ps
     - register, the block takes every valid slot at an edge where it is high
   * - ``batch_valid``
     - out
     - 1
     - ``clk``
     - 470 ps
     - a beat is offered
   * - ``batch_ready``
     - in
     - 1
     - ``clk``
     - 470 ps
     - the receiver takes the beat
   * - ``batch_last``
     - out
     - 1
     - ``clk``
     - 470 ps
     - high on the second beat of a batch
   * - ``batch_instance``
     - out
     - 24
     - ``clk``
     - 470 ps
     - instance ID of the batch, the same on both beats
   * - ``batch_mask``
     - out
     - 16
     - ``clk``
     - 470 ps
     - bit j high when entry j of this beat is valid
   * - ``batch_data``
     - out
     - 256
     - ``clk``
     - 470 ps
     - entry j (a ray ID) at bits 16j+15 to 16j
   * - ``l1_req_valid``
     - out
     - 1
     - ``clk``
     - 423 ps
     - one line request in this cycle
   * - ``l1_req_line``
     - out
     - 22
     - ``clk``
     - 423 ps
     - line address, instance ID bits 23:2
   * - ``l1_req_credit``
     - in
     - 1
     - ``clk``
     - 423 ps
     - one request credit returned in this cycle
   * - ``l1_fill_valid``
     - in
     - 1
     - ``clk``
     - 423 ps
     - one fill in this cycle
   * - ``l1_fill_line``
     - in
     - 22
     - ``clk``
     - 423 ps
     - line address of the fill
   * - ``l1_fill_data``
     - in
     - 64
     - ``clk``
     - 423 ps
     - record i of the line at bits 16i+15 to 16i
   * - ``l1_fill_credit``
     - out
     - 1
     - ``clk``
     - 423 ps
     - one fill credit returned in this cycle
   * - ``apb_clk``
     - in
     - 1
     - clock
     - 10 ns
     - APB clock, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - ``apb_clk``
     - asynchronous
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - 4.5 ns
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - 4.5 ns
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - 4.5 ns
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - 4.5 ns
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - 4.5 ns
     - the synchronized APB reset, low in an APB reset and until the second
       ``apb_clk`` edge after ``apb_rst_n`` rises
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - 4.5 ns
     - high on an access to an unmapped address
   * - ``scan_clk``
     - in
     - 1
     - clock
     - 1.0 ns
     - scan clock, shift mode only
   * - ``scan_en``
     - in
     - 1
     - none
     - static in a mode
     - shift enable, see the tester rule
   * - ``test_mode``
     - in
     - 1
     - none
     - static in a mode
     - high in shift and capture
   * - ``scan_in``
     - in
     - 40
     - chain's phase
     - 1.6 ns of 4 ns
     - chains 8p to 8p+7 in ``u_partition<p>`` on ``shift_clk<p>``, chains 32 to
       39 in the top on ``shift_clk0``
   * - ``scan_out``
     - out
     - 40
     - chain's phase
     - 1.6 ns of 4 ns
     - as ``scan_in``, tied low in the RTL until scan insertion

Formats
-------

.. list-table:: Candidate slot
   :header-rows: 1
   :widths: 15 35 50

   * - Bits
     - Field
     - Name in the cull rule
   * - 15:0
     - ray ID
     -
   * - 39:16
     - instance ID
     -
   * - 47:40
     - ray mask
     - ``ray_mask``
   * - 48
     - force opaque
     - ``ray.force_opaque``
   * - 49
     - force non-opaque
     - ``ray.force_non_opaque``
   * - 50
     - cull opaque
     - ``ray.cull_opaque``
   * - 51
     - cull non-opaque
     - ``ray.cull_non_opaque``
   * - 52
     - skip triangles
     - ``ray.skip_triangles``
   * - 53
     - skip procedural
     - ``ray.skip_procedural``
   * - 55:54
     - ignored
     -

.. list-table:: Instance ID
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Use
   * - 1:0
     - record within the line
   * - 3:2
     - partition and batch group
   * - 10:4
     - set (128 sets)
   * - 23:11
     - tag (13 bits)

The L1 line address is instance ID bits 23:2 and the partition line address bits
23:4.

.. list-table:: Instance record
   :header-rows: 1
   :widths: 15 35 50

   * - Bits
     - Field
     - Name in the cull rule
   * - 7:0
     - instance mask
     - ``rec.mask``
   * - 8
     - hidden
     - ``rec.hidden``
   * - 9
     - force opaque
     - ``rec.force_opaque``
   * - 10
     - force non-opaque
     - ``rec.force_non_opaque``
   * - 11
     - opaque (the geometry default)
     - ``rec.opaque``
   * - 12
     - procedural
     - ``rec.procedural``
   * - 15:13
     - reserved, not tested
     -

Candidate port
--------------

A transfer happens at a rising edge of ``clk`` at which ``cand_ready`` is high.
Every slot whose ``cand_valid`` bit is high is taken, in any pattern of slots.
``cand_valid`` and ``cand_data`` are sampled only at such edges, so the source may
change them freely at other edges. ``cand_ready`` is a register and does not
depend on ``cand_valid`` in the same cycle. The top keeps one queue credit counter
for each partition, which starts at 32 (``CAND_QUEUE_DEPTH``), falls by the number
of that partition's slots at each transfer and rises by its returned credits.
``cand_ready`` is high in a cycle only if every counter, after every transfer up to
the edge that starts the cycle, is at least eight. It is also low in a core reset,
during the tag initialization that follows, and from the moment the core takes a
BIST command until the BIST ends.

Every accepted candidate that survives the cull rule appears exactly once in a
batch of its instance, and no other ray appears. The block does not merge
candidates, so two candidates with the same ray and instance give two entries.

Batch port
----------

A batch leaves as exactly two beats, beat 0 with ``batch_last`` low and then beat
1 with ``batch_last`` high. No beat of another batch comes between them. A beat
transfers at a rising edge at which ``batch_valid`` and ``batch_ready`` are both
high. Once ``batch_valid`` is high, it and every ``batch_*`` output hold until the
beat transfers. ``batch_ready`` may wait for ``batch_valid``. The order of batches
and the order of rays within a batch are free.

A batch holds 1 to 32 entries in two columns of up to 16. Bits 0 to 7 of
``batch_mask`` are column 0 and bits 8 to 15 column 1. Entry position m of beat j
is entry 8j + m of column 0 when m < 8 and entry 8j + m - 8 of column 1 when
m >= 8. Each column fills from its entry 0 upward, so the mask bit of a position
is high exactly when its column entry is below the column's count. A beat 1 with
no valid entry is still sent. Positions whose mask bit is low carry no defined
value.

The readout latency is R_OUT = 4. When the bank write that fills a batch's 32nd
entry is at edge W, no other batch is offered or being read, the batch port is
idle and ``batch_ready`` is high, ``batch_valid`` of the batch's first beat is
high right after edge W + 4, and that of its second beat right after edge W + 5.
A batch that closes for another reason (age, flush or eviction) at the table
update of edge U leaves like a full batch whose last write is at edge U + 2.
Readouts start at least two cycles apart, and those of one batch group at least
four cycles apart, so a batch that closes together with others leaves later. A
burst of closes spread over the groups leaves at one beat a cycle. The hit
latency is measured as (edge of ``batch_valid`` of the first beat) minus (edge of
the port transfer of the batch's last candidate) minus R_OUT, on a batch that
fills to 32 entries and closes full.

The conditions under which a batch closes, aging among them, are given in the
specification's section on the batch table and banks.

L1 link
-------

Every cycle with ``l1_req_valid`` high is one request for ``l1_req_line``. The
block sends a request only while it holds a request credit. Every cycle with
``l1_fill_valid`` high is one fill of ``l1_fill_line`` with its four records. The
L1 sends a fill only while it holds a fill credit. Each cycle in which
``l1_req_credit`` or ``l1_fill_credit`` is high returns one credit. The credit
counts and the reset rule are given in the specification's section on the L1
unit and link.

The L1 must send exactly one fill for each request, in any order. The block never
has two requests for one line in flight. A line may be requested again after its
fill has arrived. At a core reset the L1 must discard every request it holds,
accepted or not, and never send a fill for it. A fill that matches no miss entry
writes nothing, and its credit is returned.

Partition ports
---------------

Every partition port sits on its south edge, and every port except ``test_mode``
and ``scan_en`` is registered inside the partition. Those two are static test
controls. They go without a register to the memory wrappers' test bypass and to
the clock gates' ``SE``, because a register on them would be a scan flop that the
shift overwrites. The functional budget is the top's share of the flop-to-flop
channel path, so the partition keeps 273 ps of the period after the uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 16 6 10 8 12 48

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``clk``
     - in
     - 1
     - clock
     - 941.2 ps
     - ``clk``, or ``shift_clk<p>`` in shift
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - 0.64 ns
     - the top's synchronized core reset, used synchronously
   * - ``cand_valid``
     - in
     - 8
     - ``clk``
     - 0.64 ns
     - slot i valid and its instance bits 3:2 equal to the partition's index
   * - ``cand_data``
     - in
     - 448
     - ``clk``
     - 0.64 ns
     - the broadcast candidate word
   * - ``cand_credit``
     - out
     - LANES
     - ``clk``
     - 0.64 ns
     - each high bit returns one queue credit
   * - ``surv_valid``
     - out
     - LANES
     - ``clk``
     - 0.64 ns
     - survivor valid for each lane, filled from bit 0
   * - ``surv_ray``
     - out
     - 16 LANES
     - ``clk``
     - 0.64 ns
     - ray ID of lane l at bits 16l+15 to 16l
   * - ``surv_instance``
     - out
     - 24 LANES
     - ``clk``
     - 0.64 ns
     - instance ID of lane l at bits 24l+23 to 24l
   * - ``surv_credit``
     - in
     - LANES
     - ``clk``
     - 0.64 ns
     - each high bit returns one survivor credit
   * - ``miss_valid``
     - out
     - 1
     - ``clk``
     - 0.64 ns
     - one miss request, sent only with a miss credit
   * - ``miss_line``
     - out
     - 20
     - ``clk``
     - 0.64 ns
     - partition line address, instance ID bits 23:4
   * - ``miss_credit``
     - in
     - 1
     - ``clk``
     - 0.64 ns
     - returns one miss credit
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - 0.64 ns
     - one fill, sent by the top only with a fill credit
   * - ``fill_line``
     - in
     - 20
     - ``clk``
     - 0.64 ns
     - partition line address of the fill
   * - ``fill_data``
     - in
     - 64
     - ``clk``
     - 0.64 ns
     - record i at bits 16i+15 to 16i
   * - ``fill_credit``
     - out
     - 1
     - ``clk``
     - 0.64 ns
     - returns one fill credit
   * - ``init_done``
     - out
     - 1
     - ``clk``
     - 0.64 ns
     - tag initialization finished, low in reset, during the initialization and
       from ``bist_start`` until the BIST's initialization ends
   * - ``bist_start``
     - in
     - 1
     - ``clk``
     - 0.64 ns
     - one-cycle pulse, held during the tag initialization and carried out
       after it
   * - ``bist_done``
     - out
     - 1
     - ``clk``
     - 0.64 ns
     - high from the end of a BIST until the next ``bist_start``, low after reset
   * - ``bist_fail``
     - out
     - 4
     - ``clk``
     - 0.64 ns
     - bit 0 data SRAM lane 0, bit 1 data SRAM lane 1, bit 2 tag SRAM lane 0,
       bit 3 tag SRAM lane 1, valid while ``bist_done`` is high
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - none
     - static in a mode
     - as at the top, not registered in the partition
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - 2.0 ns of 4 ns
     - chain inputs, timed to the partition's shift phase
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - 2.0 ns of 4 ns
     - chain outputs, tied low in the RTL until scan insertion

Partition credit ports
----------------------

Each stream between the top and a partition runs on credits, because a ready
signal cannot cross the channel register stages without losing or repeating
transfers. A sender sends only while it holds a credit, and the receiver never
refuses. Both counters of a stream start at their initial count at the end of a
core reset. Only the number of high bits of a credit port counts, not their
position.

.. list-table::
   :header-rows: 1
   :widths: 18 14 18 50

   * - Stream
     - Credits
     - Held by
     - Returned
   * - candidates
     - 32
     - top
     - ``cand_credit``, one for each queue entry freed at issue
   * - survivors
     - 16
     - partition
     - ``surv_credit``, one for each survivor that leaves the top's buffer
   * - miss requests
     - 4
     - partition
     - ``miss_credit``, one for each request that leaves the top's miss buffer
   * - fills
     - 2
     - top
     - ``fill_credit``, one for each fill written, found present or unmatched

The partition writes the valid slots of one ``cand_valid`` word into its queue in
slot order, and they leave in that order. Survivors leave in FIFO order, the older
on the lower lane. The top sends at most one fill a cycle to a partition, and the
partition sends at most one miss request a cycle.

APB registers
-------------

Outside an APB reset, accesses have zero wait states. An access to an address not
listed, including
one with bits 1:0 not zero, completes with ``apb_pslverr`` high, reads 0 and
writes nothing. A write to a read-only register is ignored without error, and bits
outside the listed fields read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 32'h1CF0_0001
   * - 0x004
     - CTRL
     - WO
     - bit 0 FLUSH (write 1 to close every open batch), bit 1 BIST (write 1 to
       start BIST), reads 0
   * - 0x008
     - AGE_LIMIT
     - RW
     - bits 11:0 age limit in ``clk`` cycles, 0 disables aging, reset value 1024
   * - 0x00C
     - STATUS
     - RO
     - bit 0 INIT_DONE, bit 1 BIST_BUSY, bit 2 BIST_DONE, bit 3 BIST_FAIL (any),
       bit 4 CMD_PENDING
   * - 0x010
     - BIST_FAIL
     - RO
     - bits 4p+3 to 4p partition p's ``bist_fail``, bit 16+b bank b

A write to CTRL with bit 0 or bit 1 set issues a command and sets CMD_PENDING.
A write while a command is in the handshake is merged (its bits ORed with any
others waiting) and sent when the handshake is idle, so two flushes written close
together may give one. CMD_PENDING clears when nothing waits and the handshake
has returned to idle. The core takes a command at the ``clk`` edge at which it
raises its acknowledge. A flush closes every open batch at the next batch table
update. A BIST is taken when ``cand_ready`` is forced low, and a BIST command
taken while a BIST runs has no effect.

INIT_DONE is high when every partition reports ``init_done`` and BIST_BUSY is
low, so it reads 0 for the whole of a BIST. BIST_BUSY is high from the BIST
command's being taken until the BIST ends. BIST_DONE is high from
the end of a BIST until the next BIST is taken or a core reset. BIST_FAIL (any) is
the OR of the BIST_FAIL register. The BIST_FAIL register is valid while BIST_DONE
reads 1, and has no defined value otherwise.

A write to AGE_LIMIT takes effect in the core within five ``clk`` cycles of the
``apb_clk`` edge that completes it. After an APB reset the AGE_LIMIT register's
reset value of 1024 is sent to the core once. STATUS follows the core within
three ``apb_clk`` cycles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - two candidates of one instance in a cycle
     - Both are taken and tested independently. Their survivors join one open
       batch of the instance while it has room, in either order. When the first
       fills the batch, the second opens a new one.
   * - two lanes missing one line in a cycle
     - One miss entry and exactly one ``l1_req_valid`` for the line. Both
       candidates replay after the fill.
   * - a miss meeting the fill of its line
     - The candidate goes straight to replay and is ready after the fill's
       write. No second request for the line is sent.
   * - a fill to a set with lookups in flight
     - No lookup issues during the fill's two cycles. A lookup issued before the
       fill sees the set as it was, including a line that the fill evicts, and
       one issued after it sees the new set.
   * - replay against new candidates
     - Ready replays issue ahead of new candidates. The order between a replayed
       and a new candidate of one instance is free.
   * - a survivor for a batch that is closing
     - A survivor placed at the update at which its batch closes by age, flush
       or eviction joins that batch. A batch that closed in the previous cycle
       is never joined, and the survivor opens a new batch. No ray is lost or
       repeated.
   * - slot reuse against readout
     - A slot is reused only after its four rows have been read, so the entries
       of the new batch never appear in the old batch's beats or the reverse.
   * - an APB access during BIST
     - Reads return the current values (BIST_BUSY 1, INIT_DONE 0). A write to
       AGE_LIMIT takes effect as usual. A flush is carried out at once and
       closes the open batches, which the BIST flushes anyway. A BIST command
       has no effect.
   * - a second command
     - A CTRL write during a handshake waits and is merged with any other
       waiting write. Commands reach the core one handshake at a time, and a
       flush and a BIST in one handshake are both carried out.
   * - two misses of different partitions
     - Requests leave round-robin among the partitions. The order of requests
       and of fills is free.

Resets and the ports
--------------------

Edges are counted from the first ``clk`` edge at which ``rst_n`` is low, or the
first ``apb_clk`` edge at which ``apb_rst_n`` is low. A reset loses every
transfer in flight on the ports of its own domain, except an APB transfer, which
waits. The ports of the other domain carry on.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - At a reset
   * - candidate
     - At a core reset, ``cand_ready`` is low from edge 3 at the latest.
       Candidates taken at earlier edges are lost with everything else. After
       the reset ``cand_ready`` stays low through the tag initialization and
       rises no later than 150 ``clk`` cycles after ``rst_n`` rises.
   * - batch
     - At a core reset, ``batch_valid`` is low from edge 3 at the latest. A beat
       not yet taken is lost, and a batch whose first beat has been taken is cut
       and never gets its second beat. The receiver must reset with ``rst_n`` or
       discard such a first beat.
   * - L1 link
     - At a core reset, ``l1_req_valid`` and ``l1_fill_credit`` are low from
       edge 3 at the latest. From then until every partition first reports
       ``init_done``, no request is sent and ``l1_fill_valid`` and
       ``l1_req_credit`` are ignored. Requests and fills in flight are lost at
       both ends, and the L1 must reset its end with the same ``rst_n``. Every
       fill or credit that the L1 had sent before the reset must arrive in that
       window.
   * - APB
     - At an APB reset, ``apb_pready`` is low from edge 2 at the latest until
       the second ``apb_clk`` edge after ``apb_rst_n`` rises, so a transfer
       waits and completes after the reset. An access in the first cycle after
       that completes normally, and STATUS is then exact. A core reset does
       not stop APB transfers. During it STATUS reads INIT_DONE 0, and a
       command written then is carried out after it.
   * - partition
     - The top sends nothing to a partition in reset and takes nothing from it.
       Every stream's credits return to their initial counts.

From the end of the minimum reset length, ``cand_ready``, ``batch_valid``,
``batch_last``, ``l1_req_valid`` and ``l1_fill_credit`` are known and low, and
``apb_pready`` and ``apb_pslverr`` are known. Data outputs may be unknown while
their valid signal is low.

Test pins
---------

``test_mode`` is high in shift and capture and low in functional mode, and it does
not change within a mode. In test mode both reset ports drive their domains
directly. ``scan_en`` may change only while ``clk``, ``scan_clk`` and ``apb_clk``
are all low, so no clock multiplexer makes an edge when it switches. The first
shift pulse after ``scan_en`` rises is always on ``shift_clk0``, and each chain
shifts on its own phase, one bit every 4 ns. BIST runs only in functional mode.
