r09: release 1.2 in metal, from the first patch to sign-off
============================================================

The saturation flags of release 1.2 were patched into the final 1.1
database (run r08's layout, DEF and GDS rebuilt with its sums) with spare
cells alone. The trials ran in the project's own checkout at 8 threads,
each on a change list written by ``eco/make_changes.py``, with the
metal-only stage in a trial folder and the ECO's sign-off configuration.
The last run was ``make signoff SIGNOFF_ARGS=--record`` at commit
fca50ef: the base and the ECO, the own checks and timing reports of both,
the ECO's hand-off views read by the top, its footprint and the 1.1
rehearsal.

What the trials found
---------------------

The patch joins nets that ``eco/find_base_nets.py`` matched to RTL signals
by simulation. The equivalence check of the ECO's sign-off then showed two
of those nets to be wrong in rare states:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
         fail registers: 2 of 6680 registers' next states differ from the synthesised netlist:
              u_csr.acknowledge_value[12], u_csr.acknowledge_value[13]
         note: 7 registers of the synthesised netlist have no partner: u_csr.acc_saturated_flag, ...

Five lane registers had no partner, each where the patch took a base net
that had matched ``clipped`` of a rounder in 6,144 samples. One trial with
512 samples had already seen such a net fail in two. The clips are now
rebuilt from the too-high and too-low terms, which the proof accepts. The
last unpaired register, ``acc_saturated_flag``, took a net that matched
``rst_n`` but was ``rst_n`` ANDed with a rarely low term, so the reset is
now taken only from nets that buffers and inverters alone lead back to the
reset synchronizer. After both, ``equiv`` and ``rtl`` passed with every
register paired.

Timing came next. With every new register on the leaf nearest its cone,
nine landed on ``clknet_leaf_17_core_clk``. Its sinks then took their clock
about 50 ps later, and the scan hops into them missed hold:

.. code-block:: text

   g_bank[6].u_bank.lookup_valid$_SDFF_PP0_/SI  352.25  329.57  -22.67 (VIOLATED)

At most three, later four, new loads a leaf cleared it. The first full
sign-off of the ECO then failed the clock slew limit at TT: the leaves that
reached the south banks carried up to 210 um of new wire, and the worst
clock pin, ``spare_bank5_sdfh_0/CLK``, read 80.8 ps against 60. The
ungated leaves lie only near the CSR and the output band, and the 16
registers of banks and lanes could not all sit near them. The lane
registers became one for each pair of lanes (14 registers in all, the RTL
patch following), each register now sits within 32 um of a leaf's
registers, no leaf takes more than 60 um of new wire, and the order in
which the registers take their leaves is chosen from 2,000 tried. On the
base the leaves' edges are 27 to 33 ps, and each 10 um of new wire added
about 3.5 ps.

Last, the project's timing report read the worst new path 8.9 ps below
sign-off's (``setup here +28.61 ps, sign-off +37.50 ps: DIFFERS``). The
path passed a base OA332 with two inputs on one net and two of the patch's
AO21s with their AND inputs tied, and the two tools take different arcs
through such gates. No spare gate now has two inputs on one net, and the
worst new path moved to +48.5 ps in the layout tool's own timing.

The bench found one fault of the patched RTL against the interface:
``out_saturated`` was set for a value that the round-up carries exactly
onto -0x8000 (-65537 at SHIFT 1, -4194368 at SHIFT 7). The 1.1 rounders
decide the low limit before the round-up, and telling this case apart needs
an AND of seven upper quotient bits with the round-up in each of the 16
rounders, about ten gates each. The output band and its neighbouring
clusters hold 24 NAND2 and 24 NOR2, so it was not built. The interface
states the behaviour, the sign-off bench checks it, and the customer's
definition stays as ``make eco-strict-minimum``, which fails on 5 of 5
reads and is listed in ``signoff/pending``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pohang_frc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  frozen       5 of 6 items passed
         fail layer/M1: 301 changes: _00579_ (VIA12 new at 43.659 86.787), ... [open: tool: ...]
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        14 of 14 items passed
   SIGNOFF OPEN pohang_frc_metal_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

The ECO layout passed every check but the frozen layer rule on M1. That
rule counts every new VIA12 as an M1 change, and a metal-only change on
ASAP7 cells, whose pins are all on M1, cannot land without them. The M1
mask itself is unchanged: ``make metal-eco-diff`` flattens M1 through the
via and cell layouts and finds 0 polygons of difference (427,485 merged
polygons in each), and the same for V7, M8, V8 and M9. The row stands in
``signoff/pending`` with a reason that starts with 'tool:'. The figures of
both configurations were recorded into ``runs/signoff.csv``.

Every own check passed on the ECO netlist and layout: 94.49% of flops
behind clock gates with the spare flops counted as ungated, 5.71% SLVT,
utilization and outline as the base, all 16 chains flushed with the 14 new
registers among them (6 chains longer, the longest 444 flops), no unknown
control output after either reset, idle 2.29% and half load 57.70% of full
load, and the clock gating check on the patched RTL. The spare report lists
93 used and 593 free spares by type and cluster. The hand-off views of the
ECO, read into a one-instance top, meet every port budget at SS and FF, and
the footprint equals release 1.0's (1,290 pins).

Before and after
----------------

Sign-off figures of the base (release 1.1, the same layout as run r08) and
of the ECO layout, and the own checks' power at TT over the workload's
windows.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 1.1 base
     - 1.2 ECO
   * - setup, func, SS / FF
     - +37.5 / +239.2 ps
     - +37.5 / +239.0 ps
   * - hold, func, SS / FF
     - +30.8 / +9.8 ps
     - +11.0 / +9.6 ps
   * - setup, shift, SS / FF
     - +595.2 / +783.0 ps
     - +595.7 / +783.1 ps
   * - worst path through the new logic, setup SS
     - none
     - +48.5 ps (layout tool), ``u_output.g_lane[6].shift_im[1]`` to
       ``spare_output2_sdfh_0``
   * - bank update loop, setup SS (timing report)
     - +73.3 ps
     - +70.9 ps
   * - core_clk latency at the registers, SS (mean, spread)
     - 270.2 ps, 19.3 ps
     - 270.4 ps, 20.2 ps
   * - clock skew, port skew (sign-off)
     - 22.1 ps, 13.5 ps
     - 20.2 ps, 13.0 ps
   * - worst clock edge at a register, TT
     - 35.8 ps
     - 53.7 ps (limit 60)
   * - standard cells, full load / half load / idle
     - 31.21 / 17.97 / 0.68 mW
     - 31.23 / 18.02 / 0.72 mW
   * - sign-off power, IR drop
     - 111.95 mW, 1.34%
     - 112.01 mW, 1.34%
   * - cells placed, cell area
     - 43,400, 6,261.3 um2
     - 43,400, 6,261.3 um2
   * - registers (synthesis), flops in chains
     - 6,668, 6,668
     - 6,682, 6,682
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - nets touched by the change list, ``nets_rerouted``
     - 
     - 311, 328
   * - wire length, vias
     - 315,204 um, 387,113
     - 318,857 um, 388,623

Hold at SS gave back 19.8 ps on the scan hops into the bank valids of
``clknet_leaf_17_core_clk``, whose clock arrives later with its three new
loads. The ``scan_en`` tree is unchanged and now reaches 14 more SE pins; at
SS it must settle 1,010.4 ps before a capture edge, as before.

Not checked
-----------

Own power figures count the 14 used spare flops in the spare leakage, and
``gated_flop_pct_without_spares`` leaves them out, so that figure is not a
design figure for 1.2. The LANES 6 bench ran on the patched RTL only
(``make eco-lanes6``), as for the base. The used spares in the spare picture
are drawn in red over the clusters' magenta and are hard to tell apart at
the README's size.
