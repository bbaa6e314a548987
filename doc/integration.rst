Ibar-ICF integration
====================

Ibar-ICF is placed once in each ray-tracing core, between top-level traversal
(candidates in, west edge), transform fetch (batches out, south edge) and the
core's L1 (credit link, on the inner edge of the notch). Its outline is an L whose
northeast quarter is left for the intersection unit next door. The ports and
registers are given in the interface specification and the design in the
specification.

Hand-off views
--------------

The Makefile builds every view for both levels. The partition's views come from
its ECO (the flow variant eco) and its sign-off passes. The top's views come from
its routed database after its second ECO (run top-eco-2), which leaves one
router marker at a partition's edge, passes DRC and LVS, and misses setup, hold
by up to 12.8 ps and the slew limit, so the design is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - View
     - ``icf_partition``
     - ``ibar_icf``
     - Status
   * - GDS
     - yes
     - yes, with the partitions
     - partition built; top built from its ECO database of run top-eco-2
   * - LEF abstract
     - yes
     - yes
     - partition built; top built from its ECO database of run top-eco-2
   * - Liberty timing model
     - yes
     - yes
     - partition built; top built from its ECO database of run top-eco-2
   * - netlist (with scan)
     - yes
     - yes
     - partition built; top built from its ECO database of run top-eco-2
   * - SPEF
     - yes
     - yes
     - partition built; top built from its ECO database of run top-eco-2
   * - SDC, one for each mode
     - yes
     - yes
     - partition built; top built from its ECO database of run top-eco-2
   * - timing reports for each mode
     - yes
     - yes
     - partition built; top built from its ECO database of run top-eco-2
   * - IR maps, workload and shift
     - yes
     - yes
     - pictures in runs/ir-maps-1, drawn from the files of runs top-route-18 and part-rebuild-2
   * - scan chain order
     - yes
     - yes
     - partition built; top built from its ECO database of run top-eco-2

The macro views have a typical corner only, so every timing and power figure that
rests on them is an estimate.

Hand-off files
--------------

``make handoff`` collects the files that chip integration takes from each level's
final database and views into ``build/handoff/<level>``, for ``icf_partition``
and ``ibar_icf``, and lists them in ``build/handoff/MANIFEST.txt``. The partition's
files come from its ECO database (the flow variant eco), the top's from its final
routed database after its ECO (the flow variant eco as well). ``make
part-handoff`` and ``make top-handoff`` build one level.
The top's scan order needs the partition's, and its timing reports read the
partition's final Liberty views. The top's files wait for its final database.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``<level>.gds``
     - layout; the top's holds the partitions' and the macros' layouts
   * - ``<level>.lef``
     - abstract
   * - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - timing model at SS, TT and FF, each written in a session of its own and
       with no driver on any input, so that the arcs start at the pins (the
       partition's slow clock tree path is 236.3 ps)
   * - ``<level>.v``
     - final netlist with scan; the top's has the partitions as instances of
       ``icf_partition``
   * - ``<level>_slow.spef``, ``<level>_typical.spef``, ``<level>_fast.spef``
     - parasitics of the routed level, one file for each corner
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``, ``<level>.capture.sdc``
     - constraints of each mode
   * - ``<level>.scan_chains.txt``
     - scan chain order
   * - ``timing/<level>.<mode>.<corner>.rpt``
     - timing of each mode at the slow and the fast corner

The kit has one set of RC extraction rules, so the SPEF of a level's single
extraction serves every corner, and its three SPEF files are copies of it. Every
SDC sources the sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``, which sets
the port delays against the level's mean clock arrival, so that file must be
available wherever the SDC is read.

The scan order is traced in the final database from each ``scan_in`` port
through the SI pins of the scan flops, and through any buffers, inverters and
lock-up latches, to its ``scan_out`` port. Every scan flop must lie on exactly one
chain with its SE driven by ``scan_en``, or no order is written. A chain's line
gives its ports, its length in flops, its clocks in shift mode, the source of its
clock net past buffers and clock gates, whether its output is inverted, and its
lock-up latches. The flops follow in shift order, one a line, with the position,
a 1 where the data at SI is ``scan_in`` inverted, the cell and the instance name
as the database spells it. At the top a chain through a partition shows that
partition's chain as one line that covers its flops.

Each timing report reads the final database with its SPEF, the kit's Liberty at
the corner, the macros' views and, at the top, the partitions' final views. The
mode's SDC is read with every clock propagated. A report opens with a ``TIMING``
line of setup and hold WNS and TNS and then gives the worst setup and hold paths
of every path group, the worst paths from the inputs and to the outputs, and the
clock latency and skew of each clock and of each group of clock pins. The
partition's reports give:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - func
     - +10.4 ps
     - +21.5 ps
     - +207.1 ps
     - +4.9 ps
   * - shift
     - +1,320.3 ps
     - +21.5 ps
     - +1,449.4 ps
     - +3.2 ps
   * - capture
     - +10.4 ps
     - +21.5 ps
     - +208.5 ps
     - +3.2 ps

The partition's 6,117 scan flops form 8 chains of 764 or 765 flops, all on
``clk``.

The manifest gives every file's level, kind, corner or mode, size and SHA-256, the
commit and hand-off run that made it, and the flow file that it came from. It is
written only when every expected file of both levels is present and not empty,
was recorded by the hand-off run that made it, is no older than its source, and
has its report sections, and when the level folders hold no other file. Otherwise the manifest script names each file that
fails and exits non-zero.

Outline and pins
----------------

The block is an L. Its die is 258.12 x 444.96 um with the northeast quarter
notched out for the neighbouring unit, and the notch covers x from 129.06 to
258.12 um and y from 222.48 to 444.96 um. The L has an area of 86,140 um2, three
quarters of the rectangle's 114,853 um2. The core is inset 0.54 um on every side.
The notch holds no rows and is blocked on every routing and cut layer. The
figures in this section come from the floorplan of run top-route-17, the top
rebuilt from synthesis; top-route-16's floorplan gives the same figures.

The band, the top's main region, runs along the south edge and is 67.23 um high
(y from 0.54 to 67.77 um). The eight batch banks stand in four facing pairs at its
bottom, from y = 4.848 to 32.848 um. A halo of 2.97 um separates the band from the
partitions, which are 116.64 um square and placed in R0 with their pin edges
facing south.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Instance
     - Lower left (um)
     - Upper right (um)
   * - ``u_partition0``
     - (0.576, 327.780)
     - (117.216, 444.420)
   * - ``u_partition1``
     - (0.576, 199.260)
     - (117.216, 315.900)
   * - ``u_partition2``
     - (0.576, 70.740)
     - (117.216, 187.380)
   * - ``u_partition3``
     - (129.024, 70.740)
     - (245.664, 187.380)

The channels ch01 (y from 315.90 to 327.78 um) and ch12 (y from 187.38 to
199.26 um) are 11.88 um high and separate ``u_partition0`` from ``u_partition1``
and ``u_partition1`` from ``u_partition2``. The east channel runs from the top of
the band's halo (y = 70.74 um) to the north edge, at x from 117.216 to 129.024 um
beside ``u_partition3`` and to 129.06 um beside the notch. The region under the notch
lies between ``u_partition3`` and the notch (y from 187.38 to 222.48 um), and a
strip 11.916 um wide separates ``u_partition3`` from the east edge of the core.
The block uses M1 to M7 for its cells and signals and M8 and M9 for its power grid
only, so chip signals cannot be routed over it.

.. image:: integration_outline.png
   :alt: The L outline with the band, the four partitions, the channels, the
         notch and a coloured bar for each pin group on its edge

``flow/dump_outline.tcl`` lists the outline, the macros and the pins of a
floorplan, and ``flow/outline_picture.py`` draws the picture from that list.
``make outline-image`` runs both on the top's floorplan in ``build/``, or on the
database that ``OUTLINE_ODB`` names.

Every port has one pin. The floorplan places the ``l1_*`` pins itself on the
notch's horizontal edge (y = 222.48 um), in the dictionary order of their names
with bit 0 first and about 1.12 um apart, and placement keeps them there. Every
other group is constrained to a region, inside which the pin placer chooses the
positions:

- ``cand_*``, ``clk`` and ``rst_n`` on the west edge at y from 34.44 to
  67.23 um, above the banks and their keep-out
- ``batch_*`` on the south edge at x from 20.00 to 238.12 um
- ``apb_*``, ``scan_*`` and ``test_mode`` on the north edge at x from 117.78 to
  128.46 um, over the east channel

The pin step at the start of placement places these groups again in the same
regions, so their final positions differ from the floorplan's (in runs
top-route-16 and top-route-17, 289 of the 924 pins moved, all on the north and
south edges). The hand-off abstract gives the final positions. The east edge
and the notch's vertical edge have no pins.

.. list-table::
   :header-rows: 1
   :widths: 28 14 20 20 18

   * - Ports (pins)
     - Edge
     - From (um)
     - To (um)
     - Layers (pins)
   * - ``cand_*`` (457)
     - west
     - y = 41.664
     - y = 67.176
     - M4 (257), M6 (200)
   * - ``clk``
     - west
     - y = 45.264
     - y = 45.288
     - M4
   * - ``rst_n``
     - west
     - y = 43.536
     - y = 43.560
     - M4
   * - ``batch_*`` (299)
     - south
     - x = 116.016
     - x = 135.520
     - M5 (198), M7 (101)
   * - ``l1_fill_credit``
     - notch
     - x = 131.616
     - x = 131.640
     - M5
   * - ``l1_fill_data`` (64)
     - notch
     - x = 132.720
     - x = 203.112
     - M5
   * - ``l1_fill_line`` (22)
     - notch
     - x = 204.192
     - x = 227.688
     - M5
   * - ``l1_fill_valid``
     - notch
     - x = 228.768
     - x = 228.792
     - M5
   * - ``l1_req_credit``
     - notch
     - x = 229.872
     - x = 229.896
     - M5
   * - ``l1_req_line`` (22)
     - notch
     - x = 230.976
     - x = 254.472
     - M5
   * - ``l1_req_valid``
     - notch
     - x = 255.552
     - x = 255.576
     - M5
   * - ``apb_*`` other than ``apb_clk`` and ``apb_rst_n`` (81)
     - north
     - x = 117.936
     - x = 128.328
     - M5
   * - ``apb_clk``
     - north
     - x = 119.856
     - x = 119.880
     - M5
   * - ``apb_rst_n``
     - north
     - x = 128.400
     - x = 128.424
     - M5
   * - ``scan_in`` (40)
     - north
     - x = 117.840
     - x = 127.848
     - M5 (26), M7 (14)
   * - ``scan_out`` (40)
     - north
     - x = 122.432
     - x = 128.352
     - M7
   * - ``scan_en``
     - north
     - x = 120.720
     - x = 120.744
     - M5
   * - ``scan_clk``
     - north
     - x = 122.160
     - x = 122.184
     - M5
   * - ``test_mode``
     - north
     - x = 125.376
     - x = 125.408
     - M7

The figures span the pin shapes along the edge. Pins on M4 and M5 are 0.024 um
wide and 0.084 um deep (0.096 um for the ``l1_*`` pins), and pins on M6 and M7
are 0.032 um wide and 0.069 um deep.

Batch port
----------

The readout latency R_OUT is 4: with the port idle, beat 0 of a batch that fills
at the bank write of edge W is valid after edge W + 4 and beat 1 after W + 5. It
was 5 in the previous version of the interface specification, so a testbench or
model of transform fetch that measures hit latency must use 4. A burst of closes
spread over the batch groups leaves at one beat a cycle, and the two beats of a
batch are always adjacent.

Clocks
------

The integrator provides three clocks. ``clk`` runs at 1.0625 GHz (941.2 ps) and
``apb_clk`` at 100 MHz, asynchronous to it. ``scan_clk`` runs at 1.0 GHz in shift
only and is held low otherwise. The block's budgets assume 28 ps of setup and 8 ps
of hold uncertainty at its clock pins. ``clk`` and ``apb_clk`` must run during
their resets, because both resets are applied synchronously inside.

The port budgets count from the mean clock arrival at the block's port
registers, so the chip's clock tree must deliver ``clk`` to the block's pin
early by that insertion delay. As an estimate from the flow with placement
parasitics (run top-route-15, not a sign-off figure), the port registers of
``clk`` sit 992.6 to 1,011.0 ps after the pin at SS, around a mean of
1,002.3 ps, and the partitions' registers meet them. The tree's register
branch starts behind about 270 ps of the tree builder's own delay buffers,
which match it to the clock gates' branch; on the placement of run
top-route-13 the figure was 773 ps, and what of the rise comes from the new
placement and what from the clock gates locked in place for the tree is not
yet separated. The routed figure will replace it.

Resets
------

``rst_n`` and ``apb_rst_n`` are active low and may be asserted asynchronously, in
any order or together. At power-up both must be applied, and ``rst_n`` must stay
low until the fourth ``apb_clk`` edge at which ``apb_rst_n`` is low, so that the
APB side's unknown command request is cleared before the core can sample it.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Reset
     - Minimum length
     - Note
   * - ``rst_n``
     - 8 ``clk`` cycles
     - ``cand_ready`` rises no later than 150 ``clk`` cycles after it rises
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles
     - the core's traffic is not affected, and an APB access waits until the
       second ``apb_clk`` edge after it rises

The L1 must reset its end of the link with the same ``rst_n``. Its reset must
return its fill credit counter to four, empty its request buffer so that it can
take four requests, and discard every request it held, both those still in its
input and those it had accepted and returned a credit for. It must never send a
fill for any of them. It must leave reset within 128 ``clk`` cycles after
``rst_n`` rises, and every fill or credit that it sent before the reset must reach
the block before the block's tag initialization ends, because the block ignores
the link until then. In operation it must send exactly one fill for each request.
The link stays enabled through a BIST, because the partitions' drain waits for
their fills.

Transform fetch must reset with ``rst_n`` or discard a batch's first beat that a
core reset leaves without its second. Candidates in flight at a core reset are
lost, so traversal should reset with ``rst_n`` as well.

Scan and test
-------------

The tester drives ``test_mode`` high in shift and capture and keeps it stable
within a mode. It may change ``scan_en`` only while ``clk``, ``scan_clk`` and
``apb_clk`` are all low. In test mode both reset ports drive their domains
directly. In capture the tester changes ``rst_n`` or ``apb_rst_n`` only while
``clk``, ``scan_clk`` and ``apb_clk`` are stopped, at least two ``clk`` periods
(1.9 ns) before the next clock pulse, and never between a launch and its
capture; the capture constraints time the resets so. The block divides ``scan_clk`` into four 250 MHz phases, a quarter
period apart. The chains of ``u_partition<p>`` (``scan_in`` and ``scan_out`` bits
8p to 8p+7) shift on phase p and the top's chains (bits 32 to 39) on phase 0,
with 1.6 ns of the 4 ns period for the tester at each port. Only shift
times the scan ports against the tester: in functional and capture mode nothing
outside may sample ``scan_out`` later than 100 ps after the clock edge, the
budget that the block gives the scan ports there, since a partition's chain
output crosses the block to the north edge. Capture is launch-on-capture at ``clk``. SRAM outputs are bypassed in test, so no scan flop
captures an unknown.

BIST over APB
-------------

BIST tests all 24 macros with March C- in functional mode:

1. Read STATUS until INIT_DONE is 1 and CMD_PENDING is 0.
2. Write 0x2 to CTRL. ``cand_ready`` falls, the partitions finish their work and
   the open batches are flushed, so transform fetch must keep taking batches and
   the L1 must keep answering misses.
3. Read STATUS until BIST_DONE is 1.
4. Read BIST_FAIL. A set bit names a failing macro.

Traffic resumes by itself when ``cand_ready`` rises. With nothing to drain, a
BIST takes 4,003 to 4,004 ``clk`` cycles (3.8 us) from the ``apb_clk`` edge that
completes the CTRL write to the first ``clk`` edge at which ``cand_ready`` is
high, and a testbench may hold it to 4,004. A command synchronizer that resolves
late adds one cycle in silicon. The partitions' part, with their drain and tag
initialization, is 2,690 cycles, and the banks' march with two backgrounds
1,280.

Power grid
----------

The block's top grid has M8 and M9 straps fed by VDD and VSS bumps, each supply on
a 50 um pitch over the whole outline, the two offset from each other by 25 um.
That is 30 VDD and 37 VSS bumps. The chip's bump plan must place them on this
grid, with pads of at least 16 um that land on the five M9 straps of each bump
line, since the block's IR figures assume that feed (``scripts/bumps.py`` writes
the points). The block's static IR budget is 2.4% of 0.63 V at its measured
power, from its bumps to its cells, so the chip's drop up to the bumps comes on
top. The SRAMs draw an estimated 33.6 mW at full rate and 1.2 mW in shift.
Sign-off's power check on the workload gives 218.7 mW at the typical corner for
the routed top of run top-eco-2. Of that, 168.7 mW is in the four partitions
(28.48 mW each, from the partition's own run) and the eight banks, which it
counts at their Liberty power plus 1.0 mW each, so the figure is an estimate
and high by the banks' Liberty power (5.85 mW each). In shift the top draws
58.5 mW at the typical corner, 34.2 mW of it in the banks and partitions
(``scripts/ir_shift.py`` on the scan shift simulation's activity). The IR maps
of both levels and both workloads are in the run record ir-maps-1.
