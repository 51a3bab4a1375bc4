Residency protocol models
=========================

The residency protocol of ``samoa_rce`` (slot table, park buffer, request
port and brick fills) is checked with two Murphi models before its RTL is
written. The models are in ``model/murphi``:

* ``residency_messages.m`` holds the messages between the slot table and the
  memory fabric. Every step is atomic and steps interleave freely.
* ``residency_loop.m`` holds the step loop, the park buffer and the slot
  table cycle by cycle, with the request and fill ports and the fill writes.

Both follow the rules of the specification's section "Residency, parking and
replay" and the loop of "The step loop", with the fixes described under
Findings below. Constants at the top of each model switch each fix off, so
that you can reproduce the counterexamples.

Running the models
------------------

You run every check with ``make model``. It needs the Debian package
``rumur`` and a C compiler, installs nothing, and stops with a message when
``rumur`` is missing. Each run generates its variant of a model into
``build/murphi``, compiles the verifier with ``cc -O2 -mcx16`` for four
threads, and runs it with a limit of 300 s. The target prints a line as each
run starts and one with its result, and it fails on a violation, on a
time-out and on an expected counterexample that is not found. Runs are
sequential and take about four minutes in all. The target is not
part of CI.

A run that fails leaves its log and trace in ``build/murphi/NAME.log``. The
trace prints only the fields that changed in each step. In the loop model
one ``cycle`` rule is one clock cycle.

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

The scenario with paths 6 and tags 3 (both packets on path 1, packet 1 on
tag 1) is the case of packet A sampling between x = 7 and 8 (bricks bx 0 and
1) and packet B between x = 39 and 40 (bx 4 and 5) at equal y and z. Paths 0
with tags 2 puts two packets on bx 0, and with three packets, paths 0 with
tags 5 puts packet 0 on bx 0 and packets 1 and 2 on bx 4.

Messages model
--------------

The model holds the slot table (state, tag, woken-waiter count, pin, request
flag), the packets, the park buffer, the request queue of an in-order fabric
and a ghost copy of each slot's voxel data. Its steps are a packet entering,
a pass through L5 with the lookup, request, park and swap rules, a woken
packet leaving the park buffer, a request leaving its flag (lowest slot
first), the first write of a fill, the last write of a fill with its wakes,
and a new volume once the loop is idle.

A message that the receiving state does not expect stops the check: a fill
for a slot that is not pending with the fill's tag, a request from a slot
that is not pending, a second request for a slot, a wake of a packet that
already holds a count, and a woken packet whose slot is not valid.

Loop model
----------

The loop model holds six stages with one packet a stage. At L0 a packet
returning from L5 goes first, then a woken parked packet, then a new one.
L5 applies the lookup to the slot table as it stood at the start of the
cycle. The table, the park entries, the counts and the pins change at the end
of the cycle. The environment chooses in each cycle whether a new ray is
offered, when the fabric starts the next fill, and which woken packet enters
L0 when several wait.

The specification leaves the cycle of each port event open, so the model
takes these, counted from the L5 pass that sets a request flag in cycle t.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - request flag set, slot pending
     - t
   * - flag loaded into the request register, lowest slot first
     - t + 1
   * - request accepted (``req_ready`` always high)
     - t + 2
   * - fill beat 0 accepted (fabric latency 1 to 3 cycles)
     - t + 3 to t + 5, and after the previous fill's last beat
   * - ``fill_write_next`` after the fourth beat of a plane
     - beat cycle + 1
   * - plane write into the voxel banks
     - beat cycle + 2
   * - ``fill_done``: last write, slot valid, wakes
     - cycle of the eighth write
   * - sample read for a lane that hit at L5 in cycle u
     - u + 1
   * - a woken packet at L5, for a wake in cycle w
     - w + 7 at the earliest

Beats arrive at full rate, 32 to a brick, with a plane write every four
beats. A lane that hits at L5 while ``fill_write_next`` is high holds and
goes round again.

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
       exactly one request (in flag, register, fabric or fill), and any other
       slot has none.
   * - waiter counts
     - A slot's count equals the packets woken on it that have not passed L5,
       and a pending slot's count is zero. A new volume finds every count at
       zero and no pin.
   * - no lost wake
     - An invariant: no parked packet that is not woken waits for a brick
       that is resident.
   * - deadlock
     - Rumur's deadlock check, which fails on a state whose only steps lead
       back to itself.
   * - progress
     - Liveness: from every state all packets can still finish. The loop
       model also bounds the fills between two samples at 8.
   * - request count
     - In the bench cases below, at most the requests that the case expects.

The full three-packet runs leave out the liveness property. At 14 million
states Rumur proved about 11,000 liveness constraints a second, far beyond
the five-minute limit, so these runs keep only the deadlock check and, in
the loop model, the fill bound.

Results
-------

These are the results of ``make model`` on this machine, with four threads.
A run marked with an error name is expected to find that counterexample.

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
     - 28,984
     - under 1 s
   * - ``messages_two_entries``
     - 2 packets, 2 entries
     - pass
     - 32,802
     - under 1 s
   * - ``messages_unordered``
     - fabric returns bricks in any order
     - pass
     - 32,266
     - under 1 s
   * - ``messages_three_packets``
     - 3 packets, 1 entry
     - pass
     - 13,972,184
     - 73 s
   * - ``messages_draft_record``
     - drafted record rule
     - deadlock
     - 19,857
     - under 1 s
   * - ``loop``
     - 2 packets, 1 entry
     - pass
     - 97,120
     - 1 s
   * - ``loop_two_entries``
     - 2 packets, 2 entries
     - pass
     - 87,266
     - 4 s
   * - ``loop_three_packets``
     - 3 packets, 1 entry
     - pass
     - 14,149,886
     - 50 s
   * - ``loop_three_packets_two_entries``
     - 3 packets, 2 entries
     - pass
     - 10,119,342
     - 35 s
   * - ``loop_review_pinned``
     - review case, 1 entry, at most 4 requests
     - pass
     - 890
     - under 1 s
   * - ``loop_review_pinned_two_entries``
     - review case, 2 entries, at most 4 requests
     - pass
     - 919
     - under 1 s
   * - ``loop_wake_case``
     - two packets on bx 0, 2 entries, at most 1 request
     - pass
     - 410
     - under 1 s
   * - ``loop_drain_case``
     - bx 0 then two packets on bx 4, 2 entries, at most 2 requests
     - pass
     - 1,880
     - under 1 s
   * - ``loop_review_unpinned``
     - review case without pinning
     - fill bound
     - 2,193
     - under 1 s
   * - ``loop_draft_record``
     - drafted record rule
     - deadlock
     - 79,903
     - under 1 s
   * - ``loop_draft_wake``
     - no wake for a packet parking in the ``fill_done`` cycle, 2 entries
     - lost wake
     - 31,465
     - under 1 s
   * - ``loop_draft_drain``
     - drafted drain wake, 3 packets
     - count on a pending slot
     - 6,831,027
     - 23 s

The state count of a run that stops at a counterexample depends on the
thread schedule. Separate runs with lowered bounds, not part of the target,
gave the largest number of fills between two samples: 2 for two packets and
one entry, 4 for two packets and two entries or three packets and one entry,
and 6 for three packets and two entries. The review case needs exactly four
requests in every interleaving (a limit of three fails).

Findings
--------

Pinning is needed
~~~~~~~~~~~~~~~~~

Without pinning the review case livelocks, in the loop model at one and at
two park entries. Packet A gets bx 0 and parks on slot 1 for bx 1. B enters,
replaces bx 0 by bx 4 and parks on it. When bx 1 arrives, A misses slot 0
and parks on it behind B's wake. B, woken by bx 4, replaces bx 1 by bx 5,
and its drained count wakes A, which replaces bx 4 by bx 0. The pair repeats
without a sample, and the fill bound fails after nine fills. With pinning
every interleaving finishes with four requests.

Record rule
~~~~~~~~~~~

As drafted, a packet whose misses are not all on pinned slots records the
first missed brick even when that slot is pinned and has no woken waiters.
Nothing then wakes it: the slot is not pending, its count never returns to
zero, and the release of a pin wakes no one. Both models deadlock in the
review case. B enters as A is woken by bx 1, finds slot 0 pinned for A and
slot 1 valid with A's wake, and parks on slot 0. A samples and leaves, and
B waits forever.

The fix, as modelled, is for the specification to read: "A packet records
the first missed brick of its lowest missing lane that is on a pending slot,
else the first missed brick on a slot with woken waiters other than itself. A
packet with neither goes round again." This replaces "else the first missed
brick" and the sentence on packets that missed only on pinned slots.

Wake in the fill_done cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last write of a fill wakes the packets parked on its slot. A packet that
is at L5 in that cycle sees the slot still pending, misses and parks on it
after the wake has been taken, so it is never woken. This needs a free park
entry while another packet waits, so it appears with two entries. In the
counterexample both packets want bx 0, and B reaches L5 in the cycle of the
last write of bx 0's fill.

The fix, as modelled, is for the specification to add: "A packet that parks
on the slot of the fill that completes in the same cycle (``fill_done`` with
``fill_done_slot`` equal to the recorded slot) is parked woken and counts as
a woken waiter." This keeps ``fill_done`` out of the L5 compare.

Drain wake of a replaced slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the last woken waiter of a slot replaces that slot in its own pass, the
count returns to zero on a slot that is now pending. The drafted rule wakes
the packets parked on it for another brick, which puts a count on a pending
slot and costs each of them a wasted pass. It takes three packets: A wants
bx 0, B and C want bx 4. B is woken by A's drained count, C parks behind it,
and B's replacement wakes C while bx 4 is pending. A separate three-packet
run of the drafted rule without the checks on counts, not part of the target,
found no deadlock and no stale sample, but the count of a pending slot is not
defined by the specification.

The fix, as modelled, is for the specification to read: "When the count of a
slot returns to zero and the slot stays valid, every packet still parked on
it for another brick is woken. A slot replaced in that pass wakes its parked
packets with its fill. The count of a pending slot is zero."

Progress depends on loop timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification says that the oldest packet's bricks, once filled for it,
cannot be replaced. A brick is protected only once the oldest packet has seen
it valid at L5 (the pin), or while the oldest packet counts as its woken
waiter. In between, a packet woken by the same fill could replace it. The
loop prevents this: a circulating packet reaches L5 within six cycles of a
fill, and a packet woken by the fill needs seven. In a separate run with a
bound of eight fills added, not part of the target, the messages model,
which has no timing, found a schedule of the review case with pinning in
which fills go on without a sample. That model therefore checks only that
every packet can still finish, and the loop model checks the bound.

Order of fills
~~~~~~~~~~~~~~

A brick fill is accepted by the state of its slot, and each slot has at most
one request outstanding, so the residency logic is also correct when the
fabric returns bricks in another order (``messages_unordered``). The in-order
rule of the fill stream matters for the occupancy only.

Stale data
~~~~~~~~~~

With the shortest fabric latency the first plane write of a fill comes eight
cycles after the L5 pass that replaced its slot, and a sample read one cycle
after its L5 hit, so a read never meets a later fill.

Decisions in the models
-----------------------

The specification does not fix these points, and the models take the
choices below. The RTL must match them or the models must follow the RTL.

* The lookup at L5 uses the table as it stood at the start of the cycle, and
  wakes use the park entries of the start of the cycle.
* The drained wake compares each packet's brick with the slot's tag at the
  start of the pass.
* A packet woken on a slot keeps its count until its next L5 pass, also while
  it waits in the park buffer.
* A wake adds one count for each packet woken, also for packets woken for
  another brick.
* Which woken packet enters L0 first is left free. The models try every
  choice.
* The oldest packet pins in every pass, also when a fill write makes it
  hold, and releases its pins when it samples or leaves.
* Event cycles follow the table under Loop model.

What the models leave out
-------------------------

The models have one active lane a packet, so lane order of requests, lanes
that hold while others sample, and voxel bank conflicts are not covered.
Passes are all fine passes: jumps, distance reads and bank arbitration are
left out. Output credit is always available, pixels and the compositor are
not modelled, and lane termination is not. ``req_ready`` is always high and
fill beats never pause, which a longer fabric latency only delays. A new
volume starts as soon as the loop is idle, with no occupancy beats, and core
reset is not modelled. Unexpected fills from a faulty fabric are not offered,
because the model of the fabric answers only requests. ``LANES`` below four
is not covered. Sizes stop at three packets, two slots, two tags and two park
entries.

Bench scenarios
---------------

Each counterexample is a bench case. Every packet has only lane 0 active, at
y = z = 3.5 with a step of 0.5 voxel along x, and the occupancy marks the
cells of bricks bx 0, 1, 4 and 5 at by = bz = 0, so every pass is a fine
pass. The RTL's pipeline offsets differ from the model's by a few cycles, so
each case sweeps the entry cycle of the later packets over the window given.
The runs ``loop_review_pinned``, ``loop_wake_case`` and ``loop_drain_case``
check the expected request counts in the model, over every timing it allows.

.. list-table::
   :header-rows: 1

   * - case
     - rays and step limit
     - timing and fills
     - expected with the specified rules
   * - pinning (review case)
     - A at x = 7.5, B at x = 39.5, step limit 1
     - B enters 0 to 80 cycles after A, with fill latencies of 1 and 3
       cycles.
     - Both pixels leave and match the reference model. There are exactly
       four requests, one each for bricks 0x000, 0x001, 0x004 and 0x005.
   * - record rule
     - as the review case
     - B enters in the cycle after bx 1's fill completes, within plus or
       minus 6 cycles, while A is woken by that fill.
     - B does not park on slot 0, and it requests bx 4 and bx 5 after A
       samples. Both pixels leave.
   * - wake in the ``fill_done`` cycle
     - A and B at x = 3.5, step limit 1
     - B reaches L5 in the cycle of the last write of bx 0's fill, within
       plus or minus 8 cycles.
     - There is one request (0x000), and both pixels leave.
   * - drain wake
     - A at x = 3.5, B and C at x = 35.5, step limit 1
     - B enters as bx 0's fill completes, and C six to eight cycles later.
     - There are two requests (0x000, then 0x004), and all three pixels
       leave. An RTL assertion that a pending slot's count is zero holds.
