Paced fills
===========

A plane of a brick fill is written into the voxel banks after its fourth beat,
and the packet at L5 in the cycle before that write cannot sample. At full
fill rate a plane takes five cycles. A memory fabric that sends four beats
every six cycles makes every plane take six, the period of the loop, so the
write meets the same loop stage at every pass. At ``LANES = 2`` a six-cycle
plane at full rate once locked up ``+test=xview`` (commit 3f8c8c6 moved the
fill-write announcement to avoid it).

The xview run now ends with six more renders of its case, with the fabric
sending four beats and then waiting two cycles, at fill latencies of 4 to 9
cycles so that the plane writes meet each of the six stages. The bench counts
the planes that began exactly six cycles after the one before, and fails if
the paced renders made no request or no such plane. You run it with
``make bench`` (``LANES = 4``) and ``make bench-lanes2``.

Results
-------

Bench of commit 3af8e40.

.. list-table::
   :header-rows: 1

   * - fill latency
     - ``LANES = 4``, cycles
     - passes
     - planes at a six-cycle pitch
     - ``LANES = 2``
   * - 4
     - 1,265
     - 1,052
     - 56 of 64
     - 3,200 cycles, 1,943 passes, 158 of 176 planes
   * - 5
     - 1,275
     - 1,045
     - 56 of 64
     - not finished after 40,000 cycles
   * - 6
     - 1,296
     - 1,052
     - 56 of 64
     - not run
   * - 7
     - 1,297
     - 1,052
     - 56 of 64
     - not run
   * - 8
     - 1,324
     - 1,060
     - 56 of 64
     - not run
   * - 9
     - 1,306
     - 1,052
     - 56 of 64
     - not run

At ``LANES = 4`` every render finished with the model's pixels, 8 requests
each. The first plane of each brick follows a request, so 8 of the 64 planes
started later than six cycles. Without pacing the same renders took 1,217 to
1,255 cycles and 1,031 to 1,038 passes, so the paced writes cost 1 to 2% more
passes and about 4% more cycles.

At ``LANES = 2`` the render at a fill latency of 5 cycles did not finish:

.. code-block:: text

   [80046] xview paced fills: ERROR fill latency 5: not done after 40000 cycles, 0 packets queued, 7 in flight, 1 requests unfilled
   [80046] xview paced fills: 1026 requests taken and 1025 filled since the last core reset, 41 pixels out

Two scratch copies of the bench, which run cycle for cycle as the bench of
commit 3af8e40 up to that render, show that it locks up. A probe in the first,
which reads signals inside the design as the committed bench never does,
counted cycles 50,000 to 79,990 of that render. ``fill_write_next`` was high
in 9,996 of the 29,989 cycles, two in every six-cycle plane at ``LANES = 2``.
The oldest packet reached L5 4,998 times, once every six cycles, always on a
fine pass and always with ``l5_blocked`` high, so it never sampled. No other
packet sampled in that window either, while requests and fills went on. This
is the lock-up that the full-rate fills caused before commit 3f8c8c6, with the
fabric now setting the six-cycle plane.

With the render's time limit raised to 300,000 cycles in the second, the 7
packets were still in flight at the end and the fills still arriving.
``make bench-lanes2`` passes the other 11 runs. The case stands in
``signoff/pending`` as ``bench_lanes2``. The RTL is frozen, so it is open.

The plusarg ``+fill_pace=6`` paces the fills of a whole run. With the binaries
of ``make bench`` and ``make bench-lanes2`` on commit 3af8e40, every other run
that fills bricks passed with it at both ``LANES = 4`` and ``LANES = 2``:
``misses``, ``contend``, ``slotshare``, ``faces``, ``volumes``, ``errors``,
``backpressure``, ``resets``, ``workload`` and ``random`` with seeds 1 to 3.
``misses`` and ``random`` with seed 1 ran cycle for cycle as without pacing at
both widths, because their own beat spacing already keeps planes eight cycles
or more apart. ``+test=xview`` paced from its start passed at ``LANES = 4``
with a rate of 1,154 samples per kilocycle against 1,187. So far only the
xview case at ``LANES = 2`` locks up.

The figures without pacing come from a scratch copy of the bench of commit
3af8e40 in which ``plane_open`` always returns 1. That copy also shows the
check of the pacing failing once, as it must when the beats come at full rate:

.. code-block:: text

   [41224] xview paced fills: fill latency 9: 8 pixels in 1255 cycles, 8 requests
   [41525] xview paced fills: 1038 passes, 0 of 64 planes began 6 cycles after the plane before
   [41525] xview paced fills: ERROR the paced renders made 48 requests and 0 planes at a 6-cycle pitch

Bench time
----------

``make bench`` at ``LANES = 4``, each run timed three times in turn with the
bench before the change (commit 1d01413) on the same machine, shortest of
three:

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
     - seconds before
     - seconds after
   * - ``test=workload``
     - 17,979
     - 17,979
     - 0.4
     - 0.4
   * - ``test=xview``
     - 31,993
     - 42,171
     - 0.7
     - 1.1
   * - ``test=misses``
     - 76,950
     - 76,950
     - 1.6
     - 1.7
   * - ``test=contend``
     - 85,207
     - 85,207
     - 1.8
     - 1.8
   * - ``test=slotshare``
     - 8,132
     - 8,132
     - 0.2
     - 0.2
   * - ``test=faces``
     - 23,013
     - 23,013
     - 0.5
     - 0.5
   * - ``test=volumes``
     - 32,205
     - 32,205
     - 0.7
     - 0.7
   * - ``test=jumps``
     - 19,918
     - 19,918
     - 0.5
     - 0.4
   * - ``test=errors``
     - 14,943
     - 14,943
     - 0.3
     - 0.3
   * - ``test=backpressure``
     - 9,756
     - 9,756
     - 0.2
     - 0.2
   * - ``test=resets``
     - 53,736
     - 53,736
     - 1.2
     - 1.0
   * - ``test=random,seed=1``
     - 42,103
     - 42,103
     - 0.9
     - 0.8
   * - all twelve
     - 415,935
     - 426,113
     - 9.0
     - 9.1

Only ``+test=xview`` changed, by 10,178 cycles. Its run time varied from 1.1
to 1.5 s over the three timings, and the whole bench took 9.7 to 12.8 s (9.7
to 10.9 s before), far under the 40 s that the twelve runs may take together.
The machine was shared with other runs, so the seconds vary by about 0.5 s a
run. ``make bench-lanes2`` took 13.3 s.

