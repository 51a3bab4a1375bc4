Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it, and only faults that could be shown with a failing case were
kept. A second review of the plan found four more.
Every finding has been fixed in the plan and the specification. The table gives
each failing case, its severity, the fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Bricks 0x100 and 0x104 share slot 16. One packet requests 0x100, the other finds the slot pending and parks without a request. After the fill both wake, the second misses on a valid slot that still has waiters and parks again, and 0x104 is never requested. Its pixel never leaves, and the next volume is never accepted.
     - serious
     - Park entries keep the slot and the brick. A packet's own wake does not count as a waiter at its lookup. When a slot's waiter count returns to zero, every packet parked on it for another brick wakes.
     - Murphi message model with two bricks on one slot, ``+test=slotshare``
   * - R2
     - A ray at z = 127.496 needs voxel 128 in brick 16, which wraps to brick 0. It samples a wrong voxel on a hit and requests the opposite face on a miss. Rays that enter through a far face meet this on their first sample.
     - serious
     - The sampled volume is [0, 127) on each axis. Entries are clipped to it and a lane leaves when it leaves it. Positions carry sign and carry bits, so a 60-step jump cannot wrap back inside.
     - ``+test=faces``, reference model check
   * - R3
     - A view along z through a tissue slab gives 44 fine and 5 skip passes, 3.6 samples a cycle, and its fine band needs more bricks than a slot column holds. The planned workload cannot show 4 samples a cycle.
     - serious
     - The workload's rays start inside a tissue-filled 32-voxel cube with its 64 bricks resident, clear of brick edges and below the termination threshold, and end by the step limit. Lanes reading one distance word share it.
     - ``+test=workload``, ``FIGURE samples_per_kcycle``
   * - R4
     - A pass limit counts holds and trips round a full park buffer. Behind 40 queued bricks a ray spends about 213 passes waiting and is cut short, so the image depends on fabric latency.
     - moderate
     - Each lane keeps its step index, and the limit applies to it. Passes are only a status counter.
     - ``+test=misses`` with slow fills, pixels against the model
   * - R5
     - With the distance bank ``{cy[0], cx[0]}``, a view along x puts lanes at ``cz`` and ``cz + 1`` in one bank for a quarter of the packets, in every pass, so they never skip. Voxel words of one z-plane halve the rate of such views.
     - moderate
     - Distance bank ``{cx[0]^cz[0], cy[0]^cz[0]}``, which separates any 2x2 block of cells in any axis plane. The specification states the near-tissue rate for each view axis and pitch.
     - ``+test=xview``, rate recorded
   * - R6
     - The next occupancy starts on the shared stream while a request is pending. The fill waits behind the occupancy, which waits for the fill, and rays of the new volume meanwhile trace the old one.
     - serious
     - An interface rule lets an occupancy start only after every request has had its fill and the last pixel has left. ``ray_ready`` is low while an occupancy beat is offered.
     - ``+test=volumes``, occupancy offered with packets in flight
   * - R7
     - With ``LANES = 2`` the second half of a fine pass composites a cycle after the exit delay forms the pixel, and reads after a fill write announced for the next cycle has taken its bank.
     - serious for ``LANES`` below 4
     - The exit delay and the fill-write announcement grow by ``ceil(4/LANES) - 1`` cycles.
     - ``make bench-lanes2`` in ``.ci/run`` on commit c3dd9fd: 12 of 12 runs pass at ``LANES = 2``, ``FIGURE samples_per_kcycle 2036``, with the paced fills of ``+test=xview`` and every brick plane of its other renders timed at full rate (``runs/full_rate_planes.rst``)
   * - R8
     - A core reset after 100 occupancy beats, and beats 100 to 255 are taken as a new occupancy. The field shifts by 12.5 cell planes, so rays skip through tissue.
     - serious
     - Occupancy beats carry their number. An occupancy is taken only from beat 0 with ``fill_tlast`` on beat 255, and any other beat is dropped and counted.
     - ``+test=errors``, core reset inside an occupancy
   * - R9
     - A 32-cycle core reset (37.6 ns) ends before the ring's acknowledge falls through the synchronizer (48.2 ns). A sender starting at release takes the stale acknowledge for a new one.
     - moderate
     - Core reset of at least 64 cycles. An idle sender waits for a low acknowledge before it raises a request.
     - ``+test=resets``, minimum lengths in every cycle of a crossing
   * - R10
     - At 100 to 200 mW on 0.048 mm2, one source point a bump on a grid shared by both rails gives 4.5 to 9% of static drop against 3%.
     - serious
     - Each rail on its own 40 um bump grid, offset 20 um. The sources are the pads' footprints on wide M8 and M9 straps. Power is taken at the first synthesis, and above about 130 mW the grid returns to review.
     - ``make power-estimate`` on the first full run's database with the workload's register activity: 97.7 mW at TT, under the 130 mW budget, about 1.9% of drop by the specification's estimate (``runs/power_estimate.rst``); on the routed frozen RTL the ``signoff`` power and ir checks gave 107.8 mW and 2.04% (``runs/full_signoff.rst``), and on the routes of commit a8fd78f's tree 95.8 mW and 1.59% (run of commit 3c32e99, ``runs/second_full_signoff.rst``), 95.9 mW and 1.59% after the ECO (run of commit 51e3910, ``runs/third_full_signoff.rst``), 96.0 mW and 1.61% in the run that signs off (commit 0645d7c, ``runs/fourth_full_signoff.rst``)
   * - R11
     - Clock gates take 29 to 101 ps at SS, which does not fit the 20 ps left under the 350 ps cap, and an unbalanced gated tree measured 84 ps of skew. A single trunk tap was as far from the west flops as the clock pin.
     - serious
     - Two trunk taps, under the distance pairs and under the voxel row. One gate level in every leaf path, with free branches through always-enabled gates. Budget 110 + 40 + 180 ps, the tree estimated at the resistance of M5.
     - ``make clock-check`` at SS, TT and FF on the tree of commit 2a52390 (``runs/clock_tree.rst``), placement parasitics: skew 63.4, 47.5 and 40.6 ps, insertion 406.0, 319.3 and 276.2 ps; on its global routes skew 73.3, 58.2 and 53.4 ps and insertion 405.2, 317.9 and 276.3 ps; routed on commit a083b0c, skew 255.7, 231.7 and 218.2 ps and insertion 626.8, 526.3 and 474.0 ps (``runs/full_signoff.rst``). The tree of commit a8fd78f, routed and extracted in the run of commit 655be3f: skew 53.2, 45.9 and 42.7 ps and insertion 358.9, 292.8 and 259.9 ps (``runs/second_full_signoff.rst``). The same figures in the run of commit 51e3910 (skew 53.3 ps at SS). The cap of 350 ps was then open at SS by 8.9 ps (``signoff/pending``); five times the layers' width on the 19 long nets at the top gave 359.6 ps on the global routes against 417.4 ps for the routed tree there, but 389.6 ps extracted in the run of commit 0645d7c (skew 73.6, 63.9 and 58.9 ps, insertion 389.6, 320.9 and 286.6 ps; ``runs/fourth_full_signoff.rst``), since the wide wires step down to M2 every few microns and carry up to eight times the vias, while the platform's extraction gives them the single width's resistance per micron (``runs/clock_tree.rst``). The tree of levels of four with a buffer for each child of a tap, rebuilt from an empty cache in the run of commit 4ae5fd6: skew 70.7, 64.3 and 61.4 ps and insertion 352.7, 294.6 and 265.6 ps, the best so far, open at SS by 2.7 ps; that run fails sign-off on slew (``runs/fifth_full_signoff.rst``). The same tree in release 1.2, rebuilt from an empty cache on commit 9748c6d with the ECO that splits the nets over the slew limit, signs off with the same figures, 352.7, 294.6 and 265.6 ps and skew 70.7, 64.3 and 61.4 ps; the cap stays open at SS by 2.7 ps (``runs/sixth_full_signoff.rst``). Branch ``row-channel`` predicts 338.1 ps at SS (``runs/clock_tree.rst``). The tree that cuts leaf groups between the macro row's places, in release 1.3 (the layout of the RTL of commit cc3b752): skew 70.9, 57.3 and 51.5 ps and insertion 331.2, 270.4 and 241.0 ps, within the cap at every corner, with ``SIGNOFF PASS`` (``runs/eighth_full_run.rst``)
   * - R12
     - Naming SLVT first puts every flip-flop, about 14,000 of 52,000 instances, in SLVT, which is 27% against 25%.
     - moderate
     - LVT is named first. SLVT clock buffers are chosen by name and counted.
     - ``make slvt-check``: 13.8% of instances at placement and 14.8% after the tree (``runs/clock_tree.rst``); 12.81% on the placed frozen RTL (``runs/full_signoff.rst``); 13.44% on the final database after the threshold-voltage ECO's 430 swaps (run of commit 655be3f, ``runs/second_full_signoff.rst``), and again after its RVT hold rounds (run of commit 51e3910, ``runs/third_full_signoff.rst``); 13.56% in the run of commit 0645d7c (``runs/fourth_full_signoff.rst``)
   * - R13
     - With 80 ps of skew, scan flops, uncertainty and derate, a stage has about 900 ps of logic and L0 into the macros about 870 ps, not 1,000.
     - moderate
     - Stages are budgeted at 900 ps and L0 at 870 ps, derived in the specification.
     - placed timing at SS with scan, gating, OCV and uncertainty: WNS +24.6 ps on 20 chains (commit fdc7de3, ``runs/scan_chains.rst``); after the tree of commit 2a52390 +2.3 ps, and on the global routes of commit 2e9a047's tree 0.0 ps at SS and +7.5 ps of hold at FF after repair (``runs/clock_tree.rst``); in sign-off on the routed frozen RTL of commit a083b0c -34.3 ps at SS, 75 endpoints (``runs/full_signoff.rst``); on the routes of commit a8fd78f's tree -29.0 ps at SS on 71 endpoints, met at every corner after the threshold-voltage ECO (run of commit 655be3f, ``runs/second_full_signoff.rst``), with hold met at every corner as well in the run of commit 51e3910 (+3.5 ps at SS, ``runs/third_full_signoff.rst``) and in the run of commit 0645d7c, which signs off (+2.4 ps at SS, ``runs/fourth_full_signoff.rst``)
   * - R14
     - Twelve runs that each build a volume at one cell a cycle spend 840,000 cycles before any traffic, repeated on two netlists from four starts and by every mutant.
     - moderate
     - The sweeps handle a 32-cell row in a cycle or two, about 5,000 cycles a build.
     - bench run time in CI, under 40 s for all runs; ``make bench`` on commit fdc7de3 ran all 12 in 11.5 s
   * - R15
     - Two packets each need the same two slots for different bricks. Each one's miss evicts the brick that the other has just received, and they evict each other forever.
     - serious
     - The oldest packet in flight pins the slots of its lowest active lane, so its bricks stay until that lane samples.
     - Murphi loop model, ``+test=contend``
   * - R16
     - The first packet of a new volume enters before its occupancy, is traced through the old volume, and its miss sends a request whose fill waits behind the occupancy, which waits for the packet. The block hangs.
     - serious
     - An interface rule offers no packet of a new volume before that volume's occupancy beat 255 is accepted.
     - ``+test=volumes``
   * - R17
     - In a view along x, serving voxel banks lowest lane first lets lanes 0 and 1 run ahead of lanes 2 and 3. After 32 voxels they need bricks on the same slots as the lanes left behind, and the lanes of one packet evict each other's bricks.
     - serious
     - When lanes need different words of a bank, the lowest step index wins, and among equal indices the lowest lane. The rows take turns and stay within one step.
     - ``+test=xview`` through more than 32 voxels of tissue
   * - R18
     - A configuration update takes effect in the middle of a volume, so one image mixes two opacity ramps and its later requests carry another volume index.
     - moderate
     - The core holds an update as pending and makes it active when occupancy beat 0 is accepted.
     - ``+test=volumes``, update while the first volume renders

The ``+test=volumes`` run passes (``make bench``, commit 3af8e40), so R6,
R16 and R18 are shown by a passing run. The Murphi loop model of the rules as
built finds a further case at three packets: a release wake that lands in the cycle in
which its slot is replaced leaves a waiter count on a pending slot. It causes
no stale sample and no deadlock in the model. The RTL now cancels such a
wake, and the model with the cancel passes (``doc/protocol_models.rst``).
