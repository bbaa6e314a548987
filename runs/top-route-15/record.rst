ibar_icf tree with the corrected clock balance
==============================================

Placement of run top-route-14 (RTL of ccaee06). Tree with the flow of the
commits that follow d0e1cf3: clock gates and multiplexers locked for the tree
builder, leaf buffers that feed buffers below them delayed on their register
side, and each partition's delay on its clock multiplexer's input from the
``clk`` port. Tree, shift hold session and global route at 5 threads, beside
top-route-14's detailed route.

Tree and clock balance
----------------------

::

  clock tree: 80 clock gates and multiplexers locked against cloning; 0 clones
  clock balance: 12,661 registers from 830.0 to 1,087.6 ps, target 1,007.3 ps
  clock balance: 2 leaf buffers also feed the tree below them
  clock balance: u_partition1..3 delayed at u_clock_mux_part<p>/u_mux/B1,
                 u_partition0 at its clock pin (a buffer stood between its
                 multiplexer and the pin; the script now looks through buffers)
  clock balance: 1,725 delay cells; registers 974.4 to 1,087.6 ps; 17 units late

The units left late are the upper broadcast copy's leaves at ch12's west end
(1,078 to 1,087 ps) and the channel registers' leaves in ch01 (1,053 to
1,065 ps), at the end of the tree's longest runs; the balance cannot make a unit
earlier. The 12 leaves under the notch, 125 ps late on top-route-14, are now
on target.

.. list-table:: Clock groups after the tree, SS, placement parasitics
   :header-rows: 1

   * - Group
     - Pins
     - Spread
   * - partition clock pins (+230 ps inside)
     - 4
     - 762.4 to 782.2 ps (19.8)
   * - banks
     - 16
     - 993.2 to 1,004.6 ps (11.4)
   * - port registers
     - 856
     - 992.6 to 1,011.0 ps (18.3)
   * - gated registers
     - 3,209
     - 974.4 to 1,075.9 ps (101.5)
   * - ungated registers
     - 8,596
     - 992.1 to 1,087.6 ps (95.5)
   * - APB registers
     - 77
     - 955.6 to 1,000.3 ps (44.7)

After the tree and its repair (setup bounded at 20 passes)::

  setup  -48.1 ps at the repair's end, 253 endpoints (group 0's registered head,
         stored_q[0]); -49.6 ps, TNS -2.2 ns after legalisation
         (top-route-14's tree: -179.3 ps, 404 endpoints; -184.6 ps, TNS -22.3 ns)
  hold   +4.1 ps

Shift hold at the partitions' scan inputs
-----------------------------------------

The worst hold slack into each partition's ``scan_in`` pins in shift, SS and FF
together, placement parasitics, on each tree before the shift hold session::

              top-route-14 (delay behind the multiplexer)   top-route-15
  u_partition0   -471.4 ps                                    -471.4 ps (still behind it)
  u_partition1   -279.9 ps                                    -138.7 ps
  u_partition2   -221.7 ps                                     -83.6 ps
  u_partition3   -115.2 ps                                     +34.6 ps

On top-route-14 the shift hold session stood still at -203.9 ps on
u_partition1's scan inputs after 1,513 cells. The clock multiplexer of
u_partition0 stood behind a buffer of the tree, which the first version of the
rule did not look through; it now does (checked on the placed database, where
all four are found).

Shift hold session (``flow/mode_hold.tcl``, shift constraints, SS and FF)::

  before  hold -269.7 ps (channel registers' D pins from u_partition0, shift_clk0),
          u_partition1's scan inputs -138.7 ps, u_partition2's -83.6 ps
  after   1,466 cells; hold -178.4 ps at the APB read data outputs, u_partition1's
          scan inputs -62.5 ps, u_partition2 met; shift setup +2.3 ps
          (top-route-14's tree: -203.9 ps at u_partition1's scan inputs after 1,513 cells)

The repair's table ran to 1,760 rows against ``-max_iterations 1600``, with
the worst slack at -179.1 ps from row 950 on; the session took about 25
minutes at 5 threads.

Shift mode hold exceptions, checked by sign-off's early run
------------------------------------------------------------

The shift hold session sees only the shift mode, and the hold buffers it put on
the scan flops' D pins from the partitions' outputs and the survivor paths
landed on functional paths: on the database after the session, functional setup
into ``stored_q`` read -341.3 ps for group 3 and -143.8 ps for group 2, against
-16.3 and -41.9 ps on the tree before it. In shift every scan flop takes SI, so
the shift constraints now cut hold from the registers and the partitions into
the scan flops' D pins and into the partitions' functional inputs
(``constraints/ibar_icf.shift.sdc``, specification, Timing exceptions).

``signoff run --early`` on this run's tree database (4_1_cts.odb, scan flops
stitched), -j 4, signoff 1.6d::

  PASS  sdc          31 of 31
  PASS  exceptions   3 of 3 (the D-pin exception needs the project's proof: scan_enable_check)
  FAIL  constrained  24 of 26
        crossings/func and crossings/capture: clk to apb_clk: no bound on the paths to
        u_apb_regs/g_status[16].u_status_sync/q$_SDFF_PN0_/SI

A first version that also cut hold to the functional outputs failed the
port rule (every port timed for setup keeps its hold check) and was dropped;
one that cut hold from the ports into the D pins failed it on 556 ports and now
starts from the registers and the partitions' clock pins only. The crossing
failure is in the functional and capture constraints, not the shift ones: a
scan hop from a core register into an APB synchronizer's SI, which the early
run on the synthesized netlist (no scan chains) cannot see; it is open. The
same early run on top-route-14's synthesized netlist, as the CI runs it,
passes sdc, exceptions and constrained.

Global route
------------

On the tree database before the shift hold session (the session's result was
set aside, see above), at 5 threads::

  overflow     none after 14 of 20 extra passes
  wire length  1,252,359 um; M7 16.6% used
  repair       setup -73.9 ps at its start, -39.0 ps after 20 bounded passes,
               178 endpoints, TNS -1.2 ns (group 1's registered head, stored_q[0][8])
               (top-route-14: -239.6 and -127.4 ps, 512 endpoints)

Setup at global route is within 5% of the period (47 ps) with no overflow, the
condition for detailed route. Hold repair at global route had not ended when
the work was landed, and no detailed route of this tree was started, since
top-route-14's route held the machine's memory.
