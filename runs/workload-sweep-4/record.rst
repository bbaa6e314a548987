Rates with all 16 instances of a group surviving
================================================

Bench run workload now keeps all 16 instances of every group visible and culls
one candidate in eight by a zero ray mask, and reports the worst of six
1,000-cycle windows after 2,000 cycles. Two further tests drive the same load:
rate_stream_a draws each candidate's instance from its group's 16, and
rate_stream_b sends a partition's two candidates to one pair of instances for
eight cycles at a time. On the RTL before commit c9f2e95 they read:

.. list-table::
   :header-rows: 1

   * - Test
     - Seeds
     - Worst window
   * - workload
     - 1 to 4
     - 8,000, 7,992, 7,992, 7,976
   * - rate_stream_a
     - 1 to 3
     - 7,976, 8,000, 7,992
   * - rate_stream_b
     - 1 to 3
     - 7,208, 7,168, 7,192

Cause, read from the batch groups with a monitor bound into a scratch build: a
parked survivor went back in and was parked again whenever a waiting survivor
took the held slot first, a second survivor short of a slot waited in its place
while the one park register was full, and a slot came back seven cycles after
its batch filled. In rate_stream_b the two instances of a pair fill their
batches together, so every survivor of the group needed a slot at once and the
group took nothing for about five cycles.

The RTL of commits c9f2e95 and 594ae72 adds a four-entry park queue, keeps free
slots for parked survivors, frees a slot on the read of its first row and offers
a full batch from its last table update. The bench was built once by the
sign-off bench check (``--out build/check/bench_rtl4``, RTL at 594ae72) and its
binary run for many seeds::

  python3 runs/workload-sweep-2/sweep.py --cmd /var/cache/ibar_icf/sweep4/workload.cmd --first 1 --last 50 --jobs 4
  bench +test=rate_stream_a +seed=S      S = 1, 4, ..., 49, three seeds a run
  bench +test=rate_stream_b +seed=S

``sweep.txt`` holds the workload table and ``streams.txt`` every window of the
two streams. The sweep script's summary line still names its old 2,400-cycle
window; the workload's windows are now six of 1,000 cycles.

.. list-table::
   :header-rows: 1

   * - Test
     - Seeds
     - Lowest worst window
     - Seeds at 8,000
   * - workload
     - 1 to 50
     - 8,000
     - 50
   * - rate_stream_a
     - 1 to 51
     - 8,000
     - 51
   * - rate_stream_b
     - 1 to 51
     - 7,880
     - 4

rate_stream_b still misses. In a scratch build the misses fall mostly in the
first two windows. The second of two batches that fill together in one group
waits four cycles for the group's banks, which the first readout holds, and
every survivor parked meanwhile takes a second place of the group's intake when
it goes back. A deeper park queue was tried in scratch builds over seeds 1 to
15: six entries left 8 of the 15 seeds short (worst window 7,960) and eight
entries 10 of 15 (7,928), against 15 of 15 (7,920) with four, so depth alone
does not close it and the design keeps four. The same builds showed that
offering a full batch from its last table update, rather than from its last
bank write, cut the cycles with ``cand_ready`` low over those seeds from about
270 to about 100.

One partition fed alone, at ``LANES`` = 2 with every candidate a hit and every
one surviving, was driven by a directed test in a scratch copy of the bench
(not committed), three seeds of six 1,000-cycle windows each. On 16 instances it
took 1,981 to 1,983 candidates per 1,000 cycles on average (worst window 1,970),
about 1% below its two a cycle, and 1,986 to 1,990 with both candidates of a
cycle on one instance; on 8 or 4 instances 1,996 to 2,000.
