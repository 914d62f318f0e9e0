Pohang-FRC integration notes
============================

Pohang-FRC is delivered as a hard block for the DSP top, one copy for each
of the 64 engines. This note gives what the top needs to place, connect,
time and power it. The ports and the register map are in the Pohang-FRC
interface document. Release 5.0 is release 4.0 with each tap table built
from four register-file slices: the same ports, cycles, clocks and budgets
on a die of 158.220 x 100.170 um, 95.8% of 4.0's, with every pin on the
same edge and layer and in the same order. The top's floorplan changes
with 5.0, because the block is smaller and the pins move along their
edges. Release 4.0 stays the part with the SRAM tables for a top built
around its footprint, release 3.2 the part on 1.0's footprint, and release
2.0 the 1.0625 GHz part. The clock and the budgets below are those of 3.0
to 5.0, and the layout, power and IR figures (insertion delay,
``scan_en``, the top read) are those of 5.0 from its release run r31. What
changed for the top since 1.1 is at the end.

Views
-----

``make handoff`` builds every view into ``build/handoff/`` from a clean
checkout, and ``make handoff-check`` reads them as the top would.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - ``pohang_frc.gds``
     - routed layout merged with the standard cells; the register-file
       macros are black boxes without GDS in this kit
   * - ``pohang_frc.lef``
     - abstract, 158.220 x 100.170 um (161.730 x 102.330 um in 4.0, 175.5 x
       110.97 um up to 3.2), with
       the signal pins on their edges,
       the supply pins on M8 and M9, and M1 to M9 obstructed elsewhere
   * - ``pohang_frc_SS.lib``, ``pohang_frc_FF.lib``
     - timing views, each written in a session with only that corner's
       cells loaded, from the functional constraints without port driving
       cells
   * - ``pohang_frc_TT.lib``
     - the same at TT, for the top's power analysis
   * - ``pohang_frc.v``
     - the routed netlist, without fill and tap cells
   * - ``pohang_frc.spef``
     - parasitics extracted by the layout flow from the routed layout
   * - ``pohang_frc.func.sdc``, ``pohang_frc.shift.sdc``
     - each mode's constraints, resolved on the routed layout

The block's own constraints count every port budget from the mean clock
arrival at its registers through a procedure of the sign-off installation.
The hand-off SDC is written with ``write_sdc`` after those constraints are
read on the routed layout with the tree built, so it stands alone. It holds
both clocks with their periods and uncertainties (28 ps setup, 8 ps hold),
the case analysis on ``scan_en`` (0 in func, 1 in shift), the derates (5%,
and 10% on the macros), the two crossing bounds of one ``core_clk`` period
and the hold false paths between the clocks, and every port delay with a
``-reference_pin`` on one register of its clock whose arrival stands for
the mean. ``make handoff`` reads it back in a second session without the
sign-off procedures and stops unless the slacks agree within 1 ps. The top
uses it to time the block flat from the netlist and SPEF, or as the
block's budgets when it times against the Liberty views.

The SPEF comes from the layout flow's extraction, which gives about 9%
more wire capacitance than the sign-off command's. The Liberty views,
which are timed on it, are therefore a few ps pessimistic for setup.

Placement and pins
------------------

The block is a rectangle of about 1.6 to 1, long east to west. FFT bins
enter on the west edge and IFFT bins leave on the east edge, on M4, with
lanes in order from north to south. The register port, the clocks, the
resets, the scan ports and the equalizer bus output are on the north edge,
and the equalizer bus input is on the south edge below its output, on M5.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - edge
     - pins
     - layer
     - ports
   * - west
     - 194
     - M4
     - ``in_``
   * - east
     - 336
     - M4
     - ``out_``
   * - north
     - 437
     - M5
     - ``eq_out_``, ``reg_``, clocks, resets, ``scan_``
   * - south
     - 321
     - M5
     - ``eq_in_``

``make footprint-check`` holds each release's abstract to that of 1.0.
A release on 1.0's outline must match it in size and in every pin
rectangle. A release on a smaller die must keep every pin on the same edge
and layers, with the same rectangle size and in the same order along its
edge, so a top's pin assignment still holds, but the places along the edge
move and the top's floorplan changes with the block.

The block's cells sit 2 um inside its die edge (the core margin), so copies
need no placement halo of their own. Every edge carries pins, though, so the top
must leave a routing channel on each side wide enough for the buses that
it brings to them, and may abut copies only where it brings no wire. The
top must not route over the block on any layer. M1 to M7 carry the
block's signals, and M8 and M9 its supplies.

Power
-----

The supply pins are the block's M9 straps, 1.6 um wide at a 10 um pitch
and running the full height of the core (y from 1.881 to 98.289 um): VSS
at x = 3.198 + 10k um, k = 0 to 15, and VDD at x = 5.798 + 10k um, k = 0 to
14, from the block's origin (16 of each net up to y = 100.449 um in 4.0).
The M8 straps under them run east to west at the same pitch. The top's grid
lands on the block by running its own M9 straps of each net straight over
the block's pins of that net (same x, same width), which keeps every one of
the 31 straps fed. The block's static drop was analysed with every M9 strap
as an ideal source: 1.72% (12.0 mV) at the sustained workload at 1.125 GHz (1.48% in
4.0). The top's own drop adds to this, and the 3% budget of the
requirements is shared between the two levels.

Two power totals are given, made in different ways. The hand-off figures
take the standard cells as measured by the project's power check from the
locked testbench's activity at 888 ps, and each macro at the
specification's estimate: 2.65 mW a bank and 4.24 mW a table at
1.125 GHz, whatever the number of slices. In release 5.0 the standard
cells take 32.70 mW (full load), 18.78 mW (half load) and 0.529 mW
(idle) (run r31), and the macros 29.7 mW, 62.38 mW in all. Release 4.0
took 32.16, 18.44 and 0.520 mW and the same macro estimate, and release
2.0 at 1.0625 GHz 30.11, 17.50 and 0.69 mW and 28 mW of macro estimate.
The sign-off command's total is larger, 149.9 mW in run r31
against 117.7 mW for 4.0 (run r28), because it charges each macro its
Liberty power, 1.345 pJ an edge on each clock pin (about 3.0 mW a pin at
1.125 GHz), plus an estimate by macro name, so each slice carries a bank's
2.65 mW. With its write clock gated a slice comes to about 5.8 mW there,
and a table to about 23 mW. Its IR analysis loads the macros the same way,
which is pessimistic, and the 3% limit was held on it.

Clocks and timing
-----------------

``core_clk`` runs at 1.125 GHz (888.9 ps) in releases 3.0 to 5.0 and at
1.0625 GHz (941.2 ps) in release 2.0. ``cfg_clk`` stays at 4.0 ns, and the
two are asynchronous, now 4.5 core cycles to a configuration cycle. The
uncertainty is the same at either speed (28 ps setup, 8 ps hold). Each
port budget counts from the mean clock arrival at the block's registers,
so the top balances its tree to the block's clock pins allowing for the
block's insertion delay.

The insertion figures below are those of release 5.0 (run r31). Its tree
reaches the registers about 50 ps later than 4.0's at SS in the views,
so a top balanced to 4.0 must be balanced again to 5.0's views.

.. list-table:: Insertion delay from the clock pin to the registers
   :header-rows: 1
   :widths: 20 40 40

   * - corner
     - ``core_clk``
     - ``cfg_clk``
   * - SS
     - 225.5 to 270.6 ps, midpoint 248.0
     - 73.4 to 83.0 ps, midpoint 78.2
   * - FF
     - 129.9 to 160.4 ps, midpoint 145.2
     - 40.3 to 46.7 ps, midpoint 43.5

These are the Liberty views' figures, from the clock pin without a port
driver. The sign-off command, which puts a BUFx2 in front of each port,
reads a mean of 261.5 ps at SS for ``core_clk`` (236.2 ps in 4.0, 271.6 ps
in 3.2, 295.6 ps in 3.1).

.. list-table:: Budgets outside the block
   :header-rows: 1
   :widths: 30 20 50

   * - interface
     - budget outside
     - clock
   * - ``in_`` (west)
     - 376 ps
     - ``core_clk``
   * - ``out_`` (east)
     - 425 ps
     - ``core_clk``
   * - ``eq_in_``, ``eq_out_``
     - 520 ps each
     - ``core_clk``
   * - ``reg_``
     - 2.0 ns each way
     - ``cfg_clk``

These budgets are the same in picoseconds at 1.125 GHz as at 1.0625 GHz,
because they are the neighbours' clock-to-output and the top's own wires,
which do not shrink with the period. The block takes the whole 52.3 ps by
which the period shrank, so the top must meet the same figures in an
888.9 ps cycle. The specification gives the block's share of each port
path (Pohang-FRC specification, section "Port budgets").

The Liberty views fold each register's own insertion into its arcs. Timed
with an ideal clock at the top, a port's slack then counts from the
earliest insertion for setup and the latest for hold, which is optimistic
by up to the insertion spread (45.1 ps at SS and 30.5 ps at FF for
``core_clk`` in 5.0, 35.8 ps at SS in 4.0). The hand-off check therefore
also judges each port's slack less that spread. In release 5.0's
one-instance top at 888.9 ps, every port meets its budget on both counts
at SS and at FF. The smallest bounds are 45.8 ps for setup at SS (``in_``)
and 4.1 ps for hold at FF (``eq_in``), against 46.2 and 6.3 ps in 4.0, and
the release record gives the table. The scan inputs of ``core_clk`` aim
their hold at 32 ps in the block, so that their bound at FF stays positive
(14.7 ps) against the wider spread. From 4.0 the
threshold voltage stage leaves every path between a port and its registers
alone, since that slack is the top's budget, and the scan ports' setup
bound at SS is back at 150.1 ps (52.8 ps in 3.2, 135.2 ps in 3.1). The
data inputs' paths are repaired to 4 ps of hold, their own budget, in place
of the 16 ps of the block's inside paths. A top that times the block flat
from the netlist, the SPEF and the resolved SDC gets the block's own
figures and needs no such allowance. Such a top reads hold inside the
block a few ps worse than the block alone, which is why the block repairs
its inside paths to 16 ps. After extraction it keeps 8.8 ps at FF, on an
``in_`` port path, whose hold is the top's budget.

Resets
------

Both resets are synchronized inside the block, with minimum lengths of 4
``core_clk`` cycles for ``core_rst_n`` and 4 ``cfg_clk`` cycles for
``cfg_rst_n``, and both clocks must run during a reset. At power-up both
resets are asserted, and ``core_rst_n`` stays low until ``cfg_rst_n`` has
been low for at least 4 ``cfg_clk`` cycles. A core reset of 9 cycles or
more (8.0 ns at 1.125 GHz) always reaches the register port. The interface
document gives the outcome of a reset during a register transfer.

Equalizer bus
-------------

The 320-bit coefficient bus and its valid pass through two register stages
on ``core_clk``, so ``eq_out_`` follows ``eq_in_`` by exactly two cycles.
The first stage sits along the south edge and the second along the north
edge. A core reset clears both valid stages.

Scan
----

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chain 15
holds the ``cfg_clk`` flops and the others the ``core_clk`` flops. Scan
flops have an inverting output, so a chain inverts once for each flop. In
shift mode both clocks run at 5.0 ns with ``scan_en`` at 1.

``scan_en`` reaches 6,781 SE pins (flops and clock gates) through a tree
of 14 levels. At SS it must settle at the block's pin at least 1,011.6 ps
before a capture edge of ``core_clk`` (565.9 ps for ``cfg_clk``), and must
not change earlier than 261.2 ps after the edge before it. At FF it must
settle 522.8 ps before a ``core_clk`` edge (290.7 ps for ``cfg_clk``). Changing ``scan_en`` in the middle of a 5.0 ns shift
cycle leaves more than 1.4 ns on either side. Launch-off-shift at the
functional clock is not possible.

Spare cells
-----------

From release 1.1 the block carries spare cells, each with its own tie
cell, for fixes in metal alone (the specification gives the mix and the
grid): 686 in 49 clusters up to 3.2, 868 in 62 clusters in 4.0 and 896
in 64 clusters in 5.0.
They change nothing at the ports. Release 1.1 has
1.0's footprint: the same size and the same 1,290 pins on the same edges,
layers and places, so it drops into the top where 1.0 stood. The spare
flops are clocked by nothing and take no place in a scan chain, so the
chains keep 1.0's lengths, and the tree has no sink that 1.0 lacked. The
spare gates' outputs are open, and every spare input sits on its tie cell's
net. A later metal-only release changes only the block's metal and via
layers, and its views must be taken again as a whole.

Releases 1.2 and 2.0
--------------------

Release 1.2 added STATUS bits 12 and 13 (``acc_saturated``,
``out_saturated``) to the 1.1 layout in metal, and reads INFO as
``0x10 + LANES``. Release 2.0 has the same flags in its RTL, with the low
limit of ``out_saturated`` exact, and reads INFO as ``0x20 + LANES`` (0x28
at 8 lanes). Firmware that takes ``LANES`` from INFO must mask bits 3:0,
and firmware that uses the flags tests for a revision of at least 1.

Release 2.0 has 1.0's footprint (``make footprint-check``): the same size
and the same 1,290 pins on the same edges, layers and places. Every other
layer is new, so its views replace those of 1.1 or 1.2 as a whole. The
clock tree was built again, and the insertion midpoints moved from 1.1's
251.3 ps at SS and 151.4 ps at FF to 230.8 ps and 143.9 ps, so a top
balanced to 1.1 must be balanced again. The scan chains have new orders and
lengths (16 chains, up to 440 flops), and the patterns come from the new
chain list (``build/flow/scan_chains.txt``).

.. list-table:: Release 2.0 against 1.1 and 1.2 at the block's pins
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - 1.1
     - 1.2
     - 2.0
   * - ``core_clk`` insertion, SS (Liberty view)
     - 235.3 to 267.4 ps, midpoint 251.3
     - 235.5 to 269.1 ps, midpoint 252.3
     - 206.4 to 255.3 ps, midpoint 230.8
   * - ``core_clk`` insertion, FF (Liberty view)
     - 137.4 to 165.4 ps, midpoint 151.4
     - 139.1 to 165.5 ps, midpoint 152.3
     - 129.5 to 158.2 ps, midpoint 143.9
   * - scan chains
     - 16, up to 439 flops
     - 16, up to 444 flops
     - 16, up to 440 flops
   * - ``scan_en`` loads, settle before a capture edge at SS
     - 6,764 SE pins, 1,011 ps
     - 6,778 SE pins, 1,010 ps
     - 6,775 SE pins, 1,188 ps
   * - standard cells at full load, TT
     - 31.21 mW
     - 31.23 mW
     - 30.11 mW

Release 3.0
-----------

Release 3.0 has the ports, registers, cycles and 1,290 pins of release 2.0
on 1.0's footprint, and INFO still reads 0x28 at 8 lanes, so firmware
cannot tell the two releases apart by INFO. Only the core clock changes.
The layout is built again from synthesis at the new clock, so the views of
3.0 replace those of 2.0 as a whole, and the insertion delay, the scan
chain list (16 chains, up to 440 flops) and the power figures come from
3.0's own hand-off run. ``scan_en`` reaches 6,775 SE pins through a tree of
17 levels and must settle 1,371 ps before a capture edge at SS (1,188 ps in
2.0), which the 5 ns shift cycle leaves room for.

Release 3.1
-----------

Release 3.1 is release 3.0 signed off. Its layout, views, netlist and
constraints are those of 3.0 to the byte, and INFO reads 0x28 as before.
Only the testbench changed, so that it runs the constraints' core period
and reaches every offset of its disable sweep at any clock ratio. A top
that has integrated 3.0 takes 3.1 without change.

Release 3.2
-----------

Release 3.2 has the ports, registers, cycles, INFO value and 1,290 pins of
3.1 on 1.0's footprint, and every other layer is new, so its views replace
those of 3.1 as a whole. Four new clock gates in the register unit hold
registers that load only on a register access or a frame start, with no
change of what any register holds in any cycle. The tree is built again
and reaches the registers about 24 ps earlier at SS, so the top's tree must
be balanced again to 3.2's views, and the data inputs' hold bounds are
about 12 ps smaller. The scan chains have new orders (16 chains), and the
patterns come from the new chain list.

Release 5.0
-----------

Release 5.0 has the ports, registers, cycles, INFO value and 1,290 pins
of 4.0, each pin on the same edge and layer and in the same order along
its edge, on a die of 158.220 x 100.170 um, so the top's floorplan, its pin
places and its routing channels change with 5.0 (``make footprint-check``
compares 5.0 with 1.0 by every pin's edge, layer, rectangle and order).
Each tap table is now four ``fakeregfile_64x64`` slices, sixteen macros in
all, and every layer is new, so its views replace those of 4.0 as a whole.
The tree reaches the registers about 25 ps later than in 4.0 at SS (mean
261.5 against 236.2 ps), so the top's tree must be balanced again to 5.0's
views. The scan chains have new orders, and the patterns come from the new
chain list. The M9 supply pins are 15 of VDD and 16 of VSS instead of 16
of each. Power and IR figures are made as described under Power.

Release 4.0
-----------

Release 4.0 has the ports, registers, cycles, INFO value and 1,290 pins of
3.2, each pin on the same edge and layer and in the same order along its
edge, on a die of 161.730 x 102.330 um, so the top's floorplan, its pin
assignment places and its routing channels change with 4.0
(``make footprint-check`` compares 4.0 with 1.0 by every pin's edge,
layer, rectangle and order). Every layer is new, so its views replace
those of 3.2 as a whole. The tree is built again and reaches the registers
about 31 ps earlier at SS, so the top's tree must be balanced again to
4.0's views. ``cfg_clk`` has a tree of its own small cells (2 levels). The
scan chains have new orders (16 chains, up to 440 flops), and the patterns
come from the new chain list. The block draws the same power as 3.2
within 0.05 mW, and its M9 supply pins are 16 of each net instead of 17.

Estimates
---------

The macros (from 5.0 sixteen ``fakeregfile_64x64``, eight table slices and
eight banks; up to 4.0 two ``fakeram7_64x256`` tables and eight banks) have
typical-only timing views and no layout. Their timing carries a 10% derate
at every corner, their power is the specification's estimate, and the IR
analysis used their Liberty power plus an estimate by macro name. Every
figure that rests on them (macro paths, power, IR drop) is an estimate, and
the GDS holds them as black boxes.
