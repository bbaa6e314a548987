ibar_icf third and fourth routed ECO rounds on top-eco-4
========================================================

Run top-eco-4 (the second round, eco2) left the top's whole sign-off with
functional hold -4.1 ps at FF on 5 endpoints, shift hold -3.5 ps at SS on one
scan input of u_partition3, 6 pins over the slew limit at SS and 1 at FF, and
port skew of clk 54.2 ps at SS against 47.1 ps on the 14 input stage registers
under clkbuf_leaf_22. This run takes eco2's final database and extraction
through the third round, ``make top-eco3`` (flow of 4246002, 12 threads), and
its result through the fourth, Vt-only round, ``make top-eco4``.

Round eco3
----------

One session each on eco2's extraction (``flow/ibar_icf/eco_repair.tcl``), then
``flow/eco.tcl`` with the hold repair and route of ``flow/ibar_icf/eco_hold.tcl``::

  func SS    slew: 6 repeaters on 4 nets (net24076 and net24095 behind hold cells, 78 and 77 um; net16381; part_miss_valid[0], 175 um)
  shift SS   hold: -3.47 ps before; 1 delay cell at u_partition3/scan_in[2], and 6 repeaters on its 486 um feed (net5070); +15.8 ps after on the estimate
  shift FF   slew: 1 buffer on g_group[3].u_surv_return/net17951 (56 loads, 41 um); hold +6.7 ps, no cell
  eco.tcl    func setup +0.12 ps, hold -6.12 ps; 21 hold buffers, +8.0 ps; 42 nets routed again
  route      no overflow; detailed route 383, 12, 3, 3, 0 violations (25 minutes, 30.9 GB peak)

Round eco4
----------

``flow/eco.tcl`` with ``flow/ibar_icf/eco_clock_vt.tcl`` ahead of its swaps,
no placement or routing change::

  clock Vt   clock_balance_825 and clock_balance_1018, HB1xp67 LVT to SLVT
  eco.tcl    func setup +0.12 ps, hold +4.89 ps (both corners in one session); 1 slew driver to SLVT

.. image:: routed.png

The picture is the top's own wires from its GDS (``make top-routed-image``).

Sign-off
--------

``signoff run signoff/ibar_icf.toml -j 10 --record`` on the eco4 layout, the
whole run with the function checks, signoff 1.6d (77 minutes, beside the
project's own scripts, the views and the hand-off):

.. list-table::
   :header-rows: 1

   * - Item
     - top-eco-4 (eco2)
     - this run (eco4)
   * - setup, every mode, SS / TT / FF
     - met
     - met (func +0.12 ps at SS)
   * - hold func, SS / TT / FF
     - met / met / -4.1 ps (5 endpoints)
     - met
   * - hold shift, SS / TT / FF
     - -3.5 ps (1) / met / met
     - -13.4 ps (1: scan_in[31] to u_partition3/scan_in[7]) / met / met
   * - slew, SS / TT / FF
     - 6 / 0 / 1 pins
     - met
   * - port skew of clk, SS / TT / FF
     - 54.2 / 36.8 / 34.7 ps
     - met
   * - clock slew, TT
     - met
     - met
   * - IR (tool item)
     - VDD 2.48%, VSS 1.84%
     - VDD 2.48%, VSS 1.84%, unchanged

::

  FAIL  electrical   19 of 22 items passed    (only 'nothing fails under the pending row' items)
  FAIL  slack        53 of 57 items passed
        fail hold/shift/SS: -0.013374 ns, scan_in[31] to u_partition3/scan_in[7]; 1 of 15090 endpoints miss
  FAIL  clocks       21 of 25 items passed    (only 'nothing fails under the pending row' items)
  FAIL  record       0 of 1 items passed      (the stale pending row; 15 figures written to runs/signoff.csv)
  OPEN  ir           0 of 2 items passed
  SIGNOFF FAIL ibar_icf (not signed off): 25 passed; failed: slack, clocks, electrical, record; open: ir

The miss at u_partition3/scan_in[7] is against the hold time of the
partition's timing view (0.130 ns at SS); the path is one BUFx12f and 62 fF of
wire from the port. The third round's shift session at SS read this pin over
its 10 ps margin, on the extraction of top-eco-4 with the round's own nets
estimated. Flat timing of both netlists (``scripts/flat_timing.sh``) reads
shift hold +15.8 ps at SS on this layout.

The pending rows that nothing fails under any more are taken out of
``signoff/pending`` after this run; the shift hold row is renewed. No run has
been made with the list as it now stands.

The project's own scripts on this layout: scan_enable and targets pass (top
SLVT 21.9%, 89,426 cells; chains of 1,656 and 1,657 flops), the scan shift,
BIST and four-state netlist simulations pass, flat timing passes at both
corners (slow: setup func +0.1 ps, shift +11.5 ps, hold func +15.0 ps, shift
+15.8 ps; fast: hold func +2.9 ps, shift +4.9 ps, capture +2.3 ps), and the
shift IR drop passes (VDD 0.79%, VSS 0.72%). The views and the hand-off were
written from this layout (MANIFEST PASS, 38 files, at 4246002 with the run
table edited, marked '-dirty').

scripts/ir_func.py on this layout and this run's power report: VDD 1.72%
(top 1.38%, partition 0.34%), VSS 1.57%, pass, with the banks at 1.0 mW;
sign-off's own figure, with each bank at its Liberty power plus 1.0 mW, VDD
2.48% (the tool item).
