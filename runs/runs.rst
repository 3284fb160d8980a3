Runs of lmem_tile
=================

Every run is slow corner, 5% OCV, 0.25 ns setup uncertainty and ideal clocks
up to placement. Hold is the fast corner before any hold repair. Overflow is
the placer's own congestion estimate (overflowed tiles), since no run has been
routed yet. Area is the standard-cell and macro area over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - 1
     - d22792f
     - placed, no setup repair
     - -15.79
     - -27630
     - not judged
     - 32%
     - not run
     - 53%
   * - 2
     - 24a571d
     - placed, timing-driven, setup repair
     - -2.31
     - -205.4
     - -0.73
     - 34%
     - not run
     - 54%
   * - 3
     - 24a571d
     - as 2, scan enable tree repaired
     - -2.30
     - -200.3
     - -0.73
     - 34%
     - not run
     - 55%
   * - 4
     - eed7124
     - as 3
     - -0.08
     - -0.08
     - -0.74
     - 33%
     - not run
     - 54.4%

The record of these runs is in ``placement.rst``.
