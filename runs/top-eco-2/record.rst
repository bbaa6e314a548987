ibar_icf routed ECO, second form, on top-route-18's route
=========================================================

The routed ECO of run top-route-18 cost 128 ps of setup at SS (-147.5 ps
before it, -275.5 ps after it) and left shift hold at -159.7 ps. This run
takes the same routed database (top-route-18's 6_final) through the ECO again
with two changes: hold in shift mode is repaired ahead of it on the routed
parasitics, and only the nets that the ECO cuts or merges are routed again.
Flow at c20caab, 10 threads; the hold surplus tables were made by the
``make top-eco`` recipe at 05:13 UTC on the same database, and the rest of the
recipe was run from its shift hold sessions on
(``/var/cache`` driver, the recipe's commands unchanged).

Cause of the first form's setup loss
------------------------------------

The first form routed again the signal nets of every cell within a row and
1 um of a new hold cell, to keep detailed route from stopping on a pin
without an access point (DRT-1231). That was 4,912 of its 6,156 rerouted nets.
Comparing the extracted SPEF before and after that ECO, 51,098 nets changed,
with 4.0 pF of growth in all. The candidate port's nets came back longest
(``cand_data[353]`` from 7.6 to 22.5 fF, ``cand_data_lower_q[89]`` from 40 to
60 fF), and the worst setup path went from -24.6 to -275.5 ps on that one net
and its hold cell's output. The neighbour rule is now off
(``ICF_ECO_NEIGHBOURS`` turns it on), and the ECO's retry on DRT-1231 stands
in for it. No DRT-1231 occurred in this run.

Shift hold ahead of the ECO
---------------------------

The ECO reads the functional constraint only, which has no shift clocks.
``flow/ibar_icf/eco_shift_hold.tcl`` reads the shift constraint and the
routed SPEF, one corner a session, and puts HB4 cells one at a time in front
of each partition scan input, or at each scan output port, that misses hold by
less than 15 ps of margin. ``repair_timing`` was tried first on the routed
database: each new cell routed its nets globally over the whole top (a
backtrace showed ``GlobalRouter::updateDirtyRoutes`` under
``RepairHold::makeHoldDelay``), about two minutes a cell, and reading the
placement estimate ahead of the SPEF stopped the repair (EST-0104). A first
run of the script read the margin as 0.015 ps (the constraint's unit is ps)
and left the fast corner's partition inputs at +0.6 ps; c20caab fixed it.

::

  SS  -161.7 ps before, 70 cells in 5 passes, partition inputs +15.8 ps or more
  FF  -51.3 ps before (after the SS cells), 49 cells in 2 passes, +15.5 ps or more

The internal endpoints under the margin (shift hops into survivor bank
entries, APB synchronizer inputs) were left to the ECO's own hold repair,
which covers the same paths in the functional constraint.

The ECO
-------

The same steps as before, from the shift hold database: 52 surplus hold cells
trimmed, 212 Vt swaps, the hold repair's 598 cells (the same count as the first
form), then 1,244 nets routed again instead of 6,156. The full global route
found 4 overflowing gcells on 4 nets (56 on 188 in the first form), and
detailed route ran 53 passes in 1 h 54 min (violations 4,280 after the first,
464, 290, 31, 17, 15, then 6 to 2, and 1 from pass 46 on, where the router's
stubborn-tile passes ran single-threaded for about half an hour). The one
marker left is an M2 short of ``hold_shift_fast_net_1226141`` against
u_partition2's obstruction at its east edge (x = 117.2 um, y = 77.3 um), a
new shift hold cell placed against the partition. Extracted capacitance
changed on 18,259 nets with 1.05 pF of growth, against 4.0 pF in the first
form.

Sign-off
--------

``signoff run signoff/ibar_icf.toml --only lock,placement,size,structure,
crossings,grid,power,macros,parasitics,corners,electrical,slack,ir,routing,drc,
lvs,equiv,clocks,sdc,constrained,exceptions,antenna,levels -j 7`` (out
build/check/top19, 07:48 to 09:01 UTC), without the function checks, which were
run on the RTL at ccaee06. SIGNOFF PARTIAL: 17 checks pass (lock, placement,
size, structure, crossings, grid, equiv, power, macros, parasitics, corners,
LVS, DRC, sdc, constrained, exceptions, levels), antenna is not applicable, and
routing, IR, slack, clocks and electrical are open under their pending rows.
The timing audits, which the first form's sign-off could not finish, took
70 minutes at one thread a mode, side by side.

.. list-table::
   :header-rows: 1

   * - Figure
     - before the ECO
     - first form (top-route-18)
     - this run
   * - setup, func SS
     - -147.5 ps, 557 endpoints, TNS -18.0 ns
     - -275.5 ps, 847 endpoints, TNS -26.3 ns
     - -288.1 ps, 501 endpoints, TNS -12.7 ns
   * - second worst setup endpoint, func SS
     -
     -
     - -117.7 ps (4 endpoints under -100 ps)
   * - hold, func SS / TT / FF
     - -55.5 / -40.7 / -49.7 ps
     - -9.9 ps / met / met
     - -12.8 ps (2 endpoints) / met / met
   * - hold, shift SS / TT / FF
     - -161.7 ps / - / -79.0 ps
     - -159.7 / -89.6 / -78.6 ps
     - -12.8 ps / met / -10.9 ps (2 endpoints each)
   * - output hold, shift SS
     - -
     - -97.0 ps
     - met
   * - slew pins over, SS / TT / FF
     - 174 / 52 / 50
     - 312 / 147 / 144
     - 153 / 71 / 66
   * - router markers
     - 1
     - 4
     - 1 (M2 short of a shift hold cell's net at u_partition2's east edge)
   * - port skew of clk, SS / TT / FF (47.1 ps allowed)
     - not decided
     - not decided
     - 60.0 / 51.6 / 44.6 ps (27 of 874 registers over at SS)
   * - clock slew at TT (60 ps allowed)
     - not decided
     - not decided
     - 289 ps on 333 of 12,740 pins
   * - DRC (234 windows), LVS
     - not run
     - pass
     - pass
   * - sdc, constrained, exceptions
     - not run
     - not decided
     - pass (31, 26 and 3 items)
   * - power
     - 
     - 218.7 mW
     - 218.7 mW (168.7 mW in the partitions and banks)

Setup now fails on 501 endpoints, 157 of them the candidate port, and all but
four lie within 94 ps. The four worst are candidate-port captures. The worst,
``cand_data[273]`` into ``u_input_stage/part_data[273]``, runs through an HB4
that this ECO's hold repair added at the port (``hold26259``, 279 ps at SS,
driving 20 fF at a 479 ps slew) and two older ones, and it keeps +156 ps of
hold at FF, where before the ECO it missed hold by 10.2 ps. The repair puts its
delay cell at the driver, which for an input port is the die's edge, so the
cell drives the port's long wire: 10 ps of hold at FF cost over 400 ps at SS.
A flow test with the trim moved after the repair (the ECO's steps up to its
placement, on this run's shift hold database) showed the repair working on the
same candidate endpoints (``part_data[278]``, ``part_data[271]``) before any
trim, so the order of the two is not the cause. Such endpoints need a small
delay cell at the register's D pin instead, as the shift hold script does for
the partition inputs.

The worst slew pins are now this run's own shift hold cells: ``hold_shift_slow_18``
and others take their input over the long scan nets from the north edge to the
partitions' scan inputs (1.77 ns at SS on ``net5038``, about 490 um from
``wire5041``), and the cells that were placed at a scan output's driver drive
the wire to the port (``hold_shift_fast_2``, 602 ps, 25.6 fF against
23.04 fF). The shift hold script now places a scan output's cell at the port:
its session at SS on top-route-18's routed database, after this run, put the
same 70 cells and those of scan_out[1] to [6] within 2 um of their ports
(``hold_shift_slow_4`` at 125.0, 443.1 um for scan_out[6] at the north edge).
That version has not been routed or signed off. The long scan nets need
repeaters.

Own scripts on this run's netlists: flat timing slow setup func -290.6 ps,
shift -436.7 ps (into the partitions), hold func -12.8 ps, shift +10.2 ps; fast
setup met, hold func -0.3 ps, shift -10.9 ps; scan shift simulation passes;
targets pass (top SLVT 23.9%); shift IR VDD 0.77% summed; workload IR
(``scripts/ir_func.py``, 1.0 mW a bank) VDD 1.72% and VSS 1.68% summed, while
sign-off's own IR figure stays VDD 2.42% (the tool item, a sixth time). The
IR script stopped once on a relative report folder (a path outside the project
root through the build link) and was fixed to keep the path as given.

What was not run: the function checks of sign-off (bench, coverage, mutants,
gate-level simulation); the routed ECO of the improvements named above.
