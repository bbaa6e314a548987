ibar_icf placed on the L outline with the partition's timing view
=================================================================


Floorplan: core 252.72 x 410.4 um with the north-east quarter notched out,
partitions R0 at (0.54, 43.74), (0.54, 170.10), (0.54, 296.46) and
(126.90, 43.74), banks in facing pairs along the band's south edge, ``l1_`` pins
on the notch's inner edge, ``cand_``, ``clk`` and ``rst_n`` west on the band, ``batch_`` south,
``apb_``, ``scan_`` and ``test_mode`` north over the east channel. No cell lies in the notch.

Synthesis gave 87,289 cells (see top-synth-1), 2.4 times the specification's
36,000, so the band is far fuller than planned. Global placement did not
converge: the routability loop could not reach its target and the run
reverted to an overflow of 0.240 (global_place.txt). Detailed placement
legalized all 95,377 instances (88,601 cells, 6,788 taps).

::

  stage                 WNS ps    TNS ps        hold ps   note
  3_5 detailed place    -305.5    -212,147.5    +31.8     func SDC, ideal clocks
  3_6 repair_timing     -165.2     -93,447.5    +31.9     9.5 min of repair

Per mode on 3_6 (modes.txt): capture as func; shift -1,111.7 ps, all of it on
the shift clock generator's gate enables, whose scan_en input is an unbuffered
net of some 12,000 SE pins (16 ns slew): the top's flow holds scan_en by case
analysis, so repair_design never buffered it.

Utilization 85.8% of the L (cells, taps, partitions and banks); standard
cells alone fill 52.9% of the area that the partitions and banks leave.
SLVT 19,038 of 88,601 cells (21.5%); no SLVT flop.
Scan: 11,925 flops in 8 chains of 1,490 or 1,491 (check_floorplan.txt).

Worst paths: after repair, batch_ready (470 ps outside) through the readout
FIFO's advance logic into u_batch_readout/fifo_q (worst_path_func.txt); before
repair, the g_group[1].u_surv_return head entry through the slot compare into
g_group[1].u_batch_group/entry_match_q, 24 cells and 1,190 ps
(worst_path_func_3_5.txt), still -130 ps after repair. The partition's view carries the clock tree of part-cts-1 (340 to
438 ps), while the top's own registers are still on an ideal clock.
