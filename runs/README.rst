Runs
====

Each row is one run of the flow or of sign-off that decided something.
Figures are at SS with the derates unless a column says otherwise, WNS and TNS in ps, area in um2 of standard cells and macros.
The record of each run is the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Instances
     - Area
   * - ``channel-trial.rst``
     - f373ebd
     - mte_channel
     - synthesis
     - +71
     - 0
     - --
     - --
     - --
     - 24,322
     - 9,750
   * - ``channel-trial.rst``
     - f373ebd
     - mte_channel
     - placement
     - +89
     - 0
     - -7 (ideal clocks)
     - --
     - --
     - 30,354
     - 10,678
