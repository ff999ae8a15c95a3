Pewee-WFR interface
===================

Pewee-WFR takes the pixel stream of a Shack-Hartmann camera and, once a
frame, issues 112 deformable-mirror commands and one tip-tilt command pair.
Coefficients, maps and gains are loaded and read back over a 16-bit register
ring. This document gives everything that can be seen at the ports, with the
exact arithmetic, so that a testbench and a reference model can be written
from it alone.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 115 MHz (8.70 ns); release 1.3 and earlier: 103 MHz (9.71 ns)
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``px_valid``
     - in
     - core_clk
     - a pixel pair is on ``px_data``
   * - ``px_sof``
     - in
     - core_clk
     - first pair of a frame, qualified by ``px_valid``
   * - ``px_sol``
     - in
     - core_clk
     - first pair of a line, qualified by ``px_valid``
   * - ``px_data[23:0]``
     - in
     - core_clk
     - even pixel in bits 11:0, odd pixel in bits 23:12, unsigned
   * - ``dm_valid``
     - out
     - core_clk
     - a mirror command is on ``dm_cmd``
   * - ``dm_index[6:0]``
     - out
     - core_clk
     - actuator number, 0 to 111
   * - ``dm_cmd[13:0]``
     - out
     - core_clk
     - command, two's complement
   * - ``dm_last``
     - out
     - core_clk
     - with the command of actuator 111
   * - ``tt_valid``
     - out
     - core_clk
     - a tip-tilt pair is on ``tt_x`` and ``tt_y``
   * - ``tt_x[13:0]``, ``tt_y[13:0]``
     - out
     - core_clk
     - tip-tilt commands, two's complement
   * - ``ring_clk``
     - in
     -
     - ring clock, 25 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, active low
   * - ``ring_in_start``
     - in
     - ring_clk
     - the word on ``ring_in_data`` is a packet header
   * - ``ring_in_data[15:0]``
     - in
     - ring_clk
     - ring word from the previous node
   * - ``ring_out_start``
     - out
     - ring_clk
     - the word on ``ring_out_data`` is a packet header
   * - ``ring_out_data[15:0]``
     - out
     - ring_clk
     - ring word to the next node
   * - ``scan_en``
     - in
     - both
     - scan shift enable; 0 in functional operation
   * - ``test_mode``
     - in
     - static
     - test mode; 0 in functional operation
   * - ``scan_in[7:0]``
     - in
     - core_clk (bits 6:0), ring_clk (bit 7)
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - core_clk (bits 6:0), ring_clk (bit 7)
     - scan chain outputs

All inputs are sampled on the rising edge of their clock, and all outputs
change after it. In functional operation ``scan_en`` and ``test_mode`` are
held at 0 and ``scan_in`` is ignored.

Number formats
--------------

Signed values are two's complement. ``round(x / 2^n)`` means
``floor((x + 2^(n-1)) / 2^n)``, that is, rounding to nearest with ties
toward plus infinity. ``satN(x)`` clamps ``x`` to the signed N-bit range
``[-2^(N-1), 2^(N-1) - 1]``. ``x >> n`` on a signed value is an arithmetic
shift (floor division by ``2^n``).

Camera input
------------

The sensor has 80 x 80 pixels, read as 80 lines of 40 pairs. Pixel ``(x, y)``
with ``x = 2p`` for pair ``p`` of line ``y`` is the even pixel of the pair,
and ``x = 2p + 1`` the odd one. A pair is taken only in a cycle with
``px_valid`` high. There is no back-pressure, and blanking between lines and
frames may be zero.

- A pair with ``px_sof`` is pair 0 of line 0 of a new frame, whatever
  ``px_sol`` says.
- A pair with ``px_sol`` (and no ``px_sof``) is pair 0 of the next line.
- Any other pair is the next pair of the current line.
- Pairs past the 40th of a line, and lines past the 80th of a frame, are
  ignored.

A frame ends at its last pixel pair, pair 39 of line 79. It also ends when a
``px_sof`` arrives before that pair, in which case the frame is cut short.
After a frame ends, and after a core reset, all pairs are ignored until the
next ``px_sof``.

The sensor is divided into 10 x 10 subapertures of 8 x 8 pixels. Subaperture
``(r, c)`` (row ``r = y / 8``, column ``c = x / 8``) has position
``q = 10 r + c``. Within a subaperture, ``u = x mod 8`` and ``v = y mod 8``.

Slope computation
-----------------

Each pixel is corrected by its background byte ``b(x, y)`` and the
``THRESHOLD`` register ``t``::

    w = max(p - b - t, 0)

For each subaperture, over those of its 64 pixels that were taken (a pair
missing from a short line adds nothing)::

    I  = sum(w)                 (18 bits, unsigned)
    Sx = sum(w * (2u - 7))      (22 bits, signed)
    Sy = sum(w * (2v - 7))      (22 bits, signed)

A subaperture row is complete when pair 39 of its last line (``y mod 8 = 7``)
is taken. A row whose last line ends early is dropped whole. The frame's
valid map (below) selects the subapertures that give slopes. For each valid
subaperture of a completed row, in ascending column order::

    sx0 = trunc(128 * Sx / I)   (truncation toward zero; 0 when I = 0)
    sy0 = trunc(128 * Sy / I)
    sx  = sat12(sat12(sx0) - refx(q))
    sy  = sat12(sat12(sy0) - refy(q))

The slopes are in units of 1/256 pixel. ``refx`` and ``refy`` are the
reference slopes of position ``q`` (state memory, below). The valid
subapertures of a frame are numbered ``k = 0, 1, ...`` in row order, then
column order. A row that is dropped takes no numbers. The first 72 are
used. Any further valid subaperture is dropped and sets status bit
``OVERFLOW``.

Reconstruction
--------------

For each actuator ``a`` (0 to 111) the frame's partial sum is exact::

    P(a) = sum over the frame's slope pairs k of ( Cx(a, k) * sx(k) + Cy(a, k) * sy(k) )

where ``Cx`` and ``Cy`` are the 16-bit signed matrix coefficients. A frame
with no slope pair has ``P(a) = 0``. Then, with ``s(a)`` the 24-bit signed
integrator state of actuator ``a``::

    e     = sat24(P(a) >> SHIFT)
    s'(a) = clamp(round(LEAK * s(a) / 2^15) + round(GAIN * e / 2^15), CLAMP_LO, CLAMP_HI)
    cmd   = sat14(round(s'(a) / 2^10))

``LEAK`` is unsigned, ``GAIN`` signed, both with 15 fractional bits.
``clamp(x, lo, hi)`` gives ``lo`` below ``lo`` and ``hi`` above ``hi``; with
``CLAMP_LO > CLAMP_HI`` the result is ``CLAMP_HI`` whenever
``x > CLAMP_HI``, else ``CLAMP_LO`` whenever ``x < CLAMP_LO``. The new state
replaces the old one, and ``cmd`` is issued as ``dm_cmd``.

The tip-tilt loop runs the same law on the frame's mean slopes. With
``Tx = sum of sx(k)`` and ``Ty = sum of sy(k)`` over the frame's pairs, and
``R`` the frame's ``TT_RECIP``::

    mx    = sat24(round(Tx * R / 2^16))
    s'(x) = clamp(round(TT_LEAK * s(x) / 2^15) + round(TT_GAIN * mx / 2^15), TT_CLAMP_LO, TT_CLAMP_HI)
    tt_x  = sat14(round(s'(x) / 2^10))

and likewise for ``y``. ``R`` is ``2^16 / N`` for ``N`` valid subapertures,
rounded by the controller. A frame with no pairs has ``Tx = Ty = 0``.

Outputs
-------

After a frame ends, the block issues its 112 mirror commands in 112
consecutive cycles, ``dm_index`` from 0 to 111, with ``dm_last`` on the last.
The tip-tilt pair is issued once a frame, as a one-cycle ``tt_valid`` pulse,
before the frame's first mirror command. A frame cut short, or one with no
valid subaperture, is issued the same way, so that the leak still acts. Each
frame that ends gives exactly one tip-tilt pair and one set of 112 commands,
in frame order, with one exception. A frame's end is queued for the lanes
once the rows before it are handled and the previous frame's commands have
begun, at the earliest two cycles after the previous frame's ``tt_valid``
pulse. One frame end can wait behind the one being queued, and a further
frame end that comes meanwhile is dropped and sets OVERRUN.

A subaperture row is dropped, and sets OVERRUN, when it completes while a
frame end waits to be queued, or less than ``10 n + 2`` cycles after the last
row that was not dropped, ``n`` being that row's number of valid subapertures
(both counted at the edges that sample the rows' last pairs). Each valid
subaperture is divided in 10 cycles, and longer while its reference slopes are
fetched or the pair queue is full.

``dm_index``, ``dm_cmd`` and ``dm_last`` are zero whenever ``dm_valid`` is
low, and ``tt_x`` and ``tt_y`` are zero whenever ``tt_valid`` is low.

The last mirror command of a frame that ends with its last pixel pair is
issued at most 430 cycles after the cycle in which that pair is taken, with
any valid map, for a frame in which no line ends before its 40th pair. A frame
cut short has no bound of its own: its commands follow the previous frame's. A
frame that follows with zero blanking is accepted in full while the previous
frame's commands are computed.

Register ring
-------------

The ring is a chain of 16-bit registers on ``ring_clk``. A packet is four
words in consecutive cycles: header, address, data bits 31:16 and data bits
15:0. ``ring_in_start`` is high with the header alone. The node passes every
word, packet or not, to ``ring_out_data`` one ``ring_clk`` cycle later, with
``ring_in_start`` delayed alike, changing only the words named below.

.. list-table:: Packet header
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 15:14
     - command: 0 idle, 1 write, 2 read, 3 reserved
   * - 13
     - acknowledge
   * - 12
     - core reset flag (written by the node in a packet it acknowledges)
   * - 11:8
     - reserved, passed unchanged
   * - 7:0
     - node identifier; this block answers to 0x01

A packet is for this node when its command is write or read, its node
identifier is 0x01 and its acknowledge bit is clear. Every other packet
passes unchanged.

The node has one mailbox toward the core. It is empty once the node leaves
a ring reset, and while the node sees the core in reset (Resets).

- A write for this node is accepted when the mailbox is empty and the core is
  out of reset as seen from the ring domain. The node sets the acknowledge
  bit and writes the core reset flag (below) into bit 12 of the header it
  passes on, so a clear flag clears that bit. The address
  and data go into the mailbox, and the mailbox is empty again once the core
  has taken them. A write that is not accepted passes unchanged, and the
  controller sends it again.
- A read for this node that finds the mailbox empty, with the core out of
  reset, is taken: its address goes into the mailbox and the packet passes on
  with the acknowledge bit clear.
- A read for this node that finds the result of a taken read ready leaves
  with the acknowledge bit set, the core reset flag, the taken read's address
  in place of its own and the read data in its data words. The mailbox is
  then empty. The controller therefore repeats a read packet until it comes
  back acknowledged, and has at most one read outstanding.
- Any other packet for this node passes unchanged.

The core reset flag is set whenever the node sees the core in reset. It leaves
in exactly one acknowledged header, whatever packet follows, and is then
cleared; a header that a ring reset stops inside the node does not count. A
ring reset neither clears nor sets it. A set flag tells the controller that
writes acknowledged before that core reset may not have been carried out.

A packet must carry all four words. A ``ring_in_start`` inside a packet
starts a new packet. A write cut short that way is lost although it was
acknowledged, and a returned read cut short that way loses the words not yet
sent, because the mailbox is already empty.

Address map
-----------

Addresses are 16 bits and data 32 bits. Unused data bits are written as
anything and read as 0. A write to an unmapped address is acknowledged and
does nothing, and a read of one returns 0.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - address
     - name
     - content
   * - 0x0000 to 0x3FFF
     - MATRIX
     - address ``128 k + a``: bits 15:0 ``Cx(a, k)``, bits 31:16 ``Cy(a, k)``.
       Words with ``a >= 112`` or ``k >= 72`` are ignored and read as 0.
   * - 0x4000 to 0x463F
     - BACKGROUND
     - address ``0x4000 + g``: the background bytes of pixels ``4g`` to
       ``4g + 3`` in raster order (pixel index ``80 y + x``), pixel ``4g + i``
       in bits ``8i + 7`` to ``8i``
   * - 0x5000 to 0x50FF
     - STATE
     - the state memory word at ``address - 0x5000``, all 32 bits
   * - 0x6000
     - ID
     - read only, 0x50574652
   * - 0x6001
     - STATUS
     - read only, below
   * - 0x6002
     - THRESHOLD
     - bits 11:0, unsigned
   * - 0x6003
     - SHIFT
     - bits 4:0, 0 to 31
   * - 0x6004
     - LEAK
     - bits 15:0, unsigned, 15 fractional bits
   * - 0x6005
     - GAIN
     - bits 15:0, signed, 15 fractional bits
   * - 0x6006
     - CLAMP_HI
     - bits 23:0, signed, reset value 0x7FFFFF
   * - 0x6007
     - CLAMP_LO
     - bits 23:0, signed, reset value 0x800000
   * - 0x6008
     - TT_LEAK
     - as LEAK
   * - 0x6009
     - TT_GAIN
     - as GAIN
   * - 0x600A
     - TT_CLAMP_HI
     - as CLAMP_HI, reset value 0x7FFFFF
   * - 0x600B
     - TT_CLAMP_LO
     - as CLAMP_LO, reset value 0x800000
   * - 0x600C
     - TT_RECIP
     - bits 15:0, unsigned, 16 fractional bits; staged, see COMMIT
   * - 0x600D
     - COMMIT
     - write only, data ignored: copies the staged TT_RECIP and VALID into
       the committed set; reads as 0
   * - 0x6010 to 0x6013
     - VALID
     - valid map: bit ``j`` of word ``0x6010 + n`` is position ``32 n + j``;
       word 0x6013 has bits 3:0 only; staged, see COMMIT

Registers not named with a reset value reset to 0. Reads of THRESHOLD to
VALID return the values written, not the committed set or the copies that a
frame has taken.

TT_RECIP and VALID are staged. A write to COMMIT copies all five staged words
at once into the committed set, and each frame takes the committed set at its
``px_sof``. A frame therefore sees one whole valid map with its reciprocal,
however the controller's writes fall between frames. The committed set is 0
after a core reset, like the staged words.

The state memory holds 256 words.

.. list-table:: State memory
   :header-rows: 1
   :widths: 20 80

   * - word
     - content
   * - 0 to 99
     - reference slopes of position ``q``: ``refx`` in bits 11:0, ``refy`` in
       bits 27:16, both signed; other bits are kept and ignored
   * - 128 to 239
     - integrator state ``s(a)`` of actuator ``a = word - 128``, bits 23:0
   * - 240, 241
     - tip-tilt states ``s(x)`` and ``s(y)``, bits 23:0
   * - others
     - kept, unused

The integrator writes bits 23:0 of its states with bits 31:24 as copies of
bit 23. The macros are not cleared by any reset, so the controller loads
every matrix word, background byte and reference slope that a frame uses.

The states need no loading. After a core reset, the first walk takes every
``s(a)`` as 0 and the first tip-tilt update takes ``s(x)`` and ``s(y)`` as 0.
Those updates write every state, so a state that the controller writes before
them has no effect.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - name
     - meaning
   * - 0
     - OVERFLOW
     - a valid subaperture past the 72nd of a frame was dropped (sticky)
   * - 1
     - CUT
     - a frame was cut short by ``px_sof`` (sticky)
   * - 2
     - OVERRUN
     - a subaperture row or a frame end was dropped (sticky); see Outputs
   * - 3
     - CLAMPED
     - an actuator's new state was limited to ``CLAMP_HI`` or ``CLAMP_LO``
       (sticky); see Reconstruction
   * - 15:8
     - FRAMES
     - number of frames whose commands were issued, modulo 256

Each bit is set a fixed number of ``core_clk`` edges after its event, counted
from the edge that samples the event at the ports:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bit
     - set at
   * - CUT
     - edge 10 after the ``px_sof`` that cuts the frame
   * - OVERRUN
     - edge 9 after the last pair of a dropped row, and edge 10 after the
       last pair, or the cutting ``px_sof``, of a frame whose end is dropped
   * - OVERFLOW
     - edge 10 after the last pair of the row that holds the first valid
       subaperture past the 72nd, and 10 edges later for each of that row's
       valid subapertures numbered before it (longer while they wait, see
       Outputs)
   * - CLAMPED
     - the edge that issues the clamped actuator's ``dm_cmd``
   * - FRAMES
     - counts a frame at edge 2 after its ``dm_last``

The sticky bits are cleared by the read that returns them, that is, by a read
of STATUS whose acknowledged packet leaves the node up to its last data
word. A read of STATUS that is not returned so, because a ring reset
abandons it or because a new ``ring_in_start`` cuts the returned packet
short and another request follows, leaves the bits it would have returned
set. No event is returned twice.

``CLAMPED`` is set by an update of an integrator state ``s(a)`` whose sum lies
above ``CLAMP_HI`` or below ``CLAMP_LO``, so that the clamp gives a bound
rather than the sum. A sum equal to a bound does not set it. The tip-tilt
clamps (``TT_CLAMP_HI`` and ``TT_CLAMP_LO``) never set it. A clamped actuator
has run out of stroke, and the controller can use the bit to find that the
loop is out of range.

Order where requests meet
-------------------------

A request taken from the mailbox is carried out by the core in order, one at
a time. The core takes a request only once the one before has been carried
out, so a write that waits for a busy resource keeps the next request in the
mailbox, and the node accepts no further write until then.

With the mailbox empty and every earlier request carried out, a request that
waits for no resource is carried out in the cycle that ends at the fifth
``core_clk`` edge (the sixth if the first is too close) after the ``ring_clk``
edge that follows the one that samples its last word. A register write takes
effect at that edge. A write of THRESHOLD applies to every pixel pair sampled
at or after the third edge before it, and a COMMIT to every frame whose
``px_sof`` is sampled at or after it. A read returns the registers as they are
during that cycle, so it returns a STATUS bit set at the edge that begins it.

A ring access of a macro waits while the frame uses it. With the camera at
its full rate the longest waits are ``20 S`` cycles for a matrix bank (560 at
LANES = 4, 280 at LANES = 8: two rows of ten pairs read back to back as a
frame starts), about 150 cycles for the state memory (a walk over the
integrator states, 119 cycles, with the next frame's tip-tilt update waiting
behind it) and one cycle for the background map (80 while lines of one pair
arrive). The effect of a request on a frame depends on the resource:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - ring write or read of a matrix word, against the lane that reads its
       bank during a frame
     - the access waits for a cycle in which that bank is not read. A frame in
       progress uses the old or the new coefficient: the order is free.
   * - ring write or read of the background map, against the frame's
       background reads
     - the access waits for a free cycle. A frame in progress may use the old
       or the new byte: the order is free.
   * - ring write or read of the state memory, against the integrator,
       tip-tilt and reference-slope reads
     - the access waits for a cycle in which neither port is used, and
       while the tip-tilt update runs, from its read of ``s(x)`` until it
       has written ``s(y)`` back. A ring write therefore never lands inside
       a walk over the integrator states or inside the tip-tilt update: a
       written ``s(x)`` or ``s(y)`` is either used by the update or written
       after it. A reference slope written during a frame may be used old
       or new by that frame: the order is free.
   * - write of COMMIT against a running frame
     - the frame keeps the set taken at its ``px_sof``; the new set applies
       from the first ``px_sof`` sampled at or after the edge at which the
       COMMIT is carried out.
   * - write of THRESHOLD, SHIFT, LEAK, GAIN, a clamp or a tip-tilt gain
       during a frame
     - applies from the cycle it is carried out. A frame in progress may use
       old and new values: the order is free.
   * - read of STATUS against a new sticky event in the same cycle
     - the event is kept for the next read if the read did not return it.

The address that a read returns in its acknowledged packet is always the
taken read's, so reads cannot be confused with one another.

Resets
------

Both reset ports are asynchronous. Each reset is released two rising edges
after its port rises, counted on the clock of the logic it releases. Counting
the first rising edge at which the port is high as edge 1, the logic leaves
reset after edge 2, and an input sampled at edge 3 is the first one taken.

The node takes both resets on ``ring_clk`` edges. It enters a ring reset
at the second or third ``ring_clk`` edge after ``ring_rst_n`` falls, and
until then it passes, accepts and returns words as usual. A header that it
acknowledges at the edge at which it enters the reset never leaves it. It
sees a core reset, however short the pulse, after the second or third
``ring_clk`` edge after ``core_rst_n`` falls, until the third edge at which
``core_rst_n`` is high: it accepts no packet whose header it samples from
the third (or fourth) edge after the fall through the third edge after the
release. A header sampled at the first or second edge after the fall can
still be accepted. In the core, only the mirror and tip-tilt outputs are
cleared as soon as ``core_rst_n`` falls. The other core registers that have
a reset are cleared at the second or third ``core_clk`` edge after it
falls, so that no macro access is made of old and cleared bits. ``core_rst_n`` must therefore stay low for at least three
``core_clk`` edges, and ``ring_rst_n`` for at least three ``ring_clk``
edges.

The registers start in no set state at power-up. A reset port held low from
power-up acts as one that fell at power-up: the node is in the ring reset
from the second ``ring_clk`` edge at the latest, and until that edge
``ring_out_start`` and ``ring_out_data`` are undefined.

A core reset (``core_rst_n`` low) clears the registers of the address map,
the status, the frame in progress and the partial results. It does not
change the macros: matrix, background map and state memory keep their
contents, including any word being written when the reset arrives. While the
node sees the core in reset it passes every packet without accepting it,
and it abandons a read that it has taken. A write acknowledged before the
reset may be lost, which the core reset flag reports. Pixels are ignored
after the release until the next ``px_sof``. The mirror and tip-tilt outputs
are zero during the reset and until the next frame's commands. A returned
read that is passing the node when the core reset falls still carries the
taken read's address and data in its address and data words.

A ring reset (``ring_rst_n`` low) clears the node and empties the mailbox.
``ring_out_start`` and ``ring_out_data`` are 0 from the edge at which the
node enters the reset until words come through after the release. The core
keeps its registers and goes on with its frames. A write already taken by
the core is carried out. A write still in the mailbox is dropped, although it
was acknowledged, unless the core takes it before it learns of the reset. It
is then carried out whole, because the held address and data are not
cleared. The controller must therefore write such a write again, which is
harmless either way. A read already taken is abandoned and its data is never
returned. The core learns of a ring reset from the node one ``ring_clk``
edge after the node enters it, and then drops a request that it has not yet
taken.

Test mode
---------

With ``test_mode`` high the reset synchronizers pass their reset ports
straight through, and with ``scan_en`` high every clock gate is open and the
scan chains shift from ``scan_in[i]`` to ``scan_out[i]``. Chain 7 holds the
``ring_clk`` flip-flops and chains 0 to 6 the ``core_clk`` flip-flops. The
chains are stitched during layout, so ``scan_out`` is 0 in the RTL. Shift is
timed with both clocks at 40 ns.
