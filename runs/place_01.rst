First placement of the integrated RTL
=====================================

The first integrated RTL (14021c3) was taken through synthesis and placement to
find the paths that the RTL must fix before the floorplan is frozen.

Synthesis gave 61,102 cells, of which 11,238 are flops. It missed the clock by
119 ps by its own estimate, and named the latest path::

   cor_frag[6] -> cor_ready

The path runs from a west input through the ingest's acceptance logic to a west
output. Both ends carry 380 ps of the 943 ps period, so at most 155 ps remain for
logic. The RTL now registers every west input and ``cor_ready`` behind a two-entry
input buffer (8247074), which removed the path in the next run.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
   * - global placement
     - -58.7
     - -734.1
     - -6.5
   * - detailed placement with repair
     - 0
     - 0
     - +1.7

Synthesis also reported the estimator's vectoring CORDIC as its slowest register
path before repair, with the shift amount decoded from the step counter
(``u_est.u_cordic.step`` to ``z``) through an inverter of 83 loads. Layout closed
it, but it is the estimator's deepest logic.
