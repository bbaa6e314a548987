ibar_icf routed ECO on top-route-21's route
===========================================

Run top-route-21 routed the top of the present RTL (08e24c1, the same as
b7c9e23) with no router violation. Its sign-off before any ECO missed setup by
30.4 ps at SS on 69 endpoints and hold by 38.5 ps at FF on 20, with 98 pins
over the slew limit. This run takes that route through the routed ECO of
``make top-eco`` (flow of 1915ca1, 10 threads). The recipe ran to its
detailed route, where the kernel ended it for memory (26.5 GB, beside a
sign-off run of the same machine), and its last two commands, ``eco.tcl`` from
``6_0_shift_hold.odb`` and ``do-6_report do-gds``, were then run again
unchanged.

The ECO
-------

Shift hold sessions on the routed parasitics, then the ECO itself::

  shift hold SS  -27.8 ps before, 13 HB4 cells, -24.1 ps left at APB synchronizer inputs (not partition pins)
  shift hold FF  -67.0 ps before, 13 HB4 cells, -9.9 ps left
  trim           24 hold cells in the surplus tables, 14 with surplus everywhere, 8 removed
  Vt swaps       setup -30.4 -> +0.07 ps, 220 cells to SLVT (53 of them slew drivers)
  hold repair    -38.5 ps, 136 endpoints; 136 hold cells, -19.0 ps left at fill_data_q[0][8] (RSZ-0064)
  route          278 nets routed again; detailed route 945, 30, 31, 2, 2, 0 violations

One net stopped detailed route on a pin without access, lost its wires and was
routed again by the ECO's retry. The ECO took 44 minutes (29.8 GB peak).

.. image:: routed.png

Sign-off
--------

``signoff run signoff/ibar_icf.toml -j 8``, the whole run with the function
checks, signoff 1.6d:

.. list-table::
   :header-rows: 1

   * - Item
     - top-route-21, before the ECO
     - this run
     - top-eco-2 (older RTL)
   * - setup func, SS
     - -30.4 ps, 69 endpoints
     - met
     - -288.1 ps, 501 endpoints
   * - hold func, SS / TT / FF
     - -6.5 / -24.0 / -38.5 ps
     - met
     - -12.8 ps / met / met
   * - hold shift, SS / TT / FF
     - -27.8 / -34.1 / -39.6 ps
     - -24.3 / -2.0 / -3.7 ps
     - -12.8 ps / met / -10.9 ps
   * - output setup shift, SS
     - -120.7 ps, 18 endpoints
     - -124.0 ps, 18 endpoints
     - met
   * - slew, SS / TT / FF
     - 98 / 15 / 14 pins
     - 55 / 17 / 7 pins
     - 153 / 71 / 66 pins
   * - capacitance
     - met
     - met
     - 2 loads over
   * - routing
     - clean
     - clean
     - one M2 short

::

  FAIL  slack  50 of 56 items passed
    fail output_setup/shift/SS: -0.12402 ns, apb_paddr[7] to apb_prdata[10]; 18 of 391 endpoints miss
    fail hold/shift/SS: -0.024344 ns, u_l1_unit/miss_entry[3][5] to u_apb_regs/g_status[5].u_status_sync/q SI; 17 of 15090 endpoints miss
    fail hold/shift/TT: -0.002036 ns; 1 of 15090 endpoints miss
    fail hold/shift/FF: -0.0037 ns, u_apb_regs/age_toggle to u_apb_regs/u_age_sync/stage1_reg/D; 1 of 15090 endpoints miss
  FAIL  electrical  10 of 22 items passed
    fail slew/func/SS: 55 pins over; worst hold_shift_slow_624053/A 1.193 ns, hold_shift_slow_524052/A 1.132 ns
  OPEN  ir  drop/VDD 2.477 %, drop/VSS 1.8394 % (the tool item)

Lock, placement, size, design, structure, bench, equiv, crossings, coverage,
grid, parasitics, corners, power, LVS, macros, gatesim and rtl passed, and
routing passed but for the pending row of the old M2 short, which is now
removed with the capacitance rows and the functional setup and hold rows.
DRC (on its 234 windows), sdc, constrained, exceptions, levels, goals and
mutants passed as well. Clocks and the record failed::

  FAIL  clocks  12 of 21 items passed
    fail port_skew/func/SS/clk: 0.063109 ns (at most 0.047059), fill_line_q[0][19]/CLK at 0.8467, mean 0.7836; 15 of 876 port registers over
    fail port_skew/func/FF/clk: 0.070564 ns; 1 of 876 port registers over
    fail slew/func/TT: 133.02 ps (at most 60), u_broadcast_upper/q[166]/CLK; 1 of 13288 pins over
  FAIL  record  7 of 17 items passed (figures of an earlier layout in runs/signoff.csv)
  SIGNOFF FAIL ibar_icf (not signed off): 24 passed; failed: routing, slack, clocks, electrical, record; open: ir

The partition's whole sign-off, run in this build folder ahead of the top's
(``-j 2``), gave ``SIGNOFF PASS icf_partition: 28 passed``, its record
included.

The functional misses are mended. The ECO's own hold figure (-19.0 ps at
fill_data_q[0][8], on the flow's estimate) does not appear at sign-off. What
remains is in shift mode and in slew:

- The APB read is combinational from apb_paddr to apb_prdata, and the shift
  mode gives both ports 1.6 ns of its 4 ns. The prdata buffers drive 60 fF of
  wire to their pins, 0.23 ns of the path.
- The shift hold sessions mend partition scan inputs and scan outputs only.
  The scan hops into the APB synchronizers that they leave are timed by no
  other repair, since the ECO's hold repair reads the functional constraint.
- The two worst slew pins are the inputs of shift hold cells that the slow
  session placed at partition scan inputs, at the end of long scan nets.

Project scripts on this layout
------------------------------

Run one by one, as ``scripts/signoff.sh`` runs them after its two sign-off
runs (the partition's sign-off ran separately in this session and passed)::

  scan_enable_partition  pass, 6,117 pins follow scan_en
  scan_enable_top        pass
  scan_shift_sim         pass (426 s)
  bist_netlist_sim       pass (198 s)
  four_state_netlist     pass (64 s)
  targets                pass: top SLVT 21.7%, chains 1,656 to 1,657 flops, channels 11.81 to 11.88 um
  ir_shift               pass: VDD 0.80%, VSS 0.71% at 1.25 times the shift power
  ir_func                pass: VDD 1.72% (top 1.38%, partition 0.34%), VSS 1.57%, banks at 1.0 mW
  flat_timing slow       FAIL: shift setup -124.0 ps, -82.6 ps into the partitions; hold shift -24.3 ps; func setup +0.1 ps, hold +15.0 ps
  flat_timing fast       FAIL: shift hold -3.7 ps; func hold +2.2 ps; setup met
  throughput             not run again (RTL unchanged since run workload-sweep-4)

Not run: a second ECO round for the shift misses, the slew and the port skew,
which needs the shift hold session to cover internal scan hops, a buffer at
the long scan nets and a stronger prdata driver, and a sign-off run with
``--record``. The hand-off files were not built from this layout. The sign-off run before the ECO was stopped before its DRC, clocks
and constraint audit, since this run replaces it.
