ibar_icf early sign-off on a stitched tree, after the scan input bound
======================================================================

``signoff run signoff/ibar_icf.toml --early <top-route-15's 4_1_cts.odb> -D
views=build/flow/icf_partition/views -j 4 --out build/check/early_top_sdc5``
(signoff 1.6d), with the functional and capture constraints of this commit.

The earlier early run on the same database (top-route-15's record) failed
``crossings/func`` and ``crossings/capture``: clk to apb_clk, no bound on the
paths to ``u_apb_regs/g_status[16].u_status_sync/q$_SDFF_PN0_/SI``. Read on
the database, that flop is the first of chain 6: its SI net is ``scan_in[38]``
itself. The scan inputs carry clk's input delay in these modes and had a full
setup false path, which removes the crossing's bound. The false path now ends at
clk's registers, and the scan inputs keep a bound of one core period
(``set_max_delay -ignore_clock_latency``) to apb_clk's, with the clk to apb_clk
hold cut (specification, Timing exceptions).

Result::

  PASS  lock         2 of 2
  PASS  placement    2 of 2
  PASS  constrained  26 of 26 (was 24 of 26)
  PASS  exceptions   3 of 3 (the shift file's D-pin exceptions need the project's proof:
                     scan_enable_check)
  PASS  sdc          31 of 31
  figures: timed_endpoints=85391 exceptions=27 excepted_endpoints=20656

Verdict of this partial run: PARTIAL (the early run judges constraints only).
