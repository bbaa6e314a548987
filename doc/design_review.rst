Ibar-ICF design review
======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below is a failing case that was worked
through the plan. R1 to R10 come from the first review and C1 to C6 from a second
one. B1 was found by running the testbench. The design in the specification fixes
all of them except R10, which is open. A run named "bench run X" is the top-level
testbench run X, and the Murphi models are those of the specification's section on
model checking. The status gives the result of the named runs on the
present RTL. The testbench's mutant and coverage runs are not repeated here (see
the run table).

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 29 20 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With ``batch_ready`` low, all 64 slots hold closed batches after about
       256 cycles, and the next survivor is dropped, because nothing stops the
       partitions.
     - high
     - Survivor FIFO in each partition sending on credits, issue stopped while
       the FIFO could not take every lookup in flight, and a survivor with no
       slot waits, which reaches ``cand_ready`` through the credits.
     - bench run batch_stall, bench run random
     - bench runs pass
   * - R2
     - A fill built from the tag row that its miss saw overwrites a later fill
       to the same set, so a line's tag points at another line's records.
     - high
     - Fill in two cycles, reading the row and then writing the merged row with
       the data. A fill of a line already present writes nothing.
     - bench run fill_order, Murphi pipeline model
     - bench run passes, model reports no error
   * - R3
     - Bank choice by rotation ignores the instance, so an instance that always
       arrives on one lane fills one column and its batch closes at 4 entries.
     - high
     - Replaced by group-owned banks (C3). A batch's two columns hold 16 entries
       each and fill to 32.
     - bench run workload, bench run columns
     - bench runs pass
   * - R4
     - A single 12 um spine had to carry 896 partition wires against 578 usable
       tracks.
     - high
     - Band floorplan with every partition pin edge facing south and the upper
       partitions reached on M7 over the lower ones.
     - flow/check_floorplan, top global route
     - floorplan check clean in flow run top-place-1, top not yet routed
   * - R5
     - Shift phases made from a counter's outputs and their inverses leave two
       phases high when ``scan_clk`` stops, so switching ``scan_en`` makes an
       edge in 16 chains.
     - high
     - Counter held at zero while ``scan_en`` is low, and each phase a gated
       pulse of ``scan_clk``, low whenever ``scan_clk`` is low.
     - scan shift simulation, tb/four_state
     - scan shift simulation not yet written, tb/four_state runs with
       ``scan_en`` low only
   * - R6
     - Tag SRAMs power up random, so a candidate soon after reset reads unknown
       tags and the two lane copies disagree.
     - high
     - Tag initialization of all 128 rows after every core reset, with
       ``cand_ready`` low until every partition is done.
     - tb/four_state, bench run reset_core
     - four-state run and bench run pass
   * - R7
     - A core reset drops fills in flight and their credits never return, so
       after a few resets the link stops.
     - medium
     - Core reset restores both credit counts, the L1 resets its end with the
       same reset, and link inputs are ignored until the initialization ends.
     - bench run l1_credit, bench run reset_core, Murphi link model
     - bench runs pass, model reports no error
   * - R8
     - Two lanes missing one cold line in one cycle allocate two entries, and the
       line is fetched twice and evicts a live line.
     - medium
     - Each miss is compared with the other lane's miss and with allocations
       still in the pipeline.
     - bench run miss, Murphi pipeline model
     - bench run passes, model reports no error
   * - R9
     - With three lanes, twelve survivors a cycle meet eight banks and two land
       on one bank.
     - medium
     - A group takes at most two survivors a cycle, one to each of its banks,
       whatever ``LANES`` is, and the rest wait.
     - the top-level bench on a copy of the RTL built with ``LANES`` = 3
       (``make lanes3``), runs random and workload
     - both runs pass; the workload gives 8,000 candidates per 1,000 cycles
   * - R10
     - The top's cell and area budgets were a third of what its flops need.
     - medium
     - Budgets recounted from flop counts at real cell areas, and the band's
       height set from what it holds.
     - first synthesis cell count
     - open, the top maps to 47,610 cells by unit and to 64,455 in the
       flow's synthesis against its planned 36,000 (see the specification's
       cell budget and run top-place-2)
   * - C1
     - A survivor compared one cycle ahead can join a batch that closed in that
       same cycle, so its ray is written into a batch already leaving.
     - high
     - The stored match is masked by the slot's current open state and
       corrected by the previous cycle's allocations, so the survivor opens a
       new batch. A closed slot is read only after its last bank write.
     - bench run columns (small age limit)
     - bench run passes
   * - C2
     - With all eight miss entries busy, a ninth missing line has no entry and
       its candidate waits for ever.
     - high
     - The candidate is parked as "no entry" and becomes ready whenever a miss
       entry is free.
     - bench run miss, Murphi pipeline model
     - bench run passes, model reports no error
   * - C3
     - Bank columns shared by all groups cannot take eight survivors a cycle
       when their batches have room in one bank, and eight dependent bank
       choices fall in the one-cycle loop.
     - high
     - Each group owns two banks and takes at most two survivors a cycle, one
       to each bank, so the loop chooses between two survivors only.
     - bench run workload (figure), bench run columns
     - bench runs pass
   * - C4
     - BIST leaves valid rows with tag 0x1FFF in the cache and runs while
       candidates still flow.
     - high
     - ``cand_ready`` low from the BIST command, partitions drain, test and
       rerun the tag initialization, and the top flushes and drains before its
       banks are tested.
     - bench run apb_bist
     - bench run passes
   * - C5
     - Valid and ready across the register stages of the miss and fill streams
       lose or repeat transfers.
     - high
     - Credits on both streams (``miss_credit``, ``fill_credit``) with buffers
       sized for the round trip.
     - bench run miss, bench run l1_credit, Murphi link model
     - bench runs pass, model reports no error
   * - C6
     - Leaving shift while ``apb_clk`` is high gives the APB registers an extra
       edge through their clock multiplexer.
     - medium
     - The tester rule covers ``apb_clk`` as well as ``clk`` and ``scan_clk``.
     - scan shift simulation, the interface's tester rule
     - not yet written
   * - B1
     - With ``AGE_LIMIT`` at its earlier reset value of 256, the workload's
       batches closed by age at 28 to 30 entries, and the rate fell to 7,833
       candidates per 1,000 cycles.
     - medium
     - Reset value 1024, well above the 293 cycles in which a batch of the
       sustained workload fills.
     - bench run workload
     - fixed, 8,000 candidates per 1,000 cycles together with W2

Review of the changes
---------------------

The changes to the plan (group-owned banks, credit ports for misses and fills, and
the partition's drain for BIST) were reviewed the same way. C1, C2, C3, C4, C5,
R1, R3, R7, R8 and R9 were worked again through the changed design and hold.

The nine-batch case of C3 has nine open batches whose remaining room lies in one
bank. In the plan, eight survivors a cycle of such batches all need that bank, so
one is written and seven wait, every cycle. In the changed design the nine
batches fall into groups by instance bits 3:2, and each group chooses only
between its own two banks. A batch has room in one bank only when its other
column holds 16 entries, which balanced filling reaches only at its last entries.
With all nine batches in group 0 at 31 entries and column 0 full, both survivors
of a cycle need bank 1, one waits, and the group writes one survivor a cycle
instead of two until the nine batches have closed.

.. list-table:: Open weaknesses
   :header-rows: 1
   :widths: 5 45 50

   * - ID
     - Weakness
     - Effect on throughput
   * - W1
     - When both survivors of a group need the same single bank, one waits a
       cycle.
     - The group takes one survivor instead of two in that cycle. At full
       survival a group has no spare intake, so the cycle is not made up and
       ``cand_ready`` soon falls. Bench run workload measures it together
       with W2.
   * - W2
     - With 16 instances in a group and 16 slots, every batch that closes full
       leaves its instance without a slot until the readout frees one. In bench
       run workload the readout took 5 cycles from its start to the free and the
       group 2 more to hand the slot out, so a slot came back 9 cycles after
       its batch filled at best. The workload's batches open together and close
       in bursts, and the readout's queue then added up to 20 cycles. A survivor
       with no slot held one of the group's two places, so the group took one
       survivor a cycle or none.
     - Reduced, still open for paired streams. A full batch is offered from the
       table update of its last entry, its slot is freed on the read of its
       first row and handed out on the same edge (3 cycles at best), groups with
       a survivor short of a slot are read out first, and survivors with no slot
       wait in a four-entry park queue so that the survivors behind them go on
       (see the specification's batch table). With all 16 instances of every
       group surviving at seven in eight, bench run workload reads 8,000
       candidates per 1,000 cycles in its worst window on seeds 1 to 50, and
       bench test rate_stream_a reads 8,000 on seeds 1 to 51. Bench test
       rate_stream_b, in which the two instances of a pair fill their batches
       together, reads 7,880 to 8,000 (8,000 on 4 of 51 seeds), because the
       second of the two readouts of a group waits four cycles for the group's
       banks and the survivors parked meanwhile each take a second place of the
       group's intake (run workload-sweep-4).

Review of the readout, broadcast copy and floorplan changes
-----------------------------------------------------------

Three later changes were reviewed from the requirements and the changed sections
of the specification and the interface. The readout starts a batch every other
cycle and sends its two beats on consecutive cycles, which raises R_OUT from 4
to 5. The candidate word is registered in two equal copies, one in the band for
``u_partition2`` and ``u_partition3`` and one in ch12 for ``u_partition1`` and
``u_partition0``. The top's floorplan sets the band's height, fences the channel
registers in ch01 and ch12, closes the channels to logic in global placement and
gives a region budget and crossing wire budgets. A fault fails its case as the plan
is written, a risk fails it depending on a choice that the plan leaves open, and a
note is a figure or statement to correct. None of the tests and runs below has been
run for these findings.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 29 20 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - A batch of group 0 in slot s fills at edge W while a survivor of another
       group 0 instance waits for a slot. The fourth-row read at W+5 frees slot s
       and hands it to that instance, but beat 1 is pushed at W+6, or later while
       ``batch_ready`` is low. The readout derives ``batch_mask`` from c0 and c1
       and names no copy of them, so beat 1 taken from the slot carries the new
       batch's counts instead of 0xFFFF.
     - fault
     - Each readout in flight carries its group, slot, c0 and c1 from its start.
       Up to three are in flight (started at S, S+2 and S+4, all live at S+5).
       The skid entry holds the whole beat with its mask and ``batch_last``.
     - bench run readout_reuse: a full batch of group 0 with a parked survivor
       of the same group, ``batch_ready`` low for 0 to 8 cycles from beat 0,
       beat 1's mask and data checked against the word order
     - bench test readout_reuse passes. It found the batch group counting a parked survivor as short of a slot on the edge it was put back, which closed an open batch early, fixed in the RTL (specification, section RTL freeze)
   * - D2
     - The readout text stops the read pipeline while the skid entry is full but
       does not say that the start rules stop with it. If the two-cycle and
       four-cycle spacings count clock cycles, ``batch_ready`` low for six cycles
       with closed batches in three groups lets two readouts start during the
       stall. Both wait at their first read, and when the pipeline moves again
       they read row 0 on one edge into the one row 0 register.
     - risk
     - No readout starts while the skid entry is full, and the start spacing
       counts only the cycles in which the pipeline moves.
     - bench run readout_stall: closed batches in all four groups,
       ``batch_ready`` low for 1 to 8 cycles from every cycle of a readout,
       every beat checked against the word order and each batch's two beats
       adjacent
     - bench test readout_stall, passes
   * - D3
     - The skid-full register stops the fourth-row read, and the slot is freed
       and handed out on the edge of that read. The stall therefore enters the
       slot update of every group, the one-cycle loop that the requirements name
       as critical, from a register in the middle of the band about 100 um from
       the outer groups.
     - risk
     - Free the slot one edge after its fourth-row read from a registered flag,
       at one cycle's cost in slot reuse (W2), or budget the path from the
       skid-full register within the loop.
     - top flow run through placement and sign-off setup at SS: worst path from
       the skid-full register to the slot state of groups 0 and 3, and bench run
       workload if the free moves
     - open, not yet run
   * - D4
     - Batches of groups 0 and 1 fill at the same edge W with the port idle and
       ``batch_ready`` high. One readout starts at W+1 and its beat 0 is valid
       after W+5. The other cannot start before W+3, so its beat 0 is valid after
       W+7, although the interface promises W+5 under the conditions it states. A
       readout started at W, or one of the same group started at W-1 or W-2,
       delays the batch in the same way.
     - fault
     - The interface gives R_OUT for a batch that fills while no other batch is
       offered or being read, and gives the start rules (two cycles apart, four
       for one group) so that the testbench can predict later beats. The hit
       latency is measured on such batches only.
     - bench run rout: one batch filled in an idle block (beats after W+5 and
       W+6), then batches of two groups filled at one edge (the second's beat 0
       after W+7)
     - bench test rout, passes
   * - D5
     - R_OUT rises from 4 to 5 at the batch port. The hit latency is the first
       beat's edge minus the last candidate's transfer minus R_OUT, so a
       testbench or a chip model that still uses 4 reads every hit one cycle long
       and fails the 13-cycle limit one cycle early. In a burst of closes the port
       now carries a batch every two cycles, one beat every cycle, which the
       integrator's model of the consumer must expect.
     - note
     - The integration notes give R_OUT = 5 and the burst rate, and the testbench
       takes R_OUT from the interface's one definition.
     - bench run latency: hit latency of a full batch with R_OUT = 5 at most 13
       cycles, and a burst of closes in four groups with beats on consecutive
       cycles
     - the integration notes give R_OUT = 5 and the burst rate (section Batch port); bench test rout passes with R_OUT = 5 and hit latency 10
   * - D6
     - The readout takes 470 ps as the input delay of ``batch_ready``, but the
       requirements give 470 ps as the output delay of the batches and no input
       delay for ``batch_ready``. With 470 ps, ``batch_ready`` has about 440 ps
       after uncertainty to reach the enables of the output register and the skid
       entry, about 550 flops. The pin table puts the ``batch_*`` pins under the
       banks, and the regions put them under the readout in the middle of the
       band.
     - note
     - Give the input delay of ``batch_ready`` once as the specification's own
       figure with its reason, and place the ``batch_*`` pins under the readout.
     - sign-off port budgets and setup at SS on ``batch_ready`` and the
       ``batch_*`` outputs, and the floorplan check of the ``batch_*`` pin
       positions
     - open, not yet run
   * - D7
     - Beat 1 takes row 3 from the bank output, which must hold through a stall of
       any length while the freed slot's rows are written through the bank's
       write port. The plan rests this on a bank's output changing only on a
       read. The 64x64 register file model that comes with the ASAP7 platform is
       single-ported, loads its output on writes as well and sets it unknown in
       every cycle without an enable, so the assumption holds only for a bank
       macro and model chosen for it.
     - risk
     - State the read port's hold behaviour as a requirement on the bank wrapper
       and the macro's model, and check it on the netlist.
     - bench run readout_reuse on the RTL and on the netlist with the bank
       macro's model, ``batch_ready`` low for 20 cycles after a fourth-row read
       while the slot's new batch fills past entry 12 of each column
     - open, not yet run
   * - D8
     - A group with a parked survivor ranks first, but it may not start again
       within four cycles of its last start. If rank is decided before that rule,
       the readout stands for two cycles while other groups hold closed batches.
       A burst of closes in one group also drains at one batch every four cycles,
       half the port's rate, so the claim of draining a burst at full rate holds
       only for a burst spread over two or more groups.
     - note
     - Rank only the groups that may start, and state the rate for a burst in
       one group.
     - bench run readout_rank: group 0 with a parked survivor and three closed
       batches, group 1 with one, starts at S, S+2 (group 1) and S+4
     - bench test readout_rank, passes
   * - D9
     - The two broadcast copies are kept apart only by being module instances of
       their own. A synthesis that flattens the design, as OpenROAD-flow-scripts
       does unless a module is kept, merges cells of one type with identical
       inputs (the Yosys opt_merge step), flip-flops included, so each bit's two
       copies become one flop. Equivalence checking still passes, and placement
       puts the one flop between the band and ch12, which brings back the long
       wire that the copy was meant to remove.
     - fault
     - Keep the copy module's hierarchy in synthesis or mark its registers to be
       kept, and count them after synthesis.
     - check after the top's synthesis, in CI: 448 flops in each copy instance,
       and different drivers for broadcast pin k of ``u_partition1`` and of
       ``u_partition2``
     - synthesis of run top-place-8 keeps 448 flops in each copy instance, and ch12 holds the upper copy
   * - D10
     - The fences find their members as the registers at the pins of each
       partition. Every flop of the upper copy drives pins of both
       ``u_partition1`` and ``u_partition0``, so the query for ch01 finds it as
       well. It then belongs to two fences or lands in ch01, where its wire to
       ``u_partition1`` and the wire from the input stage each grow by a
       partition's height.
     - risk
     - Select the copies by their module instances, leave them out of the pin
       queries, and give each fence's member count.
     - floorplan check in CI: ch12 holds the 448 flops of the upper copy and the
       channel registers of ``u_partition1``, ch01 only those of
       ``u_partition0``, and no instance is in two fences
     - the fence query gave ch01 197 registers and ch12 644, the upper copy among them (top-place-8). The query puts a register at the pins of both upper partitions in ch12
   * - D11
     - The fences are made after global placement, which places the channel
       registers by their connections with the rest of each channel closed. A
       register of ``u_partition0`` connects to pins in ch01 and to logic in the
       band 260 um below, and the open fence rows of ch12 lie on that path, so it
       can stay in ch12 or in the band. Detailed placement searches about 27 um
       each way by default (500 sites and 100 rows), and placement repair has
       already buffered the crossing nets for the wrong positions. The open fence
       rows also take other units' cells in global placement.
     - risk
     - Place the channel registers in their fences by script before global
       placement and fix them, or legalize them with a displacement limit that
       covers the move and repeat placement repair after it.
     - top flow run through detailed placement: largest displacement of a fence
       member, check_placement, fence membership in the floorplan check, and
       setup of the crossing paths after the move
     - measured at placement and global route of run top-route-17 (scripts/review_figures.py): largest displacement of a fence member from global placement 2.9 um (ch01) and 2.8 um (ch12), no cell of another group inside either fence, placement check clean; the crossing paths' setup after the move is not yet measured on a routed layout, so the item stays open. Routed in run top-route-18 (detailed route closed to one violation, at u_partition3's west edge); the channel registers' crossing paths are not among the failing setup classes of the pre-ECO sign-off reading there (the worst are the candidate port, the survivor return buffers and the batch units' compare registers), which is not yet a per-path measurement
   * - D12
     - The outline calls the 2.97 um strip above the band a halo, and the
       crossing budgets place repeaters in it. If it is a placement halo, as a
       macro halo is in OpenROAD, no repeater can stand there. If the
       partitions keep the same 11 rows on their channel sides, ch12 has 22 open
       rows, the fence takes 20, and the two rows left (63 um2) must hold the
       drivers of the 448 wires to ``u_partition0``, the repeaters of the 228
       wires from ch01 and the clock buffers, because a fence admits only its
       members. At the size of a BUFx4 (0.102 um2) the drivers and repeaters
       alone need 69 um2, before any hold buffer on the short paths from the
       upper copy to ``u_partition1``.
     - risk
     - State what the halo keeps out. Size each fence from its members (12 rows
       keeps ch12's 224 um2 near 60%) and leave the other rows of the channel to
       repeaters and clock and hold buffers.
     - top placement and CTS runs: density of ch12 and ch01 outside the fences
       after hold repair, and detailed placement without failures
     - measured in run top-route-17 after the tree and hold repair at global route: ch12 13.3% and ch01 4.8% outside their fences, fences at 43.3% and 16.9%; detailed placement passed (the one failure, a repeater in the notch, was fixed in the flow). Routed in run top-route-18: no router violation in ch01 or ch12 after the last pass; open until the layout is signed off
   * - D13
     - The partition's core of 115.56 um is 53.5 steps of the 2.16 um grid that
       the text says it follows (the die of 116.64 um is 54). In the top, a + c
       is 128.52 um, or 2677.5 M5 pitches, so ``u_partition3`` and the west
       column cannot both have their south-edge pins on the top's M5 tracks. With
       the platform's M5 tracks at 12 nm plus steps of 48 nm from the die origin,
       M5 pins of the west column at 0.54 um are 12 nm off track and those of
       ``u_partition3`` 36 nm.
     - risk
     - Put every partition's origin on a multiple of its pin layer's pitch
       (0.576 um serves M3, M5 and M7), for example with an east channel and
       strip of 11.52 um, and correct the partition's grid statement.
     - floorplan check of each partition's origin against the M3, M5 and M7
       pitches, and the top's detailed route without pin access errors or DRC at
       the partitions' pins
     - no change needed: the top places each partition on the 0.048 um M5 pitch from the die origin (0.576 um and 129.024 um), so every pin is on a track
   * - D14
     - The east channel is said to carry only the APB, scan and test wires (about
       166, 29% of its usable tracks), yet the crossing budgets run the miss and
       fill wires of ch01 down it to the L1 unit, which adds the link wires of
       ``u_partition0`` to its vertical tracks. The stated 230 um down the east
       channel fits neither channel. Ch12 lies level with the region under the
       notch, and ch01 is about 100 um above it.
     - note
     - Count the link wires of ``u_partition0`` in the east channel's budget and
       correct the lengths (up to 120 um along ch12, about 100 um down from
       ch01).
     - top global route: vertical track use on M3, M5 and M7 within the east
       channel, and the routed lengths of the link nets
     - measured at global route of run top-route-17 from the routing guides: worst cut M3 60%, M5 63%, M7 68% of the east channel's tracks less the straps; the routed lengths of the link nets are not measured, so the item stays open. Routed in run top-route-18: the one violation that detailed route left is an M6 short against u_partition3's west edge, on the east channel's east side (x = 128.7 um, y = 125.4 um); after the routed ECO's ten passes four markers stand at the east channel's edges against the partitions' obstructions (M2 shorts at u_partition2's east edge, M4 and M6 spacing at u_partition3's west edge), the class of the partitions' routing keep-out ring
   * - D15
     - The die row compares 258.12 by 444.96 um (114,853 um2) with the limit,
       which is the bounding rectangle with the notch. The L itself is 86,140 um2,
       since the notch takes 129.06 by 222.48 um. The band's height is given three
       reasons (what it holds, the largest band the area allows, and its 55%
       density), and a lower band reaches 60% only about 20 rows down, not at the
       next row pair (55.0%). With the outline 80 um2 under its limit the band
       cannot grow, and 55% at synthesis with the 20% growth gives 65.4%, which
       leaves about 7% more cells before 70%.
     - note
     - Say which area the limit measures, derive t once, and state the band's
       margin.
     - floorplan check of the die area against the limit, and the band's density
       after CTS and hold repair in the top's run (below 70%)
     - die 114,853 um2 (the L 86,140 um2) in the floorplan check; the band's density after the tree and hold repair 62.9% (run top-route-17), below 70%; open until the band's margin is restated in the specification
   * - D16
     - Over ``u_partition2`` the top needs 904 M7 wires, 50% of the tracks before
       the power straps. The straps' share is not given, and the vias from M8 to
       the grid of a partition, which routes only up to M6, pass through M7 over
       every partition. The count also leaves out the top's own nets to the
       registers in ch12 and ch01 (clock, reset, scan enable and scan chain
       links), so the M7 margin over ``u_partition2`` is not known.
     - risk
     - Count the M7 tracks that the straps, their via stacks and the top's own
       nets take over a partition, and give the fill against what is left.
     - top global route with the power grid in place: M7 use and overflow within
       the bounds of ``u_partition2``
     - measured at global route of run top-route-17 from the routing guides with the power straps taken off: M7 over u_partition2 518 nets on 1,635 tracks (32%) at the worst cut, no overflow. Routed in run top-route-18: no router violation over u_partition2 after the last pass; the routed M7 use there is not measured, so the item stays open

Review of the survivor return register
--------------------------------------

The survivor return register adds a stage between each partition's survivor
channel register and its group's survivor buffer (specification, Latency and
Floorplan). It was reviewed from the requirements and the changed sections of
the specification only. The text under review gave the credit loop as eight
cycles and 16 credits in flight, one edge more than the RTL has. E1 and E3 were
found on that text, and the loop is now given edge by edge.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 29 20 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - With 16 credits in flight against a 16-entry buffer, a cycle in which a
       group takes fewer than two survivors delays a credit, and at full
       survival the lost output is never made up.
     - fault
     - Count the loop from the RTL. A credit is out for seven edges (survivor
       output register at edge 6, usable again at edge 13), so 14 are in flight
       at two a cycle and two entries are spare. The earlier text's 14 for
       the loop without this stage counted one edge too many.
     - bench run workload over seeds 1 to 100 (run workload-sweep-2)
     - holds. Every seed reads 8,000 candidates per 1,000 cycles with
       ``cand_ready`` never low in the window
   * - E2
     - A parked survivor that kept its credit would leave the partition 15
       credits for the loop.
     - risk
     - The credit returns when the survivor leaves the buffer, for the park
       register too. The credit loop table says so.
     - bench run workload (parks occur in it)
     - holds, by the RTL's credit rule (one credit for each survivor taken)
   * - E3
     - The round trip was not broken down, and the credit wires back to ch01
       and ch12 had no crossing budget.
     - risk
     - Survivor credit loop table, and the crossing rows now include the
       credit registers.
     - top flow run: slack of the credit paths from the survivor returns to
       the channel registers
     - open, not yet run
   * - E4
     - A survivor in the channel register while the buffer and return register
       are empty could let the BIST sequencer see the top idle.
     - risk
     - The top's idle includes the channel register's valid, and the return
       register's valid is the survivor buffer's input, which its own idle
       counts.
     - bench tests survivor_flush (a flush at each of 24 offsets into the
       tail of a stream, up to 18 survivors in flight) and survivor_bist (a
       BIST requested on a stream of hits, and again after a 400-cycle stall of
       the batch port)
     - both pass. Removing either idle term also passes every bench run,
       because a partition reports its BIST done about 2,700 cycles after its
       last survivor leaves, so the two terms cannot be seen at the ports and a
       mutant there would survive
   * - E5
     - An unreset valid in the new stage would return a credit that the
       partition never spent.
     - risk
     - The return register's valid is reset with the core reset, and its data
       is not.
     - four-state simulation, bench reset tests
     - bench reset tests pass (a mutant inverting the stage's idle term was
       caught by reset_apb), and the four-state simulation passes on 71d5768
   * - E6
     - Mapping a survivor buffer onto its batch group's box could overfill the
       box and leave behind the buffers on its nets.
     - risk
     - Placement with and without the mapping, compared at placement.
     - top flow run at placement: density, displacement and slack of both
     - open, not yet run
   * - E7
     - The survivor wires of ``u_partition0`` and ``u_partition1`` may crowd M7
       over the east 20 um of ``u_partition2`` and the east end of ch12.
     - risk
     - Read the overflow there at global route before anything else.
     - top global route: overflow over the east edges of the partitions
     - global route of run top-route-17 ends with no overflow; M7 over u_partition2's east 20 um 24 nets on 278 tracks (9%) from the routing guides; open until routed
   * - E8
     - The region budget's band row predates the change.
     - note
     - Restate it from a synthesis with the change.
     - top synthesis
     - open
   * - E9
     - The latency and workload figures were not measured on the change.
     - note
     - Bench run latency and workload on the change, and the bench test
       survivor_rate (two surviving hits a partition every cycle for 2,000
       cycles).
     - bench runs latency and workload, test survivor_rate
     - latency 11 cycles, 8,000 candidates per 1,000 cycles; survivor_rate
       passes with ``cand_ready`` high throughout, and fails with 13 credits
       or two more credit registers in a scratch copy of the RTL
   * - E10
     - The latency section still said that a channel stage may be added in ch12
       for the broadcast, which the upper broadcast copy already is.
     - note
     - Corrected in the specification.
     - none needed
     - fixed
   * - E11
     - The survivor crossings stopped at the band's edge.
     - note
     - The rows include the run along the band.
     - routed slack of the survivor channel registers to the return registers
     - open, not yet run
   * - E12
     - About 330 new flops join the top's chains.
     - note
     - The flow stitches the chains by placement, and the targets report holds
       them within 2%.
     - targets report and scan shift simulation on the new layout
     - open, not yet run

Review of the registered survivor heads
---------------------------------------

The survivor buffer's two stored heads became a register chosen by the take
count (commit ccaee06, specification, Survivor return). The change was reviewed
from the requirements and the changed subsection only. The review ran the old
and new module side by side in a four-state simulation for ``LANES`` of 1, 2
and 3 (200,000 cycles on each of six seeds, resets in mid-traffic, every legal
combination of count, arrivals and take count) with no mismatch, and a bounded
formal comparison of reduced copies (no counterexample through 20 cycles for
``LANES`` = 2 and 15 cycles for ``LANES`` = 3, the latter stopped at its time
limit). Both fail within a few cycles when the forwarding is taken out.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 29 20 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - H1
     - A stored head used while it does not hold the survivor at its position.
     - note
     - None needed. The position chosen is at most 3 from the head, so it is a
       stored entry or an arrival of the same cycle, whose write is forwarded
       exactly when the bank's unread count equals the lookup offset.
     - bench (fails 11 of 17 runs with the forwarding taken out, run
       workload-sweep-3); the review's side-by-side simulation
     - holds
   * - H2
     - The four-state simulation never lets a buffer hold a survivor, so it
       never selects the new register.
     - risk
     - Traffic that builds a backlog of two or more in a group, with a check
       that no control output is unknown while it drains.
     - four-state simulation
     - holds. With ``batch_ready`` held low and 24 instances of group 0 sent,
       group 0's buffer reaches 16 and drains with no control output unknown;
       the test fails when it asks for 17
   * - H3
     - Each survivor buffer grows by about half (1,997 to 3,145 cells in a
       generic synthesis of the module), in a band that is already full.
     - risk
     - Compare the unit's cells, the region's density, the overflow around
       each buffer and the chain balance at the next top synthesis and
       placement.
     - top synthesis and placement
     - measured on the legal placement of run top-route-14: each survivor
       buffer has 3,958 to 4,235 cells (2,408 to 2,526 before, +62%) and 573
       to 613 um2 (+47%); the top has 76,163 instances at its floorplan
       (69,620 before). Global route ends with no overflow; of the gcells
       that overflowed on the way, one of 1,023 at pass 5 lay in the band,
       on the lower broadcast copy's nets, and none of 416 at pass 10. The 8
       scan chains hold 1,588 or 1,589 flops each. The band's local density
       was not measured
   * - H4
     - The late take count now also drives the selects of 76 register bits in
       each group.
     - risk
     - Report the worst paths into ``stored_q``, ``count_q`` and
       ``entry_match_q`` for every group at the next global route.
     - top global route
     - measured after the tree of run top-route-15, placement parasitics, SS:
       worst setup into ``stored_q`` -54.5, -38.3, -41.9 and -16.3 ps for
       groups 0 to 3, into ``entry_match_q`` -3.0, -40.3, -29.4 and -5.6 ps,
       into ``count_q`` +325 to +526 ps. Group 0's worst runs from its return
       register in ch01 through 890 ps of data path, 120 ps of it in the wire
       to the band. The shift hold session then made ``stored_q`` of group 3
       -341.3 ps, which the shift mode's hold exceptions now prevent. At
       global route the repair left -39.0 ps at group 1's ``stored_q``
       (178 endpoints, TNS -1.2 ns). Open: the routed figures
   * - H5
     - Latency, throughput or credits changed.
     - note
     - None needed. Hit latency stays 11 edges, the credit loop seven edges
       with 14 of 16 credits in flight.
     - bench runs latency and workload; run workload-sweep-3 (50 seeds at
       8,000)
     - holds
   * - H6
     - The register has no reset.
     - note
     - None needed. It is written every cycle and selected only when the
       count is above its index, which a known arrival must first make true.
     - the review's simulation with resets in mid-traffic
     - holds
   * - H7
     - A take count of 3 would index past the four positions, and two
       simulators would disagree.
     - note
     - A check that no group takes more than its valid heads.
     - an assertion in the RTL or the four-state simulation
     - closed in the four-state simulation (``make four-state``): every cycle
       with the core out of reset it compares each group's take count with its
       valid heads and fails on a count it cannot read. On its traffic the four
       groups took one survivor in 34 cycles and two in 11, with no miss; with
       ``+take_check_reversed`` (the comparison turned round) it fails. The
       sign-off's design check refuses a bench that reaches inside the design,
       so the check is not in the bench
   * - H8
     - The specification gave the 360 ps figure to a different group than the
       freeze table, and called the take count's load a three-way choice
       without saying into what.
     - note
     - Corrected in the specification; two older comments in the module now
       name the survivor return register.
     - none needed
     - fixed
