Runs
====

Each row is one flow run that decided something. Slacks are at the slow
corner in the ``func`` mode with placement parasitics and ideal clocks unless
the record says otherwise. Overflow is the global router's on M2 to M7.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - place-1
     - detailed placement
     - -748.5
     - -1,235.5
     - +10.5
     - 0
     - not routed
     - 14,955
     - :doc:`place-1/record`
