Pohang-FRC specification
========================

Pohang-FRC is one engine of the frequency-domain polyphase rate converter
in a coherent optical DSP. It takes the bins of every 32nd overlapped
1024-point FFT frame, weights each bin by two taps, spreads the weighted
bins over the output grid at a step of 1/rho, folds the output positions
modulo M into eight banks of accumulators, and streams each finished output
bin to the IFFT. Release 5.0 is hardened flat on ASAP7 at 1.125 GHz
(888.9 ps) at the SS corner (0.63 V, 100 C), with eight register-file
slices that hold its two tap tables and eight register-file macros for its
accumulator banks. It is the block of release 2.0 at a faster clock, with
the same function and the same cycles at every port, on a smaller die than
release 4.0 (see Floorplan). Release 2.0 stays the 1.0625 GHz part
(941.2 ps) and is built from its own commit.

The ports, registers and every outcome seen from outside are given in the
Pohang-FRC interface document. This document explains how the engine works
inside, and derives its sizes, budgets and floorplan.

Rates
-----

The DSP works on 128-sample words, so the core clock is the ADC's sample
rate divided by 128. The next ADC samples at 144 GS/s, which gives
144 / 128 = 1.125 GHz for release 3.0. Release 2.0 was built for the
136 GS/s ADC at 136 / 128 = 1.0625 GHz. The FFT hops by 512 samples, which
is 4 clock cycles at either rate, and the DSP has 32 engines per
polarization. Each engine therefore sees one frame every 32 x 4 = 128
cycles, so the engine count and the frame schedule do not change with the
speed grade. At 8 lanes a frame of 1024 bins takes exactly 128 cycles, so
at full load the input is busy in every cycle and frames arrive back to
back. With fewer lanes a frame takes ``ceil(1024/LANES)`` cycles and the
DSP uses more engines.

Arithmetic
----------

All quantities below are integers, and every step is exact, so the
reference model (``model/frc_model.py``) and the RTL agree bit for bit.

Position
  STEP is 1/rho as UQ0.16, from 0x8000 (rho = 2.0) to 0xCCCD (rho = 1.25).
  Bin ``k`` of a frame lies at position ``p(k) = floor(k * STEP / 2^16)``.
  Its tap A contribution lands on ``p(k)`` and its tap B contribution on
  ``p(k) + 1``. The output bin is ``b = position mod M``, with ``M = 8 *
  FOLD`` from 128 to 512.

Taps
  Bin ``k`` reads row-space index ``R = k div 8``: table ``R mod 2``, row
  ``R div 2``, slot ``k mod 8``. A slot holds tap A (unsigned Q1.11) with a
  final flag and tap B with a final flag. Consecutive beats alternate
  between the two tables, and a beat of 4 to 8 lanes spans at most two
  consecutive row-space indexes, which lie in different tables. Each table
  is therefore read at most once per beat.

Products
  A 12-bit signed sample times a Q1.11 tap has 11 fractional bits. It is
  truncated (rounded toward minus infinity) to 4 fractional bits, which
  gives a 17-bit signed value in units of 2^-4.

Merge
  In one beat the 2 x LANES contributions land on at most 8 consecutive
  positions, because 7 x 0xCCCD / 2^16 is below 6 and tap B adds one. At
  most four contributions meet on one position. They are added exactly into
  a 19-bit sum per relative position.

Fold and accumulate
  Eight consecutive output bins lie in eight different banks, because M is
  a multiple of 8. Bin ``b`` lives in bank ``b mod 8`` at address ``b div
  8``. The bank adds the beat's sum to its 24-bit signed accumulator and
  saturates to [-2^23, 2^23 - 1].

Final flag
  A bin is final in a beat when any contribution that lands on it carries a
  final flag. Its updated sum goes to the output lane of its bank, and zero
  is written back.

Output
  ``out = sat16(floor((acc + 2^(SHIFT-1)) / 2^SHIFT))`` with SHIFT from 0
  to 7, and no rounding term at SHIFT = 0. The output index is the bin
  number ``b``.

Masked lanes
  When ``LANES`` does not divide 1024 (5, 6 or 7 lanes), the last beat of a
  frame carries lanes for bins 1024 and up. These lanes read no table, make
  no contribution and carry no final flag.

As an example, take STEP = 0xCCCD (rho = 1.25), M = 408 and beat 127 at
8 lanes, which carries bins 1016 to 1023. Bin 1016 lies at position
``floor(1016 * 52429 / 65536) = 812``, and bin 1023 at 818. The beat's
contributions land on positions 812 to 819, which are output bins 404 to
407 and 0 to 3 after the fold. The first beat of the next frame lands on
positions 0 to 6, so bins 0 to 3 can be finished in one frame's last beat
and updated again in the next frame's first beat, which exercises the
bank bypass.

Pipeline
--------

Edges are counted from the cycle in which a beat is at the west pins
(cycle 0).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - stage
   * - 1
     - input register and frame tracker; both tap tables sample the row
       of this beat, which comes from the beat counter and is forced to
       row 0 by ``in_sof`` with ``in_valid`` at the pins. The table enables
       are qualified by an accepted beat, and the beat counter's row is 0
       while no frame is open, so while the engine is disabled the register
       port alone drives the table address
   * - 2
     - tap row register, straight from the macro outputs; sample delay;
       position fraction
   * - 3
     - per-lane tap select into the multiplier input registers (which are
       the operand isolation); base bin modulo M
   * - 4
     - multiplier stage 1 (products reduced to carry-save form); relative
       position of each lane
   * - 5
     - multiplier stage 2 (final add, truncation to 4 fractional bits);
       lane selects, bank read addresses and read enables registered onto
       the macro pins
   * - 6
     - merge stage 1 (per-position sums and final flags); banks sample the
       read address
   * - 7
     - merge stage 2 (rotation into bank order); bank read data registered
       at once; bypass selects registered
   * - 8
     - accumulator update (select, 24-bit add, saturation); the bank macro
       is written straight from the update, with zero on a final bin
   * - 9
     - output shift, round and saturate into the output register

The plan of record had ten stages, which is exactly the limit of 10 cycles
from the last input bin to the last output bin. We read the tap row one
beat ahead, on the edge that registers the beat, to gain one cycle of
margin. The address path then starts at the input pins (``in_sof`` and
``in_valid``, 376 ps of input delay) and ends at the table address pins,
which sit at the west edge next to those pins. It holds a 2:1 multiplexer
and leaves about 400 ps for wire and the macro setup of 55 ps at 1.125 GHz
(450 ps in release 2.0).

Accumulator update
~~~~~~~~~~~~~~~~~~

The bank macro registers the read address on one edge and gives its data
218 ps later (typical view, 240 ps with the 10% derate). That data is
registered at once, so the one-cycle update loop runs from the read data
register and the forwarding registers, through a select, a 24-bit add and
the saturation, to the write data pins and back to the forwarding
registers. A bank samples the read address of a beat two edges before that
beat's write-back, so a read misses the update in the update stage and the
one in the result stage (the second of these writes on the same edge as the
read, which returns the old word). The update therefore selects between the
read data and the results of the last two updates, and the bypass depth is
two. The address compares are made one cycle ahead, so the loop itself
holds only the select, the add and the saturation. A read and a write of the same address on the same edge return
the old word. A final contribution writes zero, and zero is what is
forwarded.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 8 30 18 22

   * - macro
     - count
     - use
     - size (um)
     - note
   * - ``fakeregfile_64x64``
     - 8
     - tap table slices, four a table (5.0)
     - 8.36 x 28.0
     - pins on the left edge (M4)
   * - ``fakeregfile_64x64``
     - 8
     - accumulator banks, 1R1W
     - 8.36 x 28.0
     - pins on the left edge (M4)

Up to release 4.0 each tap table was one ``fakeram7_64x256`` single-port
macro (33.25 x 46.8 um). From release 5.0 each table is four register-file
slices behind the same wrapper ports and cycle timing: slice ``s`` holds
row bits 64s+63 to 64s (slots 2s and 2s+1) with its write mask tied to all
ones. Every slice reads on each enabled edge with the wrapper's enable,
a write included, and that old row is never captured. Its read clock is
the table's clock, and its write clock comes through a clock gate that
opens only for a row write. A row is written only while the engine is
disabled, and never while the core is in reset.

The register file has typical timing views only. It carries a 10% derate,
and every figure that rests on it is an estimate. We wrote our own
behavioral model (``rtl/macros``) with the pins of its LEF view, because
the kit's model has other ports. A table row holds eight 32-bit slots, so a
register write of one slot reads the row, replaces the slot and writes the
row back. A bank word holds I in bits 23:0 and Q in bits 47:24, and the
write mask is tied to all ones.

Control
-------

All engine state, the configuration registers included, is in the core
domain. The configuration domain holds only the front end of the register
port. Table accesses and configuration writes are refused while the engine
is enabled or beats are still in the pipeline, because the tables have one
port that the data path uses in almost every beat. Raising ``enable``
starts a 64-cycle sweep that writes zero to every bank address, and
``ready`` rises when it ends. Frames that start during the sweep are
dropped whole.

Saturation status
-----------------

STATUS bit 12 (``acc_saturated``) and bit 13 (``out_saturated``) tell the
DSP's gain control that an accumulator or an output was clipped, and INFO
bits 7:4 give the revision (2 in release 2.0). The logic is small:

- Each bank registers its own clip event in ``update_clipped``, which is
  ``update_valid`` ANDed with the overflow of the I or Q sum. The register
  sits beside the bank's stage valids and the sum's saturation, since the
  overflow term comes at the end of the update loop.
- The output stage registers in ``clipped`` whether any bin that leaves in
  that edge (its lane's ``emit`` high) clipped its I or Q in the rounder.
  This is the OR of 16 rounder terms with their lanes' ``emit``.
- The CSR holds the two flags, ORs the eight bank terms into the set of
  ``acc_saturated``, and reads both flags in STATUS.

The clip registers and the flags are clocked by the core clock ahead of
every stage gate, as the stage valids and ``out_valid`` are. A register
behind a stage's clock gate (a bank's update or result gate, or a lane's
gate) would hold its last value when the gate closes, so a cleared flag
would be set again at once, and on the update gate the last clip of a run
would never be captured. These eleven registers (eight bank terms, the
output term and the two flags) are the only new flops, so the share of
flops behind clock gates falls by about 0.2 points. The flag
timing in the interface document (section "Status bits") follows: one edge
into the clip register and one into the flag.

Rounder clip term
~~~~~~~~~~~~~~~~~

The rounder of the output stage (``frc_output_round``) forms the quotient
``q = acc >>> SHIFT`` on all 24 bits and the round-up bit ``u``, which is
bit ``SHIFT - 1`` of the accumulator. Its output saturation tests the high
limit on ``q`` and ``u`` (``q`` above 0x7FFF, or ``q`` equal to 0x7FFF with
``u``) and the low limit on ``q`` alone (``q`` below -0x8000). The output
value is exact this way, because a quotient below -0x8000 that the
round-up lifts can reach -0x8000 and no further, and -0x8000 is what the
saturation gives.

The clip term needs one more case. The quotient 0xFF7FFF (-32769) with
``u`` set rounds exactly onto -0x8000 and is not clipped, so the low term
of ``clipped`` leaves it out:

``clipped = too_high or (too_low and not (q[23:16] = 0xFF and q[15:0] = 0x7FFF and u))``

The test takes the full 24-bit quotient. The 16-bit rounded value cannot
decide it, because it aliases. At SHIFT 1, -196609 gives the quotient
0xFE7FFF, whose low half rounds onto 0x8000 as that of -65537 (0xFF7FFF)
does, but its true result (-98304) clips. The compare of ``q[15:0]`` with
0x7FFF already exists for the high limit, so the term adds an 8-bit AND
and two gates beside the increment, and ``clipped`` is ready before the
rounded value is.

Release 1.2 built the same flags in metal from spare cells on the 1.1
base. Its logic registered the output clips by pairs of lanes, took the
low limit before the round-up, and ORed the flags onto the acknowledge
data. It is kept and rebuilt from its own commit.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - clock
     - period
     - drives
   * - ``core_clk``
     - 888.9 ps (1.125 GHz), 941.2 ps in release 2.0
     - the engine, the registers, the pass-through
   * - ``cfg_clk``
     - 4.0 ns
     - the register port front end

The two clocks are asynchronous. A register request crosses into the core
as a level through a two-flop synchronizer, with its address, write flag
and data held stable until the acknowledge returns, so the core may take
them without synchronizing. The acknowledge returns the same way, and the
read data is held while it is visible. The core also passes its
synchronized reset to the front end through a synchronizer, so that the
front end takes no request while the core is in reset. These three
synchronizers have no reset of their own, so that each always follows its
source.

The functional constraints bound every path between the two clocks by one
core period (888.9 ps), counted without clock latency, and drop the hold
checks between them, since the clocks are asynchronous. A bound only has to
keep a held word settled until the other side takes it. Release 3.0 moves
the ratio from 4.25 to 4.5 core cycles per configuration cycle, so we
checked both bounds again:

- Toward the core, the held address, write flag and data load on the same
  ``cfg_clk`` edge that raises the request level. The level passes two
  core synchronizer flops, and the core copies the held word on the next
  edge, at least two core periods (1.78 ns) after that ``cfg_clk`` edge.
  The bound has the word settled after one.
- Toward the front end, the read data loads on the core edge that raises
  the acknowledge. The front end takes it on the ``cfg_clk`` edge after the
  acknowledge has passed its two synchronizer flops, at least two
  configuration periods (8 ns) later, against a bound of 0.889 ns.

Neither argument depends on the ratio. Run r14 meets both bounds at SS with
559 ps to spare. The ratio does change the phases at which the two sides
meet. The number of core cycles from the rise of ``reg_req`` to its effect
therefore depends on when in the ``cfg_clk`` cycle the request rises and on
the phase of the two clocks. The interface document counts the decode cycle
from the ``cfg_clk`` edge that takes the request, which holds at either
ratio.

Each reset passes a two-flop synchronizer in its own domain and then acts
synchronously on every flop that needs it. The minimum reset length is four
cycles of the reset's own clock: two for the synchronizer, one edge for the
clock gates to open (the synchronized core reset is part of the enable of
every gate whose registers have a reset) and one of margin for a
metastable first stage. The request copy and the acknowledge data have no
reset, and their gates open on their load conditions alone. The held request
registers have no reset, and the core copies the request in the cycle in
which it first sees it, so neither reset can change what an access does
once the core has started it.

Clock gating
~~~~~~~~~~~~

The data path sits behind a top clock gate, whose enable is ``enable``, a
pending or running sweep, a table access, any beat in the pipeline, or the
synchronized core reset. Under it, each pipeline stage's data registers
have a gate enabled by that stage's valid or the reset. The multiplier
input registers are held by their stage gate, which is the operand
isolation, so no gates sit on the multiplier inputs. The pass-through data
registers are gated by their stage's valid.

In the register unit, four gates outside the top gate hold registers that
load only on a known condition. The request copy loads when a request is
first served and the acknowledge data when the acknowledge is set, both
from their exact load condition, because neither has a reset. STEP, FOLD
and SHIFT load on their write strobes or the reset, and the frame counter
on a frame start or the reset. A gate that opens on the event itself
cannot close on it. Valid flops, the frame tracker, the handshake, the
request synchronizer, the sticky status and error flags and the
pass-through valids run on the free clock, because each of them samples an
event in any cycle. Every gate has its test enable on ``scan_en``. At
least 90% of the flops must be behind a gate.

Scan
~~~~

Every flop is replaced by a scan flop (SDFH, which has an inverting output)
after the floorplan, and the chains are stitched by location after the
first global placement. There are 16 chains. Chains do not mix clock
domains, and no chain ends on a synchronizer's first stage. In the
``shift`` mode both clocks run at 5.0 ns and ``scan_en`` is 1.

``scan_en`` is constant in both sign-off modes, so its own tree is timed
separately (``make timing-reports``). On the routed layout of run r11 it
is a tree of 13 levels with 408 buffers and inverters, grown by repair. At
SS, ``scan_en`` must settle at the port at least 1,188 ps before a capture
edge of ``core_clk`` (916 ps for ``cfg_clk``) and must not change earlier
than 187 ps after the edge before it. At FF the figures are 557 ps and
121 ps. A tester that changes ``scan_en`` in the middle of a 5.0 ns shift
cycle therefore has more than 1.3 ns to spare on either side, but
launch-off-shift at the functional clock is not possible. The spare flops
and clock gates have their SE pins on their tie nets and are not counted.
In release 1.2 the 14 spare flops that the patch uses take ``scan_en`` too,
and the tree then reaches 6,778 SE pins and must settle 1,010 ps before a
capture edge at SS (run r09).

Floorplan
---------

The RTL is frozen, and with it the outline of each release. The mission's
part (releases 1.0 to 3.2) was sized from the first synthesis (4,937 um2
of standard cells and 4,985 um2 of macros) at the specification's 54%
starting utilization and a ratio of 1.6. Release 4.0 is the area
derivative of release 3.2: the same netlist on a die of at most 85% of
3.2's, because the DSP carries 64 engines and each square micron counts 64
times. It starts at 64.1% by design. Holding 54% on the smaller die would
need 31% fewer cells, which would cut function, so 4.0 departs from the
starting utilization and keeps every other target. Release 5.0 builds each
tap table from four register-file slices (see Memories) on a die of at
most 96% of 4.0's. The macros take 1,239 um2 less and their halos about
390 um2 more, so holding 4.0's free area the die falls to about 95%, and
5.0 starts at 58.6%. Releases 4.0 and 3.2 stay the parts for a top built
around their footprints and still build from their commits.

.. list-table:: Frozen outlines
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - outline
     - 3.2 die
     - 3.2 core
     - 4.0 die
     - 4.0 core
     - 5.0 die
     - 5.0 core
   * - width (um)
     - 175.5
     - 171.504
     - 161.730
     - 157.734
     - 158.220
     - 154.224
   * - height (um)
     - 110.97
     - 107.19
     - 102.330
     - 98.55
     - 100.170
     - 96.39
   * - area (um2)
     - 19,475.2
     - 18,383.5
     - 16,549.8
     - 15,544.7
     - 15,848.9
     - 14,865.7
   * - start utilization
     - 54%
     -
     - 64%
     -
     - 59%
     -

The 4.0 core is given in sites and rows, 2,921 sites of 0.054 um by 365
rows of 0.27 um, because the floorplan script rounds a core up to whole
sites and rows. The two tap tables stacked with a 2 um halo between them
need 362 rows, and at a ratio of 1.6 the least die with them is
160.2 x 101.4 um. A core of 157.7 x 98.6 um would round up to 366 rows and
a die of 16,593.5 um2, over the goal of 16,554 um2. Within the goal the
ratio can lie between 1.55 and 1.63, and 4.0 takes 1.601.

The 5.0 core is 2,856 sites by 357 rows (ratio 1.600). Its goal is a die
of at most 15,887 um2 after the rounding, with a ratio of 1.55 to 1.65.
Three slices stacked with their halos would need 88 um, so the slices of a
table stand in one row along a core edge. The die of 15,848.9 um2 is 95.8%
of 4.0's and leaves about 9,500 um2 free of macros and halos, against
9,349 um2 in 4.0.

The outline check (``make check-outline``) and the floorplan check in CI
hold the floorplan to the frozen outline of its release. The die and the
core must match it exactly on the DEF's grid, with the core centred in the
die, the utilization of cells and macros at the floorplan must lie within 2
points of the release's starting utilization, and the core ratio within
the release's window (54% and 1.5 to 1.7 for 3.2, 64% and 1.55 to 1.63
for 4.0, 59% and 1.55 to 1.65 for 5.0). A miss names the frozen figures that were expected.

After freeze an RTL change needs a reason from a report, a review or a
failing test.

Data flows from west to east, in bands whose widths follow from the macro
sizes and, from 4.0, from a budget of each unit's cell area. The core's
west edge is at x = 2.0 um. The east edges below are those of 5.0, with
4.0's in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - band
     - east edge (um)
     - contents
   * - input strip
     - 6.50 (7.50)
     - the input registers and their hold buffers
   * - table rows
     - 69.94 (42.75)
     - in 5.0 table 0's four slices along the north core edge and table
       1's along the south, each row in two mirrored pairs whose pin faces
       share a channel with the slices' tap registers; between the rows
       the multipliers, lanes in order from north to south (in 4.0 the two
       table macros at the west corners)
   * - kernel
     - 84.78 (88.29)
     - the rest of the multipliers, with the position unit in the middle
   * - banks
     - 148.22 (151.73)
     - two pairs of bank columns (bank ``j`` north, bank ``j+4`` south,
       columns 0 to 3 from west to east), each pair's pin faces across one
       channel that holds the update logic of its banks; merge and
       rotation between the two rows
   * - output
     - 156.22 (159.73)
     - output formatting and output registers, lanes in order from north
       to south

The bands of 5.0 were budgeted on paper from 4.0's routed layout before any
trial, with no band over 4.0's densest (the kernel band at 70.9%). The cell
areas are those of 4.0 by band, and the kernel's share (3,194 um2 with the
tap, position and register units) is spread over the table rows band and
the kernel column, which then come to the same density (run r30):

.. list-table:: Band budget of 5.0
   :header-rows: 1
   :widths: 14 12 14 14 46

   * - band
     - width (um)
     - free (um2)
     - cells (um2)
     - reason for the width
   * - input strip
     - 4.5
     - 434
     - 283
     - the input registers and their hold buffers at 65%
   * - table rows
     - 63.44
     - 3,476
     - 2,263
     - two pairs of slices with a 9 um channel each, as the banks, at 65%
   * - kernel
     - 14.84
     - 1,430
     - 931
     - what the other bands leave, at 65%
   * - banks
     - 63.44
     - 3,389
     - 2,307
     - as in 4.0, on a core 2.16 um lower, at 68%
   * - output
     - 8.0
     - 771
     - 535
     - the output unit at 69%

A bank or a slice is 8.36 um wide and 28 um tall. In 3.2 every bank had a
column of its own, 20.4 um with its channel and 2 um halos, so four columns
took 81.6 um. From 4.0 the west macro of each pair is mirrored, so that the
two face each other across one 9 um channel, and the pairs stand back to
back. A pair is 31.72 um wide and a row of two pairs 63.44 um. Four banks
stacked would need about 128 um of height, which is why the banks stand in
two rows, inset 6.5 um from the north and south core edges (8 um in 3.2),
which leaves 27.4 um for the merge between the rows (29.6 um in 4.0) and
1.2 um between a bank's halo and the equalizer strip. A macro keeps a 2 um
halo on its pin face for the pins' escape and 1 um on the other sides
(2 um all round up to 3.2), which gives about 500 um2 back to the cells.
Rows run up to the 1 um halo, so a hard placement blockage covers the rest
of each pin face's halo, short of the endcaps at the row ends. Without it
the legalizer put 2,116 cells there (run r27).

The slices of a table stand in one row so that its address and enable stay
in one row. These start at ``in_sof`` and ``in_valid`` with 376 ps of input
delay and end on the slices' pins with 50 ps of setup and the macro derate,
which leaves about 430 ps at SS before OCV. On paper the farthest pin (the
read address of slice 3) is about 97 um from ``in_sof``, and each address
bit loads eight pins (read and write address of four slices, 40 fF against
5 fF for the SRAM in 4.0). The first trial kept +27.5 ps on this path after
routing, so the slices' read clock aims 20 ps after the mean of the tap
unit's registers (see Clock tree), since their read data has about 550 ps
to spare into the tap registers. The write clock gates cannot follow it by
their size alone and arrive about 30 ps earlier, so in the release run the
write address is the worst end of the path at +48.0 ps and the read
address keeps +70.7 ps (run r31). Each slice's 52 tap registers are held in
a region 3.5 um wide and 10 um long in the channel, beside its read pins
and reaching toward the middle of the core. The region keeps every other
cell out of it. From release 3.0 to 4.0 each table's 208 tap registers
were held in one region in front of its read pins, because placement left
about a fifth of them west of the tables and their read data ran back over
the tables on M6 (run r15). The soft blockage over the gap between the 4.0
tables went with them. Over a slice only M5 to M7 are free, so the nets
between a row's two channels cross the slices on M6. The input strip is
4.5 um free (5.5 um inset less the 1 um halo). The placement density stays
at 0.70 (0.62 up to 3.2), just over the densest band of the budget at
placement.

The equalizer bus enters on the south edge and leaves on the north edge in
one column, 61.2 um wide, over the east part of the bank array. Its first register stage
sits in a strip along the south edge and its second in a strip along the
north edge, each held there by a placement region. The router takes the
wires between them over the banks on M5 and M7 (the banks block only M1 to
M4), with short pieces on M6 where a wire changes track. No routing rule
forces this.

Signals route on M2 to M7, with M1 left to the cells, and M8 and M9 carry
only the supplies. Static IR drop must stay within 3% per rail, with the
macro estimates of 2.65 mW for each bank and 4.24 mW for each table at
1.125 GHz (2.5 mW and 4 mW at 1.0625 GHz in release 2.0). The sign-off
command keys its estimates by macro name, so from release 5.0 each table
slice, being the banks' macro, carries 2.65 mW there on top of its Liberty
power (1.345 pJ an edge on each clock pin). A table then loads the grid
with about 23 mW against the specification's 4.24 mW, which is pessimistic,
and the 3% limit is held on it.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 16 22 22 40

   * - layer
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the cell rows
   * - M5
     - 0.12, in pairs
     - 5.4, and 2.16 over each macro
     - straps; over the macros they cross the macros' M4 supply rails
   * - M6
     - 0.288, in pairs
     - 8.64, and 4.32 over each macro
     - straps
   * - M7
     - 0.544, in pairs
     - 10
     - straps that carry the supplies from M6 up to M8
   * - M8, M9
     - 1.6, in pairs
     - 10
     - straps; the M9 straps are the block's supply pins

The standard cells need no more than the core pitches. The macros set the
dense ones. At the sustained workload each bank draws about 8.4 mW in the
sign-off analysis (its Liberty view plus the 2.5 mW estimate), and its
supply rails are M4 stripes across the macro 1.5 um apart, which only M5
straps reach. With M5 straps at 5.4 um only one or two crossed each bank,
and the drop under the banks reached 4.5%. Each macro therefore has a
macro grid of its own, with M5 at 2.16 um and M6 at 4.32 um over its
outline and its side halos, tied to the core grid's M7 straps. The macro
grid leaves out the halos above and below the macro, so that the core
grid's M5 straps still reach the rail along the macro's edge. The worst
drop of run r07 is 1.34% (9.35 mV, under a bank), and it stays under 6 mV
in the kernel, merge and output regions. The supplies take 5.6% of M5 and
7.0% of M6 over the die. The vias between M6 and M7 and between M8 and M9
use a wider cut pitch than the default arrays, which break the cut spacing
rules. Global routing keeps the platform's 25% of M4 to M7 back for the
detailed router (20% on M2 and M3). Up to release 2.0 it kept only 20% of
M4 to M7, because at 25% a few gcell edges overflowed just inside the tap
tables' pin faces (run r15).

Spare cells
~~~~~~~~~~~

From release 1.1 the base layers hold spare cells, so that a logic fix
after tape-out can be made in the metal layers alone. A fix in this block
is most likely in its control: a valid or enable term, a frame or sweep
condition, an address compare or a saturation select. Such a fix needs a
few simple gates and inverters, now and then a register or a clock gate,
and a buffer to drive a longer net or to add hold delay. Every cluster
holds the same 14 spares:

.. list-table::
   :header-rows: 1
   :widths: 14 26 10 50

   * - type
     - cell
     - count
     - use
   * - ``sdfh``
     - SDFHx1
     - 1
     - a register, of the design's own scan type, so it can join a chain
   * - ``icg``
     - ICGx1
     - 1
     - a clock gate for a new or corrected enable
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - 2 each
     - simple terms
   * - ``inv``
     - INVx2
     - 2
     - inversions, and with a NAND or NOR an AND or OR
   * - ``aoi22``, ``oai22``
     - AOI22x1, OAI22x1
     - 1 each
     - two-level terms, and with an inverter a 2-to-1 mux
   * - ``ao21``, ``oa21``
     - AO21x1, OA21x2
     - 1 each
     - a gated set or clear of an existing term
   * - ``xor2``
     - XOR2x1
     - 1
     - compares and parity
   * - ``buf``
     - BUFx4
     - 1
     - a longer net, or hold delay

All spares are RVT. A metal fix cannot change a cell's threshold voltage,
and RVT keeps the pool's leakage small. Each spare has a TIELOx1 of its
own beside it, and the tie cell's net reaches every input, the clock pin of
a flop or clock gate included. The netlist then shows a regular net on every
spare input, and a fix that uses a spare frees its tie cell as a constant
for the next one. Outputs are left open.

Up to release 3.2 the pool was 49 clusters of 14, so 686 spares and 686
tie cells, 1.6% of the 42,028 placed standard cells of run r07. We sized it
in the 1 to 2% range because a metal-only respin serves fixes of a few
gates up to a few tens, while a larger change needs a new base anyway. A
fix of that size finds every type in the nearest cluster and a second set
within one pitch.

The clusters sit on a grid. Up to 3.2 it was 20.4 um east-west (the bank
pitch) by 20.57 um north-south, with one column in every bank channel,
and no point of the standard-cell area lay farther than 14.4 um from a
cluster centre. In 4.0 the columns stand at half the pitch of the bank
pairs, 15.86 um, one in the middle of each pair's channel and one on the
line where the pairs stand back to back, and the others follow at the same
pitch, so the westmost falls in the input strip and the eastmost in the
output band. Seven rows, 15.71 um apart, run from the middle of the south
equalizer strip to the middle of the north one. An odd count puts the
middle row through the gap between the tables, which with six rows was the
one place more than 14.4 um from a cluster (21.4 um). A grid point inside a
macro moves to the nearest free site clear of the halos within half a
pitch and is dropped otherwise, and a point that then lands within half a
pitch of a kept cluster is dropped too. That leaves 62 clusters, 868 spares
and 868 tie cells, 1.9% of the placed standard cells, and no point of the
standard-cell area is farther than 11.2 um from a cluster centre. Release
5.0 keeps the rule on its own core. The bank pairs give the same 15.88 um
columns, and seven rows 15.39 um apart put the middle row between the two
slice rows, where the kernel is densest. The slices' rows are no obstacle
beyond their halos, since a point on a slice moves or is dropped like one
on a bank. That leaves 64 clusters, 896 spares and 896 tie cells, 1.98% of
the 45,356 placed cells, within the 1 to 2% aimed at, and a reach of
11.07 um.
``make spare-report`` fails a layout where a point lies farther than
14.4 um.

A spare is named ``spare_<cluster>_<type>_<n>`` (for example
``spare_northbanks1_nand2_1``, in the north bank row) and its tie cell
``spare_<cluster>_tie_<n>``, driving the net ``<spare>_tie``. The spares
are created after global placement and after the scan chains are stitched,
so the stitcher never sees a spare flop, and they are placed FIXED before
the first repair. Detailed placement legalizes the design's cells around
them, and repair, the tree and hold fixing leave them where they are.
Gates and tie cells are dont_touch. Flops are not, because the tree builder
stops on a dont_touch flop. The spare flops are in no scan chain and add
no sink to the tree, and the project's own checks count them as ungated
flops. A metal-only release changes that for the spares that its change
list uses (in release 1.2, 14 flops join core clock leaves and chains).
The project's checks then treat those as design cells and still reject any
other spare in a chain. ``make spare-report`` lists every spare by type and cluster with its
place, and checks the rules above.

Clock tree
~~~~~~~~~~

The tree is planned around the clock gates, and from release 3.2 by load.
Each of the 100 gates that drive registers moves to the centre of its registers and drives its
leaf buffers itself, and no gate drives a register directly. The registers
behind a gate are cut in two along the longer side of their box until each
part fits one leaf, that is at most 20 fF of clock pins and wire and at
most 30 um across. A register's clock pin takes 0.48 fF and its share of
the leaf's wire about 0.11 fF (a fit over the leaf nets of the routed 3.1
layout), so a leaf holds up to 33 registers. A BUFx4 in LVT drives 20 fF
with a 45 ps edge at TT, 15 ps inside the sign-off command's limit. At 19
ohm/um and 0.17 fF/um such a leaf puts about 6 ps between its nearest and
farthest register. The builder then copies a leaf into smaller ones where
its own slew aim at SS needs it. Release 3.1 cut leaves at 19 registers
and let the builder put a level of 103 buffers between each large gate and
its leaves. A buffer switches nearly the same energy into a light load as
into a full one, so that tree spent 1.81 mW in leaf buffers that carried
10 registers on average and 0.92 mW in the level under the gates.

The trunk, from the root to the gates and to the leaves of the ungated
registers, is built by the builder from LVT buffers of BUFx6f to BUFx16f
(a BUFx16f at the root), priced with M5 wires and bounded to 30 ps of
skew and 60 ps of slew. With BUFx4 in the list it reached the registers
about 30 ps later at the same power (run r24). The macros' clock pins are
taken off the net first, because the builder would put them on a tree of
their own far ahead of the registers. Each macro then gets a BUFx6f driver,
hung on a tree net at least 60 ps ahead of the mean arrival at its own
unit's registers (its bank, or the tap unit's registers for a table
slice), with BUFx2 delay buffers until it comes within half a step of that
mean. From release 5.0 a table slice aims 20 ps after that mean, which the
table address path from ``in_sof`` takes as setup slack (see Floorplan). Of
a slice's two clock pins only the read clock joins the tree this way. Its
write clock stays on its table's write clock gate, which drives only the
four write clock pins and is tuned last, by its own size and threshold
voltage, to the mean arrival at the same slices' read clock pins, because
the address net reaches both ports.

``cfg_clk`` drives only the 85 registers of the register port, about
50 fF of clock pins and leaf wire in all. From release 4.0 its tree is
built again on its own after the core's, from BUFx2 to BUFx4 with a BUFx4
at the root, because no net of it needs more than one leaf's drive. Release
3.2 built it from the trunk's BUFx6f and larger cells in 4 levels, which
drew 44 uW where the new tree of 2 levels draws 10 uW, and arrived 24 ps
later than in 3.1.

After that every branch (a gate with its registers, each leaf buffer
under a gate, a leaf of ungated registers, or a macro driver) is brought
within 5 ps of the mean register arrival by the size and threshold voltage
of its own cell, gates first. Only the macros get delay buffers, on their
own nets, because a buffer or a move on a shared net of the tree shifts
every other branch below it. Three kinds of branch get more. The groups
that exchange paths and their leaves come within 2 ps, and the leaves of
grouped gates are tuned twice, since tuning one leaf changes the load on
its gate's net. The branches outside the data path's top gate (the
register unit's and the pass-through gates and the ungated leaves) aim
6 ps behind the mean within 2 ps, because routed they came that much
earlier against the others than the placement estimate had them (run
r24). The input ports' capture gate stays 2.5 ps behind the mean, as in
3.1's tree, because the port budgets count from the mean arrival and each
ps that it comes earlier costs about 0.95 ps of ``in_`` setup. No other
skew is given on purpose.

On the routed database a stage after the timing ECO trims the tree once
more. Each leaf buffer of ``core_clk`` moves towards the mean register
arrival by its threshold voltage alone, which keeps its footprint and pins,
so nothing is routed again. A step stands only where it brings the leaf
closer, setup keeps 25 ps and hold 4 ps.

The groups of branches that exchange paths are the position unit's five
gates, each bank's four gates with its macro, the eight output lane gates,
each kernel lane's four pipeline gates, and the saturation registers (the
banks' and the output's clip registers and the two STATUS flags) with the
output lane gates that launch into them. ``make clock-report`` measures
them at SS, and its figures for releases 3.1 and 3.2 are in the release
record of 3.2.

After the tree the constraints are read again with the clock marked as
built, so the port budgets count from the mean arrival, and hold is
repaired at FF with SS kept and ``scan_en`` free, which covers the shift
mode. The hold repair aims at 16 ps, because a top that times the block
flat reads its inside paths a few ps worse. The paths from ``in_`` and
``eq_in`` aim at 4 ps only, since their hold is the top's own budget, read
from the hand-off views: during hold repair their minimum input delay is
raised by 12 ps and put back afterwards. At 16 ps, release 3.1 carried 1,868
hold buffers behind these ports, four on each equalizer bit, which drew
1.03 mW at the workload. Each gate's clock leads its registers by its place
in the tree, so the gate enables are timed as a class of their own.

Power is recovered in two steps after the tree. The repair on global routes
gives up setup slack down to 20 ps for smaller drives, before detailed
routing, because another drive strength has other pin shapes. Its setup
repair, which aims at 5 ps, changes only the cells of failing paths. Left
to itself, the router's repair sized every cell together once a bank loop
landed 1.2 ps under that aim, and moved 3,603 cells to a faster threshold
voltage (run r27). On the
routed database a stage then moves cells one threshold voltage up (SL to L,
L to R), which keeps footprint and pins, wherever every path through the
cell keeps 25 ps at SS, and takes swaps back on any path that ends under
that. Spares, ties, dont_touch cells, the clock network and the ``scan_en``
tree keep their cells. From release 4.0 so do the cells between each port
and its registers, the registers included, because those paths are timed
at the top against the hand-off views and their slack is the top's
budget. In release 3.2 the stage had taken the scan ports' setup bound in
the views from 140 to 53 ps, by slowing the last flop of scan chain 6 and
the inverters and buffer behind it by 91 ps, and the data inputs' bound
from 101 to 47 ps.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - edge
     - ports
     - order
   * - west
     - ``in_``
     - by lane from north to south
   * - east
     - ``out_``
     - by lane from north to south
   * - north
     - clocks, resets, ``reg_``, ``eq_out_``, ``scan_``
     - ``eq_out_`` above the bank array, the rest toward the west
   * - south
     - ``eq_in_``
     - above the bank array, below the ``eq_out_`` column

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 14 40

   * - interface
     - outside
     - inside, 3.0
     - inside, 2.0
     - path inside
   * - ``in_`` (west)
     - 376 ps
     - 484.9 ps
     - 537.2 ps
     - to the first register or the table address pins
   * - ``out_`` (east)
     - 425 ps
     - 435.9 ps
     - 488.2 ps
     - from the output register
   * - ``eq_in_``, ``eq_out_``
     - 520 ps each
     - 340.9 ps each
     - 393.2 ps each
     - to and from the registers at the south and north edges
   * - ``reg_``
     - 2.0 ns each way
     - 1,972 ps
     - 1,972 ps
     - on the 4.0 ns configuration clock

The inside figures are the clock period less the outside delay and the
28 ps setup uncertainty. Budgets count from the mean clock arrival at the
registers, so the clock tree's insertion delay does not eat into them.

Budgets at 1.125 GHz
~~~~~~~~~~~~~~~~~~~~

The delays outside the block stay in picoseconds at the faster clock,
because they are the neighbours' clock-to-output and the top's wires, and
neither shrinks with the period. The block's share of every port path
therefore loses the whole 52.3 ps by which the period shrinks. At the FFT
input, for example, 888.9 ps less 376 ps outside and 28 ps of uncertainty
leaves 484.9 ps from the pin to the first register. The uncertainty stays
at 28 ps for setup and 8 ps for hold, because it comes from the clock
source and not from the period. The register port keeps its 2.0 ns each
way, since ``cfg_clk`` stays at 4.0 ns, and scan shift stays at 200 MHz.

The inside figures are taken before the 5% OCV derate, which the timer
applies on top to the cells and wires of the path. The path from ``in_``
can therefore hold roughly 484.9 / 1.05 = 462 ps of delay before the
derate. Every path between registers loses the same 52.3 ps. The first
trial at the new clock (run r14) met it with the RTL of 2.0, with a worst
setup slack of +30.3 ps at SS on the routed layout, in the kernel's second
multiplier stage.

The macro estimates for the IR analysis scale with the clock, because the
banks and tables are read and written in the same cycles of a frame at
either speed. A bank then takes 2.5 mW x 1.125 / 1.0625 = 2.65 mW and a
table 4 mW x 1.125 / 1.0625 = 4.24 mW.

Sizing
------

``LANES`` sets the size of the kernel and of the input. It was counted at
the first synthesis and then chosen within 4 to 8 to come nearest 48,000
placed cells. At 8 lanes the engine synthesized to 33,799 cells (6,668
flops and 96 clock gates) and placed and routed to 42,028 standard cells
plus 3,980 taps and the 1,372 spare and tie cells (run r07). Release 3.2
synthesizes to 34,641 cells (100 clock gates) and places 44,433 cells with
the spares and ties (run r25). The largest
value that the plan allows is therefore also
the nearest to 48,000, and ``LANES`` is 8. The kernel came out at about
12,700 cells against the 15,000 estimated, which accounts for most of the
difference.

Power
-----

Power is the standard-cell power at the typical corner that the project's
power check (``make check-power-ratio``) gives for the routed netlist, with
the parasitics that sign-off extracts at TT and the activity of three runs
of the locked testbench on that netlist: the sustained workload (full
load), a frame in every other slot (half load) and idle. Each run's
activity is taken over the window that the testbench prints. The macros
are left out, because their views give a flat estimate that does not
follow the activity. ``make power-breakdown`` splits the same figures by
group, by unit and by clock tree level, and gives for each the part that
does not follow the load, twice the half-load figure less the full-load
one. A comparison between releases holds only where both were measured
this way. Release 2.0 was measured by rebuilding it from its commit and
running the same testbench on its netlist at its own period (942 ps on the
testbench's grid for 941.17 ps).

.. list-table:: Standard-cell power by group, mW (breakdown run r23)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - group
     - 2.0 full
     - 2.0 half
     - 2.0 idle
     - 3.1 full
     - 3.1 half
     - 3.1 idle
   * - clock network
     - 4.212
     - 2.817
     - 0.279
     - 5.996
     - 3.818
     - 0.399
   * - registers
     - 12.711
     - 7.326
     - 0.371
     - 14.076
     - 8.058
     - 0.400
   * - combinational logic
     - 13.240
     - 7.353
     - 0.036
     - 14.267
     - 7.945
     - 0.058
   * - power check (groups rounded by the timer)
     - 30.110
     - 17.500
     - 0.686
     - 34.400
     - 19.820
     - 0.857

Scaled by 941.17 / 888.88, 2.0's clock network would draw 4.46 mW, so 3.1's
tree takes 1.54 mW more at full load, its registers 0.62 mW more and its
logic 0.16 mW more. Leakage is 0.05 mW of the full-load figure at TT. The
part that does not follow the load is, by the breakdown's sums, 5.30 mW
in 3.1 and 4.83 mW in 2.0 (5.11 mW scaled), most of it the pass-through bus, whose valid runs at the
same rate in every run (3.32 mW), and the tree above the gates.

Release 3.2 aims at the power that 3.1 spends without need, with these
targets, all measured as above:

.. list-table:: Power targets of release 3.2
   :header-rows: 1
   :widths: 30 70

   * - figure
     - target
   * - full load
     - at most 95% of 3.1's, 32.7 mW. The aim is 2.0's figure scaled to
       the clock, 31.9 mW.
   * - half load
     - at most 3.1's figure less half of the full-load saving (18.96 mW at
       32.7 mW), and at most 60% of full load
   * - idle
     - at most 3.1's 0.857 mW, and at most 15% of full load
   * - SLVT cells
     - no more than 3.1's 3,641, and at most 28%

The breakdown names these sources, each with the saving that it should
give at full load:

- The planned tree drives each large gate's leaves through a level of 103
  buffers (0.92 mW with their nets), and its 653 leaf buffers carry 10
  registers on average against a limit of 19 (3.71 mW). A buffer switches
  nearly the same energy whatever its load. On 3.1's placement the
  builder's own tree, which has no such level and 248 leaves, drew
  0.83 mW less in the clock network than the planned tree, both before
  repair. A tree whose gates drive their leaves directly, with leaves
  sized by load, should save about 0.9 mW.
- 157 registers of the register unit run on the free clock and draw
  0.29 mW at every load, 34% of idle. Most of them load only on a register
  access or a frame start, and gating those should save about 0.25 mW at
  full load, half load and idle alike. Every other gate follows its
  stage's valid. The top gate and the two pass-through gates stay open
  between frames at half load, the first because the macros' clocks hang
  under it and the others because the bus has its own valid.
- Threshold voltage gives little at the power corner. Leakage is 0.05 mW in
  all, so moving cells to a slower flavour saves at most some of that and
  a little internal energy.
- Downsizing on paths with slack to spare should take a share of the
  logic's 14.3 mW, not known before the trial.

The tree and the gates should give about 1.15 mW of the 1.72 mW that the
target needs. Whether downsizing and threshold voltage give the rest was
not known before the trial. The aim of 31.9 mW needs 2.5 mW, more than the
named sources are expected to give.

Release 3.2 measured 32.21 mW at full load, 18.57 mW at half load
(57.65%, within the 18.73 mW that its saving allows) and 0.555 mW idle
(release run r25). By group, against 3.1, the clock network fell from
5.996 to 5.207 mW, the registers from 14.076 to 13.044 mW and the logic
from 14.267 to 14.047 mW. The tree alone took the clock network to 5.08 mW
with the registers unchanged (run r24, trial 5). The register unit's gates,
downsizing and the threshold voltage stage came in together (trial 6) and
took the registers down by 1.03 mW. The gates account for about 0.2 mW of
that, by the fall in idle, and the rest, most likely flops moved to a
slower flavour, was not split by a run of its own. Repairing the data
inputs' hold to their own budget gave 0.2 mW. The aim of 31.9 mW is not
reached.

Release 4.0 holds the goals of 3.2 on its smaller die and measured
32.16 mW at full load, 18.44 mW at half load (57.34%, within the 18.70 mW
that its saving allows) and 0.520 mW idle (release run r28). Against 3.2
the logic draws 13.66 mW (14.05), the registers 13.20 mW (13.04) and the
clock network 5.26 mW (5.21), by the breakdown's sums. A build with 2,116 cells in the pin
faces' halos and a repair that moved 3,603 cells to a faster threshold
voltage read 34.02 mW (run r27), which is why the halos are blocked and
the setup repair on global routes touches failing paths only.

Release 5.0 measured 32.70 mW at full load, 18.78 mW at half load (57.43%)
and 0.529 mW idle (release run r31). Full load sits at its goal of 32.7 mW,
and half load lies 0.05 mW over the 18.73 mW set for 5.0, though within the
18.97 mW that the check's rule (3.1's half load less half the full-load
saving) allows at 32.70 mW. Against 4.0 the clock network draws 5.60 mW
(5.26), of which the macro clock drivers and pins take 0.44 mW (0.30) with
sixteen macro clock pins loaded every cycle and the trunk to the gates
0.89 mW (0.75), the logic 13.97 mW (13.66) over 306,000 um of wire
(291,000 um), and the registers 13.06 mW (13.20). The slices' write
clocks are gated and draw nothing in traffic.

Verification
------------

The reference model (``model/frc_model.py``) was written from this
document and the interface document before the RTL, and generates the
expected data in ``tests/cases/``. The self-checking testbench
(``tb/pohang_frc_tb.sv``) was written from the same documents,
independently of the RTL. Its runs are listed in the design review document
and in ``design.json``.

The sign-off command runs the bench at the core period of ``design.json``,
which it passes as ``+period_ns``, and a run without that argument stops.
Both clocks are drawn on a 1 ps grid. The core clock takes the even number
of picoseconds nearest to the period given, in two even halves (888 ps for
888.88 ps), and every ``cfg_clk`` edge falls on an odd picosecond, so the
edges of the two domains never coincide. The first line of each run's log
gives the period that it used.

The disable run raises the CTRL write that clears ``enable`` once in every
cycle from 20 cycles before a frame's last beat to 12 cycles after it, then
fills any of the offsets 0 to 10 (the cycle after the last beat in which
the disable acts) that the sweep did not reach. A request can only rise at a
``cfg_clk`` falling edge, so where it falls against the frame depends on
the ratio of the two clocks. Each trial therefore picks its edge first,
works out from the two periods the core cycle in which that edge falls, and
starts the frame so that its last beat lies the trial's offset before that
cycle. The bench then checks that the request rose in the planned cycle.
Where the edge falls within the core cycle decides whether the request's
synchronizer takes one cycle more, so successive trials also step that
place by 0.618 of a core cycle, which spreads them evenly over the cycle.
A trial takes, of the edges within one frame's length of the first that
fits, the one nearest its place. At a ratio of exactly 4 (1,000 ps) every
edge falls at the same place, and only one of the two delays can occur.
Up to release 3.0 the bench shifted the frame's start by one of five fixed
amounts instead, which reaches every offset only at some ratios. At
888.88 ps, about 4.5 core cycles to a ``cfg_clk`` cycle, offset 5 was never
reached (run r18). With planned trials the disable run covered every offset
at each of 33 periods from 850 to 1,000 ps (run r21).

Change record
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - release
     - change
   * - 1.0
     - The design as first signed off.
   * - 1.1
     - Spare cells in the base layers, for fixes in metal alone. No change
       of function.
   * - 1.2
     - STATUS bits 12 and 13 and the INFO revision field, asked for by the
       DSP's gain control, which cannot tell a SHIFT that is too small from
       a quiet input without them. The RTL of 1.1 is frozen, so the change
       is made as an ECO in metal on the 1.1 base: the 1.2 RTL, model and
       testbench are patches in ``eco/``, and the layout is the 1.1 layout
       with spare cells wired by a change list.
   * - 2.0
     - The 1.2 change taken into the RTL, model and testbench, with the low
       limit of ``out_saturated`` made exact: release 1.2 also set the flag
       when the round-up carried a value exactly onto -0x8000, and its test
       of that case failed. INFO reads revision 2. The RTL is frozen again
       at 2.0, and the whole flow is run again on the floorplan, pins, grid,
       clock structure, scan plan and spare clusters of 1.1.
   * - 3.0
     - The 1.125 GHz speed grade, for the DSP's ADC at 144 GS/s. There is no
       change of RTL, model or cases, because the first trial at the new
       clock met setup in every path class at SS (run r14), so no timing
       path gave a reason for one. INFO still reads revision 2. The
       constraints and the locked limits take the core period of 888.88 ps
       with the port delays, uncertainties, ``cfg_clk`` and scan shift of
       2.0, and the macro estimates for IR scale to 2.65 mW and 4.24 mW.
       The footprint is that of 1.0.
   * - 3.1
     - The layout of 3.0, unchanged to the byte, signed off with the
       testbench corrected: the core clock runs at the period of the
       constraints to within 1 ps, a run without a period stops, and each
       disable trial is planned from the two periods, with successive
       requests stepped across the core cycle. There is no change of RTL,
       model, cases, constraints or flow.
   * - 3.2
     - Release 3.1's power recovered, on 1.0's footprint with the same
       function, cycles at every port, constraints and limits, on a new
       mask set. The register unit puts 134 registers behind four clock
       gates enabled by their load conditions. The tree is planned by load,
       with no level of buffers between a gate and its leaves, and trimmed
       after routing. The data inputs' hold is repaired to 4 ps, and power
       is recovered by downsizing before detailed routing and by threshold
       voltage on the routed database, keeping 20 ps of setup in every path
       class. The model, the cases and the testbench are those of 3.1, and
       INFO still reads revision 2.
   * - 4.0
     - The netlist, testbench, clocks, constraints and pins of 3.2 on a die
       of 85% of 3.2's, with a new floorplan and mask set. There is no
       change of RTL, model or cases.
   * - 5.0
     - Each tap table built from four 64 x 64 register-file slices behind
       the same wrapper ports and cycle timing, on a die of 95.8% of 4.0's.
       The table wrapper gains a test enable port for the clock gate of the
       slices' write clock, and its parent the one connection. A table row
       is no longer written while the core is in reset, because the clock
       gating check showed the write gates passing an edge at the first
       reset edge from an unknown state. The model, the cases and the
       testbench are those of 4.0, and INFO still reads revision 2.
