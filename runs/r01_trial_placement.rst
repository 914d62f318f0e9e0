r01: trial netlist to detailed placement
========================================

Commit 69040be, ``make place`` from a clean clone, 8 threads.

The first synthesis of the whole engine at ``LANES`` = 8 gave 33,799
standard cells, 6,668 flops and 96 clock gates. ``LANES`` cannot go above
8, and 8 is also the nearest to the planned 48,000 placed cells, so it
stays. After placement the block holds 37,705 standard cells and 3,980 tap
cells (41,685 in all), against 48,000 planned. The clock tree, hold repair
and routing repair will add to this. The gap to the plan comes mostly from
the kernel, which synthesized to about 12,700 cells against the 15,000
estimated.

The core was sized from this netlist at 54% utilization of cells and
macros and a ratio of 1.6 (171.5 x 107.2 um core, 175.5 x 111.0 um die).
After placement and repair the utilization is 58.9%.

.. code-block:: text

   wns 35.6 ps
   tns 0.0 ps
   whs 9.3 ps
   cells 37705 standard, 3980 taps, 10 macros
   slvt 9.6 % of standard cells (3607)
   gated 95.2 % of flops (6347 of 6668)

The worst paths are all in the kernel's first multiplier stage, from the
operand registers to the partial products, at 10 to 13 logic levels:

.. code-block:: text

   reg-reg   35.6  11  u_kernel.g_lane[2].operand_im[2] -> u_kernel.g_lane[2].partial_b_im[2]
   reg-macro 86.4  17  g_bank[3].u_bank.result_word[43] -> g_bank[3].u_bank.u_ram.u_macro/wdata_in[42]
   port-macro 140.7 5  in_sof -> u_taps.u_table1.u_macro/ce_in

The placed design is inside the bound of 5% of the period (WNS no worse
than -47 ps). The accumulator loop into the bank write pins has 86 ps with
ideal clocks and is the path most at risk once the macro clock pins join
the tree. The fallback is to write back from a register and deepen the
bypass to three. Not yet checked in this run: the clock tree, hold at the
fast corner, the shift mode's hold, congestion and routing.
