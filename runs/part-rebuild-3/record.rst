icf_partition rebuilt on a new machine, third time
==================================================

The machine was replaced between sessions and the build folder was empty. The
partition, whose RTL has not changed, was taken again from synthesis through
route, its ECO and its final views (``make part-final-views FLOW_CORES=8``), with
the flow of 2fdf0d7's partition steps, which are those of part-eco-3. A
``make part-views FLOW_CORES=4`` started beside it while its detailed route ran
found the synthesis out of date and rebuilt synthesis, placement and the clock
tree at four threads, which gave the early views. The route, the ECO and the
final views and GDS come from the first chain, whose global route had already
been written, so the final database is of one chain. The flow now counts the
partition's route as older than that second clock tree, so the top's stages are
run with ``make -o part-final-views`` until the partition is built again.

Detailed route closed in eight passes (15,101, 4,331, 3,595, 246, 17, 1, 1 and 0
violations, 64 minutes, 16 GB peak), against part-rebuild-2's 19,361, 4,607,
3,782, 253, 17, 1, 1 and 0 at the same eight threads, so the router did not
repeat its passes on this machine. The ECO's final slack equals part-eco-3's:
setup +10.36 ps, hold +5.06 ps.

The first whole sign-off (signoff 1.6d, ``-j 4``) passed 27 checks and failed
the record::

  FAIL  record       15 of 16 items passed
          fail power_mw: 29.142, recorded as 28.48 (within 0.57)

The power comes from the bench's workload run, which now keeps all 16
instances of every group surviving (run workload-sweep-4), so the partitions
switch more than before. The run was repeated with ``--record`` (``-j 3``,
34 minutes), which renews ``power_mw`` in ``runs/signoff.csv``::

  SIGNOFF PASS icf_partition: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record
  figures: ... power_mw=29.142 setup_slack_ns=0.010364 hold_slack_ns=0.0032

IR drop passes at VDD 0.32% (2.27 mV) and VSS 0.34% (2.39 mV) against 0.6% at
29.14 mW. The mutant check of this run drew from the top's bench on the RTL of
3458a69 and passed (2 of 2 items).
