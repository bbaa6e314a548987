Whole sign-off run on the top with M7 free
==========================================

`signoff run signoff/ibar_icf.toml -j 8 --record` ran every check on the routed
top of top-route-4 (flow at 60cdc5d) in 44 minutes and wrote the top's figures
to runs/signoff.csv. The verdict is FAIL: 20 checks pass, 7 fail (routing, ir,
drc, lvs, clocks, electrical, goals) and two stay open (size, slack). Against
top-signoff-1, structure, crossings, macros and gatesim now pass. The summary is
in signoff.txt.

Worst slack by mode and corner, in ps, with the total negative slack in ns::

  func    SS   setup   -1400.2 ps TNS   443.60 ns   hold   -130.3 ps TNS    9.17 ns
  func    TT   setup   -1287.1 ps TNS    86.52 ns   hold   -129.3 ps TNS   26.28 ns
  func    FF   setup   -1223.4 ps TNS    54.38 ns   hold   -133.6 ps TNS   55.95 ns
  shift   SS   setup   -1873.7 ps TNS   101.30 ns   hold   -457.5 ps TNS   23.65 ns
  shift   TT   setup   -1615.0 ps TNS    51.17 ns   hold   -358.7 ps TNS   30.74 ns
  shift   FF   setup   -1469.0 ps TNS    36.71 ns   hold   -300.4 ps TNS   47.74 ns
  capture SS   setup   -1400.2 ps TNS   814.50 ns   hold   -132.5 ps TNS    9.48 ns
  capture TT   setup   -1287.1 ps TNS   232.10 ns   hold   -129.3 ps TNS   26.61 ns
  capture FF   setup   -1223.4 ps TNS   105.20 ns   hold   -133.6 ps TNS   56.51 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-1
     - top-signoff-2
   * - router violations
     - 55,838
     - 2,525
   * - DRC markers beyond the stock ones
     - 3,873
     - 440
   * - shorts in the layout trace
     - 745
     - 59
   * - pins over the slew limit (SS)
     - 728
     - 842
   * - clock skew, port skew
     - 690 ps, 511 ps
     - 653 ps, 462 ps
   * - IR drop, worst rail
     - 8.85% (61.9 mV)
     - 8.91% (62.4 mV)
   * - power
     - 209.9 mW
     - 210.0 mW

Causes read from the reports:

- Setup. The worst paths run from the broadcast register cand_data_q in the
  band to the pins of u_partition0 and u_partition1, about 260 um away, over
  the partitions where no buffer can stand. The flow repairs only from placement
  estimates at the top (SKIP_INCREMENTAL_REPAIR), so the routed wires keep slews
  up to 2.45 ns. Repair after global route, now that it converges, and repeaters
  held in ch12 and ch01, are the next steps.
- Hold. 414 endpoints miss at SS, -130 ps at worst, on a scan path of the
  batch readout (info_q to offer_info_q). The register arrivals of clk spread
  by 653 ps.
- Clocks. Port registers of clk spread by 188 ps around their mean against 47
  ps; in shift the apb_clk registers are 460 ps early against the core's.
- IR. The band's south-west corner reads 0.640 V across banks 0 and 1 and the
  cells between them, not at the banks alone, and the banks' budgeted power
  (1.0 mW each, added after top-signoff-1) changed the drop by less than 1 mV.
  Sign-off's macro power read 168.7 mW in both runs. The drop grows from about
  20 mV beside the VDD strap of M8 at y = 38 um to 60 mV at the south edge,
  below which no VDD strap of M8 runs; the grid's weak link is not yet found.
- Routing, DRC and shorts. They sit where the east channel meets ch12 and the
  region under the notch, and along u_partition1's right edge (M6 shorts).
- Goals. The workload reads 7,996 candidates per 1,000 cycles at seed 1 after
  the bench's power-up reset was made to follow the reset rule (the 8,000 of
  top-signoff-1 came with the shorter reset).
