Runs
====

Each row is one flow run that decided something. The record
`check-lines <check-lines/record.rst>`__ compares the two accepted check-cache sizes. Slacks are at the slow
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
     - `place-1 <place-1/record.rst>`__
   * - place-2
     - detailed placement
     - -348.2
     - -241.7
     - +10.5
     - 0
     - not routed
     - 15,425
     - `place-2 <place-2/record.rst>`__
