Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core (ps)
     - TNS core (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - First synthesis, 64 ACS units
     - "Blind decoder: two tail-biting Viterbi engines"
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 15,470
   * - Placement 1, 16 ACS units
     - "Start detector on the L1 magnitude"
     - detailed placement
     - -125.2
     - -10.0
     - -11.7 (FF, ideal clocks)
     - not run
     - not run
     - 13,745 after synthesis
   * - Placement 2
     - "Keep a copy of the carrier enables"
     - detailed placement; clock tree stopped with a crash
     - -47.7
     - -3.70
     - not run
     - not run
     - not run
     - 14,484 placed
