ibar_icf tree with the committed flow, shift hold one corner a session
======================================================================

Placement of run top-route-14 (RTL of ccaee06), copied into a work folder of
its own. Tree with the flow of 1060c6e (hold repair at global route bounded,
the shift hold session estimating clock wires on M5 as the tree does), at 10
threads; shift hold session at 12 threads; global route started at 12 threads.
The machine was replaced while global route ran, so this run has no global
route, detailed route or sign-off figures, and its databases are gone. The
figures below are from the flow's logs and from OpenSTA sessions on its tree
database, read before the machine was replaced.

Tree and clock balance
----------------------

The tree took 36 minutes and came out as top-route-15's, except that
``u_partition0``'s delay now stands at its clock multiplexer's functional input
(``u_clock_mux_part0/u_mux/B1``), as the three others' do::

  clock balance: 12,661 registers, 974.4 to 1,087.6 ps, target 1,007.3 ps
  clock balance: 1,725 delay cells; 17 units late
  partition clock pins: 992.6 to 1,005.0 ps (with their 230 ps of insertion)
  setup after the tree: -49.62 ps, TNS -2.2 ns
  hold after the tree: +4.09 ps
  scan: 12,706 flops in 8 chains of 1,588 or 1,589

Shift hold, one corner a session
--------------------------------

The shift hold session, in the form that loaded the slow and fast corners
together, added 7 hold buffers (97 cells) for misses at the APB read data
outputs and stood at -180.7 ps there (from -192.9 ps). Read with the fast
corner alone, as sign-off reads it, the same outputs met hold: with both
corners loaded, OpenSTA gives the shift phases' generated clocks a latency that
mixes the corners. Single-corner OpenSTA sessions on the tree database
(shift constraints, clock wires on M5, placement parasitics) read::

                               FF          SS
  shift_clk0 endpoints         +8.06 ps    +11.75 ps
  u_partition0 scan inputs     +232 ps     +435 ps
  u_partition1 scan inputs     +13.2 ps    +8.7 ps
  u_partition2 scan inputs     +85 ps      +55 ps
  u_partition3 scan inputs     +152.8 ps   +34.6 ps

The session now runs one corner a session, fast then slow
(``ICF_MODE_HOLD_CORNER``, commit da591d7).

Decided
-------

- The shift hold session loads one corner at a time; with both, it repairs
  misses that sign-off does not see.
- The partitions' scan inputs meet hold in shift at both corners on this tree
  (worst +8.7 ps, u_partition1 at SS), before any shift hold buffer.
