Residency protocol models
=========================

The residency protocol of ``samoa_rce`` (slot table, pins, park buffer,
request port and brick fills) is checked with two Murphi models. The models
are in ``model/murphi`` and follow the rules that ``samoa_residency``,
``samoa_step_loop``, ``samoa_park`` and ``samoa_fill_rx`` implement, as the
specification states them in "Residency, parking and replay":

* ``residency_messages.m`` holds the messages between the slot table and the
  memory fabric. Every step is atomic and steps interleave freely.
* ``residency_loop.m`` holds the step loop, the park buffer, the slot table,
  the wake queue, the request port and the fill port cycle by cycle, with the
  priority pass of the oldest packet and the deferred plane write. Each of its
  state variables stands for a register of the RTL, and one ``cycle`` rule is
  one clock cycle.

Constants at the top of each model switch single rules off, so that you can
see why the implementation needs them.

Running the models
------------------

You run every check with ``make model``. It needs the Debian package
``rumur`` and a C compiler, and installs nothing. Each run generates its
variant of a model into ``build/murphi`` by a few ``sed`` edits of the
constants, compiles the verifier with ``cc -O2 -mcx16`` for three threads,
and runs it with a limit of 300 s. The target prints a line as each run starts
and one with its result. It fails when:

* ``rumur`` is not installed;
* an edit of a variant matches nothing in its model;
* a run that should pass finds a violation, a deadlock or a failed liveness
  property, or its verifier does not finish normally;
* a run that should fail does not stop at its own error;
* a run takes more than 300 s.

Runs are sequential and take about 17 minutes in all. The target is not part
of CI.

A run that fails leaves its log and trace in ``build/murphi/NAME.log``. The
trace prints only the fields that changed in each step.

Rules as modelled
-----------------

Each packet has one active lane, so its lowest active lane is that lane. At
each pass through L5 the models apply these rules to the table as it stood at
the start of the cycle.

.. list-table::
   :header-rows: 1

   * - rule
     - as modelled
   * - replacement
     - A missed slot is replaced when it is invalid, or when it is valid, has
       no woken waiter other than the packet itself and no pin of another
       packet. A pending slot is never replaced. The oldest packet also keeps
       a slot that holds a brick of its lowest active lane, which with one
       lane never happens on a missed slot.
   * - pins
     - The oldest packet pins every slot that it needs at each of its passes,
       whatever the slot holds. The set replaces the previous one.
   * - claims
     - At each pass of the oldest packet, every valid slot that it misses and
       does not replace is claimed, and the set replaces the previous one. A
       replaced slot loses its claim. A claimed slot keeps its place in the
       wake queue but is not taken from it.
   * - pin release
     - Pins and claims are cleared when their owner is no longer the oldest.
       In the loop model this happens three cycles after its exit pass, and
       for two of those cycles no packet is the oldest, because the entry
       order is registered twice in ``samoa_residency``.
   * - park record
     - The lowest missed slot that is pending or is replaced in this pass,
       else the lowest missed valid slot that is not replaced, leaving out
       the valid slots that the oldest packet pins or misses (``own_keep``).
   * - may wait
     - A packet may park only when it missed a slot other than a valid slot
       that it pins or misses as the oldest packet (``lk_can_wait``). The
       oldest packet whose misses are all on valid slots therefore goes round
       again, even when it replaces them in the same pass.
   * - park
     - A packet that may wait parks when ``pk_room`` was set at the end of
       the previous cycle. It takes the lowest free entry, or else the
       selected woken entry, whose packet then enters L0 in the next cycle
       (a swap). The entry is written in the cycle after the park.
   * - fill wake
     - ``fill_done`` comes one cycle after the last plane write. In that
       cycle the slot is made valid at the end of the cycle, and every packet
       parked on it is woken, also the one whose entry is written in that
       cycle.
   * - wake in the park cycle
     - A packet that parks on a pending slot in the cycle of that slot's
       ``fill_done`` is written woken one cycle later, and the slot is held
       against replacement in that cycle.
   * - fill-write hold
     - In the loop model no lane samples at L5 in the cycle of
       ``fill_write_next``. The passes of the oldest packet that hit and are
       held there are counted (``write_count``), and any other pass of the
       oldest packet clears the count. The pass after ``WRITE_PASSES`` such
       passes in a row (three at four lanes) is a priority pass, which
       ignores ``fill_write_next``. While the priority pass is at L4 the
       fill port does not stage the last beat of a plane (``fill_defer``).
   * - count
     - A woken packet adds one to its slot's count and takes it away at its
       next pass, whatever the outcome.
   * - release wake
     - A slot's count is tested in the cycle after the pass that took it
       back. When the test finds zero, or the slot loses its pin, the slot
       joins a wake queue. The lowest queued slot that is not claimed is
       taken each cycle, and two cycles after the test or the release every
       packet parked on it (or being written) is woken if the slot is valid
       at the start of that cycle and the packet at L5 does not replace it in
       that cycle.
   * - L0
     - A packet returning from L5 enters first, then the packet of the
       selected woken entry, then a new packet. The selected entry is the
       lowest parked and woken entry at the end of the previous cycle, so a
       packet woken in cycle t can enter L0 in cycle t + 1.
   * - requests
     - Flags are loaded lowest slot first into the request register, which
       passes to the port register only when that register was empty, so
       requests leave at most one every two cycles.

Sizes and scenarios
-------------------

Requests collide at two slots with two tags each. Slot 0 holds brick bx 0
(tag 0) or bx 4 (tag 1), and slot 1 holds bx 1 or bx 5, all at by = bz = 0.
Each packet has one active lane, and its neighbourhood is one or two bricks.
A packet follows one of five paths of sample points. The bench geometry
below uses y = z = 3.5 and a step of 0.5 voxel along x. The step limit is
the number of points of the path.

.. list-table::
   :header-rows: 1

   * - path
     - sample points (slots)
     - lane entry x for tag 0 (add 32 for tag 1)
   * - 0
     - {0}
     - 3.5
   * - 1
     - {0, 1}
     - 7.5
   * - 2
     - {0}, then {0, 1}
     - 6.75
   * - 3
     - {0, 1}, then {1}
     - 7.5
   * - 4
     - {1}
     - 11.5

Packet 0 enters first, so it is the oldest, and wants tag 0 on both slots.
The other packets take every combination of paths and tags. The base size is
two packets with a park buffer of one entry, so that the buffer is full and
packets swap. Runs with two entries cover a packet that parks while another
is parked, which is what the RTL's eight entries give with few packets in
flight. Runs with three packets cover a slot that is handed on between two
waiting packets.

Paths 6 with tags 3 (both packets on path 1, packet 1 on tag 1) is the case
of packet A sampling between x = 7 and 8 (bricks bx 0 and 1) and packet B
between x = 39 and 40 (bx 4 and 5) at equal y and z. Paths 0 with tags 2
puts two packets on bx 0, and with three packets, paths 0 with tags 5 puts
packet 0 on bx 0 and packets 1 and 2 on bx 4. The claim case has five packets
and three park entries, and paths 0 with tags 85 puts packet 0 on bx 0 and
packets 1 to 4 on bx 4, so that three packets can wait on slot 0 while the
oldest is in the loop.

Messages model
--------------

The model holds the slot table (state, tag, woken-waiter count, pin, claim,
request flag, queued wake), the packets, the park buffer, the request queue of an
in-order fabric and a ghost copy of each slot's voxel data. Its steps are a
packet entering, a pass through L5, a woken packet leaving the park buffer, a
queued wake of one slot, a request leaving its flag (lowest slot first), the
first write of a fill, the last write of a fill with its wakes, and a new
volume once the loop is idle. The queued wake of a claimed slot waits until
the claim is gone. Pins and claims change atomically with the pass of the
oldest packet and with its exit.

A message that the receiving state does not expect stops the check: a fill
for a slot that is not pending with the fill's tag, a request from a slot
that is not pending, a second request for a slot, a wake of a packet that
already holds a count, and a woken packet whose slot is not valid.

Loop model
----------

The loop model holds L1 to L5 with one packet a stage, and the L0 select of
``samoa_step_loop`` (``r_return`` and the returning packet, ``wk_valid`` with
the selected entry, or a new packet), each packet's priority flag (``r_prio``
and ``s1_prio`` to ``s5_prio``, which at four lanes are also the defer flags
``r_defer`` and ``s1_defer`` to ``s5_defer``), and the count of held passes of
the oldest packet (``write_count``, which saturates at ``WRITE_PASSES`` in the
model and at 15 in the RTL). It holds the park entries of ``samoa_park`` with
their reserved, parked and woken flags, the entry reserved for the next write,
and ``pk_room``. The slot table, the counts, the pins, the claims, the wake
queue, the request and port registers, and the fill port's
``fill_write_next``, write and ``fill_done`` registers follow
``samoa_residency``, ``samoa_req_tx`` and ``samoa_fill_rx``. The environment
chooses in each cycle whether a new ray is offered and when the fabric starts
the next brick.

The model takes these event cycles from the RTL, counted from the L5 pass
that sets a request flag in cycle t. The first beat of the fill is taken in
cycle a.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - request flag set, slot pending
     - t
   * - flag loaded into the request register, lowest slot first
     - t + 1, ``rq_valid`` high from t + 2
   * - request in the port register, taken by the fabric
     - t + 3, at most one every two cycles
   * - first fill beat taken (fabric latency 1 to 3 cycles)
     - a = t + 4 to t + 6, and at the earliest a + 40 after the previous
       brick's a
   * - fourth beat of plane j staged (``plane_full``)
     - a + 5 + 5j, for j = 0 to 7
   * - ``fill_write_next``, no lane samples at L5
     - a + 6 + 5j
   * - plane write into the voxel banks
     - a + 7 + 5j
   * - ``fill_done``: slot valid at the end of the cycle, fill wakes
     - a + 43
   * - park entry written (``pk_write``) for a park decided at L5 in cycle u
     - u + 1
   * - sample read for a lane that hit at L5 in cycle u
     - u + 1
   * - woken packet in L0, for a wake in cycle w
     - w + 1 at the earliest, at L5 in w + 6
   * - count test for a woken packet that passes L5 in cycle u
     - u + 1, release wake at u + 3
   * - pins of an oldest packet that exits at L5 in cycle u cleared
     - u + 3, release wake at u + 5
   * - priority pass of an oldest packet held at L5 by plane writes in
       cycles u - 12, u - 6 and u
     - at L4 with ``fill_defer`` in u + 5, at L5 in u + 6

The plane takes five cycles because the fill port stages no beat in the
cycle after a plane is full (``write_wait``), so the fabric sees
``fill_tready`` low once a plane. The runs with six-cycle planes move every
plane after the first one cycle later, as a fabric that pauses once a plane
would.

A plane whose last beat is due in a cycle of ``fill_defer`` is staged one
cycle later. At full rate the held beat stops the port, so the rest of the
brick and the next brick follow one cycle later. With six-cycle planes the
fabric's pause takes up that cycle, so only the deferred plane moves.

These offsets were read from the RTL and checked against a signal trace of
``+test=contend`` on the RTL and bench of commit 1d01413 (unchanged at
ef2681f), from a copy of the bench with a monitor module added (the monitor
is not kept). The lines of the first brick show the
request, the first beat, the first plane, the last plane and the wake of the
packets parked on slot 0:

.. code-block:: text

   T 5691 L5 id0 fine1 hit0000 park1 ... REPLACE 0000000000000003
   T 5692 L5 id1 ... RQLOAD 0 PKWRITE recslot0 recwoken0
   T 5694 REQFIRE 5000
   T 5695 FILLFIRE
   T 5700 FILLFIRE PFULL
   T 5701 FILLFIRE FWN
   T 5702 WREN
   T 5735 FILLFIRE HEAD0 PFULL
   T 5736 FILLFIRE FWN
   T 5737 WREN
   T 5738 FILLFIRE DONE0
   T 5739 FILLFIRE WKVALID WKTAKE
   T 5744 L5 id0 fine1 hit0000 park1 exit0 woke1 ws0 ...

A packet at L5 in the ``fill_done`` cycle of its slot (cycle 58423 of the
same trace) is written woken in the next cycle and enters L0 one cycle later:

.. code-block:: text

   T 58423 L5 id1 fine1 hit0000 park1 ... DONE6
   T 58424 PKWRITE recslot6 recwoken1
   T 58425 WKVALID WKTAKE
   T 58430 L5 id1 fine1 hit1111 park0 exit0 woke1 ws6 ...

The trace of ``+test=faces`` shows the oldest packet replacing its own pinned
slot without parking (``old1 can0 room1 park0`` with ``REPLACE``).

The claims, the priority pass and the deferral were read from the RTL of
commit 4d20aab, and the count of held passes from the RTL of commit cc3b752.
None of them has been checked against a signal trace.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership
     - An invariant: a valid slot holds all planes of its own tag's brick.
   * - no stale data
     - An assertion at each sample read: the slot holds the packet's whole
       brick, and no fill write takes the banks in that cycle.
   * - order
     - Every fill must meet its slot pending with its tag. A pending slot has
       exactly one request (in flag, request register, port, fabric, fill
       port or ``fill_done``), and any other slot has none.
   * - waiter counts
     - A slot's count equals the packets woken on it that have not passed L5.
       With strict counts also: a pending slot's count is zero, and a woken
       packet finds its slot valid. A new volume finds every count at zero
       and no pin.
   * - park entries
     - In the loop model a parked packet is in exactly one entry, and an
       entry is written only when it is free or its packet leaves in that
       cycle.
   * - no lost wake
     - An invariant: a parked packet that is not woken waits on a pending
       slot, or on a slot that holds another brick and is pinned by another
       packet, has a count or has a release wake queued. A slot that the
       parked packet itself claims as the oldest counts only when its wake
       has already left the queue.
   * - deadlock
     - Rumur's deadlock check, which fails on a state whose only steps lead
       back to itself.
   * - progress
     - Liveness: from every state all packets can still finish. The loop
       model also bounds the fills between two samples at 8.
   * - full fill rate
     - An invariant in the loop model: with five-cycle planes in every brick
       the count of held passes stays below ``WRITE_PASSES``, so a fill at
       full rate earns no priority pass and none of its planes is deferred.
       The model keeps one pace for all bricks.
   * - request count
     - In the bench cases below, at most the requests that the case expects.

The full three-packet runs have 7 to 23 million states and leave out the
liveness property to stay within the five-minute limit. They keep the deadlock
check and, in the loop model, the fill bound. The messages model with three
packets is checked in two runs, split by the tag that packet 2 wants on slot 1
(tags 0 to 7 and 8 to 15), because as one run it takes more than 300 s with
three threads. The scenario runs with three and five packets are small and
keep liveness.

Results
-------

These are the results of ``make model`` with three threads on this machine,
with the models following the RTL of commit cc3b752, 17 minutes in all. A run
with an error name is expected to find that counterexample. The two
``messages_three_packets`` runs are the longest, and the second of them uses
214 s of its 300 s limit.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - expected
     - states
     - time
   * - ``messages``
     - 2 packets, 1 entry
     - pass
     - 59,004
     - 1 s
   * - ``messages_two_entries``
     - 2 packets, 2 entries
     - pass
     - 64,656
     - 1 s
   * - ``messages_unordered``
     - fabric returns bricks in any order
     - pass
     - 62,292
     - 2 s
   * - ``messages_three_packets_first_half``
     - 3 packets, 1 entry, tags 0 to 7
     - pass
     - 15,539,654
     - 139 s
   * - ``messages_three_packets_second_half``
     - 3 packets, 1 entry, tags 8 to 15
     - pass
     - 22,475,280
     - 214 s
   * - ``messages_no_release_wake``
     - no release wake
     - lost wake
     - 15,615
     - under 1 s
   * - ``loop``
     - 2 packets, 1 entry
     - pass
     - 119,716
     - 4 s
   * - ``loop_two_entries``
     - 2 packets, 2 entries
     - pass
     - 111,747
     - 13 s
   * - ``loop_three_packets``
     - 3 packets, 1 entry
     - pass
     - 15,380,236
     - 102 s
   * - ``loop_three_packets_two_entries``
     - 3 packets, 2 entries
     - pass
     - 11,988,923
     - 86 s
   * - ``loop_three_packets_no_cancel``
     - 3 packets, 1 entry, no wake cancel
     - count on a pending slot
     - 7,649,339
     - 47 s
   * - ``loop_three_packets_loose``
     - 3 packets, 1 entry, no wake cancel, counts relaxed
     - pass
     - 15,402,340
     - 97 s
   * - ``loop_six_cycle_planes``
     - 2 packets, 1 entry, planes of six cycles
     - pass
     - 131,249
     - 4 s
   * - ``loop_three_packets_six_cycle_planes``
     - 3 packets, 1 entry, planes of six cycles
     - pass
     - 16,922,822
     - 108 s
   * - ``loop_review_pinned``
     - review case, 1 entry, at most 4 requests
     - pass
     - 1,226
     - under 1 s
   * - ``loop_review_pinned_two_entries``
     - review case, 2 entries, at most 4 requests
     - pass
     - 1,246
     - under 1 s
   * - ``loop_review_unpinned``
     - review case without pins
     - fill bound
     - 3,359
     - under 1 s
   * - ``loop_wake_case``
     - two packets on bx 0, 2 entries, at most 1 request
     - pass
     - 504
     - under 1 s
   * - ``loop_no_park_wake``
     - as the wake case, no wake in the ``fill_done`` cycle
     - lost wake
     - 419
     - under 1 s
   * - ``loop_no_release_wake``
     - no release wake
     - lost wake
     - 102,562
     - under 1 s
   * - ``loop_release_race``
     - bx 0 then two packets on bx 4, 1 entry
     - pass
     - 2,814
     - 1 s
   * - ``loop_release_race_two_entries``
     - as the race, 2 entries, at most 2 requests
     - pass
     - 2,556
     - under 1 s
   * - ``loop_release_race_no_cancel``
     - as the race, no wake cancel
     - count on a pending slot
     - 458
     - under 1 s
   * - ``loop_release_race_loose``
     - as the race, 2 entries, no wake cancel, counts relaxed, at most 2 requests
     - pass
     - 2,519
     - under 1 s
   * - ``loop_claim_case``
     - bx 0 then four packets on bx 4, 3 entries
     - pass
     - 20,714
     - 2 s
   * - ``loop_claim_case_no_claim``
     - as the claim case, no claims
     - no progress
     - 22,177
     - 3 s
   * - ``loop_claim_case_no_keep``
     - as the claim case, oldest packet parks on its own miss
     - lost wake
     - 2,773
     - under 1 s

The state count of a run that stops at a counterexample depends on the
thread schedule. These runs were also made by hand on the same models and are
not part of the target:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - review case with at most 3 requests
     - fails ``requests within the limit``, so exactly four are needed in
       every interleaving
   * - claim case with at most 1 and at most 2 requests
     - fails ``requests within the limit`` with 1 and passes with 2
       (20,714 states), so exactly two are needed
   * - 3 packets, 1 and 2 entries, ``HOLD_ON_PARK`` false
     - pass, with exactly the states of the runs with the hold (15,380,236
       and 11,988,923)
   * - 3 packets, 1 entry, with liveness
     - timed out after 300 s
   * - 2 and 3 packets, 1 entry, planes of six cycles, ``PRIORITY`` false
     - pass (133,413 and 17,508,243 states)
   * - 3 packets and 3 slots, packet 0 on slot 0, packets 1 and 2 on all
       three slots with other bricks on slots 1 and 2 (paths 30, tags 6),
       planes of six cycles, ``PRIORITY`` false
     - pass (12,697 states)
   * - claim case with 2 entries, and A with three packets on bx 4 at 1 and
       2 entries, ``CLAIMS`` false
     - pass (28,046, 12,859 and 8,672 states)
   * - 2 packets, 1 and 2 entries, ``KEEP_OWN_MISSES`` false
     - pass (119,880 and 111,907 states)
   * - 2 and 3 packets, 1 entry, with an invariant that no packet holds a
       priority flag
     - pass with five-cycle planes (119,716 and 15,380,236 states), fail
       with six-cycle planes, so only those runs earn a priority pass
   * - 2 and 3 packets, 1 entry, with an invariant that the count of held
       passes stays at one or below
     - pass (119,716 and 15,380,236 states)
   * - 2 packets, 1 entry, planes of six cycles, with an invariant that no
       plane is staged late
     - fails, so the deferral is reached
   * - ``loop_claim_case`` with ``CLAIMS`` false, given on the ``make``
       command line
     - fails ``every packet samples``, and ``make model`` stops with an
       error, which shows that a failed property fails the target

The three-slot run, the runs with ``CLAIMS`` false, the three-packet run
with liveness and the run on the ``make`` command line were made on the model
without the count of held passes. With five-cycle planes every passing run of
the target reaches exactly as many states with the count as without it, and
so does the three-packet run with six-cycle planes and ``PRIORITY`` false.

Findings
--------

Neither model finds a violation of the rules as the RTL of commit cc3b752
implements them. The runs that switch a rule off show why the RTL needs it,
except for the hold in the park cycle and the priority pass, whose absence no
run at these sizes detects.

Release wake races a replacement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without a cancel of the release wake the rules fail the strict count checks
with three packets (``loop_three_packets_no_cancel`` and
``loop_release_race_no_cancel``). ``wake_zero`` is qualified with the slot's
``slot_valid`` at the start of the cycle, but the packet at L5 in that cycle
can replace the same slot, since the count is still zero and the pin is
gone. The woken packets then add their count to a slot that is now pending.

The shortest trace of ``loop_release_race_no_cancel`` (one entry, one
thread) runs like this, counting the cycle in which A enters L0 as cycle 1.
A wants bx 0, and B and C want bx 4.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 6
     - A at L5 misses slot 0, replaces it with bx 0, pins it and parks.
   * - 10
     - The fabric starts bx 0, one cycle after the request left.
   * - 45, 50
     - B and C enter L0.
   * - 50
     - B at L5 finds slot 0 pending and the buffer full, and goes round.
   * - 53
     - ``fill_done`` of bx 0: slot 0 valid, A woken with a count of 1.
   * - 54
     - A enters L0 from the park buffer.
   * - 55
     - C at L5 misses slot 0, which A's count and pin hold, and parks on it.
   * - 56
     - B at L5 finds no room and goes round.
   * - 59
     - A samples and exits, and its count returns to zero.
   * - 60
     - The count test finds zero and queues a release wake of slot 0.
   * - 62
     - B at L5 is now the oldest and replaces slot 0 with bx 4. The release
       wake reaches the park buffer in the same cycle and wakes C, whose count
       lands on the pending slot.

Without the cancel and with the checks of counts relaxed (``STRICT_COUNTS``
false), every other property holds in the three-packet run and the scenario
run: no stale sample, no lost wake, no deadlock, and every packet can still
finish with two requests. The cost is a wasted pass of C, which leaves the
buffer, misses on the pending slot and parks on it again, and a count on a
pending slot that the specification does not define. If the count is still
held when the fill completes, the new brick is held for C until its next
pass.

The RTL therefore cancels a release wake whose slot is replaced in the same
cycle (``wake_zero`` also requires that ``replace`` of ``zero_slot`` is
low), and the count test is registered, so the wake reaches the park buffer
three cycles after the pass that returned the count. Packets parked on the
slot then wait for its fill. ``CANCEL_ON_REPLACE`` models this, and with it
every check passes with three packets at one and at two entries.

Oldest packet held by its woken waiters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without claims the hand-over after an exit can last for ever
(``loop_claim_case_no_claim``). In the claim case A samples bx 0 and exits,
and B becomes the oldest and pins slot 0, which still holds bx 0, while C, D
and E wait on it for bx 4. Each time the count of slot 0 returns to zero, the
release wake wakes C, D and E. Each of them passes L5, takes its count back,
misses the pinned slot and parks on it again. The trace settles into a period
of 12 cycles in which the count is zero for three cycles, and B, which passes
L5 every six cycles, never meets one of them. No request is sent again, and
liveness fails. With one or two waiters (three or four packets) B's passes
meet the zero window and every packet finishes, so the three-packet runs pass
without claims.

With claims every packet finishes. B claims slot 0 at its first pass, the
queued wake waits, the count drains, and B's next pass replaces the slot.

The oldest packet must not park on a slot that it claims. If it may park on
a valid slot that it misses but has not pinned yet
(``loop_claim_case_no_keep``), B parks on slot 0 at its first pass as the
oldest and claims it in the same pass. The count drains, but the claim keeps
the release wake in the queue and only a pass of B could clear it, so B waits
for ever and the lost-wake invariant fails.

Priority pass
~~~~~~~~~~~~~

In every run a sample read meets no plane write, so the priority pass and the
deferral are safe at these sizes.

The oldest packet passes L5 every six cycles. With five-cycle planes it
therefore meets the announcement of at most one plane of a brick in a row, and
the invariant ``a fill at full rate earns no priority pass`` holds in every
run, so no plane of a full-rate fill is deferred there. The model's fabric
keeps one pace for all bricks, so it does not reach a brick at full rate right
behind a paced one, whose plane can be deferred because the count runs on from
one brick to the next (specification, "Sampler path"). In the two- and
three-packet runs with one entry the count never rises above one, so two
bricks back to back that hold the packet on two passes in a row are not
reached either. With six-cycle planes every pass during a brick can meet a
plane write, so the count reaches ``WRITE_PASSES``. The priority pass is then
reached with two and with three packets. The deferral of a plane was looked
for with two packets only, and is reached there.

A lock by plane writes needs fills paced near the loop's period, in phase
with the oldest packet's passes, for as long as no other packet samples.
Packets with one lane each do not request bricks that fast, so no run shows
such a lock.

Rules that the implementation needs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of these runs switches one implemented rule off and finds a
counterexample. The claims are covered above.

* Without pins (``loop_review_unpinned``) the review case livelocks. Packet
  A gets bx 0 and parks for bx 1. B replaces bx 0 by bx 4, and the pair
  goes on evicting each other's bricks without a sample, so the fill bound
  fails after nine fills. With pins every interleaving finishes with four
  requests.
* Without the release wake (``loop_no_release_wake``,
  ``messages_no_release_wake``) a packet parked on a slot held by a pin is
  never woken once the pin goes. In the loop model A wants bx 0 and B wants
  bx 4. A samples and exits, and B reaches L5 while A's pin still holds
  slot 0, so B parks on it and waits forever.
* Without the wake of a packet that parks in a ``fill_done`` cycle
  (``loop_no_park_wake``) a packet at L5 in that cycle sees the slot still
  pending, parks on it after the fill wake has gone, and is never woken. Both
  packets want bx 0, and this needs a free entry, so it appears with two
  entries.

Switching off the hold of a slot in the cycle such a packet is written
(``HOLD_ON_PARK`` false) gives no counterexample with three packets at one
and at two entries, and the runs reach exactly as many states as with the
hold. The models therefore do not show that this hold is needed.

Switching off the priority pass (``PRIORITY`` false) gives no counterexample
with six-cycle planes at two and at three packets, which are the only runs
that earn a priority pass. The models therefore do not show that the
priority pass is needed, nor how many held passes it should wait for.

Order of fills and stale data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A brick fill is accepted by the state of its slot, and each slot has at most
one request outstanding, so the residency logic is also correct when the
fabric returns bricks in another order (``messages_unordered``). With the
shortest fabric latency the first plane write of a fill comes eleven cycles
after the L5 pass that replaced its slot, and a sample read one cycle after
its L5 hit, so a read never meets a later fill.

Decisions in the models
-----------------------

The specification does not fix these points. The models take them from the
RTL, and they must change if the RTL does.

* The lookup at L5 uses the table as it stood at the start of the cycle.
* A woken packet keeps its count until its next L5 pass, also while it waits
  in the park buffer.
* A release wake wakes every packet parked on the slot, whatever brick it
  waits for, and adds one count for each.
* A release wake is dropped when the slot is not valid at the start of the
  wake cycle, or when the packet at L5 replaces it in that cycle. Packets
  parked on it then wait for its fill.
* A count is tested for zero one cycle after the pass that took it back,
  once the wakes of that cycle have been added.
* The woken packet that enters L0 is the one in the lowest entry, and a
  parking packet takes the lowest free entry. The messages model leaves the
  choice of woken packet free.
* ``pk_room`` is registered. It is set when an entry is free or a woken
  entry waits at the end of the cycle, but not in the cycle after a swap.
* A claimed slot keeps its queued wake. The wake is taken once the claim is
  cleared, which a replacement also does, and is then dropped if the slot is
  not valid.
* Only the last beat of a plane is held by ``fill_defer``, so a plane that is
  already full is written in its own cycle.

What the models leave out
-------------------------

The models have one active lane a packet, so lane order of requests, the
lowest lane's pins and claims when other lanes miss, the oldest packet's
keeping of a slot that holds its lowest lane's brick, lanes that hold while
others sample, and voxel bank conflicts are not covered. No run shows the lock
of paced fills, which needs many packets evicting each other's bricks. Passes
are all fine passes, so the release of pins and claims at a jump pass,
distance reads and bank arbitration are left out. Output credit is always
available, pixels and the compositor are not modelled, and lane termination is
not. ``req_ready`` is always high, the fabric starts a brick one to three
cycles after it can, and beats then come at full rate, or with one pause a
plane in the six-cycle runs. A new volume starts as soon as the loop is idle,
with no occupancy beats, and core reset is not modelled. Unexpected fills from
a faulty fabric are not offered, because the model of the fabric answers only
requests. The slot's 4-bit count never saturates at these sizes. ``LANES``
below four is not covered, and with it the narrow samplers' hold, the longer
announcement that raises ``WRITE_PASSES`` to five, the priority pass after 16
held passes for any cause, the deferral while a priority pass samples, and the
pass ahead of a priority pass that does not sample (``prio_near``). Sizes stop
at three packets, two slots, two tags and two park entries, except for the
claim case with five packets and three entries. In the messages model the
oldest packet changes at once when it exits, without the three cycles of the
loop model.

Bench cases
-----------

Each model scenario is meant to be a bench case. Every packet has only lane 0
active, at y = z = 3.5 with a step of 0.5 voxel along x, and the occupancy
marks the cells of bricks bx 0, 1, 4 and 5 at by = bz = 0, so every pass is
a fine pass. The RTL's ray port adds a few cycles before L0, so a case
sweeps the entry cycle of the later packets over a window. A model cycle
with fabric latency 1 is a bench run with ``fill_latency`` 0.

.. list-table::
   :header-rows: 1

   * - scenario
     - rays and timing
     - expected with the implemented rules
     - in the bench
   * - pinning (review case)
     - A samples between x = 7 and 8 and B between x = 39 and 40.
     - Both pixels leave and match the reference model. There are exactly
       four requests, one each for bricks 0x000, 0x001, 0x004 and 0x005.
     - ``+test=contend``, render of the ``contend`` case at one timing (4
       requests in the traced run)
   * - wake in the ``fill_done`` cycle
     - The second packet reaches L5 in each cycle around the end of its
       slot's fill.
     - Both pixels leave, with one request a slot.
     - ``+test=contend``, park rounds
   * - release wake
     - A at x = 3.5, B at x = 35.5. B reaches L5 one to three cycles after
       A's exit pass, while A's pin still holds slot 0.
     - B parks on slot 0, is woken when the pin is released, and requests
       bx 4. There are two requests (0x000, then 0x004), and both pixels
       leave.
     - none
   * - release wake against replacement
     - A at x = 3.5, B and C at x = 35.5. In the model B enters 44 cycles
       and C 49 cycles after A, so that C parks on slot 0 while A holds it
       and B replaces slot 0 three cycles after A's exit pass.
     - There are two requests (0x000, then 0x004), and all three pixels
       leave. The release wake of slot 0 in the cycle of B's replacement is
       dropped.
     - none
   * - claim
     - A at x = 3.5, B to E at x = 35.5. In the model's trace without claims
       B and C enter 2 and 3 cycles after A, D 56 and E 63 cycles after A.
     - B claims slot 0 while C, D and E hold counts on it, and replaces it
       at its next pass. There are two requests (0x000, then 0x004), and all
       five pixels leave.
     - none
