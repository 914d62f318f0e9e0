Pohang-FRC interface
====================

Pohang-FRC takes FFT bins on its west edge, weights and spreads them over
the output grid, and sends finished output bins to the IFFT on its east
edge. A register port on the north edge configures it and loads its two tap
tables. A 321-bit equalizer bus passes through the block from south to north
with two register stages. This document gives what is seen at the ports and
registers, which is enough to build a testbench from. The arithmetic is in
the specification (Pohang-FRC specification, sections "Arithmetic" and
"Pipeline").

Widths below are for ``LANES`` = 8. ``LANES`` may be set from 4 to 8; only
the widths of ``in_re`` and ``in_im`` follow it. Lane ``i`` of a bus
occupies bits ``[w*i +: w]``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 8 60

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - engine clock, 888.9 ps (1.125 GHz); 941.2 ps in release 2.0
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 4.0 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - engine reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``in_valid``
     - in
     - 1
     - core
     - a beat of ``LANES`` bins is present
   * - ``in_sof``
     - in
     - 1
     - core
     - with ``in_valid``, the beat is the first of a frame
   * - ``in_re``, ``in_im``
     - in
     - 12 x LANES
     - core
     - signed I and Q of bin ``beat*LANES + i`` on lane ``i``
   * - ``out_valid``
     - out
     - 8
     - core
     - lane ``j`` carries a finished output bin
   * - ``out_index``
     - out
     - 9 x 8
     - core
     - output bin number on lane ``j`` (always a bin of bank ``j``)
   * - ``out_re``, ``out_im``
     - out
     - 16 x 8
     - core
     - signed I and Q of that bin
   * - ``reg_req``
     - in
     - 1
     - cfg
     - request, four-phase
   * - ``reg_we``
     - in
     - 1
     - cfg
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - cfg
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - cfg
     - write data
   * - ``reg_ack``
     - out
     - 1
     - cfg
     - acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - cfg
     - read data, valid while ``reg_ack`` is high
   * - ``eq_in_coef``, ``eq_in_valid``
     - in
     - 320, 1
     - core
     - equalizer bus from the south
   * - ``eq_out_coef``, ``eq_out_valid``
     - out
     - 320, 1
     - core
     - the same bus, two ``core_clk`` cycles later, to the north
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - shift
     - scan chains; ``scan_out`` reads 0 in the RTL, where no chain exists yet

All ports of the core domain are sampled and driven on the rising edge of
``core_clk``, and those of the register port on the rising edge of
``cfg_clk``.

Input stream
------------

A frame is ``F = ceil(1024/LANES)`` beats (128 at eight lanes). Beat ``n``
of a frame carries bins ``n*LANES`` to ``n*LANES + LANES - 1``. Where
``LANES`` does not divide 1024, the lanes of the last beat that would carry
bin 1024 or higher are ignored.

A frame starts on a beat with ``in_sof`` and ``in_valid`` both high, if
the engine is enabled and ready (``CTRL.enable`` and ``STATUS.ready``).
Beats are counted on ``in_valid``, and gaps of any length between the
beats of a frame are allowed. The frame is complete after its ``F``-th
beat. There is no backpressure.

Enable and ready are taken from the cycle in which the beat is at the
pins. The beat sampled at the edge at which a disabling write takes effect
is therefore still taken, and a frame start sampled at the edge of an
enabling write is ignored.

.. list-table:: Input cases
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - ``in_valid`` without ``in_sof`` and no frame open
     - the beat is ignored
   * - ``in_sof`` without ``in_valid``
     - ignored
   * - frame start while the engine is disabled
     - the frame is ignored, with no error flag
   * - frame start while enabled but not ready (clear sweep running or
       pending)
     - the whole frame is dropped and ``STATUS.drop_error`` is set
   * - frame start while a frame is open (before its ``F``-th beat)
     - ``STATUS.frame_error`` is set and the new frame starts with this
       beat. The bins of the cut frame that were not finished keep their
       partial sums, which are added into the next frames' bins at the
       same positions until each is finished and cleared.
   * - beats while the core is in reset
     - ignored

Output stream
-------------

Each beat adds its weighted bins into up to eight consecutive output bins.
When a bin receives a contribution marked final, its updated sum leaves on
the lane of its bank (``j = bin mod 8``) and its accumulator is cleared. At
most one bin per lane leaves in a cycle. ``out_index`` gives the bin number,
from 0 to ``M - 1``.

The latency is fixed at 9 ``core_clk`` cycles. Count the cycle in which a
beat is at the input pins as cycle 0, so that the first rising edge after it
samples the beat. The bins that this beat finishes are driven by the ninth
edge and are at the output pins in cycle 9. Bins leave in the order of the
beats that finish them. The limit is 10 cycles from the last input bin of a
frame to its last output bin.

While ``out_valid[j]`` is low, ``out_index``, ``out_re`` and ``out_im`` of
lane ``j`` hold the values of the last bin that left on that lane. After a
core reset they are unknown until the first bin leaves on that lane.

Register port
-------------

A transfer is a four-phase handshake on ``cfg_clk``:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and, for a
   write, ``reg_wdata``, and holds them until ``reg_ack`` rises.
2. The block raises ``reg_ack`` when the access is done. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high. For a write it is 0.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``. The host may raise ``reg_req`` again in
   the cycle after it sees ``reg_ack`` low.

Every request is acknowledged, including refused and unmapped ones. A
transfer takes about 6 ``cfg_clk`` cycles from request to acknowledge,
because the request and the acknowledge each cross a two-flop synchronizer.
``reg_ack`` does not rise while the register port's synchronized reset is
active, which is from the third ``cfg_clk`` edge after ``cfg_rst_n`` falls
(the fourth with a metastable first synchronizer stage). An acknowledge that
the core has given is held through a core reset. If the port sees the core's
synchronized reset before it has taken that acknowledge, ``reg_ack`` rises
at the third or fourth ``cfg_clk`` edge after ``core_rst_n`` rises, with the
data that was served. A core reset of at least 9 ``core_clk`` cycles keeps
the core's synchronized reset active for 8.0 ns at 1.125 GHz (8.5 ns in
release 2.0). A pulse that long always holds a ``cfg_clk`` edge well clear
of both of its ends, so it always reaches the port, and the port stops
taking new requests within three ``cfg_clk`` edges after the core's
synchronized reset becomes active. A shorter core reset, down to the minimum
of 4 cycles, can fall between two ``cfg_clk`` edges and is then not seen by
the port. Either way, a request taken while the core is in reset, or pending
when the core reset starts, is served after the core reset ends. A request
that the port has not taken before it stops then raises ``reg_ack`` no
earlier than the sixth ``cfg_clk`` edge after ``core_rst_n`` rises. The end
of the reset passes the core's synchronizer and two stages on ``cfg_clk``
(edges 1 and 2), the port takes the request at edge 3, and the acknowledge
crosses back through two stages (edges 4 and 5) and raises ``reg_ack`` at
edge 6.

Registers
---------

Addresses are word addresses on ``reg_addr``. All registers sit in the core
domain.

.. list-table::
   :header-rows: 1
   :widths: 12 12 8 14 54

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - CTRL
     - RW
     - 0
     - bit 0 ``enable``
   * - 0x001
     - STATUS
     - RO, W1C
     - 0x002
     - bit 0 ``ready``, bit 1 ``empty``, bit 8 ``access_error``, bit 9
       ``range_error``, bit 10 ``frame_error``, bit 11 ``drop_error``,
       and from revision 1 bit 12 ``acc_saturated`` and bit 13
       ``out_saturated``
   * - 0x002
     - STEP
     - RW
     - 0x8000
     - 1/rho as UQ0.16, legal 0x8000 to 0xCCCD
   * - 0x003
     - FOLD
     - RW
     - 64
     - M/8, legal 16 to 64
   * - 0x004
     - SHIFT
     - RW
     - 0
     - output shift, legal 0 to 7
   * - 0x005
     - INFO
     - RO
     - see text
     - bits 3:0 ``LANES``, bits 7:4 ``revision`` (0x28 at 8 lanes from
       release 2.0)
   * - 0x006
     - FRAMES
     - RO
     - 0
     - frames started since the core reset, wraps at 2^32
   * - 0x800 to 0x9FF
     - TABLE0
     - RW
     - none
     - tap table 0, word ``w`` is row ``w div 8``, slot ``w mod 8``
   * - 0xA00 to 0xBFF
     - TABLE1
     - RW
     - none
     - tap table 1, laid out as table 0

Bits that a register's row does not name read 0. Every other address is
unmapped: a read returns 0 and a write does nothing.
Writes to STATUS bits 0 and 1, INFO and FRAMES do nothing and set no flag.

A table word holds tap A in bits 11:0 with its final flag in bit 12, and
tap B in bits 27:16 with its final flag in bit 28. Other bits are not
stored and read as 0. Bin ``k`` of a frame uses row-space index
``R = k div 8``, which is table ``R mod 2``, row ``R div 2`` and slot
``k mod 8``. Its table word address is therefore
``0x800 + 0x200*(R mod 2) + 8*(R div 2) + (k mod 8)``.

Status bits
~~~~~~~~~~~

``ready`` is high while the engine is enabled and its clear sweep is done.
``empty`` is low in cycles 1 to 8 of every beat that is taken (cycle 0 at
the pins) and in every cycle in which an ``out_valid`` bit is high, and high
in every other cycle. The four error flags, and from revision 1 the two
saturation flags, are sticky and are cleared by writing 1 to them. A write
of 0 to a flag's bit leaves it as it is, and a flag that is set in the same
cycle as a write that clears it stays set. Only a core reset clears them
otherwise. Enabling, disabling and the clear sweep leave them alone.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - flag
     - set by
   * - ``access_error``
     - a table read or write, or a write of STEP, FOLD or SHIFT, while
       ``CTRL.enable`` is 1 or ``empty`` is 0
   * - ``range_error``
     - a write of STEP, FOLD or SHIFT with a value (all 32 bits) outside
       its legal range, when it is not refused for ``access_error``
   * - ``frame_error``
     - a frame start while a frame is open
   * - ``drop_error``
     - a frame start while enabled and not ready
   * - ``acc_saturated``
     - an accumulator update in any bank whose I or Q sum was clipped to
       the 24-bit range (a final contribution included, since its clipped
       sum is what leaves). A sum that lands exactly on -2^23 or 2^23 - 1
       is not clipped, and the clear sweep never sets the flag.
   * - ``out_saturated``
     - a bin that left with its lane's ``out_valid`` high and whose I or Q
       was clipped to 16 bits after the shift and rounding, including a
       value that rounds up past 0x7FFF. A value that is exactly 0x7FFF
       or -0x8000 after the shift and rounding is not clipped at any
       SHIFT, and a lane with ``out_valid`` low never sets it.

A write of STEP, FOLD or SHIFT outside its legal range is refused. A refused
write changes nothing. A refused read returns 0. STEP, FOLD, SHIFT,
CTRL, STATUS, INFO and FRAMES can be read at any time.

The saturation flags tell firmware that SHIFT is too small for the input
(``out_saturated``) or that the input itself is too strong for the
accumulators (``acc_saturated``).

Flag timing is counted in ``core_clk`` cycles as for the latency: the cycle
in which a beat is at the input pins is cycle 0, and that beat's
contributions update the banks in cycle 7, which is two cycles before the
bins that it finishes leave in cycle 9. ``frame_error`` and ``drop_error``
are set, and FRAMES counts a frame, at the second edge after the frame
start is at the pins. A read shows them from cycle 2, and a write of 1
whose decode cycle is cycle 1 leaves the flag set. The saturation flags
are set later:

- ``acc_saturated`` is set from cycle 9, two cycles after the clipped
  update. For a clipped final contribution this is the cycle in which the
  clipped bin is at the output pins.
- ``out_saturated`` is set from cycle 10, one cycle after the output beat
  that carried the clipped bin.

A register access reads and writes the registers in its decode cycle. The
port takes a request at the first rising edge of ``cfg_clk`` at which
``reg_req`` is high and the port is idle. With the first ``core_clk``
rising edge after that edge counted as edge 1, the decode cycle is the one
between edges 3 and 4, and the core raises its acknowledge at edge 4. A
table access that is not refused reads or writes its word in the five core
cycles after the decode cycle, and the core raises its acknowledge at edge
9 instead of edge 4.

A read shows a flag when its decode cycle is the flag's first cycle or
later. A write of 1 clears the flag at edge 4, unless a clip is seen in the
decode cycle itself, which is the cycle before the flag's first cycle (cycle
8 for ``acc_saturated`` and 9 for ``out_saturated``). A write whose decode
cycle is that cycle leaves the flag set, and one a cycle later clears it. A
core reset clears both flags, and no beat that was in the pipeline when the
reset began can set them afterwards.

For example, at SHIFT 1 the accumulator value -65537 gives -32768.5,
which rounds half up to exactly -0x8000 and does not set
``out_saturated``, while -65538 rounds to -32769 and sets it. At SHIFT 1
the value -196609 is far below the limit and sets the flag, although its
low 16 bits after the shift are those of -65537.

Revisions
~~~~~~~~~

INFO bits 7:4 give the revision of the register map and its flags.
Software that needs ``LANES`` takes INFO bits 3:0, and software that uses
the saturation flags tests for a revision of at least 1.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - release
     - revision
     - behaviour
   * - 1.0, 1.1
     - 0
     - no saturation flags: STATUS bits 12 and 13 read 0, and INFO reads
       ``LANES``
   * - 1.2
     - 1
     - both flags as above, with one difference: ``out_saturated`` is also
       set when the round-up carries a shifted value below -0x8000 exactly
       onto -0x8000 (at SHIFT 1 to 7, for example -65537 at SHIFT 1). The
       output value is -0x8000 in both releases. INFO reads 0x18 at 8 lanes.
   * - 2.0
     - 2
     - both flags as above, with the low limit exact at every SHIFT. INFO
       reads 0x28 at 8 lanes.
   * - 3.0, 3.1, 3.2, 4.0, 5.0
     - 2
     - as 2.0, at 1.125 GHz. The register map and flags are unchanged, so
       INFO does not tell these releases from 2.0 or from each other.
       Release 3.1 has the layout of 3.0.

Enable, clear sweep and disable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write that raises ``CTRL.enable`` from 0 to 1 starts a clear sweep, which
writes zero to all 64 addresses of every bank in 64 cycles. The sweep waits
until ``empty`` is high if beats are still draining. ``ready`` rises when
the sweep ends, and from then on frames are accepted. With the pipeline
empty, ``ready`` rises at the 65th edge after the edge at which the
enabling write takes effect (edge 4 of its access). Writing 1 while
``enable`` is already 1 does nothing.

A write that clears ``CTRL.enable`` takes effect at once: the input stops,
``ready`` falls, an open frame is closed, and a sweep in progress stops. The
beats already in the pipeline drain, and every bin that they finish leaves
within the 9-cycle latency. ``out_valid`` then stays low. Bank contents are
left as they are, and the next enable clears them.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - table read or write against the data path
     - cannot meet: the access is refused with ``access_error`` while the
       engine is enabled or draining
   * - configuration write against the data path
     - cannot meet, refused as above; configuration reads return the
       current value
   * - clear sweep against the data path
     - cannot meet: frames that start during the sweep are dropped, and the
       sweep waits for the pipeline to drain
   * - disable while beats are in flight
     - the beats drain and their finished bins leave; beats after the
       disable edge are ignored
   * - frame start during the sweep
     - dropped whole, ``drop_error`` set
   * - a write of 1 to an error flag in the cycle in which the same flag
       is set again
     - the flag stays set

Resets
------

Each reset passes a two-flop synchronizer in its own domain and then acts
synchronously. The memories are not reset: tap tables keep their contents
through every reset, and the banks are cleared by the sweep that the next
enable starts.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - Clears CTRL, STATUS and FRAMES, loads STEP 0x8000, FOLD 64 and
       SHIFT 0, closes the frame and empties the pipeline. ``out_valid``
       and ``eq_out_valid`` are 0 from the third edge after the reset
       falls until the first output of new traffic. Beats in flight are
       lost. The core serves no request while in reset.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - Clears ``reg_ack``, ``reg_rdata`` and the handshake state of the
       register port. The engine and its registers are not affected.

The minimum lengths cover the two synchronizer stages, one clock edge
through every clock gate after the synchronizer (the synchronized core
reset opens every gate) and one cycle of margin for a metastable first
stage. The port clocks must run during a reset. Both resets may be
asserted together, each for at least its own minimum length, in the order
given below.

At power-up both resets must be asserted, and ``core_rst_n`` must stay low
until ``cfg_rst_n`` has been low for at least 4 ``cfg_clk`` cycles. The
register port powers up with an unknown request level, and this order lets
the port's reset clear it before the core can serve it. The same order
applies whenever both resets are asserted together. A core reset alone, or
a cfg reset alone, may come at any time.

A reset in the middle of a register transfer has the outcomes below. The
request that the register port has taken (address, write flag and data) is
held in registers that no reset clears, and the core copies it in the cycle
in which it first sees the synchronized request, so no reset can change
what the core does with it.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - core reset before the core has served the request
     - the request is served after the core reset ends, against the reset
       values (a read of STEP returns 0x8000), and acknowledged
   * - core reset after the core has served the request (its acknowledge
       has been raised)
     - the acknowledge and the read data are held through the reset until
       the request falls, and ``reg_ack`` rises as given under "Register
       port", so the host sees the value that was served (a read of STEP
       returns the value before the reset); a write that was served is then
       undone by the reset if the register has a reset value
   * - cfg reset before the core has seen the request
     - the request may be served once or not at all: the addressed
       register or table word holds its old or its new value, and no other
       state changes; no acknowledge is given
   * - cfg reset after the core has seen the request
     - the core completes the access; ``reg_ack`` may still rise, or stay
       high, until the port's synchronized reset acts (the third
       ``cfg_clk`` edge after ``cfg_rst_n`` falls), and is 0 from then on
   * - any request after a cfg reset ends
     - taken once the reset has ended and the core's acknowledge of the
       previous request has fallen, then served normally
   * - any request after a core reset ends
     - taken once the synchronized core reset has ended, then served
       normally

Because an interrupted transfer may or may not have been performed, a host
that resets the register port in mid-transfer repeats the transfer, or reads
the register back.

Equalizer bus
-------------

``eq_out_valid`` equals ``eq_in_valid`` exactly two ``core_clk`` cycles
earlier, and with each valid beat ``eq_out_coef`` equals the ``eq_in_coef``
of that beat. While ``eq_out_valid`` is low, ``eq_out_coef`` holds the
coefficients of the last valid beat. The bus does not depend on
``CTRL.enable``. A core reset clears both valid stages, and beats on the bus
during a core reset are lost. The bus stops passing beats from the third
``core_clk`` edge after ``core_rst_n`` falls. After ``core_rst_n`` rises,
beats sampled at the first two ``core_clk`` edges (three with a metastable
first synchronizer stage) are lost, and the bus passes beats from the next
edge on. After a core reset ``eq_out_coef`` is unknown until the first valid
beat leaves, because the reset opens the stage gates.
