r33: register port and status timing against the interface document
====================================================================

The interface document left some behaviour of release 5.0 unwritten, and
stated a few points that the design does not do in every case: how the
acknowledge of an access served just before a core reset reaches
``reg_ack``, when ``empty`` is low, and how long a disable takes after
``reg_req`` rises. This run measured each point on the RTL of commit
5347d1c before the documents were corrected. It used a scratch testbench
outside the project, in the simulator, with ``core_clk`` at 888 ps and
``cfg_clk`` at 4.0 ns. The project's bench, its open items and every
layout were left as they are, and no layout or sign-off run was made.

Edges are counted as in the interface document: edge 1 is the first
``core_clk`` edge after the ``cfg_clk`` edge T that takes the request,
and cycle 0 is the cycle in which a beat is at the pins.

Acknowledge across a core reset
-------------------------------

A STEP read of 0x9000 was taken at T, and ``core_rst_n`` fell after
``core_clk`` edge 1 to 7, so that the synchronized reset acted at edge 4
to 10. It was held low for 4 and for 12 core cycles, at ten ``cfg_clk``
phases (0 to 3.5 ns) and nine start cycles each, 1,260 transfers in all.

.. code-block:: text

   ack_reset length 4 fall_after_edge 2 wait 0: core ack edge 4, sync reset acts at edge 5,
     port saw reset before ack 1, reg_ack at cfg edge 4 after T, 3 after core_rst_n rises, data 00009000
   ack_reference wait 0: reg_ack 3 cfg edges after T      (90 of 90 without a reset)
   PROBE DONE, 0 mismatches                               (all ten phases)

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - reset acts at edge
     - length
     - port sees the reset before the acknowledge
     - ``reg_ack``, data
   * - 4
     - 4, 12
     - every transfer
     - edge 3 or 4 after the rise (12 cycles: 4), 0x8000, served after the reset
   * - 5
     - 4, 12
     - every transfer
     - edge 3 or 4 after the rise, 0x9000
   * - 6
     - 4, 12
     - 81 of 180
     - edge 3 after the rise, or 3 edges after T, 0x9000
   * - 7 to 10
     - 4, 12
     - none
     - 3 edges after T, 0x9000

So the core keeps its acknowledge and data through the reset, as the
document said, but the port does not take the acknowledge while it sees
the core's synchronized reset. Whenever it saw the reset first, ``reg_ack``
rose at the third or fourth ``cfg_clk`` edge after ``core_rst_n`` rose,
with the served data. The document now says so in "Register port" and in
the outcome table of "Resets".

Disable timing
--------------

A write of CTRL = 0 was raised 50 ps after a rising ``cfg_clk`` edge and
then every 250 ps through the cycle, nine trials at each position. The
disable acted at core edge 4 to 9 after ``reg_req`` rose: 8 or 9 when the
request rose just after a rising edge, 6 or 7 when it rose just after a
falling edge, and 4 or 5 when it rose just before the next rising edge. The
specification's sentence on 6 or 7 cycles held only for the second case.
It now says that the count depends on where in the ``cfg_clk`` cycle the
request rises and on the phase of the two clocks.

Rules that were not written down
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - rule
     - measured
   * - core acknowledge of a register access, of a table access
     - edge 4 (18 transfers), edge 9 (18 transfers); a table access reads
       its slice at edge 6 and writes the row at edge 8
   * - ``empty``
     - 1,137 cycles with a loaded table set, six frames with random gaps
       and a disable: 768 beats taken, 576 cycles with ``out_valid``, low in
       the 1,029 cycles that the rule gives and high in every other cycle
   * - ``frame_error`` and FRAMES
     - set and counted at edge 2 after the frame start; a write of 1 whose
       decode cycle is cycle 1 left the flag set, one in cycle 2 cleared it
   * - ``ready`` after an enabling write
     - 65th edge after edge 4, five trials with the pipeline empty
   * - beats at a disabling or an enabling write
     - the beat in the decode cycle of a disabling write was taken; a frame
       start in the decode cycle of an enabling write started no frame,
       counted none and set no flag
   * - writes outside the legal range
     - STEP 0x7FFF and 0x18000, FOLD 15 and 65, SHIFT 8 and 0x80000004:
       each refused, value unchanged, ``range_error`` set
   * - unnamed bits
     - CTRL, STATUS (with ready, empty and two error flags set), STEP, FOLD,
       SHIFT, INFO (0x28) and FRAMES read 0 in every bit that their rows
       do not name

``drop_error`` is set from the same register stage as ``frame_error``
(read in the RTL, not simulated). The probe ran on the RTL only, at one
``core_clk`` period, with no gate-level run.

The interface document's INFO row and revision table, and the
specification's opening paragraph, still described releases 3.0 and 3.1
and the ten SRAMs. They now cover releases 3.2, 4.0 and 5.0. The register
unit sets revision 2 at every release commit from 2.0 to 5.0 (read with
git), and the probe read INFO as 0x28 on 5.0.
