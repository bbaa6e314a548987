Static IR drop maps of top-route-18 and part-rebuild-2
======================================================

The pictures below were drawn by scripts/ir_map.py from the voltage CSVs of run
top-route-18 (the top, after its ECO) and run part-rebuild-2 (the partition).
Each pixel shows the worst drop of the points that fall in it, light grey marks
a pixel with no point, and a small black cross marks the worst point. The colour
hue runs linearly from blue at 0 mV to red at the map's own worst, so colours
do not compare between maps. The strip along the east edge is that scale, blue
at the bottom. The drop is taken from the nominal 0.7 V given to the script,
not from the file's maximum, and on VSS it is the voltage itself. The die sizes
given to the script are the DIEAREA of each level's final DEF, 258.12 x 444.96
um for the top and 116.64 x 116.64 um for the partition. The top's CSVs hold
one point for each bank and each partition, so these show grey apart from a
single pixel.

Sign-off's own analysis of the top counts each bank at its Liberty power plus
the 1.0 mW that the limits give, and its worst points lie on the banks at the
band's bottom. VDD drops 16.97 mV (2.42%) at ``g_bank[5].u_bank/u_regfile``
(168.6, 18.768) um and VSS 12.31 mV (1.76%) at ``g_bank[1].u_bank/u_regfile``
(40.08, 18.768) um. scripts/ir_func.py solves the same layout with 1.0 mW a
bank. Its worst VDD point is 9.59 mV (1.37%) at ``wire20747`` (57.402, 69.39)
um, in the halo between the band and ``u_partition2``, and its worst VSS point is
9.36 mV (1.34%) at ``FILLER_722_763`` (41.769, 195.48) um in ch12. The shift map
is scripts/ir_shift.py's solution of the top before the script scales it by
1.25. Its worst point is 3.39 mV (0.48%) at ``wire20841`` (63.234, 69.39) um,
beside the functional one. The script's summary gives 4.23 mV for the top at
1.25 times the shift power, and 5.38 mV (0.77%) with the partition's 1.14 mV
added.

The partition's sign-off analysis of the workload gives VDD 2.31 mV (0.33%) at
``hold4785`` (42.363, 4.59) um and VSS 2.42 mV (0.35%) at
``clkbuf_leaf_113_clk_regs`` (41.742, 2.7) um, both at the south edge, where
the pins are. At 0.19 um a pixel the partition's map is finer than its rows,
so the rails show as lines with grey between them.

Maps
----

.. list-table::
   :header-rows: 1

   * - Map
     - Level
     - Workload
     - Rail
     - Worst (mV)
     - Worst (% of 0.7 V)
     - Source
   * - top_signoff_func_VDD.png
     - ibar_icf
     - functional, sign-off
     - VDD
     - 16.97
     - 2.42
     - build/check/top18_eco/report.json (ir, drop/VDD) and ir/VDD.log
   * - top_signoff_func_VSS.png
     - ibar_icf
     - functional, sign-off
     - VSS
     - 12.31
     - 1.76
     - build/check/top18_eco/report.json (ir, drop/VSS) and ir/VSS.log
   * - top_ir_func_VDD.png
     - ibar_icf
     - functional, scripts/ir_func.py
     - VDD
     - 9.59
     - 1.37
     - build/ftir/ir_func/ir_func.txt and ibar_icf.result
   * - top_ir_func_VSS.png
     - ibar_icf
     - functional, scripts/ir_func.py
     - VSS
     - 9.36
     - 1.34
     - build/ftir/ir_func/ir_func.txt and ibar_icf.result
   * - top_ir_shift_VDD.png
     - ibar_icf
     - shift, scripts/ir_shift.py, not scaled
     - VDD
     - 3.39
     - 0.48
     - build/ftir/ir/ibar_icf.log and ibar_icf.result
   * - part_signoff_func_VDD.png
     - icf_partition
     - functional, sign-off
     - VDD
     - 2.31
     - 0.33
     - build/check/part_rebuild_2/report.json (ir, drop/VDD) and ir/VDD.log
   * - part_signoff_func_VSS.png
     - icf_partition
     - functional, sign-off
     - VSS
     - 2.42
     - 0.35
     - build/check/part_rebuild_2/report.json (ir, drop/VSS) and ir/VSS.log
   * - part_ir_shift_VDD.png
     - icf_partition
     - shift, scripts/ir_shift.py, not scaled
     - VDD
     - 0.91
     - 0.13
     - build/ftir/ir/icf_partition.VDD.voltage.csv

Each figure agrees with the worst point that the script found in its CSV. The
maps were drawn as follows, with ``--die 116.64 116.64`` for the partition::

  python3 scripts/ir_map.py build/check/top18_eco/ir/VDD.voltage.csv \
      runs/ir-maps-1/top_signoff_func_VDD.png --rail VDD --die 258.12 444.96

.. figure:: top_signoff_func_VDD.png

   Top, VDD, sign-off. Drop from the nominal 0.7 V given to the script, scale 0 to 16.97 mV.

.. figure:: top_signoff_func_VSS.png

   Top, VSS, sign-off. Voltage above 0 V, percent of the nominal 0.7 V given to the script, scale 0 to 12.31 mV.

.. figure:: top_ir_func_VDD.png

   Top, VDD, scripts/ir_func.py. Drop from the nominal 0.7 V given to the script, scale 0 to 9.59 mV.

.. figure:: top_ir_func_VSS.png

   Top, VSS, scripts/ir_func.py. Voltage above 0 V, percent of the nominal 0.7 V given to the script, scale 0 to 9.36 mV.

.. figure:: top_ir_shift_VDD.png

   Top, VDD, scan shift before the 1.25 scaling. Drop from the nominal 0.7 V given to the script, scale 0 to 3.39 mV.

.. figure:: part_signoff_func_VDD.png

   Partition, VDD, sign-off. Drop from the nominal 0.7 V given to the script, scale 0 to 2.31 mV.

.. figure:: part_signoff_func_VSS.png

   Partition, VSS, sign-off. Voltage above 0 V, percent of the nominal 0.7 V given to the script, scale 0 to 2.42 mV.

Partition in shift
------------------

The partition's shift map is scripts/ir_shift.py's solution of the partition
(build/ftir/ir/icf_partition.VDD.voltage.csv, written beside the top's) before
the 1.25 scaling. Its worst point is 0.913 mV (0.13%) at
``clkbuf_2_1__f_u_replay/g_slot[18].slot_clk`` (41.418, 86.13) um; the script's
summary gives the partition 1.14 mV at 1.25 times. Sign-off runs no shift
analysis, so this map has no sign-off figure beside it.

.. figure:: part_ir_shift_VDD.png

   Partition, VDD, scan shift before the 1.25 scaling, scale 0 to 0.913 mV.

No VSS map of shift was drawn for either level.

Bad input
---------

The script stops with exit status 1 and one line on a missing file, an empty
file, a missing column or a number it cannot read. On a missing file and on a
CSV whose second point has the voltage ``0.6x9``::

  ir_map: cannot read /tmp/ir_map_test/missing.csv: No such file or directory
  ir_map: /tmp/ir_map_test/bad_number.csv line 3: cannot read '0.6x9' in column 'Voltage' as a number
