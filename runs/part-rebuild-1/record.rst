icf_partition rebuilt from an empty build folder and signed off again
=====================================================================

The build folder was empty at the start of this session, so the partition was
taken again from synthesis through route, its ECO and its final views
(``make part-final-views``, 8 threads, flow at 15c185b, whose partition steps
are those of part-eco-3), then through the whole sign-off run
(``signoff run signoff/icf_partition.toml -j 6``, signoff 1.6d).

Detailed route repeated part-route-5's passes exactly (19,361, 4,607, 3,782 and
on to 0 after eight passes); pass 0 took 32 minutes and the route about 95
minutes in all, next to the top's placement. The sign-off figures equal
part-eco-3's: setup slack +10.4 ps, hold slack +3.2 ps, power 28.48 mW.

``signoff_summary.txt`` holds the verdict and the check lines::

  SIGNOFF PASS icf_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The run took 31 minutes; mutants, DRC and the bench were the longest checks.
