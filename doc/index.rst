Pose-tracking engine
====================

The pose-tracking engine evaluates one Gauss-Newton step of direct
photometric tracking for the SLAM processor of an AR headset. The host loads
a 121 x 256 tile of the current image and up to 4,096 semi-dense map points,
writes a camera pose, and receives the 29 sums of the normal equations: the
21 upper-triangle terms of the Hessian, the six gradient terms, the residual
energy and the point count. Eight identical lanes each hold one 16-row band
of the tile and up to 512 points. The top level holds the register file, the
distribution of tile, points and pose to the lanes, and the reduction of the
lanes' sums.

The block is implemented in ASAP7 at 1.0 GHz as two levels: the lane
(``pte_lane``), hardened once and placed eight times, and the top
(``pte_top``). A 1.1 GHz grade of the same RTL fits the same slot (see the
1.1 GHz grade sections of :doc:`budgets`, :doc:`clocking` and
:doc:`integration`).

.. toctree::

   interface
   arithmetic
   microarchitecture
   clocking
   floorplan
   budgets
   integration
   design_review
