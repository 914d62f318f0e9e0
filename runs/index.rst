Runs
====

One row for each layout run that decided something. Slack is at the SS
corner in the functional mode, in ps. Placement runs use ideal clocks and
estimated wires.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 10 8 8 10 10 10 12

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01
     - 69040be
     - detailed placement
     - +35.6
     - 0
     - +9.3
     - not routed
     - not routed
     - 5851.5
     - ``r01_trial_placement.rst``
