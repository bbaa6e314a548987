ibar_icf early sign-off on a stitched tree, after the scan input bound
======================================================================

``signoff run signoff/ibar_icf.toml --early <top-route-15's 4_1_cts.odb> -D
views=build/flow/icf_partition/views -j 2 --out build/check/early_top_sdc7``
(signoff 1.6d), with the functional and capture constraints of this commit, and
the CI's form of the same run on top-route-15's synthesized netlist
(``1_2_yosys.v``, ``views/early``, ``--out build/check/early_top_synth7``).

The earlier early run on the same database (top-route-15's record) failed
``crossings/func`` and ``crossings/capture``: clk to apb_clk, no bound on the
paths to ``u_apb_regs/g_status[16].u_status_sync/q$_SDFF_PN0_/SI``. Read on
the database, that flop is the first of chain 6: its SI net is ``scan_in[38]``
itself. The scan inputs carry clk's input delay in these modes and had a full
setup false path, which removes the crossing's bound. The false path now ends at
clk's registers, and the scan inputs keep a bound of one core period
(``set_max_delay -ignore_clock_latency``) to each apb_clk register whose SI a
scan input drives through buffers, with the clk to apb_clk hold cut
(specification, Timing exceptions). A first version bounded the scan inputs to
all of apb_clk; on the synthesized netlist, which has no chains, it matched no
path and failed exceptions ("2 of 26 exceptions match no path in any mode",
build/check/early_top_synth6), so the bound is now set only where a chain
starts on such a register.

Result on the stitched tree::

  PASS  lock         2 of 2
  PASS  placement    2 of 2
  PASS  constrained  26 of 26 (was 24 of 26)
  PASS  exceptions   3 of 3 (the shift file's D-pin exceptions need the project's proof:
                     scan_enable_check)
  PASS  sdc          31 of 31
  figures: timed_endpoints=85391 exceptions=27 excepted_endpoints=20656

On the synthesized netlist: lock, exceptions (3 of 3), constrained (26 of 26)
and sdc (31 of 31) pass.

Verdict of these partial runs: PARTIAL (the early run judges constraints only).
