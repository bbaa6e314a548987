ibar_icf rebuilt from synthesis on a new machine
================================================

The build folder was empty at the start of this run: the machine had been
replaced and took every database with it. The top was taken again from
synthesis with the committed flow (RTL of ccaee06), against the partition's
early views from its rebuilt tree (run part-rebuild-2), with placement at 7
threads beside the partition's route. The tree and global route follow
against the partition's final views.

Placement
---------

Synthesis took 4 minutes, global placement 6.5 and the repair after it 2.7.
Detailed placement stopped on its first attempt::

  [INFO DPL-0035]  wire22949
  [ERROR DPL-0036] Detailed placement failed.

``wire22949`` is a BUFx16f that repair_design placed at (154.9, 252.2) um, on
the straight line from ``u_l1_unit/miss_entry[2][13]`` under the notch towards
the channel registers in ch01, 26 um inside the notch, where no row lies
within the legaliser's search. Global placement leaves thousands of cells in
the partitions, the banks and the notch, and the legaliser takes them out; only
this one was beyond its reach. The wires cannot cross the notch, which is
blocked on every layer, so the notch's edge is where this repeater belongs.
The placement stages now run a legalisation that fails once more, with the cells
still in an obstruction moved to its nearest edge beforehand
(``flow/ibar_icf/evict_obstructed.tcl``); a legalisation that passes is left as
it is. On this run::

  [WARNING FLW-0941] detailed placement failed (DPL-0036); moving the cells
                     left in obstructions and legalising again
  [INFO FLW-0940] obstructed cells: 1 moved beside their obstruction, farthest 27.6 um
  second legalisation: max displacement 0.3 um, delta HPWL 0%

(The hook's messages have since taken the ids FLW-0990 and FLW-0991.) The pin
step at placement was also checked against the outline: with the older
outline's excludes and the present ones, the 924 pins land on the same
positions (I/O HPWL 245,972.12 um both ways), since every pin stands in a
region or is placed by the floorplan.

After the repair at placement (ideal clocks, SS)::

  repair_design     1,383 buffers in 685 nets, 416 cells resized
  setup             -128.1 ps, 187 endpoints at the repair's start;
                    -11.7 ps, 1 endpoint after it (group 0's survivor return,
                    stored_q[0][52]); top-route-14: +0.018 ps
  hold              none found
  area              66,771 um2 at 59% of the core
  scan              12,706 flops in 8 chains of 1,588 or 1,589
  fences            ch01 389 registers in 116.59 x 4.32 um, ch12 1,651 in
                    116.59 x 5.40 um

.. image:: placement.png

Review figures at placement
---------------------------

``scripts/review_figures.py --no-guides`` on the repaired placement, with the
global placement for the fence members' displacement (the fences are made in
the global placement step, so the displacement is that of legalisation and
repair)::

  die 258.12 x 444.96 um = 114,853 um2; notch x > 129.06, y > 222.48 um; L 86,140 um2
  ch01 fence: 389 members, 82.9 um2 on 503.7 um2 of rows (16.5%), no other cells,
              largest displacement 2.4 um, mean 1.3 um
  ch12 fence: 1,651 members, 321.3 um2 on 629.6 um2 of rows (51.0%), no other cells,
              largest displacement 19.5 um, mean 3.5 um
  ch01 outside its fence      11 um2 on 630 um2 (1.8%)
  ch12 outside its fence      31 um2 on 505 um2 (6.1%)
  east channel                227 um2 on 3,894 um2 (5.8%)
  region under the notch      1,825 um2 on 4,350 um2 (42.0%)
  strip east of u_partition3  77 um2 on 1,260 um2 (6.1%)
  band                        8,814 um2 on 15,212 um2 (57.9%)

Densities count standard cells by their centres over the free rows, taps and
fill left out.

Sign-off's early run on the placed database
-------------------------------------------

``signoff run signoff/ibar_icf.toml --early 3_6_place_repair_timing.odb``
with the partition's early views, -j 4, signoff 1.6d (scan chains stitched)::

  PASS  lock         2 of 2
  PASS  placement    2 of 2
  PASS  exceptions   3 of 3
  PASS  constrained  26 of 26
  PASS  sdc          31 of 31
  SIGNOFF PARTIAL ibar_icf (not signed off): 5 passed
