icf_partition timing views without the port driver, and sign-off again
======================================================================

The partition's layout is part-rebuild-2's (no flow or RTL file of the
partition changed). Its final timing views were written again with
``flow/write_views.tcl`` of 017fec4, which reads the constraints with their
``set_driving_cell`` lines made no-ops: ``set_drive 0`` had left the SDC's
BUFx2 driver in force, and OpenSTA prefers a driving cell to a drive
resistance, so every arc of the views started behind the clock port's driver
(``make -o part-eco part-final-views FLOW_CORES=3``, one corner a session).

Slow view, against the views of part-rebuild-2 (first value of each table,
every arc of its kind)::

  arc kind              arcs  new - old, ps
  rising_edge (outputs)  120  -54.6 (from -54.6 to -53.1)
  hold_rising (inputs)   540  -42.3 on average (from -49.3 to -5.7)
  setup_rising (inputs)  540  +39.3 on average (from +2.9 to +46.4)
  max_clock_tree_path      1  289.4 -> 236.3 ps
  min_clock_tree_path      1  188.2 -> 137.1 ps

Fast view: max clock tree path 164.9 -> 145.8 ps, min 108.7 -> 90.2 ps. The
abstract (LEF) is unchanged. At the top the old views made every partition
output 54.6 ps later at SS than the layout drives it, which hid hold misses on
the paths from the partitions, and gave the top's paths into the partitions
about 39 ps of setup that they do not have. The top's clock balance already
used 230 ps for the partition's insertion delay (``ICF_PARTITION_CLOCK_INSERTION``),
close to the corrected view.

The partition's hand-off Liberty files were made again from these views
(``make part-handoff``, recorded under this run by the manifest's record).

Sign-off
--------

``signoff run signoff/icf_partition.toml -j 4`` (signoff 1.6d) at 017fec4,
23:17 to 23:39 UTC: SIGNOFF PASS, 28 checks, with the figures of
part-rebuild-2 (setup +10.4 ps, hold +3.2 ps, 28.48 mW, IR passing), as the
layout is the same. ``signoff_summary.txt`` holds the tool's lines. The top's
sign-off reads this run's report (build/signoff/icf_partition/report.json).
