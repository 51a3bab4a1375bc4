Samoa-RCE interface
===================

Ports
-----

Every handshake is valid/ready. A transfer happens on a rising edge of ``clk``
with valid and ready both high. Every ready and valid output is driven from a
register, and every input goes straight into a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     -
   * - ``ray_valid``, ``ray_data``
     - in
     - 1, 448
     - ``clk``
     - 530 ps
   * - ``ray_ready``
     - out
     - 1
     - ``clk``
     - 530 ps
   * - ``fill_tvalid``, ``fill_tdata``, ``fill_tuser``, ``fill_tlast``
     - in
     - 1, 128, 13, 1
     - ``clk``
     - 640 ps
   * - ``fill_tready``
     - out
     - 1
     - ``clk``
     - 640 ps
   * - ``req_valid``, ``req_data``
     - out
     - 1, 16
     - ``clk``
     - 640 ps
   * - ``req_ready``
     - in
     - 1
     - ``clk``
     - 640 ps
   * - ``pix_valid``, ``pix_data``
     - out
     - 1, 128
     - ``clk``
     - 470 ps
   * - ``pix_ready``
     - in
     - 1
     - ``clk``
     - 470 ps
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     -
     -
   * - ``ring_ctl``, ``ring_in``
     - in
     - 2, 8
     - ``ring_clk``
     - 4 ns
   * - ``ring_out``
     - out
     - 8
     - ``ring_clk``
     - 4 ns
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 4 ns in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17 each
     - bit 16 on ``ring_clk``
     - 4 ns in ``shift``

Ray packets
-----------

Lane ``i`` (0 top left, 1 top right, 2 bottom left, 3 bottom right) occupies
``ray_data[108*i +: 108]``. Within a lane, from the least significant bit:
entry x ``[19:0]``, entry y ``[39:20]``, entry z ``[59:40]`` (unsigned 7.13
voxels), then step x ``[75:60]``, step y ``[91:76]``, step z ``[107:92]``
(signed 0.15 voxels a step). ``ray_data[447:432]`` is the packet's pixel
address. A zero step marks a lane with no ray. Entries lie in [0, 127) and
each step has a Euclidean length of at most one voxel.

``ray_ready`` is low while no volume is built, while an occupancy beat waits
at the fill port, and while all 16 packet IDs are in use.

Fill stream
-----------

``fill_tuser[12]`` marks an occupancy beat.

Occupancy. 256 beats in cell order (x fastest), bit ``j`` of beat ``k`` is
cell ``128k + j``, so cell ``(cx, cy, cz)`` is bit ``cx + 32*(cy % 4)`` of beat
``8*cz + cy/4``. ``fill_tuser[7:0]`` carries the beat number. An occupancy is
taken only from beat 0, with ``fill_tlast`` on beat 255. Any other occupancy
beat is dropped and counted.

Brick. 32 beats with ``fill_tuser[12] = 0`` and ``fill_tuser[11:0]`` the brick
index ``{bz, by, bx}`` on every beat, ``fill_tlast`` on beat 31. Byte ``j`` of
beat ``b`` (``fill_tdata[8*j +: 8]``) is the voxel at brick-local
``x = j % 8``, ``y = 2*(b % 4) + j/8``, ``z = b/4``.

The fill stream is shared and in order. A new occupancy may be offered only
after every request has had its fill and the last pixel of the old volume has
left. The first ray packet of a new volume may be offered only after that
volume's occupancy beat 255 has been accepted.

Requests
--------

``req_data`` is ``{volume[3:0], brick[11:0]}``, with the volume index from the
active configuration.

Pixels
------

``pix_data[127:112]`` is the pixel address. Lane ``i`` is
``pix_data[28*i +: 28] = {depth[7:0], opacity[9:0], luminance[9:0]}``.
Pixels leave in the order that their packets finish, which is free.

Configuration ring
------------------

``ring_ctl`` selects the operation on each rising edge of ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - ``ring_ctl``
     - operation
   * - 0
     - hold
   * - 1
     - shift: ``ring_in`` into byte 0, byte ``i`` into byte ``i+1``
   * - 2
     - capture: status into bytes 9 to 23, the ring's configuration shadow into bytes 0 to 8
   * - 3
     - update: bytes 0 to 8 into the ring's configuration shadow, which is then sent to the core

``ring_out`` is byte 23 of the segment, from a register. After 24 shifts the
first byte shifted in stands at offset 23 and the last at offset 0.

The segment is 24 bytes. Multi-byte fields are little endian.

.. list-table::
   :header-rows: 1

   * - offset
     - field
     - width
     - reset
     - meaning
   * - 0
     - ``ramp_low``
     - 8
     - 0x20
     - density at or below which opacity is zero
   * - 1
     - ``ramp_gain``
     - 8
     - 0x40
     - opacity gain, in eighths per density step
   * - 2, 3
     - ``ramp_max``
     - 10
     - 0x3ff
     - largest sample opacity
   * - 4, 5
     - ``threshold``
     - 10
     - 0x3f0
     - opacity at which a lane terminates
   * - 6
     - ``volume``
     - 4
     - 0
     - volume index sent with each request
   * - 7, 8
     - ``step_limit``
     - 12
     - 0xfff
     - a lane ends when its step index reaches this
   * - 9 to 12
     - ``samples``
     - 32
     - 0
     - samples issued
   * - 13 to 16
     - ``passes``
     - 32
     - 0
     - loop passes
   * - 17, 18
     - ``packets``
     - 16
     - 0
     - packets accepted
   * - 19, 20
     - ``misses``
     - 16
     - 0
     - brick requests sent
   * - 21
     - ``unexpected``
     - 8
     - 0
     - brick fills dropped
   * - 22
     - ``occ_dropped``
     - 8
     - 0
     - occupancy beats dropped
   * - 23
     - ``flags``
     - 8
     - 0
     - bit 0 volume built, bit 1 packets in flight, bit 2 configuration pending

Counters wrap. The status fields read as zero after a core reset.
