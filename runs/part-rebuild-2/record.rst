icf_partition rebuilt on a new machine and signed off again
===========================================================

The machine was replaced between sessions and the build folder was empty, so
the partition was taken again from synthesis through route, its ECO and its
final views (``make part-views``, then ``make part-final-views``, 8 threads,
flow of the commits from e77a3b7 on, whose partition steps are those of
part-eco-3), beside the top's placement.

Detailed route repeated part-route-5's and part-rebuild-1's passes exactly
(19,361, 4,607, 3,782, 253, 17, 1, 1 and 0 violations) and took 81 minutes.
The ECO's final slack equals part-eco-3's: setup +10.36 ps, hold +5.06 ps in
the flow.

The first sign-off run (``signoff run signoff/icf_partition.toml -j 5``,
signoff 1.6d) passed 27 checks and failed one::

  FAIL  record  15 of 16 items passed
        fail bench_hit_latency_cycles: 11, recorded as 10 (within 0.2)

The hit latency has been 11 cycles since the registered survivor heads
(ccaee06), and ``runs/signoff.csv`` still held the 10 of part-eco-3. The bench
figures were renewed at both levels (``signoff run ... --only
lock,design,bench --record``; the top's throughput figure from 7,996 to 8,000),
and the whole run was repeated. ``signoff_summary.txt`` holds its verdict and
check lines::

  SIGNOFF PASS icf_partition: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults
  figures: setup_slack_ns=0.010364 hold_slack_ns=0.0032 power_mw=28.479
           wire_length_um=2.5364e+05 cell_area_um2=5039

IR tool item, tried a fourth time
---------------------------------

Power is 28.479 mW again, as in runs ir-retry-1 and ir-retry-2, so sign-off
still adds the listed SRAM power to the Liberty power; IR drop passes at 0.35%
(2.42 mV). The top's IR item stays a tool item.

Hand-off files of the partition
-------------------------------

``make -o part-final-views part-handoff HANDOFF_RUN=part-rebuild-2`` (80 s)
wrote the partition's GDS, LEF, netlist, Liberty and SPEF at three corners,
the SDC of each mode, the scan chain order (8 chains, 6,117 flops, 764 or 765
each) and the timing reports, whose summary lines are::

  TIMING icf_partition func slow     setup_wns 10.4   hold_wns 21.5
  TIMING icf_partition func fast     setup_wns 207.1  hold_wns 4.9
  TIMING icf_partition shift slow    setup_wns 1320.3 hold_wns 21.5
  TIMING icf_partition shift fast    setup_wns 1449.4 hold_wns 3.2
  TIMING icf_partition capture slow  setup_wns 10.4   hold_wns 21.5
  TIMING icf_partition capture fast  setup_wns 208.5  hold_wns 3.2

The manifest (``make handoff-manifest``) then fails, as it must with no routed
top: ``MANIFEST FAIL: 19 of the hand-off files missing or wrong, no manifest
written``, each of the top's files named as missing.
