Own scripts on the final netlists of top-route-4
================================================

Every project script of make signoff ran on the top's final netlist and
parasitics of top-route-4 with the partition's ECO netlist (part-eco-2). The
IR script for the workload read the sign-off run top-signoff-2 (excerpts.txt,
summary.txt).

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan shift simulation
     - PASS, 40 chains, activity window written
   * - BIST simulation
     - PASS, the stuck cell reads BIST_FAIL 000200
   * - four-state simulation
     - PASS
   * - flat timing, slow
     - setup -2,273 ps (func, into u_partition0), hold -130 ps (func), -458 ps (shift)
   * - flat timing, fast
     - setup -1,797 ps, hold -134 ps (func), -301 ps (shift)
   * - static IR, shift at 1.25 times
     - PASS, VDD 2.32% and VSS 1.76% summed over the levels, against 3%
   * - static IR, workload
     - FAIL, 9.44% summed (partition 0.53%, top 8.91%), against 2.4%
   * - targets
     - PASS, utilization 52.0%, channels 11.88 and 11.81 um, SLVT 17.5% and 22.3%, 8 chains a level within 0.13%

Flat timing reads worse setup than sign-off (-1,400 ps). It times the partition
through its own netlist and parasitics rather than its view, which is one
difference between the two; the paths have not been compared one by one.
