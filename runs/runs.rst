Runs
====

Figures at the slow corner under ideal clocks, with wires estimated from the
placement; hold at the fast corner. Overflow is that of a trial global route
of the placement. Area is the placed cell and macro area.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 10 10 14 8 12

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (tracks)
     - DRC
     - Area (um2)
   * - ``first_placement``, first RTL
     - detailed placement
     - -19.7
     - -31.4
     - 1.0
     - not run
     - not run
     - 32,033
   * - ``first_placement``, second RTL
     - detailed placement
     - -63.7
     - -281.2
     - -3.0
     - 8,252
     - not run
     - 32,083
