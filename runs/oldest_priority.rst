Oldest packet's progress
========================

Four RTL faults were found at the ports. Two of them hung the block with
legal input, both by the same pattern: an event that repeats with a period of
six cycles, or a multiple of it, met the oldest packet at L5 at every pass.

* Fills paced at four beats every six cycles make each plane write take six
  cycles. The write's announcement (``fill_write_next``) then held every lane
  at L5 in the same loop stage at every pass, and the oldest packet never
  sampled. With fewer than four lanes the samplers' hold can lock into the same
  phase.
* The oldest packet may replace its own pinned slot only while the slot's
  woken-waiter count is zero. Packets parked on the slot as a held slot were
  woken each time the count returned to zero, so the count was never zero when
  the oldest packet passed L5, and no request was sent again.
* ``ray_ready`` rose for one cycle during a new volume's occupancy, because the
  builder cleared the built flag only after it had consumed beat 0.
* A ring reset set the segment to zero instead of the segment table's reset
  values.

Mend
----

Commits 4d20aab and 25e2049. Commit cc3b752 later changed the step loop's
rule for plane writes, so that a fill at full rate keeps five cycles a plane
(``full_rate_planes.rst``).

* Step loop. The oldest packet, held at L5 on a fine pass with lanes that hit,
  takes priority on its next pass: at once when a plane write held it, and
  after 16 held passes in a row when only the narrow samplers' hold did. While
  the priority pass is at L4 (and at L5 with fewer than four lanes) the fill
  receiver keeps the plane's last beat in its beat register (``fill_defer``),
  the pass ignores the announcement, and with fewer than four lanes the pass
  ahead of it does not sample.
* Residency. A valid slot that the oldest packet's lowest lane misses and
  cannot replace is claimed until its next pass. A claimed slot is kept out of
  the wake queue, so its count drains and the next pass replaces it. The
  oldest packet does not park on such a slot.
* Distance builder. The built flag clears as the builder takes beat 0.
* Ring link. A ring reset loads the configuration reset values into segment
  bytes 0 to 8.

A first version claimed slots without the parking rule. The oldest packet
then parked on a slot that it had claimed, and its release wake never came:
``+test=misses``, ``+test=faces`` and ``+test=random`` hung with one or six
packets in flight. Builds with either half of the mend alone showed that the
claim caused it. A first version of the priority gave it after one held pass
at any lane count, and ``make bench-lanes2`` read 1,969 samples a kilocycle in
``+test=workload``, against 1,980 at ``LANES = 2``. Each priority pass shifts
the two-cycle samplers' phase by an idle cycle, and in that run nearly every
new oldest packet started in the held phase.

Tests
-----

Each fault has a bench phase, inside the existing runs, that fails on the RTL
of commit a4db1ad and passes on commit 25e2049:

.. list-table::
   :header-rows: 1

   * - fault
     - run and phase
     - RTL of a4db1ad
     - RTL of 25e2049
   * - paced fills
     - ``+test=xview``, case ``paced``, fill latencies 0 to 5
     - latency 0 not done after 40,000 cycles, 15 packets in flight
     - 3,594 to 7,428 cycles a render (5,180 to 10,407 at ``LANES = 2``)
   * - woken-waiter count
     - ``+test=slotshare``, case ``pinned``
     - not done after 20,000 cycles, 4 packets in flight, no request open
     - 4,537 cycles
   * - ``ray_ready``
     - ``+test=volumes``, late occupancy beat 1
     - ``ray_ready`` high 16 cycles after beat 0 was offered
     - low throughout
   * - ring reset values
     - ``+test=resets``, shift-out after a ring reset
     - all bytes zero
     - ``0fff0003f003ff4020`` in bytes 8 to 0

The case ``paced`` uses a step limit of 48 in place of 4,095, to keep the run
short. At 4,095 the mended RTL took 43,000 to 59,000 cycles a render, and
30,000 to 48,000 without pacing, because the packets evict each other's
bricks.

Bench of commit 428be36 (RTL of 25e2049):

.. list-table::
   :header-rows: 1

   * - target
     - ``make bench``, ``LANES = 4``
     - ``make bench-lanes2``
   * - runs
     - 12 of 12
     - 12 of 12
   * - ``loop_cycles``
     - 6.00
     - 6.00
   * - ``samples_per_kcycle``
     - 4,000
     - 2,036 (1,995 on a4db1ad)
   * - ``xview_samples_per_kcycle``
     - 1,187
     - 693

The Murphi loop model now holds the claims, the parking rule and the priority
pass. Its claim case locks without the claims and loses a wake without the
parking rule. With three packets it shows no lock with the priority pass
switched off, so the priority pass rests on the bench alone. ``LANES = 3`` was
not run.
