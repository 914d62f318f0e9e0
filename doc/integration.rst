Pohang-FRC integration notes
============================

Pohang-FRC is delivered as a hard block for the DSP top, one copy for each
of the 64 engines. This note gives what the top needs to place, connect,
time and power it. The ports and the register map are in the Pohang-FRC
interface document.

Views
-----

``make handoff`` builds every view into ``build/handoff/`` from a clean
checkout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - ``pohang_frc.gds``
     - routed layout merged with the standard cells; the SRAM macros are
       black boxes without GDS in this kit
   * - ``pohang_frc.lef``
     - abstract with pins on their edges and M1 to M7 obstructed
   * - ``pohang_frc_SS.lib``, ``pohang_frc_FF.lib``
     - timing views, each written with one corner loaded
   * - ``pohang_frc.v``
     - the routed netlist
   * - ``pohang_frc.spef``
     - parasitics extracted from the routed layout
   * - ``pohang_frc.func.sdc``, ``pohang_frc.shift.sdc``
     - the block's constraints by mode

Placement and pins
------------------

The block is a rectangle of about 1.6 to 1, long east to west. FFT bins
enter on the west edge and IFFT bins leave on the east edge, with lanes in
order from north to south on both. The register port, the clocks, the
resets, the scan ports and the equalizer bus output are on the north edge,
and the equalizer bus input is on the south edge, below its output. Signals
use M1 to M7. M8 and M9 carry the supplies, and the top must not route
signals over the block on those layers.

Clocks and resets
-----------------

``core_clk`` (941.2 ps) and ``cfg_clk`` (4.0 ns) are asynchronous. The
block synchronizes both resets itself. At power-up both resets must be
asserted, and ``core_rst_n`` must stay low until ``cfg_rst_n`` has been low
for at least 4 ``cfg_clk`` cycles, with both clocks running. Each port
budget counts from the mean clock arrival at the block's registers, so the
top balances its tree to the block's clock pins with the insertion delay
that the timing views give.

.. list-table::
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

Scan
----

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chain 15
holds the ``cfg_clk`` flops and the others the ``core_clk`` flops. Scan
flops have an inverting output, so a chain inverts once for each flop. In
shift mode both clocks run at 5.0 ns with ``scan_en`` at 1.

Power
-----

The static IR drop of the block's own grid is budgeted at 3% of each rail,
with 2.5 mW for each bank macro and 4 mW for each table macro. The routed
block drops 1.07% at the sustained workload, fed over its M9 straps, and
the top's own drop adds to this. At the sustained workload (TT, routed
parasitics) the block draws 111.7 mW, of which the macros take 80.9 mW by
their typical views and the estimates, and the standard cells 31.0 mW
(17.8 mW at half load and 0.66 mW idle). The README gives these figures
with the run that measured them.
