Own scripts on the final netlists of top-route-8
================================================

The project's scripts from ``make signoff`` (scripts/signoff.sh) ran one by one
on the top's final netlist and parasitics of top-route-8, with the partition's
ECO netlist (part-eco-3). The top's route there is a measuring route, with
12,973 router violations, so its parasitics are those of a layout that is not
clean.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan shift simulation
     - PASS, 40 chains, activity window written
   * - BIST simulation, seeds 1, 2 and 3
     - PASS, healthy memories pass and the stuck cell reads BIST_FAIL 000200
   * - four-state simulation
     - PASS
   * - flat timing, slow
     - setup func -371.6 ps, shift -1,726.8 ps, capture -561.7 ps; hold func
       -138.3 ps, shift -251.6 ps, capture -138.3 ps
   * - flat timing, fast
     - setup func +97.0 ps, shift -1,346.4 ps, capture -193.4 ps; hold func
       -181.3 ps, shift -228.8 ps, capture -181.3 ps
   * - static IR, shift at 1.25 times
     - PASS, VDD 1.62% (top 10.20 mV, partition 1.14 mV) and VSS 1.38%
       against 3%
   * - static IR, workload
     - FAIL, 7.50% summed (partition 0.35%, top 7.16% from top-signoff-3)
       against 2.4%
   * - targets
     - PASS, partition utilization 54.07%, SLVT 17.4% and 24.2%, channels
       11.88 and 11.81 um, 8 chains a level within 0.13%

Flat timing, out of the partitions, reads the worst hold (-138.3 ps slow, -181.3
ps fast). Those are the paths from a partition's output pins to its channel
registers, such as ``u_partition0/miss_line`` into ``miss_line_q[0]`` in ch01,
whose clock arrives about 60 ps after the partition's registers. The shift setup
miss is the reset path into the partitions (``rst_n`` to ``u_partition1/rst_n``)
in sign-off as well.

Excerpt of flat_timing_slow.log::

  corner  mode     setup_wns  setup_tns  hold_wns  hold_tns  into_part_setup  into_part_hold  out_of_part_setup  out_of_part_hold
  slow    func     -371.6     -84312.0   -138.3    -2666.1   -192.4           42.3            205.5              -138.3
  slow    shift    -1726.8    -6351.2    -251.6    -11547.1  -1726.8          187.2           749.9              -213.7
  slow    capture  -561.7     -663714.4  -138.3    -2885.4   -388.7           42.3            205.8              -138.3
