r23: power breakdown of releases 3.1 and 2.0
============================================

Release 3.1 draws 34.40 mW in its standard cells at the sustained workload,
13.5% over release 2.0, of which the faster clock explains 5.9%. This run
splits the power of both layouts by group, unit and clock tree level, so
that each change of release 3.2 has a measured cause. It changes nothing in
the layout.

What was run
------------

- 3.1: the layout, parasitics and power check runs of the release run r21
  (commit ee2a75f), through ``make power-breakdown``. The breakdown's own
  sum of the instances gives 34.339, 19.820 and 0.857 mW. The power check
  gives 34.400 mW at full load, because it adds the timer's three groups,
  which the timer rounds to three digits.
- 2.0: commit 8171eec, rebuilt by ``make release-views RELEASE=2.0``, with
  sign-off's TT extraction (``signoff run --only parasitics``) and the power
  check of this release, run on its netlist with the locked testbench of 3.1
  at 2.0's period. The testbench ran 941.17 ps as 942 ps (activity period
  941.6 to 941.9 ps, within the check's 1%). It gave 30.110, 17.500 and
  0.686 mW, the figures of run r11 under 2.0's own testbench.
- The builder's own tree: ``make cts-reference`` on 3.1's placement takes
  every buffer of the planned tree away, puts the registers, gates and
  macros back on their clock nets and lets the builder build its tree with
  the same cells and wire pricing. Both trees were measured before repair,
  with placement parasitics and the activity of r21 mapped by net name, and
  each clock net taking that of the net above its buffers.

By group, by unit and by level
------------------------------

The groups are in the specification, section "Power". By unit, logic
counts with the nearest register, gate or macro that it feeds, and tree
cells with the unit below them (mW, full, half, idle):

.. code-block:: text

   unit                  2.0 full   half   idle    3.1 full   half   idle
   kernel                  12.901  6.634  0.022      14.958  7.631  0.055
   banks                    4.736  2.454  0.048       5.730  2.976  0.082
   merge                    4.247  2.146  0.007       4.624  2.339  0.010
   passthrough              2.814  2.873  0.027       3.331  3.326  0.032
   output                   1.311  0.673  0.020       1.374  0.717  0.020
   input                    1.074  0.563  0.039       1.157  0.608  0.045
   taps                     1.038  0.531  0.017       1.012  0.524  0.025
   position                 0.881  0.479  0.013       0.919  0.483  0.014
   shared clock tree        0.806  0.806  0.178       0.859  0.859  0.241
   registers                0.270  0.269  0.267       0.297  0.292  0.287

The clock tree by level, with each cell's output net (3.1 routed, then 2.0):

.. code-block:: text

   level                 3.1 cells   full   half   idle     2.0 cells   full   half   idle
   root to the gates            74  0.669  0.669  0.219            55  0.669  0.669  0.127
   gates                        96  0.399  0.246  0.004            96  0.551  0.341  0.006
   buffers under gates         103  0.915  0.506  0.001             8  0.119  0.059  0.000
   leaf buffers                653  3.710  2.094  0.175           298  2.597  1.472  0.146
   macro drivers                20  0.303  0.303  0.000            14  0.276  0.276  0.000

The leaf buffers' nets take 1.898 mW of their 3.710 mW in 3.1 and 1.718
of 2.597 mW in 2.0, so the cells themselves draw 1.81 mW against 0.88 mW.
3.1's leaves carry 10 registers on average against 22 in 2.0. A BUFx4
switches nearly the same energy into 3 fF as into 46 fF, so lightly loaded
leaves cost their count. The 103 buffers under gates are the level that the
builder put between a large gate and the leaves that it clustered for it.

Gates and ungated registers
---------------------------

Every gate of the data path follows its stage's valid: its enable is high
0.989 of the time at full load and 0.495 at half load. Three gates stay
open between frames at half load, with branches of 2.53 mW: the top gate
(the macros' clocks hang under it, and its enable holds while the engine is
enabled) and the two pass-through gates, whose bus valid is high 0.755 of
the time in every run. 332 registers have no gate: 157 in the register
unit, 83 on ``cfg_clk`` in the register port, and valid and control
flops elsewhere. They draw 0.440, 0.407 and 0.381 mW, 44.5% of idle.

The builder's tree
------------------

.. code-block:: text

   tree            buffers  at registers  SS latency mean  skew   clock network  registers  logic (mW)
   planned (3.1)       850           653          305.9    16.3           5.141     14.162  13.722
   builder's           342           230          316.8    16.0           4.307     14.176  13.842

The builder's tree has no level under the gates and lets 25 gates drive
their registers directly, which the planned tree does not allow. It draws
0.83 mW less in the clock network.

Expected savings
----------------

From these figures the specification, section "Power", gives each step's
expected saving: about 0.9 mW from a tree whose gates drive leaves sized by
load, about 0.25 mW at every load from gating the register unit, and little
from threshold voltage (0.05 mW of leakage in all). That is about 1.15 mW
of the 1.72 mW that the 95% target needs. Downsizing had to give the rest.

Not run
-------

The builder's tree was not routed or simulated on its own netlist. Its
power rests on activity mapped from r21's run, which annotated 95.3% of
its pins, the rest at the timer's default activity.
